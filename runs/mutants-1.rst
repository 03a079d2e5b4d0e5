mutants-1: mutation check and its survivors
===========================================

The mutation check of the sign-off command ran on the nine bench runs of commit 463f004 (in the CI
run of that commit's successor). It caught 27 of 30 mutants drawn over all modules (at least 26
needed) and 19 of 20 in control logic (at least 14 needed). Coverage passed in signoff-1 (lines and
branches at least 90%).

Two better tests came out of earlier draws:

- A quadrant test of the fit's phasor CORDIC with one operand bit inverted changed the phasor only
  at a phase of exactly -16,384. The ``shapes_a`` run now drives fit and group phases exactly onto
  -16,384, +16,384, -32,768 and 0, with weights chosen from the model at run time.
- ``eq_idle`` held high let a new configuration apply while the equalizer still drained. No
  subcarrier changed, because the equalizer reads the configuration when a beat enters it, but the
  next beam was accepted 4 cycles after the last data beat instead of 19. The bench now checks that
  ``in_ready`` stays low until the last beat's second subcarrier has left the scaling stage.

The survivors, each applied by hand to a copy of the RTL with all nine runs still passing:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no test at the ports can see it
   * - the grid pipeline's clock gate with its test enable stuck at 1
     - the gate is a power-saving enable only; every register behind it is read only under a valid
       or load condition that follows its data
   * - bit 30 of the fit's rotated sum stuck at 1 in its saturation test
     - equivalent: the test on the 20-bit shifted value depends on bits 19 to 17 only, checked over
       all 2^20 values
   * - one bit of the fit's anchor word stuck at 1 while no anchor is valid
     - the grid reads the anchor word only in the cycle that carries a valid anchor
   * - the equalizer's phasor-valid pipeline not cleared by the core reset
     - the phase-valid input is cleared during reset, so the 16-stage pipeline is empty after 17
       edges; the shortest legal reset gives 20 or more
   * - a fit phasor-slot clock-gate enable with one select bit stuck at 1 (earlier draw)
     - a group's phasors are written in symbol order, so the stray write into slot 3 is always
       overwritten before the slot is read
