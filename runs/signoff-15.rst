signoff-15: release 1.3, power recovery with the counter clear in the base
===========================================================================

Release 1.2 (commit ad47a14, run signoff-14) drew 97.8 mW on the workload. Release 1.3 starts a new
tape-out at the same function and outline, takes release 1.2's counter clear into the RTL, and aims
at 75 mW, which the locked limits now hold as a goal. This run is the whole ``make signoff`` with
``SIGNOFF_FLAGS=--record`` of a clean checkout of commit 9f53145, with an empty build folder and
environment, which rebuilt both layouts and wrote the figures that ``runs/signoff.csv`` holds.

Before: release 1.2's power report
----------------------------------

The sign-off command's power of run signoff-14 (``power/instances.tsv`` and the figures by group) gave
the macros 81.5 mW of the 97.8 mW: the 50 mW that the specification assumes, about 1.3 mW of leakage,
and 29.6 mW from the macros' clock pins, 2.96 to 2.97 mW internal power on each macro whether it was
accessed or not. The standard cells drew about 16 mW (clock network 3.6, flip-flops 6.5, combinational
6.3 mW). The largest register groups on the free-running clock ran at about 1.4 uW a flip-flop against
0.3 to 0.6 uW behind a gate:

.. code-block:: text

   u_fit.prior_table        160 flip-flops   0.221 mW
   u_ingress.input_data     192 flip-flops   0.216 mW
   u_ls.multiple_high       136 flip-flops   0.186 mW
   u_ls.pilot_wdata         128 flip-flops   0.181 mW
   u_ls.multiple_low         96 flip-flops   0.133 mW
   u_ls.combined_i, _q   56 + 56 flip-flops   0.078 + 0.078 mW

The workload's access shares, measured by ``make macro-clock-check`` on the RTL (100,055 ``clk_core``
cycles after the core reset): pilot banks 0 and 1 7,920 accesses each (7.9%), pilot banks 2 to 7 4,752
each (4.8%), grid bank 0 39,512 (39.5%) and grid bank 1 39,424 (39.4%).

The changes
-----------

- Commit 27b51db applied the three counter clear patches of release 1.2 to the RTL, the interface
  description, the specification, the bench list and the testbench, and lists the clear toggle's
  crossing in the settings that both configurations include.
- Commit 36eebd0 gated each macro's clock in the SRAM wrapper with its chip enable, opened by
  ``scan_en``, on ICGx8DC, the kit's strongest gate cell, with a simulation model of it. ICGx2 would give
  about 150 ps of slew into the macro's clock pin at SS by the kit's tables.
- Commits 0cfe8e8, 0ca48e3 and f4fce59 split the fit's datapath gate (2,650 flip-flops) by register stage
  into eight gates of 62 to 464 flip-flops, four of them sharing the multiplier stages' enable, and gated
  the prior table (160) and the LS stages (503), each gate with an RTL assertion. Commit f4fce59 is the RTL
  freeze of release 1.3.
- Commit ef0dfd6 gated each scan output with ``scan_en`` in the scan stitching and placed each SRAM gate
  beside its macro's clock pin, and commit f917771 took the metal-only stage out of the head.
- Commit 6852256 fixed the core at release 1.1's 248.08 x 168.21 um. The gated netlist's area had sized
  it 0.05 um wider.
- Commit 9f53145 bounded the tree's skew at 40 ps in place of 20 and hung each pair of SRAM gates on one
  buffer, and wrote the new base's digest.

Trials in the working build, on the sign-off command's power check alone (``--only power``) and the
clock report:

.. list-table::
   :header-rows: 1

   * - layout
     - power
     - insertion at SS, routed
   * - macro gates alone (core 256.61 um wide)
     - 71.3 mW
     - 278.5 ps
   * - with the fit, LS and prior gates (commit 6852256)
     - 69.5 mW
     - 275.7 ps
   * - with the skew bound of 40 ps (commit 9f53145, this run)
     - 69.2 mW
     - 258.6 ps

Toward the insertion aim of 260 ps three steps were judged on the same placement after the tree: the
fit's split (271.5 ps), larger leaf clusters of 40 sinks in 60 um (283.7 ps, longer leaf wires gave a
deeper tree, so it was not taken further) and the skew bound of 40 ps (254.4 ps). The bound of 20 ps had
the tree builder pad every branch to the slowest. The SRAM branch then reached its pins 82 ps ahead of
the mean with its buffer level, so each pair of gates now shares one buffer (97.5 ps ahead after the
tree), and one driver for five buffers stayed within the slew aim where one buffer for five gates did
not.

The run
-------

``make signoff`` took 81.6 minutes on 11 cores, beside a CI run on the other four. The rebuilt base matched the
committed digest, every own check passed, and the sign-off command printed:

