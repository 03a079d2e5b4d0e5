signoff-6: make signoff with global routing free of overflow
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 0aa40c4 with an empty build
folder. The only change against signoff-5 is the share of tracks that global routing holds back: 0.45
of M2 and 0.2 of M4, in place of 0.5 and 0.25. In signoff-5 the router had reported up to 105% of
what detailed routing can fill at the 10 overflowing edges just above the SRAM row, and detailed
routing had finished there with no violation.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:            (both global routes)
   Total          6520942       1211685           18.58%             0 /  0 /  0
   route: 0 router violations
   OPEN  sdc          21 of 23 items passed
        fail output_delay/func: trk_report_beam[0], ... [open: locked limit misstates the requirement ...]
        fail output_delay/shift: ... [open: ...]
   SIGNOFF OPEN ondatra_chest (not signed off): 27 passed; open: sdc
   SIGNOFF OPEN ondatra_chest-eco (not signed off): 28 passed; open: sdc

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5
     - signoff-6, frozen block
     - signoff-6, kit update ECO
   * - global route overflow, first / after repair
     - 6 / 10 tracks
     - 0 / 0
     - (incremental)
   * - setup slack at SS
     - +25.0 ps
     - +26.5 ps
     - +34.3 ps
   * - hold slack at FF / SS
     - +3.6 / +23.1 ps
     - +0.8 / +16.3 ps
     - +6.5 / +25.9 ps
   * - clock insertion at SS, port-register skew
     - 287 ps, 11.2 ps
     - 287 ps, 10.6 ps
     - 291 ps, 10.4 ps
   * - worst clock slew, all pins and corners (own report)
     - 49.0 ps
     - 49.1 ps
     - 50.5 ps
   * - static IR drop, power
     - 1.04%, 107.4 mW
     - 0.91%, 107.4 mW
     - 0.94%, 107.8 mW
   * - cells changed by the ECO
     - 1.71%
     -
     - 2.35% of the placed cells (1,458 added, 1,131 resized, 0 removed)
   * - SLVT share, banned cells
     - 9.9%, 0
     - 10.3%, 0
     - 10.2%, 0

The tracker outputs, timed from the clock pin, met setup by 49.7 ps at SS in a separate timing session
on the routed frozen layout with the flow's extraction (not part of ``make signoff``).

Every own check passed: floorplan and scan targets, census of the three netlists, clock reports of both
layouts, scan shift through all 16 chains of both netlists, the four-state reset runs and the hand-off
views. The whole target took 77 minutes on 8 threads.

The frozen block's hold slack at FF is 0.8 ps, against 3.6 ps in signoff-5: the worst endpoint moved
with the routing, and the flow's own extraction gave 2.7 ps. It is met, but with little to spare; the
ECO, which repairs hold with a 5 ps margin on the update's parasitics, ends at +6.5 ps.

Not met: the SDC check's two tracker output items, listed as a locked limit that misstates the
requirement (signoff-4 and the specification, Design sizes and margins, give the reason). The block is
therefore not signed off.
