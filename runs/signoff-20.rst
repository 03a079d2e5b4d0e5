signoff-20: the handshake mends signed off from a clean checkout
==================================================================

This run is ``make signoff`` with ``--record`` in a clean clone of commit 9a77f82 with an empty build
folder and environment (``env -i``, an empty ``HOME``), at the default of 8 threads. It followed run
signoff-19, whose working build found the floorplan check's and the shift mode's faults that commits
4bf1fb1 and 9a77f82 mend. Before the views check started, the clone was fast-forwarded to commit a6fa3bb,
which changes the views' constraints writer (it stopped on the shift mode's eight exceptions, since the
block that the views leave out now holds one) and the documents, and no input of the layout or of the
checks that had run. The views check and both sign-off runs ran at commit a6fa3bb.

The flow rebuilt both layouts in 12 minutes. The rebuilt base matched ``eco/tapeout_base.digest``
(193,456 components, sha256 8448d8e6), written from the first build of run signoff-19, so the layout is
the same in both runs.

The run
-------

Every own check of ``make signoff`` passed, then the sign-off command on both configurations:

.. code-block:: text

   check: scan_chains ok (9652 of 9652 scan flip-flops in 16 chains; )
   check-modes: frozen PASS in func, fast and shift at SS FF
   check-modes: eco PASS in func, fast and shift at SS FF
   base_digest: PASS, 193456 components, sha256 8448d8e6f6ec55c8def588097517f38a1381743c4bd1e782d7b068fd2f4e5815 as in eco/tapeout_base.digest
   directed: PASS, 3 tests
   views_timing: SS shift compare ok (840 slacks compared, largest difference 8.6 ps against 100 ps of setup and 10 ps of hold, ...)
   views-check: PASS
   PASS  crossings    12 of 12 items passed, 388 s
   figures: ... power_mw=72.35 period_ns=0.909 setup_slack_ns=0.033792 hold_slack_ns=0.010026 ... exceptions=11 excepted_endpoints=1386
   SIGNOFF PASS ondatra_chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=72.538 period_ns=0.909 setup_slack_ns=0.026386 hold_slack_ns=0.010091 ... eco_changed_pct=0.20229
   SIGNOFF PASS ondatra_chest-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: PASS, the two sign-off runs and every own check

The sign-off command's ``setup_slack_ns`` is the worst of all modes, the ``fast`` mode's at SS. Its
constrained check notes that 494 register inputs are timed in no mode, chain 15's scan enables, whose
check arcs the shift mode disables.

Before and after
----------------

Release 1.4 from run signoff-17 (the same figures as its release run signoff-18), the head from this
run. Power is on the workload at TT at 1.25 GHz, an estimate. Clock figures are the project's clock
report at SS unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 frozen
     - head frozen
     - release 1.4 kit update ECO
     - head kit update ECO
   * - setup at SS, ``fast`` and ``func``
     - +34.0, +75.7 ps
     - +33.8, +73.7 ps
     - +29.1, +74.5 ps
     - +26.4, +72.3 ps
   * - setup at FF, ``fast`` and ``func``
     - +144.1, +183.1 ps
     - +142.7, +181.7 ps
     - +143.4, +182.4 ps
     - +142.4, +181.4 ps
   * - hold at FF and SS, every mode (scan shift timed at every register in the head)
     - +10.8, +31.8 ps
     - +10.0, +29.6 ps
     - +11.0, +31.6 ps
     - +10.1, +30.9 ps
   * - unconstrained endpoints and unclocked registers in scan shift
     - 16,566 (placed layout)
     - 0
     - not counted
     - 0
   * - cells after synthesis, placed with the spares
     - 64,761, 73,352
     - 63,602, 73,541
     - 64,761, 73,407
     - 63,602, 73,655
   * - flip-flops
     - 9,653
     - 9,652
     - 9,653
     - 9,652
   * - fill of the fixed core at the floorplan
     - 52.9%
     - 52.7%
     - 52.9%
     - 52.7%
   * - SLVT of the routed design cells, of the synthesized cells
     - 7.5%, 12.8%
     - 8.7%, 15.4%
     - 7.5%
     - 8.7%
   * - hold buffers, of them at the tracker inputs
     - 1,879, 71
     - 2,347, 60
     - 1,934, 71
     - 2,461, 60
   * - clock insertion, SS and FF
     - 249.6, 145.7 ps
     - 246.6, 144.9 ps
     - 253.2, 147.7 ps
     - 250.1, 146.9 ps
   * - clock insertion and port-register skew by the sign-off command, SS
     - 246.2, 13.7 ps
     - 242.8, 19.1 ps
     - 249.4, 13.8 ps
     - 246.0, 19.3 ps
   * - worst clock slew, SS
     - 44.1 ps
     - 50.8 ps
     - 45.9 ps
     - 52.6 ps
   * - tracker outputs' clock-to-output at SS, from the ``clk_core`` pin
     - not measured
     - 195.0 to 212.9 ps
     - 186.8 to 212.6 ps
     - 195.0 to 212.9 ps
   * - power: total, macros, clock network, flip-flops, combinational, leakage
     - 72.1, 55.6, 2.9, 6.4, 7.2, 1.4 mW
     - 72.4, 55.6, 2.9, 6.5, 7.3, 1.4 mW
     - 72.3, 55.7, 2.9, 6.4, 7.3, 1.4 mW
     - 72.5, 55.6, 2.9, 6.5, 7.4, 1.4 mW
   * - static IR drop, VDD and VSS
     - 0.59%, 1.05%
     - 0.60%, 1.00%
     - 0.60%, 1.07%
     - 0.61%, 1.02%
   * - global route over the adjusted capacity, first and after repair
     - 3 and 7 edges
     - 12 and 19 edges (12 and 21 tracks)
     -
     -
   * - mutants caught, coverage of lines
     - 28 / 30, 20 / 20, 98.3%
     - 28 / 30, 19 / 20, 98.3%
     - same RTL
     - same RTL

The tracker clock-to-output figures of the head are those of the kit update ECO's views check in run
signoff-19's working build, which the frozen block was not measured with. The in_valid input, which now
reaches the ``in_ready`` register and the admission count at the edge that accepts a beat, keeps
+37.7 ps of ``fast``-mode setup slack at SS on the kit update ECO (the flat timing of the views check),
and ``out_ready`` +36.1 ps.

Not met or not checked
----------------------

- The 1.1 GHz power of the head was measured on run signoff-19's working build of the same layout, not
  in this run: 69.86 mW (macros 55.1, clock network 2.6, flip-flops 5.7, combinational 6.4, leakage 1.4 mW; release 1.4 69.6 mW), from ``signoff/ondatra_chest_power_func.toml`` run with ``--only power``.
- The hold buffers rose by 468 in the frozen block, 511 more of them between registers, and the global
  routes came out more crowded than release 1.4's; neither cause was analysed.
- The mutant that sets ``u_control.pending_valid`` again in every cycle without an apply survives the
  locked bench (19 of 20 in the control logic); the directed tests catch it.
- The bad cases of the own checks that changed ran on run signoff-19's working build of the same layout:
  ``make check-floorplan-bad``, ``check-modes-bad``, ``clock-report-bad``, ``views-check-bad`` (its new
  case raises the layout's shift hold slack at ``scan_in[0]`` by 20 ps and fails at ``SS shift scan
  hold``), ``views-check-corner-bad`` and ``directed-bad`` each failed on every fault.
