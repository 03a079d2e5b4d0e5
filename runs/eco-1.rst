eco-1: first kit update ECO on the routed block
===============================================

The kit update ECO stage of commit be1ac4c (``make eco``) ran on the routed database of
route-2. It derived the update from the installed kit (144 banned masters, capacitance +10% on M1 to
M3 and +6% on M4 to M7), swapped banned instances, repaired timing on the scaled parasitics and
routed the changed nets again. The figures below are the flow's own, on the scaled estimates and a
scaled extraction; no sign-off run was made on the ECO database.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS, scaled estimate
     - +7.1 ps
     - +27.2 ps
   * - setup WNS at SS, scaled extraction
     - +28.1 ps (a separate check)
     - +28.4 ps, TNS 0
   * - hold WNS at FF, scaled extraction
     - +5.7 ps (a separate check)
     - +6.9 ps
   * - banned instances
     - 0
     - 0, SLVT 9.1%
   * - instances changed
     -
     - 1,632 of 106,506 (1.53%, limit 5%): 1,293 added (28 slew, 1,265 hold buffers), 339 resized
   * - router violations
     -
     - 0

The first setup repair resized 15,188 cells (14%), since it sized every cell for slack and area, and
the 5% check stopped it; the repair is now kept to the cells of failing paths. One slew miss on the
extracted wires (337 ps against 320 ps) came from a repair buffer routed around the SRAM row, and a
second round cleared it. Most of the changes are hold buffers on endpoints that meet hold by less
than the 5 ps margin.

Not done: the ECO's own sign-off configuration (the same limits, a frozen table and its own
targets) and a sign-off run on the ECO database; the kit update is modelled by scaling the
estimates and extraction rules.
