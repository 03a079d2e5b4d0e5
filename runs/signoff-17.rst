signoff-17: release 1.4's head, the 1.25 GHz grade, recorded on the working build
==================================================================================

Run fast-1 showed that release 1.3's RTL closes at 800 ps in the layout, but with SLVT on 32.2% of the
design cells, over the limit of 28%, and with 14 endpoints over the period before placement's repair.
Commits 420db25 (the two cuts, RTL freeze), 817094a (SLVT priced in synthesis) and c70842d (SLVT recovery
after each setup repair, the tracker outputs beside the clock pin, the SRAM branch on wide wires)
followed, and commit 1178f5b wrote the new tape-out base's digest. This run is the sign-off command
with ``--record`` on both configurations of the head (commit a38a9f8), in the working build at 8
threads, one after the other, with the own checks of ``make signoff`` run on the same layout.

The working build was built twice from the same inputs, once in a second worktree, and the frozen
block's and the kit update ECO's DEF came out byte for byte equal.

The flow
--------

.. code-block:: text

   place: SS setup WNS -126.6 ps, TNS -1157.4 ps          (before repair)
   place: 13541 of 19422 SLVT cells swapped for LVT, SLVT 25.5% -> 7.7% of 76280 cells
   place: SS setup WNS 40.6 ps, TNS 0.0 ps
   cts: 12256 of 20235 SLVT cells swapped for LVT, SLVT 26.0% -> 10.3% of 77730 cells
   cts: SS setup WNS 34.2 ps, TNS 0.0 ps, hold WNS 21.3 ps
   global_route: sram branch resized to BUFx24_ASAP7_75t_L driving BUFx8_ASAP7_75t_L
   route_hold: SS setup WNS 30.9 ps, hold WNS 31.1 ps; FF hold WNS 10.8 ps
   eco: SS setup WNS 27.3 ps, TNS 0.0 ps; FF hold WNS 11.4 ps
   census: SLVT 5401 of 72351 design cells, 7.5% (at most 28%)

Two flow faults were found on the way. The SRAM branch's driver drives five pair buffers along the
whole SRAM row (about 185 um), and on minimum wires its slew at the farthest buffer was 48.3 to 51.1 ps
on the global routes in three placements, over the aim, which stopped the route stage. One more buffer
level made the branch 30 ps late, since it then hung on the root and could not reach its target, so the
driver's net takes the trunk's wide wires instead. The recovery first ran before the tree's hold repair,
whose buffers on the input ports then took the ``out_ready`` paths to +11.6 ps after the tree. It now runs
after the hold repair (+34.2 ps).

The run
-------

The frozen block's run took 28 minutes and the kit update ECO's 33 minutes, one after the other, on 8
threads each. The sign-off command's ``setup_slack_ns`` is the worst of all modes, the ``fast`` mode's at
SS. The own checks of ``make signoff`` (floorplan, spare, cell and hold census, base digest, clock
report of both layouts in all three modes, scan shift of both netlists, four-state reset on the RTL and
both netlists, views check in all three modes) passed on the same layout, in this build or in the second
worktree's, and ``make assertions`` and ``make macro-clock-check`` passed in CI's clean clone of commit
c70842d. The 1.1 GHz power is from ``signoff/ondatra_chest_power_func.toml`` run with ``--only power`` on
the frozen block (69.63 mW), and the frozen block's IR drop at 1.25 GHz matched an earlier ``--only
power,ir`` run of the same layout.

.. code-block:: text

   figures: ... power_mw=72.093 period_ns=0.909 setup_slack_ns=0.033976 hold_slack_ns=0.010809 ...
   SIGNOFF PASS ondatra_chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=72.275 period_ns=0.909 setup_slack_ns=0.02907 hold_slack_ns=0.010998 ... eco_changed_pct=0.12669
   SIGNOFF PASS ondatra_chest-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   base_digest: PASS, 194224 components, sha256 5006c1de5e2f5b060a304c038a0bd6592c3e962ca2fe642940231ab3973d908d as in eco/tapeout_base.digest
   census: SLVT 5401 of 72351 design cells, 7.5% (at most 28%); 1056 spare cells, 7.4% with them
   clock_report: fast SS slew ok (worst 45.9 ps at clkbuf_leaf_20__011035_/A, 0 pins over the limit (60 ps))
   views_timing: SS fast layout tracker ok (clock-to-output of trk_report_* 186.8 to 212.6 ps, out_* 429.5 to 459.9 ps, ...)
   views-check: PASS
   reset-four-state-netlist: PASS on the netlists of the frozen block and the kit update ECO

Before and after
----------------

