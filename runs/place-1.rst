place-1: first placement of the full design
============================================

The first synthesis of the whole RTL (commit 5ede0b0) was placed at 909 ps, with scan flip-flops,
clock gates, 5% derates and 27 ps of uncertainty, ideal clocks and no timing repair.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 86,951 (16,221 registers, 87 clock gates)
   * - standard-cell area
     - 11,421 um^2, with 14,045 um^2 of SRAMs
   * - die
     - 276.97 x 191.16 um (1.449:1), 52.0% utilization, 56.0% after scan and repair
   * - SLVT share
     - 14.3% of cells
   * - setup at SS
     - WNS -102.6 ps, TNS -5,710 ps, 197 failing endpoints

The failing endpoints fall into a few groups, read from the placed timing report:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - endpoints
     - path
   * - -102.6
     - 14
     - fit operand register to the port multipliers' half products
   * - -92.6
     - 7
     - fit product to the rotated sum
   * - -85.5
     - 35
     - fit product to the correlation accumulators
   * - -84.6
     - 6
     - LS difference to its multiply by 181
   * - -59.3
     - 7
     - equalizer phasor CORDIC iterations
   * - -56.3
     - 36
     - equalizer phasor and combined sum to the rotation's partial products

Diagnosis. Each group does a whole multiply and the sum after it in one stage, and the operand
registers of the fit fan out to all four port multipliers and the squarers across the unit, so the
wires add about 150 ps to what synthesis estimated. A one-off repair after this placement reached
+31 ps, which leaves too little for the clock tree and the kit update's extra capacitance.

Fix. The RTL splits each of these stages (partial products registered before their sum) and
duplicates the fanned-out operand registers, and the placement stage gains timing repair. The ECO
margin of 25 ps at SS stays the target after the clock tree.

The number of cells is about 70% above the requirement's estimate of 51,000, mostly in the fit
(about 37,000 cells against 15,000), which holds four complex multipliers, four squarers, two CORDIC
pipelines and three groups of phasors. It stays within the size that the specification's limit
allows (102,000 cells), and the die follows from it at 52% utilization.

``LANES`` stays 4. The rule of the plan review (R7) takes three lanes only if that brings the first
synthesis nearer the planned size. Three lanes would remove about one lane's four small multipliers
(an estimate of about 3,000 cells, not synthesized), against an overshoot of about 36,000 cells that
sits in the fit, and would leave only about 6,000 spare cycles a slot at one beat every three cycles.
