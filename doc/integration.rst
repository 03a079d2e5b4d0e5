ondatra_chest integration notes
===============================

``ondatra_chest`` is the uplink channel estimator and combiner of the baseband die, with ten
``fakeram_256x128`` macros in a row along its south edge. It is delivered as the kit update ECO's routed
database, which is the tape-out database, with the routed frozen block that it started from. One layout
serves two speed grades, with ``clk_core`` at 1.1 GHz (mode ``func``) and at 1.25 GHz (mode ``fast``),
at the same cycle counts, and a part that meets only 1.1 GHz is sold at the lower grade. The base holds
the clear of the status counters (CONTROL[1]), a clock gate for each SRAM macro and 1,056 unused spare
cells for a change after tape-out. These notes give you what you need to place, power, clock and time
the block at the top level. The ports, registers and resets are described in the interface description.

Every measured figure in these notes is that of the kit update ECO's layout of the head (commit
9a77f82, the RTL frozen at b260c6e), unless the text names another layout: the sign-off command's
figures from run signoff-20, ``make signoff`` of a clean checkout, and the figures of ``make
views-check``, ``make clock-report-eco``, ``make scan-shift-eco`` and the census from run signoff-19's
working build of the same layout (the base digest matched). Release 1.4 (commit c3ad8ee) has another
layout and pin order. ``make views-check`` prints most of the figures again on a line that begins with
``views_lef:`` or ``views_timing:``, and the clock figures are printed by ``make clock-report-eco``
(``make clock-report`` for the frozen block) on lines that begin with ``clock_report:``. The positions
of the supply straps are read from the kit update ECO's DEF. The IR drop and the power are reported by
the sign-off command.

Outline and pins
----------------

The block is a rectangle of 256.716 x 176.850 um with its origin at the lower left corner. Every signal
pin lies on the die edge, 0.024 um wide and 0.084 um deep.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - count
   * - west
     - ingress, ``in_*``
     - M4
     - 206
   * - east
     - egress, ``out_*``
     - M4
     - 47
   * - north
     - ``clk_core`` and the tracker, ``trk_prior_*`` and ``trk_report_*``
     - M5
     - 59
   * - south
     - register port ``reg_*``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, scan ``scan_*``
     - M5
     - 111

``clk_core`` stands in the middle of the north edge, at x = 128.364 um (the edge's middle is at
128.358 um), and ``clk_reg`` on the south edge at x = 169.068 um. The tracker outputs ``trk_report_*``
stand on the north edge between x = 136.812 and 140.268 um, beside ``clk_core``, and the tracker inputs
``trk_prior_*`` between 157.164 and 163.212 um. The pin order file
(``build/views/ondatra_chest_pins.txt``) lists every signal pin with its edge, layer and centre, from south
to north on the west and east edges and from west to east on the north and south edges. Take your pin
order from it, since bits of a bus are not placed in index order.

The pin order has changed since release 1.4, and most signal pins stand elsewhere on their edge.
Every pin keeps its edge and layer, and the tracker outputs keep their place beside ``clk_core``, but a
top built for an earlier release must take the new pin order file.

Signals use M1 to M7 inside the block, and the power grid uses M8 and M9. The abstract blocks M1 to M9
over the whole outline, so no top-level wire can cross the block, even where its straps leave room on
M8 and M9.

Supplies
--------

``VDD`` and ``VSS`` are the block's M9 straps, running north to south. Every strap is 1.2 um wide and
runs the height of the core. Most of them repeat every 11.4 um for each supply, and one pair stands at
each end of the SRAM row (strap centres):

.. list-table::
   :header-rows: 1

   * - supply
     - straps
     - every 11.4 um
     - row ends
   * - ``VDD``
     - 23
     - 21, from x = 14.810 to 242.810 um
     - x = 8.265 and 248.510 um
   * - ``VSS``
     - 24
     - 22, from x = 12.610 to 252.010 um
     - x = 6.065 and 246.310 um

