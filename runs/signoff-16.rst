signoff-16: release 1.3's release run
=====================================

Commit a1de25f is release 1.3's release commit: its ``runs/signoff.csv`` holds the figures that run
signoff-15 recorded. This run cloned it into a new folder with an empty build folder and an empty
environment (``env -i`` with an empty ``HOME`` and ``PATH=/usr/local/bin:/usr/bin:/bin``) and ran:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make views THREADS=8
   make picture-spares THREADS=8

``make signoff`` rebuilt both layouts from the committed files, ran every own check and then the
sign-off command on both configurations with the release bars, one after the other. It took
81.4 minutes and ended with ``signoff: PASS, the two sign-off runs and every own check``.

.. code-block:: text

   base_digest: PASS, 190061 components, sha256 066296097375e02ba094211f44aef29b364a3246e57dff39c8745f4d17d1867e as in eco/tapeout_base.digest
   figures: ... power_mw=69.161 period_ns=0.909 setup_slack_ns=0.040723 hold_slack_ns=0.011208 ...
   SIGNOFF PASS ondatra_chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=69.317 period_ns=0.909 setup_slack_ns=0.035065 hold_slack_ns=0.011196 ... eco_changed_pct=0.10274
   SIGNOFF PASS ondatra_chest-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rebuilt tape-out base matched the committed digest, and every figure equals run signoff-15's, so
the record check passed without ``--record`` (18 and 19 items). ``make views`` passed. ``make
picture-spares`` stopped (``No rule to make target '/ondatra_chest.gds'``), because the Makefile named
the kit update ECO's final folder in that rule above the variable's definition, so the prerequisite
lost its folder. Commit 4ee72cc defines the folder with the other build folders. With it the target
wrote the picture on the working build, and the same script on this run's GDS gave a file byte for byte
equal to ``runs/signoff-15.png``, which the README shows. The kit update ECO's DEF of this run is byte
for byte that of the working build.

The bad cases
-------------

The release run runs the own checks, not their bad cases. On the working build of the same commit's
layout (rebuilt from the same files at 8 threads, whose digest matched), every bad case failed where it
must:

.. code-block:: text

   base-digest-bad: tests/cases/base_digest_moved_cell.sed fails: base_digest: FAIL, the base layers differ from eco/tapeout_base.digest
   reset-four-state-netlist-bad: build/reset_four_state_netlist_bad/idle.log fails: core output unknown: in_ready 0 out_valid 0 trk_report_valid 0 scan_out 000000000000x000 at 45000
   scan-shift-bad: tests/cases/scan_shift_cut_link.sed fails on one chain
   hold_census: FAIL, 1 hold buffers without one input or any load: hold10066
   census: banned NAND2xp33_ASAP7_75t_R x 1
   spare-census-bad: tests/cases/spare_census_removed.tcl fails: spares: place: spare_control_0_TIELOx1_L is missing
   check-floorplan-bad: tests/cases/floorplan_scan_out_ungated.tcl fails at check: scan_chains FAIL (... 3:scan_out_not_gated_by_scan_en)
   views-check-bad: without the scan output allowance: views_timing: SS func missing scan_out[0] setup path only in the view FAIL
   views-check-corner-bad: tests/cases/views_sdc_fast_at_slow.txt fails: views_timing: SS func tracker_in setup largest difference +111.1 ps at trk_prior_slope[7], layout 90.8 ps, view 201.9 ps, over 10 ps FAIL
   views-check-corner-bad: tests/cases/views_sdc_slow_at_fast.txt fails: views_timing: FF func tracker_in hold largest difference +92.8 ps at trk_prior_slope[1], layout 24.2 ps, view 117.0 ps, over 10 ps FAIL

``make clock-report-bad`` and every other case of ``check-floorplan-bad`` and ``views-check-bad`` failed at
the section that each names as well. The RTL bad cases (``assertions-bad``, ``assertions-fit-bad``,
``macro-clock-check-bad``, ``reset-four-state-bad``) and the flow's (``check-flow-bad``,
``equivalence-bad``, ``spare-census-bad``) ran in CI's run of commit 9f53145 (``.ci/run`` in a clean
clone with an empty environment, 21.7 minutes on 4 cores beside run signoff-15), which passed.

Not met or not checked
----------------------

What run signoff-15's record lists stands: the kit update ECO's insertion above the aim of 260 ps, the
power goal that alone would pass a dead macro gate pair, and the estimates that rest on the SRAM's
typical-only view and the 5 mW assumed per macro. The bad cases ran on the working build, not in this
run.
