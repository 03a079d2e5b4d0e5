signoff-3: repeat of signoff-2 after the pending list was corrected
====================================================================

The layout of signoff-2 went through the whole sign-off command again at commit 3c13a94, with the record
row removed from the pending list and runs/signoff.csv committed. Every check passed, and the
figures lie within the recorded ones. It took about 21 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       18 of 18 items passed
   figures: bench_slot_cycles=99351 bench_fit_latency_cycles=2914 bench_eq_latency_cycles=17
   synth_cells=90387 die_area_um2=54138 cell_area_um2=14772 power_mw=107.13 period_ns=0.909
   setup_slack_ns=0.035999 hold_slack_ns=0.006067
   SIGNOFF PASS ondatra_chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the sign-off of the frozen design's level alone. The block is not yet signed off as the
requirements define it: the kit update ECO has no sign-off configuration or run, and the project's
own rows in signoff/pending stay open.
