signoff-11: release 1.2, spare cells and the metal-only clear of the status counters
=====================================================================================

This run closed release 1.2 in the working build of commit cc96fed (the RTL is release 1.1's freeze,
commit f2adf27, and the patches in ``eco/`` give the change). The flow rebuilt the base with its spare
cells and the corrected row-end straps, the kit update ECO on it, and the metal-only ECO on the kit
update ECO's routed database, all at 8 threads. ``signoff run --record -j 8`` ran on each of the three
configurations, one after the other, and wrote their figures into ``runs/signoff.csv``; the own checks
of ``make signoff`` ran on the same build beside them. The release run signoff-12 repeats it all from a
clean checkout.

.. code-block:: text

   SIGNOFF PASS ondatra_chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ondatra_chest-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ondatra_chest-meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Spare cells
-----------

The floorplan places 32 clusters of 33 cells after the scan swap: 30 on a 25 um grid of 10 columns and
3 rows over the rows above the SRAMs, and one each at the centres of the register block and of the
control unit in release 1.1's placement. Every stage ends with the census, and ``make spare-census``
reads each stage's layout again:

.. code-block:: text

   spares: place: 1056 spares (0 used), 122.7 um2, beside 66704 design cells of 8792.8 um2
   spares: eco: every spare in place, fixed and unconnected
   spare_census: meco: 68465 design cells, 9076.9 um2, 35.5% of the rows
   spare_census: meco: 1056 spare cells, 122.7 um2, 1.54% of the design cells
   spare_census: meco: with the spares 69521 cells, 9199.6 um2, 35.9% of the rows
   spare-census-bad: tests/cases/spare_census_removed.tcl fails: spares: place: spare_control_0_TIELOx1_L is missing

The first placement with spares stopped in the constraint check, because the spare flip-flops' clock
pins, tied low, are unclocked register pins. The check now passes over pins of the spare prefix and
reports their count (64); the sign-off command's constraint and structure checks find nothing in the
spares. An ``[[allow]]`` entry for them failed the structure check as matching no finding (``fail
listed: 1 [[allow]] names that match no finding: constant_output spare_*``), so the configurations
list none.

Supply straps
-------------

The grid generator had drawn release 1.1's westmost VDD strap 0.6 um wide, ending at y = 89.95 um, and
had left out the VSS strap of the east end. Stripe commands tried in a scratch session showed the cause:
a strap within about 2 um of another net's strap from another command is dropped (a VDD strap ending
1.6 um from a channel strap was dropped, one 2.0 um away kept), and the narrow piece is the generator's
repair of the rows that the dropped strap left cut off. The script had also placed the pair by its edge
where the offset gives a strap's centre line. The row-end pairs now stand at 6.065 and 8.265 um and at
246.310 and 248.510 um, and the floorplan stops on any M9 strap that is not 1.2 um wide over the core
(``tests/cases/flow_short_strap_layout.tcl``). The worst VDD drop fell from 0.97% at (4.671, 107.73) um,
beside the short strap, to 0.63% at (124.848, 88.29) um, at an SRAM clock buffer above the middle of the
row.

Before and after
----------------

.. list-table:: Release 1.1 (run signoff-10) against release 1.2 (this run)
   :header-rows: 1

   * - figure
     - signoff-10, frozen (ECO)
     - signoff-11, frozen (kit update ECO, metal-only ECO)
   * - spare cells, area
     - none
     - 1,056, 122.7 um^2 (1.54% of the placed design cells)
   * - placed cells, with the spares
     - 68,162 (68,188)
     - 69,494 (69,521, 69,521)
   * - utilization of the core, placed
     - 55.8% (55.8%)
     - 56.2% with the spares, 55.9% without (56.2%, 56.2%)
   * - setup slack at SS, functional
     - +43.3 ps (+37.9)
     - +46.4 ps (+37.8, +37.8)
   * - hold slack at FF / SS
     - +9.1 / +30.6 ps (+9.3 / +31.0)
     - +9.7 / +30.2 ps (+10.0 / +30.3, +10.0 / +30.3)
   * - power
     - 98.0 mW (98.2)
     - 97.8 mW (98.0, 98.0)
   * - clock insertion at SS, mean register arrival
     - 279.3 ps (282.7)
     - 288.7 ps (292.4, 292.4)
   * - static IR drop, VDD, and its worst point
     - 0.97% at (4.671, 107.73) um (0.98%)
     - 0.63% at (124.848, 88.29) um (0.64%, 0.64%)
   * - hold buffers, own census
     - 1,792, 2.6% (1,818)
     - 1,865, 2.7% (1,892, 1,892)
   * - SLVT share of the routed design cells
     - 20.2%
     - 16.6% (16.6%, 16.6%)
   * - cells changed by the kit update ECO
     - 48 (0.07%), 0 banned
     - 47 (0.07%: 27 added, 20 resized), 0 banned

The spares moved the placement, so the clock tree and its insertion changed with it, as run signoff-9
showed for a renaming alone; the hold buffers on the tracker inputs fell from 79 to 63.

The metal-only ECO
------------------

