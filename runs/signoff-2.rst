signoff-2: whole sign-off run after the GDS merge fix
=====================================================

The layout of commit 5e3d100 (the RTL of commit 9a3931b, rebuilt from synthesis through routing and the
GDS merge with the fixed merge and via cut pitches) went through the whole sign-off command with
``--record``. It took 25 minutes. 28 checks passed; the only failure was the check of the pending
list itself, which asked for the row of the record check to be removed once that check had figures.
The row is now removed; the run was not repeated after that, so no SIGNOFF PASS has been printed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
           note: 58 listed registers are not held to the mean arrival
   PASS  drc          3 of 3 items passed
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
           note: 46035 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 23 pin shapes on M9
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row ondatra_chest:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ondatra_chest (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack at SS (func / shift)
     - +39.4 ps
     - +36.0 / +726.2 ps
   * - hold slack (FF / SS)
     - +4.1 ps
     - +6.1 / +23.2 ps
   * - clock insertion, port-register skew, clock-pin slew at TT
     - not passed
     - 314 ps, 13.3 ps, 25.8 ps
   * - static IR drop, worst rail
     - 0.81%
     - 0.98% (6.9 mV)
   * - power at TT, workload
     - 106.1 mW
     - 107.1 mW (81.3 mW in the SRAMs)
   * - cells after synthesis, placed cells
     - 87,100
     - 90,387, 106,069
   * - die, utilization
     - 277.7 x 191.4 um
     - 280.04 x 193.32 um, 57.9%
   * - router violations, wire length
     - 0
     - 0, 689 mm
   * - DRC, LVS
     - fail
     - pass

What changed since signoff-1: the GDS merge writes the whole cell tree (it had written the top cell
alone, with no placed cell or via), the grid's via cuts are spaced for the V6 and V8 rules and the M6
pads of the SRAM grid kept under 640 nm, the crossings and the early tracker registers are listed,
and every port is buffered.

What this run does not cover: the DRC deck ran on a sample of 116 of 580 windows (a pya check of the
whole GDS found no M6 shape over 640 nm and no V6 or V8 cut spacing fault); the IR drop is fed over
every M9 strap, not from bump positions; the SRAM timing and power rest on typical views and are
estimates; the kit update ECO and the project's own open rows in signoff/pending were not part of it.