Release 1.3 from run signoff-15 (909 ps), the head from this run. Power is on the workload at TT, an
estimate. Clock figures are the project's clock report at SS unless marked. Slack in the ``fast`` mode
was not measured on release 1.3's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 frozen
     - head frozen
     - release 1.3 kit update ECO
     - head kit update ECO
   * - setup at SS, ``func`` (909 ps) and ``fast`` (800 ps)
     - +40.7 ps, not measured
     - +75.7, +34.0 ps
     - +35.1 ps, not measured
     - +74.5, +29.1 ps
   * - setup at FF, ``func`` and ``fast``
     - +157.6 ps, not measured
     - +183.1, +144.1 ps
     - +156.0 ps, not measured
     - +182.4, +143.4 ps
   * - hold at FF, SS (every mode)
     - +11.2, +32.5 ps
     - +10.8, +31.8 ps
     - +11.2, +32.5 ps
     - +11.0, +31.6 ps
   * - cells after synthesis, placed with the spares
     - 61,241, 69,071
     - 64,761, 73,352
     - 61,241, 69,105
     - 64,761, 73,407
   * - flip-flops
     - 9,604
     - 9,653
     - 9,604
     - 9,653
   * - fill of the fixed core at the floorplan, utilization with the spares
     - 52.0%, 56.0%
     - 52.9%, 57.2%
     - 52.0%, 56.0%
     - 52.9%, 57.2%
   * - SLVT of the routed design cells, of the synthesized cells
     - 21.5%, 23.1%
     - 7.5%, 12.8%
     - 21.5%
     - 7.5%
   * - hold buffers, of them at the tracker inputs
     - 2,093, 60
     - 1,879, 71
     - 2,127, 60
     - 1,934, 71
   * - clock insertion, SS and FF
     - 258.6, 152.8 ps
     - 249.6, 145.7 ps
     - 262.4, 154.9 ps
     - 253.2, 147.7 ps
   * - clock insertion by the sign-off command, SS
     - 256.7 ps
     - 246.2 ps
     - 260.1 ps
     - 249.4 ps
   * - port-register skew by the sign-off command
     - 13.7 ps
     - 13.7 ps
     - 13.6 ps
     - 13.8 ps
   * - worst clock slew, SS
     - 51.6 ps
     - 44.1 ps
     - 52.3 ps
     - 45.9 ps
   * - tracker outputs' clock-to-output at SS, from the ``clk_core`` pin
     - not measured
     - not measured
     - 221.6 to 243.4 ps
     - 186.8 to 212.6 ps
   * - power at 1.25 GHz: total, macros, clock network, flip-flops, combinational, leakage
     - not measured
     - 72.1, 55.6, 2.9, 6.4, 7.2, 1.4 mW
     - not measured
     - 72.3, 55.7, 2.9, 6.4, 7.3, 1.4 mW
   * - power at 1.1 GHz, same groups
     - 69.2, 55.1, 2.5, 5.6, 6.0, 1.4 mW
     - 69.6, 55.1, 2.5, 5.6, 6.3, 1.4 mW
     - 69.3, 55.1, 2.6, 5.6, 6.1, 1.4 mW
     - not run
   * - static IR drop, VDD and VSS (release 1.3 at 1.1 GHz, the head at 1.25 GHz)
     - 0.63%, 0.97%
     - 0.59%, 1.05%
     - 0.64%, 0.99%
     - 0.60%, 1.07%

Ten worst setup paths at SS in the ``fast`` mode
------------------------------------------------

From the flow's timing on its extraction (``eco/setup_summary.rpt``, the kit update ECO's wire
capacitance), one path per endpoint:

.. code-block:: text

   27.26  u_fit.u_rotate.round[2]        -> u_fit.u_rotate.x[17]
   27.26  u_fit.u_vector.vy[15]          -> u_fit.u_vector.vy[14]
   27.60  u_fit.u_rotate.round[2]        -> u_fit.u_rotate.x[16]
   27.60  u_fit.u_vector.vx[16]          -> u_fit.u_vector.vx[19]
   28.30  out_ready                      -> u_egress.write_pointer[1]
   28.92  u_fit.u_rotate.round[2]        -> u_fit.u_rotate.x[10]
   29.00  u_fit.u_rotate.round[2]        -> u_fit.u_rotate.y[14]
   29.14  u_fit.u_vector.vy[15]          -> u_fit.u_vector.vy[16]
   29.24  u_equalizer.u_cordic.round[2]  -> u_equalizer.u_cordic.y[17]
   29.86  u_fit.u_rotate.round[2]        -> u_fit.u_rotate.y[9]

The worst group is the three CORDICs, each of which takes two micro-rotations a cycle. The next step
would be to split the second micro-rotation into a stage of its own while keeping one start every 8
cycles, as design review E1 asks of a CORDIC that does not fit. That adds one cycle to each CORDIC's
result, which the fit latency has room for and which would lengthen the phasor prefetch's lead.
``out_ready``, the other group, reaches about 45 enables of the egress FIFO from a port with 400 ps
outside the block, and would be registered at the port only with a change to the egress admission's
count.

Not met or not checked
----------------------

- The release run, ``make signoff`` of a clean checkout with the release bars, is not part of this run.
- The pilot bank 7 read path, over the period before repair in run fast-1, was not cut (see the
  specification, The 1.25 GHz grade).
- Two mutants survive, as listed in the README.
- The first global route left 3 gcell edges one track over the adjusted capacity and the second, after
  the repair on the global routes, 7 edges (release 1.3: 1 and 8), all with free tracks. Detailed routing
  left no violation.
- The bad cases of the own checks ran on the same working build: ``make clock-report-bad``, ``make
  views-check-bad`` and ``make views-check-corner-bad`` each failed on every fault, in the ``func`` mode's
  items, which the ``fast`` mode shares.