Note that the row-end straps have moved since release 1.1, whose ``VDD`` straps stood at x = 5.156 um
(0.6 um wide and ending at y = 89.950 um) and 247.853 um and whose ``VSS`` strap stood at x = 7.615 um,
so a grid drawn for release 1.1 must be checked against these positions. The abstract lists each strap
as a shape of its supply pin. Connect your grid to every strap from above. The block's static IR drop
at 1.25 GHz, the grade that draws the most current, is 0.60% on ``VDD`` (4.22 mV) and 1.00% on ``VSS``
(7.02 mV) on the frozen block in run signoff-20 (0.61% and 1.02% on the kit update ECO), computed with every M9 strap fed at
once, and it will be higher where a strap is left unconnected. The worst ``VDD`` drop lies at (132.84,
156.33) um, at a leaf buffer of the ``clk_core`` tree, and the worst ``VSS`` drop at (130.788, 88.02)
um, at the clock gate of pilot bank 5 (``g_pilot[5].u_pilot_bank.u_clock_gate.u_icg``). Release 1.4 gave
0.59% and 1.05%, and release 1.3 0.64% and 0.99% at 1.1 GHz. The IR-drop limit of the specification is shared between the
levels, because their drops add, so keep your grid's drop to the straps within the rest of it.

Power
-----

The sign-off command reports the block's power on the workload (run ``test=workload,seed=1``, typical
corner) in the ``fast`` mode, with the workload's ``clk_core`` at 800 ps, because the 1.25 GHz grade
draws the most current. The 1.1 GHz figure comes from the same run at 909 ps in the ``func`` mode
(``signoff/ondatra_chest_power_func.toml``, run with ``--only power`` on the frozen block alone), for
information. Like the IR drop, the power rests on the SRAM's typical-only view and on the 5 mW assumed
for each macro, so it is an estimate. It also leaves out glitch power, because the activity comes from
a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - power on the workload
     - frozen block, 1.25 GHz
     - kit update ECO, 1.25 GHz
     - frozen block, 1.1 GHz
   * - total
     - 72.4 mW
     - 72.5 mW
     - 69.9 mW
   * - macros (50 mW of it assumed)
     - 55.6 mW
     - 55.6 mW
     - 55.1 mW
   * - clock network
     - 2.9 mW
     - 2.9 mW
     - 2.6 mW
   * - flip-flops
     - 6.5 mW
     - 6.5 mW
     - 5.7 mW
   * - combinational cells
     - 7.3 mW
     - 7.4 mW
     - 6.4 mW
   * - leakage (in the groups above)
     - 1.4 mW
     - 1.4 mW
     - 1.4 mW

The 1.25 GHz figures are from run signoff-20, and the 1.1 GHz figures from a power run on run
signoff-19's working build of the same layout. Release 1.4 drew 72.1 mW in its frozen block and 72.3 mW
in its kit update ECO at 1.25 GHz and 69.6 mW at 1.1 GHz (run signoff-17), release 1.3 69.2 mW at
1.1 GHz (run signoff-15), and release 1.2 98.0 mW (run signoff-14).

Clocks
------

``clk_core`` runs at 909 ps (1.1 GHz) or 800 ps (1.25 GHz) and ``clk_reg`` at 10 ns, asynchronous to
each other. A buffer at the
``clk_core`` pin drives two branches: a short one to the 37 registers of the tracker outputs, and the
root of the tree that clocks every other register. The clock figures below are measured from the edge at
the pin, with the mean register arrival midway between its early and late values.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk_core`` mean register arrival
     - 250.1 ps
     - 146.9 ps
   * - ``clk_core`` tracker output registers
     - 80.0 to 81.8 ps
     - 43.3 to 44.3 ps
   * - ``clk_core`` SRAM clock pins
     - 148.7 to 158.6 ps
     - 81.3 to 90.1 ps
   * - ``clk_reg`` mean register arrival
     - 182.5 ps
     - 109.5 ps

The port registers of ``clk_core`` lie within 14.6 ps of its mean arrival at SS (13.7 ps at FF), and
those of ``clk_reg`` within 1.6 ps (2.8 ps at FF). The clock figures are the same in every mode.

Each SRAM macro's clock passes through a clock gate of its own (ICGx8DC,
``g_*.u_*_bank.u_clock_gate.u_icg``), which is placed in the channel beside the macro's clock pin. The
gate is enabled by the macro's chip enable and opened by ``scan_en``, so in functional operation a macro
takes a clock edge only in a cycle with an access, and in scan shift it takes every edge. The gates' clock
pins arrive at 112.4 to 122.4 ps at SS and 63.0 to 71.7 ps at FF. The macros' clock pins follow at the
arrivals in the table, 94.9 ps ahead of the mean register arrival at SS (59.9 ps at FF), with a slew of
at most 33.2 ps at SS and 16.4 ps at FF.

