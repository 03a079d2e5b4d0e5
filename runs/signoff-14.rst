signoff-14: release 1.2 with the scan outputs gated in the metal-only ECO
=========================================================================

Run signoff-13 signed off release 1.2 at commit 5485a18 with one listed miss: the four-state reset
bench, which the requirement asks to pass on the metal-only ECO's netlist, found every ``scan_out``
unknown there after a reset. The RTL holds the scan outputs at 0; the stitched layout drives each from
the last flip-flop of its chain, which has no reset. This run takes the fix as part of the metal-only
ECO and signs off the result.

The change
----------

``make meco`` now also puts a spare AO22 on each chain's path to its output buffer: A1 the chain, A2
``scan_en`` taken from the nearest flip-flop's scan enable net, B1 and B2 left tied low, so that a scan
output passes its chain while ``scan_en`` is 1 and is 0 otherwise. The gate stands at the input of the
buffer nearest the chain whose path to the port does not invert. A first try in the working build put
every gate at the output buffer itself, near the south edge; the AO22 then drove wires of up to about 160 um
from the first grid row, and the ECO's own timing found three slew misses (354.9 ps against 320 ps at
``output8205/A``). With the gates ahead of the buffers that the repair had put on those wires, the
misses were gone and the own timing equalled the previous ECO's (SS setup +20.5 ps, hold +30.3 ps;
FF hold +10.3 ps, in the flow's timing with ``scan_en`` free).

.. code-block:: text

   meco: spare_r0c7_12_AO22x1_L gates scan_out[5] at load_slew11027/A (_003231_ from u_equalizer.anchor_word\[145\]$_DFF_P_) with net7378
   meco: 16 scan outputs gated by the scan enable
   meco: 33 spares used, 90 nets touched, 57 of them unwired for routing
   meco_route: 90 nets routed, 0 router violations, 0 antenna violations, 75314 of 75314 held nets unchanged

Spares used, by type (``build/meco/spares_used.txt``): 17 AO22x1 (13 LVT, 4 RVT; 16 of them the scan
output gates), 4 SDFHx1, 4 NOR2x1, 4 INVx1, 2 XOR2x1, 1 NAND2x1 and 1 AOI22x1, 33 in all. The gates come
from clusters r0c0, r0c2, r0c3, r0c5, r0c6, r0c7, r0c8 and r1c7.

The 51 nets that the gates touch, beside the clear's 39 of run signoff-11: the 16 chain nets
(``_002109_``, ``_002555_``, ``_003014_``, ``_003211_``, ``_003231_``, ``_003318_``, ``_003840_``,
``_003989_``, ``_005056_``, ``_007150_``, ``_007573_``, ``_007815_``, ``_007820_``, ``_008848_``,
``_009292_``, ``net10028``), the 16 new nets ``eco_scan_out_gate_0`` to ``_15``, 11 scan enable nets
(``net1615``, ``net1646``, ``net1696``, ``net1942``, ``net1994``, ``net6460``, ``net6461``, ``net7369``,
``net7378``, ``net7406``, ``net7820``) and the 8 clusters' tie nets (``spare_r0c0_tie_low`` and so on).
The configuration's goal on ``nets_rerouted`` is now 90, the count of touched nets.

The timing views are now written with ``scan_en`` free: with the functional mode's case analysis the
gated scan outputs are constant and the view had no arcs for them, and ``make views-check`` failed in
scan shift on 8 port paths that only the layout timed (``views_timing: SS shift missing scan_out[1]
setup path only in the layout FAIL``). In the functional mode the view now times the 16 scan outputs,
which the layout holds at 0, and the check accepts those 32 paths by name. ``make views-check-bad``
shows it failing without that allowance (``views_timing: SS func missing scan_out[0] setup path only in
the view FAIL``), and on each of its known faults as before.

The sign-off run
----------------

``signoff run signoff/ondatra_chest_meco.toml --record -j 8`` in the working build, on the metal-only
ECO that the stage of commit c910cd8 built (the later commits change no layout), wrote the figures that
``runs/signoff.csv`` holds from commit ad47a14 on:

.. code-block:: text

   pass nets_rerouted: 90 (at most 90)
   pass meco_cells_changed: 0 (at most 0)
   frozen: base_layers, pins, pin_order, outline, layer/M8, layer/V8, layer/M9: 0 changes
   SIGNOFF PASS ondatra_chest-meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The metal-only ECO in runs signoff-13 and signoff-14
   :header-rows: 1

   * - figure
     - signoff-13
     - signoff-14
   * - spares connected
     - 17
     - 33
   * - nets touched and rerouted
     - 39
     - 90
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - setup at SS (func, shift)
     - +37.8 ps, +753.2 ps
     - +37.8 ps, +753.2 ps
   * - hold at FF, SS
     - +10.0 ps, +30.3 ps
     - +10.0 ps, +30.3 ps
   * - power
     - 98.0 mW
     - 98.0 mW (97.996 against 98.004)
   * - timed endpoints
     - 41,602
     - 41,586 (the 16 scan outputs are constant in the functional mode)
   * - wire length
     - 542,736 um
     - 543,212 um

The frozen block and the kit update ECO are unchanged (their figures in ``runs/signoff.csv`` are those
of signoff-11). The four-state reset bench now passes on the metal-only ECO's netlist, and fails on the
kit update ECO's, whose scan outputs are not gated:

.. code-block:: text

   reset-four-state: PASS, test idle, 4390 core and 399 register checks, 0 subcarriers, 0 reports
   reset-four-state: PASS, test traffic, 8791 core and 799 register checks, 3719 subcarriers, 1 reports
   reset-four-state-meco: PASS on the patched RTL and on the metal-only ECO's netlist
   reset-four-state-netlist-bad: build/reset_four_state_netlist_bad/idle.log fails: core output unknown: in_ready 0 out_valid 0 trk_report_valid 0 scan_out xxxxxxxxx1xx1x1x at 45000

The release run
---------------

The release run is of commit ad47a14, whose ``runs/signoff.csv`` holds the figures above. In a clean
clone beside the lock, with an empty build folder and an environment that held only ``HOME`` (an empty
folder) and ``PATH``, a script ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, then ``make views
THREADS=8`` and ``make picture-spares``. ``make signoff`` took 120 minutes (CI ran beside it for 18 of
them) and ended with exit status 0:

.. code-block:: text

   base_digest: PASS, 189853 components, sha256 837d6df3afae7a36bd7e6d480d0f2f39d8dd92fe0e086aad1781455af9df42c9 as in eco/tapeout_base.digest
   reset-four-state-meco: PASS on the patched RTL and on the metal-only ECO's netlist
   views-check: PASS
   SIGNOFF PASS ondatra_chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ondatra_chest-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ondatra_chest-meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: PASS, the three sign-off runs and every own check

Every own check passed (the 15 of run signoff-13, the four-state one now on the netlist too), and the
record check passed without ``--record`` on all three configurations. Each figure of the three reports
equals that of the working build's ``--record`` run for the metal-only ECO and that of run signoff-13
for the frozen block and the kit update ECO, and the clean build's clock report and views check print
the same lines as the working build's. ``make views`` and ``make picture-spares`` ended with exit
status 0; the picture is ``runs/signoff-14.png``.

The views check of this run:

.. code-block:: text

   views_timing: SS func 32 port paths timed by the view alone, left out in this mode
   views_timing: SS func compare ok (806 slacks compared, largest difference 6.3 ps against 10 ps, 4 untimed on both sides, 0 port paths missing)
   views_timing: FF func compare ok (806 slacks compared, largest difference 5.3 ps against 10 ps, 4 untimed on both sides, 0 port paths missing)
   views_timing: SS shift compare ok (318 slacks compared, largest difference 8.9 ps against 100 ps, 4 untimed on both sides, 0 port paths missing)
   views_timing: FF shift compare ok (318 slacks compared, largest difference 4.5 ps against 100 ps, 4 untimed on both sides, 0 port paths missing)

So release 1.2 is signed off at commit ad47a14: all three sign-off runs with the release bars and every
own check, the four-state reset bench on the metal-only ECO's netlist among them. CI (``.ci/run``)
passed in a clean clone of that commit with an empty environment in 17.6 minutes, beside the release
build. Not run here: the bad cases (``make views-check-bad``, ``views-check-corner-bad``, ``meco-bad``
and ``reset-four-state-netlist-bad`` ran in the working build on the same layout; CI runs the others);
the four-state reset bench on the frozen block's netlist.
