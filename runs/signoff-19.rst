signoff-19: the handshake mends and the stricter shift and SRAM checks, on the working build
=============================================================================================

Three handshake defects of release 1.4's RTL broke rules of the interface description: ``in_ready`` fell
before the last DMRS beat when ``in_valid`` had a gap, and for one cycle when a beam's first beat met a
newly taken set; and the egress admission count saw each data beat two edges after its acceptance, so a
stall of two or more cycles cost its length plus two. Commit b260c6e mends all three (the RTL freeze), and
commit 1e2e587 adds the directed tests that failed on release 1.4's RTL and pass on the mend. Three checks
were weaker than required: scan shift held ``scan_en`` at 1 on the port, the SRAM's derate did not reach
its setup and hold times, and the views check allowed 100 ps of hold difference in scan shift. Commits
cfa62c7, 5075335 and 154ee16 changed them. This run is ``make signoff`` with ``--record`` on the head
(commit 0636beb), in a build folder that started empty, at 8 threads.

The constraints, measured first on release 1.4's layout
--------------------------------------------------------

Release 1.4's frozen block (its working build), with the project's mode check (``scripts/check_modes.tcl``)
and the layout's own extraction:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4's constraints
     - the head's constraints
   * - scan shift at SS: unconstrained endpoints and unclocked registers
     - 16,566 (the registers behind the 107 clock gates and the next scan inputs)
     - 0
   * - scan shift at SS: setup, hold
     - +673.6, +27.1 ps
     - +664.1, +32.5 ps
   * - SRAM inputs at SS in ``fast``: setup
     - +47.9 ps (``g_grid[0]`` ``addr_in[7]``)
     - +42.9 ps
   * - SRAM inputs at FF: hold
     - +46.9 ps (``g_pilot[7]`` ``ce_in``)
     - +41.9 ps

The 10% check derate costs the 1,380 macro inputs exactly 5 ps of setup and of hold. Leaving ``scan_en``
free against both clocks, with the cross pairs cut by false paths, failed the sign-off command's early
check (constrained: no bound on 504 paths from ``clk_core`` into ``clk_reg`` and 9,256 back; exceptions:
the two false paths matched no path), so the enable is timed against ``clk_core`` alone and its paths into
``clk_reg`` are not timed.

The flow
--------

The mended RTL synthesizes to 63,602 cells (release 1.4: 64,761), which fill the fixed core to 52.7%. The
layout was built twice from the same inputs, and both gave the base digest 8448d8e6.

.. code-block:: text

   place: SS setup WNS -44.6 ps, TNS -4705.7 ps          (before repair; release 1.4 -126.6 ps)
   place: 11852 of 19658 SLVT cells swapped for LVT, SLVT 26.0% -> 10.3% of 75477 cells
   place: SS setup WNS 43.2 ps, TNS 0.0 ps
   cts: SS setup WNS 31.3 ps, TNS 0.0 ps, hold WNS 24.5 ps
   route_hold: SS setup WNS 32.8 ps, hold WNS 31.1 ps; FF hold WNS 10.5 ps
   eco: 149 instances changed (114 added, 0 removed, 35 resized) of 73501 standard cells, 0.20%
   eco: SS setup WNS 26.1 ps, TNS 0.0 ps; FF hold WNS 10.6 ps
   census: SLVT 6341 of 72599 design cells, 8.7% (at most 28%)

The run
-------

Every own check but one passed: the floorplan check found no scan input on ``scan_in[14]`` (9,042 of
9,652 scan flip-flops in chains), because the setup repair had put two CKINVDCx20 cells between the port
and the chain, and the check followed only BUF, INV and HB cells (fixed in commit 4bf1fb1, after which it
passes with all 9,652). The mode check passed on both layouts, with every endpoint constrained in all
three modes at SS and FF, and the views check compared 840 port slacks in scan shift (release 1.3: 310,
with 528 port paths allowed as the view's alone), with the largest difference 8.6 ps.

.. code-block:: text

   check_modes: frozen shift SS setup WNS 659.5 ps, hold WNS 31.1 ps
   check_modes: eco fast SS setup WNS 26.6 ps, hold WNS 31.3 ps
   views_timing: SS shift compare ok (840 slacks compared, largest difference 8.6 ps against 100 ps of setup and 10 ps of hold, ...)
   directed: PASS, 3 tests

The frozen block's sign-off run failed one check:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 543 s
           fail qualified/u_regs.committed_config: in mode shift, u_control.pending_config[0] takes
           u_regs.committed_config with no select, enable or clock gate that follows from a listed
           synchroniser out of clk_reg ... and 67 more
   SIGNOFF FAIL ondatra_chest (not signed off): 27 passed; failed: crossings

The crossing check takes ``scan_in`` as 0, and with chain 15's scan enables held at 1 by case analysis the
register port became a constant shift register, which hid the offer that enables the pending set.
Commit 9a77f82 disables chain 15's SE check arcs instead, which keeps the enable's paths into ``clk_reg``
untimed, and lists the raw resets' crossing in scan shift, which the check then found unlisted. With it,
``signoff run --only crossings`` on the same frozen layout and ``--early`` on its placement passed. The
run was stopped during the kit update ECO's sign-off run, whose later steps would have read the changed
constraints, and run signoff-20 repeated the whole sign-off from a clean checkout.

Not met or not checked
----------------------

- The kit update ECO's sign-off run of this build was stopped and is not reported.
- A mutant that sets ``u_control.pending_valid`` again in every cycle without an apply now survives the
  locked bench (the locked bench's upstream offers a beat in the one cycle that ``in_ready`` rises at an
  idle boundary). The directed tests catch it since commit 471099a.
- Hold buffers rose from 1,879 to 2,347 in the frozen block, 511 more of them between registers; the
  cause was not analysed.