Drive each clock pin with a transition of at most 60 ps, the block's limit on every clock pin. The
insertion is inside the timing views, so give the block no clock latency of your own. Note that the
tracker captures ``trk_report_*`` with a clock that must be balanced against the edge at the block's
``clk_core`` pin, not against the block's mean arrival, because those outputs launch 169.1 ps ahead
of the common level at SS (103.1 ps at FF).

Port budgets
------------

Each budget is the delay that your logic may take outside the block. All ports except the tracker
outputs count their budget from the mean register arrival of their clock inside the block. The tracker
outputs count from the edge at the ``clk_core`` pin, so the block's own share (319 ps at 1.1 GHz, 280 ps
at 1.25 GHz) includes the clock insertion. The 1.25 GHz grade (mode ``fast``) gives each interface the
same share of its 800 ps period as the requirement gives the 1.1 GHz grade (mode ``func``).

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block, ``func``
     - outside the block, ``fast``
     - counted from
   * - ingress, ``in_*`` inputs and ``in_ready``
     - 410 ps
     - 360 ps
     - mean arrival of ``clk_core``
   * - egress, ``out_*`` outputs and ``out_ready``
     - 455 ps
     - 400 ps
     - mean arrival of ``clk_core``
   * - tracker inputs, ``trk_prior_*``
     - 590 ps
     - 520 ps
     - mean arrival of ``clk_core``
   * - tracker outputs, ``trk_report_*``
     - 590 ps
     - 520 ps
     - the ``clk_core`` pin
   * - register port, ``reg_*``
     - 40% of 10 ns
     - 40% of 10 ns
     - mean arrival of ``clk_reg``
   * - scan, ``scan_*``
     - 40% of the port's clock period
     - 40% of the port's clock period
     - mean arrival of the chain's clock

The tracker outputs' clock-to-output is 195.0 to 212.9 ps at SS and 105.3 to 113.3 ps at FF, from the
edge at the ``clk_core`` pin, against 426.1 to 453.2 ps and 241.2 to 253.9 ps for the egress outputs, as
the layout gives them (the views within 0.3 ps). At 1.25 GHz the tracker outputs have 800 - 520 - 27 =
253 ps inside the block, so the slowest keeps 40.1 ps at SS. Release 1.4 gave 186.8 to 212.6 ps at SS,
and release 1.3 221.6 to 243.4 ps, before the outputs and their registers moved beside the clock pin.

Constraints
-----------

``make views`` writes the budgets above into one constraints file for each mode and corner. Read the
file of the mode and corner that you time, with the timing view of the same corner:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - functional, 1.1 GHz
     - ``ondatra_chest_func_SS.sdc``
     - ``ondatra_chest_func_TT.sdc``
     - ``ondatra_chest_func_FF.sdc``
   * - functional, 1.25 GHz
     - ``ondatra_chest_fast_SS.sdc``
     - ``ondatra_chest_fast_TT.sdc``
     - ``ondatra_chest_fast_FF.sdc``
   * - scan shift
     - ``ondatra_chest_shift_SS.sdc``
     - ``ondatra_chest_shift_TT.sdc``
     - ``ondatra_chest_shift_FF.sdc``

Each file stands alone, so your timer needs no installation of the sign-off command to read it. The
block's own constraints find the mean register arrival on the layout with a procedure of the sign-off
command, which can't work on a timing view, since the view contains no registers. ``make views``
therefore measures, on the routed layout at each corner, the arrival at the register nearest the mean,
and writes it into the files as numbers. Each budget that counts from the mean arrival is written from
the clock pin instead: the late arrival is added to a maximum input delay and the early arrival to a
minimum one, and both are subtracted at an output. The arrivals include the delay of the block's input
driver (``BUFx4_ASAP7_75t_R``) at the clock pin, as in sign-off. All three modes give the same arrivals.

.. list-table::
   :header-rows: 1

   * - reference arrival, early / late
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 230.3 / 269.7 ps
     - 173.8 / 201.3 ps
     - 141.3 / 163.8 ps
   * - ``clk_reg``
     - 168.3 / 196.7 ps
     - 127.6 / 149.6 ps
     - 105.7 / 122.0 ps

Note that a file is valid at its own corner only. The ``clk_core`` arrivals move by about 100 ps from SS
to FF, which is more than the tracker inputs' slack. ``make views-check-corner-bad`` shows the effect.
On the head's kit update ECO (run signoff-19's working build), the SS file read with the FF view gives
the tracker inputs 88.6 ps of hold slack that they don't have, and the FF file read with the SS view
gives them 104.2 ps of setup slack that they don't have (90.7 and 107.8 ps on release 1.4's layout).