``make meco`` checked the kit update ECO's layout against the committed digest first:

.. code-block:: text

   base_digest: PASS, 189853 components, sha256 837d6df3afae7a36bd7e6d480d0f2f39d8dd92fe0e086aad1781455af9df42c9 as in eco/tapeout_base.digest

It then connected 17 spares of the register block's and the control unit's clusters: SDFHx1 x 4, NOR2x1
x 4, INVx1 x 4, XOR2x1 x 2, NAND2x1, AO22x1 and AOI22x1. The commit's decode gate (a NOR5 of four CONTROL
write terms and ``port_wdata[0]``'s inverted output) gave the four write terms. The toggle hangs on
``clknet_leaf_17_clk_reg`` and is stitched into chain 15, the synchronizer stages on
``clknet_leaf_61_clk_core`` into chain 6, and the detector on ``clknet_leaf_29_clk_core`` into chain 12.
The counters' reset term reached 36 reset inputs of their next-state logic (146 gates): 24 pins were
rewired, 8 of the 15 loads of ``net5294`` and 15 of the 38 of ``net5116``, and the input of the
inverter ``rebuffer2255``, which drives only that logic. The 39 touched nets were routed alone:

.. code-block:: text

   meco_route: 39 nets routed, 0 router violations, 0 antenna violations, 75349 of 75349 held nets unchanged
   meco_def: 75348 other nets byte for byte as in build/meco/connected.def

The touched nets are the 17 new nets (``eco_*``), the four write terms (``_021620_``, ``net814``,
``_021617_``, ``_021083_``), ``port_wdata[1]``'s output (``_007300_``), the outputs of the three reset
synchronizers that the new logic reads (``_009437_`` of the core reset, ``_009485_`` of the register
reset, ``_009554_`` of the register reset as the core sees it), the three core reset nets that lost loads
(``net2705``, ``net5116``, ``net5294``), the three clock leaves, three scan-enable nets (``net1932``,
``net5882``, ``net6167``), the three scan links that were opened (``_001057_`` in chain 6, ``_006945_``
in chain 15, ``_008972_`` in chain 12), and the two clusters' tie nets.
Hold was met by the choice of clock leaves, with no spare buffer: a first try hung the detector on a
leaf that drives only clock gates, which stands 60 ps early, and its scan link missed hold by 33 ps at
FF; a second stitched after a flip-flop whose link carries hold buffers, which left them driving
nothing. Both were fixed in the script before this run.

Its sign-off run judged the patched copy: the ten bench runs passed, the mutants reached 28 of 30 over
all modules and 20 of 20 in control logic (the bars are 85% and 70%), and coverage 98.3% of lines and
98.1% of branches. The netlist was proved equal to the patched RTL synthesized afresh (61,677 standard
cells), the new synchronizer was found as a crossing of its own, and the frozen check against the
tape-out database passed:

.. code-block:: text

   pass base_layers: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass layer/M8: 0 changes
   pass layer/V8: 0 changes
   pass layer/M9: 0 changes
   pass meco_cells_changed: 0 (at most 0)
   pass nets_rerouted: 39 (at most 39)

Its timing equals the kit update ECO's at both corners (+37.8 ps setup at SS, +10.0 ps hold at FF),
since the new logic's paths have room: the worst setup path into a spare flip-flop has 710 ps of slack,
and the counters' clear term 252 ps, in the flow's own timing.

Own checks
----------

.. code-block:: text

   check: all floorplan and scan targets met
   scan-shift: PASS, 16 chains           (base, kit update ECO and metal-only ECO)
   views-check: PASS                      (views of the metal-only ECO)
   clock_report: func PASS                (metal-only ECO)
   reset-four-state-meco: PASS on the patched RTL
   assertions: PASS, 10 runs without a failed assertion      (patched copy)
   counter-clear-bad: the tenth run fails on the frozen RTL: MISMATCH: beam 2 after its faults: CORE_STATUS reads ffff0001, expected 00e10000 or 00e00000
   meco-bad: the digest, the comparison and the routing step each fail on their fault

After this run, a reading of the metal-only ECO's own extraction found that its timing session, which
reads the routed layout from DEF, had no layer resistance and guessed it for M1 to M7: its own clock
report gave 298.1 ps of insertion at SS where the kit update ECO's gives 289.1 ps, and the hand-off
views carried the same error. Commit c601999 sets the update's wire RC in that session again. The DEF
and GDS are unchanged, and the sign-off command extracts them itself, so none of its figures above
changed; the own clock report and the views of the release run signoff-12 come from the corrected
session.

The four-state reset bench was also run on the metal-only ECO's netlist and failed there on
``scan_out`` alone: 4,390 of 4,390 core checks of the idle run found ``scan_out`` unknown, since the last
flip-flop of each chain has no reset, and every register-port check passed. The bench is locked, so
that run is not one of the checks; the patched RTL passes it.

Not run or not checked: the tenth run's reads at offsets 0 to 3 after the acknowledge, which a
four-phase handshake cannot reach; the metal-only ECO's own DRC beyond the sign-off deck's sampled
windows; and the IR drop with real bump positions.