.. code-block:: text

   base_digest: PASS, 190061 components, sha256 066296097375e02ba094211f44aef29b364a3246e57dff39c8745f4d17d1867e as in eco/tapeout_base.digest
   macro-clock-check: PASS, one gated edge for each access of the 10 macros and none without
   reset-four-state-netlist: PASS on the netlists of the frozen block and the kit update ECO
   clock_report: func SS clk_core insertion 258.6 ps
   clock_report: func SS SRAM clock gates' clock pins from 118.2 to 129.0 ps
   clock_report: func SS sram_offset ok (98.7 ps ahead of the mean, 10 pins from 152.9 to 164.1 ps)
   clock_report: func SS SRAM clock pins' slew 33.0 ps at most
   figures: ... power_mw=69.161 period_ns=0.909 setup_slack_ns=0.040723 hold_slack_ns=0.011208 ...
   SIGNOFF PASS ondatra_chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=69.317 period_ns=0.909 setup_slack_ns=0.035065 hold_slack_ns=0.011196 ... eco_changed_pct=0.10274
   SIGNOFF PASS ondatra_chest-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: PASS, the two sign-off runs and every own check

Before and after
----------------

Release 1.2 from run signoff-14, release 1.3 from this run. Power is on the workload at TT, an estimate.
Clock figures are the project's clock report at SS unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 frozen
     - release 1.3 frozen
     - release 1.2 kit update ECO
     - release 1.3 kit update ECO
   * - power
     - 97.8 mW
     - 69.2 mW
     - 98.0 mW
     - 69.3 mW
   * - clock network, flip-flops, combinational
     - 3.6, 6.5, 6.3 mW
     - 2.5, 5.6, 6.0 mW
     - 3.6, 6.5, 6.3 mW
     - 2.6, 5.6, 6.1 mW
   * - macros (50 mW assumed), leakage
     - 81.5, 1.4 mW
     - 55.1, 1.4 mW
     - 81.5, 1.4 mW
     - 55.1, 1.4 mW
   * - a pilot bank's clock pin, a grid bank's
     - 2.96, 2.97 mW
     - 0.142 to 0.237, 1.18 mW
     - same
     - same
   * - clock insertion, SS and FF
     - 285.2, 170.7 ps
     - 258.6, 152.8 ps
     - 289.1, 172.9 ps
     - 262.4, 154.9 ps
   * - clock insertion by the sign-off command, SS
     - 288.7 ps
     - 256.7 ps
     - 292.4 ps
     - 260.1 ps
   * - port-register skew by the sign-off command
     - 6.0 ps
     - 13.7 ps
     - 5.8 ps
     - 13.6 ps
   * - SRAM pins ahead of the mean, SS and FF
     - 104.2, 68.4 ps
     - 98.7, 59.5 ps
     - 104.9, 69.0 ps
     - 100.5, 60.4 ps
   * - worst clock slew, SS
     - 50.4 ps
     - 51.6 ps
     - 52.2 ps
     - 52.3 ps
   * - hold buffers, of them at the tracker inputs
     - 1,865, 63
     - 2,093, 60
     - 1,892, 63
     - 2,127, 60
   * - setup at SS, FF
     - +46.4, +161.6 ps
     - +40.7, +157.6 ps
     - +37.8, +160.3 ps
     - +35.1, +156.0 ps
   * - hold at FF, SS
     - +9.7, +30.2 ps
     - +11.2, +32.5 ps
     - +10.0, +30.3 ps
     - +11.2, +32.5 ps
   * - cells after synthesis, placed with the spares
     - 61,237, 69,494
     - 61,241, 69,071
     - 61,237, 69,521
     - 61,241, 69,105
   * - utilization with the spares
     - 56.2%
     - 56.0%
     - 56.2%
     - 56.0%
   * - SLVT of the routed design cells
     - 16.6%
     - 21.5%
     - 16.6%
     - 21.5%
   * - static IR drop, VDD and VSS
     - 0.63%, 0.51%
     - 0.63%, 0.97%
     - 0.64%, 0.51%
     - 0.64%, 0.99%

Not met or not checked
----------------------

- The kit update ECO's insertion is 262.4 ps at SS in the clock report (260.1 ps by the sign-off
  command), above the aim, on the frozen block's tree. The kit update changed 71 cells (0.10%), none
  banned.
- At 69.2 mW the power goal alone would pass a dead gate on both grid banks or on pilot banks 0 and 1
  (about 72.8 and 74.6 mW). ``make macro-clock-check`` finds such a gate, on the RTL only.
- The worst VSS drop moved to a pilot bank's clock gate in its channel (6.76 mV). It was not looked into
  further, since it is a third of the limit.
- SLVT rose from 16.6% to 21.5% of the routed design cells, within the limit of 28%.
- The second global route, after the repair on the global routes, left 8 gcell edges one track each
  over the adjusted capacity, all with free tracks (release 1.2: 2), the tightest area at 95% beside
  the channel of pilot banks 2 and 3 near the SRAM gates. Detailed routing left no violation.
- The bad cases of the own checks were not part of this run. They ran afterwards on the working build of
  the same layout (run signoff-16 gives their lines), and CI of commit 9f53145 ran the RTL ones.