The tracker outputs count from the ``clk_core`` pin in every file, so their budgets carry no arrival.
The files leave the inputs undriven, since your own cells drive them, and they keep every timing
exception of the block's constraints with its written reason. Each file begins with a note of the
constraints and the layout that it was written from.

Resets
------

Both resets are active low and asynchronous at the pin. Each must be held for at least four ``clk_reg``
cycles plus four ``clk_core`` cycles, 43.6 ns at the specified clocks, and ``clk_core`` must run at least
four times as fast as ``clk_reg`` in functional operation. Inside the block each reset enters a
two-stage synchronizer in both clock domains, and the raw reset is bounded to one core period from the
pin, 800 ps in every mode. That bound is met on the layout with 707.0 ps to spare at SS (at
``rst_reg_n``). Time the resets to the pin as asynchronous inputs with a bound of your own. Note that
the views' reset arcs take the capture register's clock insertion as credit, so they show 163.3 ps more
slack than the layout at SS (at ``rst_reg_n``, and 102.7 ps at FF at ``rst_core_n``), and can't stand in
for the block's own bound.

Scan and modes
--------------

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` common to all. Hold
``scan_en`` at 0 in functional operation. Every ``scan_out`` is then 0 in the frozen block and the kit
update ECO alike, since the scan stitching gates each chain's output with ``scan_en`` (an AND2 at the
chain's last flip-flop). The four-state reset simulation of both routed netlists, which fails where a
scan output gate is held open, passed on run signoff-19's working build (``make reset-four-state-netlist``).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0, 2, 5, 7, 12 and 14
     - ``clk_core``
     - 610 flip-flops each
   * - 1, 3, 4, 6, 8 to 11 and 13
     - ``clk_core``
     - 611 flip-flops each
   * - 15
     - ``clk_reg``
     - 494 flip-flops

The chains are stitched by location at placement and ordered again by clock leaf once the clock tree
is built, so that a chain passes through each leaf of the tree in one piece. The frozen block and the
kit update ECO have the same chains, and the counter clear's four flip-flops, which release 1.2's
metal-only ECO added by metal, are stitched with the others. The exact list, with each chain's length
and polarity, is written to ``build/cts/scan_chains.txt``. ``make scan-shift`` and ``make
scan-shift-eco`` flush every chain of the frozen block's and the kit update ECO's netlist, and both
passed on run signoff-19's working build. Scan flip-flops of the kit have an inverting output, so a chain of odd length
inverts.

In scan shift both clocks run at 100 MHz and ``scan_en`` is 1, which opens every clock gate. The shift
mode's constraints leave ``scan_en`` free against ``clk_core``, with its port budget, and leave its
paths into ``clk_reg`` untimed: the SE checks of chain 15's flip-flops are disabled, chain 15's scan
output gate is held at 1, and the SE pins of the register port's ten clock gates at 0. With SE held at
1 the timer passes no rising edge through the kit's clock gate cells, and at 0 the gate keeps its clock
arc, so every register is clocked and every endpoint constrained in this mode, which ``make
check-modes-routed`` checks on both layouts at SS and FF. Against ``clk_reg`` the enable would be a
crossing, whose 800 ps bound its 40% budget alone exceeds. Time your scan shift the same way, since holding ``scan_en`` at 1 on the port leaves the
registers behind the clock gates without a check. The shift mode's constraints are
``constraints/ondatra_chest_shift.sdc``, handed off as
``ondatra_chest_shift_SS.sdc`` and its TT and FF files. Every port's budget is 40% of the 10 ns period,
from the mean register arrival, except the tracker outputs, which count from the ``clk_core`` pin as in
functional operation.

Views
-----

``make views`` writes the views of the kit update ECO's database, the tape-out database, into
``build/views``. Give it ``VIEWS_SOURCE=build/route_hold`` for the frozen block.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners
     - checked by
   * - abstract
     - ``ondatra_chest.lef``
     - none
     - ``make views-check``, against the DEF and the pin order
   * - timing
     - ``ondatra_chest_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - ``make views-check`` at SS and FF against the flat layout; ``make views`` reads all three back
   * - parasitics
     - ``ondatra_chest_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one extraction for all three
     - not checked apart from the flat timing
   * - netlist
     - ``ondatra_chest.v``
     - none
     - not checked
   * - constraints
     - ``ondatra_chest_func_SS.sdc`` and the eight other files above
     - SS, TT, FF
     - ``make views-check`` at SS and FF in all three modes, each with the view of its corner
   * - pin order
     - ``ondatra_chest_pins.txt``
     - none
     - ``make views-check``
   * - layout
     - ``build/eco_final/ondatra_chest.gds``
     - none
     - sign-off DRC and LVS

The views of the kit update ECO are extracted with the kit update's wire capacitance, and those of the
frozen block with the kit's own. The SRAM has a typical view only, and its layout is an empty cell in the
GDS, since the kit holds no layout of it: merge the SRAM's own layout at the top. Timing through the SRAMs is
derated by 10% for that reason, its setup and hold times included. Every figure that rests on the SRAM
model is an estimate, which
includes the block's internal setup slack, the SRAM clock arrivals above, and the IR drop with its
assumed 5 mW per macro.

The abstract check reads the LEF with the kit's technology LEF alone and compares it with the DEF of the
layout that the views were written from and with the pin order: the outline, 423 signal pins with every
shape, edge, layer and centre equal, 23 ``VDD`` and 24 ``VSS`` straps equal to the DEF's M9 special
wiring, and obstructions over the whole outline on every layer that the DEF routes on (M1 to M9).

The timing check times each corner's view alone, in a wrapper that brings every pin out, with the
constraints file of the same corner and ``BUFx4_ASAP7_75t_R`` on every input as your driver. It compares
the worst setup and hold slack of every port with the flat layout that the views were written from,
timed with its SPEF and the block's own constraints at the same corner, in all three modes. It allows a
setup difference at a port of about 1% of the mode's clock period, 10 ps in the functional modes and
100 ps in scan shift, and a hold difference of 10 ps in every mode, because a view holds each input as
one pin capacitance behind your driver and gives no common clock path credit. In run signoff-19 it
compared 806 slacks at each corner in each functional mode and 840 in scan shift, every port of the
block in that mode. The largest differences in the functional mode (view minus layout) were:

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ingress
     - -8.6 ps
     - -2.1 ps
     - -4.4 ps
     - +1.7 ps
   * - egress
     - -2.4 ps
     - +2.1 ps
     - -0.4 ps
     - +0.3 ps
   * - tracker inputs
     - -1.8 ps
     - -2.2 ps
     - -0.1 ps
     - -0.4 ps
   * - tracker outputs
     - -0.6 ps
     - +0.3 ps
     - -0.4 ps
     - +0.2 ps
   * - register port
     - -2.9 ps
     - +2.6 ps
     - -1.7 ps
     - +1.3 ps
   * - scan
     - -3.9 ps
     - -2.2 ps
     - -1.7 ps
     - +0.9 ps

The ingress difference at SS is the setup slack of ``in_sob`` (173.4 ps on the layout at 909 ps), which
reaches the ``in_ready`` register at a beam boundary. The ``fast`` mode gives the same differences. In
scan shift the largest differences were 8.6 ps at SS and 4.5 ps at FF, both at ``in_sob``, and the
largest hold difference 3.3 ps (``scan_out[8]`` at SS).

The views are written with the functional constraints and ``scan_en`` free. With ``scan_en`` free they
keep the scan outputs' arcs, which the scan output gates would otherwise make constant, so that your
scan shift timing reaches ``scan_out``; hold ``scan_en`` at 0 by case analysis in the functional modes,
as the hand-off constraints do. In the functional mode the view then times the 16 scan outputs, which
the layout holds at 0, and the check accepts those 32 paths by name (``make views-check-bad`` shows it
failing without that allowance). The hand-off shift constraints leave ``scan_en`` free and cut its arcs
into the registers and scan output of ``clk_reg``, which the layout holds at their shift value.

The TT view is read back by ``make views``, and the TT constraints are written as the others, but
neither is compared with the layout. ``make views-check`` takes about 4 minutes, most of it in the flat
timing, which it keeps for later runs. ``make views-check-bad`` shows each item of both checks failing
on a faulty copy of a view, and ``make views-check-corner-bad`` shows the timing check failing where a
view is read with the other corner's constraints.

What the views leave out
------------------------

The timing views hold no timing exceptions. The layout tool drops those that name ``-to`` or
``-through`` when it writes a view, and a view can't hold ``-ignore_clock_latency`` at all. The only port
paths that such exceptions touch are the resets, whose bound is discussed above. The crossings between
the two clocks stay inside the block, and the sign-off command checks their bounds on the layout.

The views and the constraints files hold no input driver either. The views' input arcs are tables of
the transition at the pin, so your own driver is timed at the top against the pin capacitance in the
view, as the check does. The layout tool gave the same view with and without the constraints' driver,
which is what a top expects.

Spare cells
-----------

The block holds 1,056 spare cells, so that a logic change after tape-out can be made in metal alone.
They stand in 32 clusters of 33 cells, placed and fixed before the rest of the logic. Thirty clusters
stand on a grid of 25 um above the SRAM row, in 10 columns from x = 16 to 241 um and 3 rows at y = 106,
131 and 156 um. The other two stand beside the register block, at about (224, 118) um, and beside the
control unit, at about (225, 124) um, where changes at the register port land. Each cluster contains:

.. list-table::
   :header-rows: 1

   * - cells
     - count in a cluster
   * - ``SDFHx1`` (LVT), the design's scan flip-flop
     - 2
   * - ``INVx1``, LVT and RVT
     - 3 + 3
   * - ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AO22x1``, ``XOR2x1``, LVT and RVT
     - 2 + 2 of each
   * - ``AOI22x1``, ``OAI22x1``, LVT and RVT
     - 1 + 1 of each
   * - ``TIELOx1`` (LVT)
     - 1

Every spare's instance name begins with ``spare_``, followed by its cluster (``r0c0`` to ``r2c9`` on
the grid, ``regs`` and ``control``), an index and its cell, for example ``spare_regs_1_SDFHx1_L``. An
unused spare has every input, clock pins included, held low by its cluster's ``TIELOx1`` and every
output open, so it neither switches nor loads the clock tree. No unused spare flip-flop is in a scan
chain. The spares take 122.7 um2, and their count is 1.46% of the kit update ECO's 72,351 design cells,
which the census counts apart from them.

In the head's layout every spare is unused. A metal-only change connects spares and leaves their names, as
release 1.2's metal-only ECO did with 33 of them, so the prefix does not mean that a cell is unused.
You must leave every spare as it is. The abstract covers them, so a top that places the block as a
macro can't reach them. If you flatten the block, or run its netlist through a flow of your own, keep
every cell with the prefix and do not remove, resize, move or tie off any of them, because a later
metal-only change needs each one where the base placed it. A clean-up that removes cells with open
outputs would take every unused spare.

Kit update
----------

The kit update ECO's database differs from the frozen block only in cells that were resized or added
to meet timing with the update's wire capacitance. The SRAMs, pins, pin order, outline and clock tree
are unchanged. Its sign-off configuration, ``signoff/ondatra_chest_eco.toml``, holds those to the frozen
block and bounds the changed cells at 5%, and the flow's spare cell census stops on any spare that the
ECO moved or connected. In run signoff-20 the ECO changed 0.20% of the standard-cell instances (114 added
and 35 resized). Its
layout is the tape-out database, on which every metal-only change is made.

Metal-only ECO
--------------

Releases 1.3 and 1.4 and the head have no metal-only ECO. A change after its tape-out is made in metal on the kit update ECO's
database by the stage in release 1.2's commit ad47a14, which builds release 1.2's metal-only ECO and
holds the worked flow for the next such change. Its scripts, configuration and patches also stand in
``eco/release-1.2/`` as they are at that commit, outside the build. That ECO connected 33 spare cells and routed the 90
nets that they touch again, with no cell added, removed, moved or resized, every other net's wiring
kept, and the pins, pin order, outline and the supply straps on M8 and M9 of the kit update ECO. Its
sign-off configuration held the layout to the kit update ECO's and allowed no net beyond those 90 to be
routed again.

Release 1.3's base holds release 1.2's change in its own logic. The counter clear is in the RTL, and
the scan stitching gates each scan output with ``scan_en``. Two registers differ from release 1.1:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - since release 1.2
   * - 0x01
     - CONTROL
     - bit 1 added: a write of 1 clears the three counters of CORE_STATUS, and the bit reads 0
   * - 0x03
     - CORE_STATUS
     - the counters are cleared by a clear as well as by a core reset

The clear crosses from ``clk_reg`` to ``clk_core`` inside the block. The register port reads a copy of
CORE_STATUS, so a read whose ``reg_ack`` rises up to 8 ``clk_reg`` cycles after the clear's ``reg_ack``
may still return the counts from before the clear. A read 9 or more cycles after it returns only counts
taken after the clear. The interface description gives the rest of the behaviour in its sections
Counter clear, Resets and Shared resources.
