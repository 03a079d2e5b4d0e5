ondatra_chest integration notes, release 1.1
=============================================

``ondatra_chest`` is the uplink channel estimator and combiner of the baseband die, with ten
``fakeram_256x128`` macros in a row along its south edge. It is delivered as the routed database of the
kit update ECO, together with the routed frozen block that the ECO started from. These notes give you
what you need to place, power, clock and time the block at the top level. The ports, registers and
resets are described in the interface description.

Every measured figure in these notes comes from the ECO layout of run signoff-10, the release run of
commit e541aa5, unless the text names another run. ``make views-check`` prints most of them again on a
line that begins with ``views_lef:`` or ``views_timing:``. The reference arrivals of the hand-off
constraints are printed by ``make views`` on lines that begin with ``views_sdc:``, the clock figures by
``make clock-report-eco`` on lines that begin with ``clock_report:``, and the scan chain lengths by
``make scan-shift-eco``. The positions of the supply straps are read from the ECO's DEF, and the IR drop
is reported by the sign-off command.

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
128.358 um), and ``clk_reg`` on the south edge at x = 174.444 um. The pin order file
(``build/views/ondatra_chest_pins.txt``) lists every signal pin with its edge, layer and centre, from south
to north on the west and east edges and from west to east on the north and south edges. Take your pin
order from it, since bits of a bus are not placed in index order.

Signals use M1 to M7 inside the block, and the power grid uses M8 and M9. The abstract blocks M1 to M9
over the whole outline, so no top-level wire can cross the block, even where its straps leave room on
M8 and M9.

Supplies
--------

``VDD`` and ``VSS`` are the block's M9 straps, running north to south over the core. There are 23
``VDD`` straps and 23 ``VSS`` straps. Most of them repeat every 11.4 um for each supply, from x = 14.810
to 242.810 um for ``VDD`` and from x = 12.610 to 252.010 um for ``VSS`` (strap centres). Three more lie
near the west and east edges, ``VDD`` at x = 5.156 and 247.853 um and ``VSS`` at x = 7.615 um. Every
strap is 1.2 um wide and runs the height of the core, except the ``VDD`` strap at x = 5.156 um, which is
0.6 um wide and ends at y = 89.950 um. The abstract lists each strap as a shape of its supply pin.
Connect your grid to every strap from above. The block's static IR drop is 0.98% on ``VDD`` and 0.59% on
``VSS``, computed with every M9 strap fed at once, and it will be higher where a strap is left
unconnected. The worst ``VDD`` drop lies at (4.671, 107.73) um, near the west edge and above the end of
the short ``VDD`` strap. The IR-drop limit of the specification is shared between the levels, because
their drops add, so keep your grid's drop to the straps within the rest of it.

Clocks
------

``clk_core`` runs at 909 ps and ``clk_reg`` at 10 ns, asynchronous to each other. A buffer at the
``clk_core`` pin drives two branches: a short one to the 37 registers of the tracker outputs, and the
root of the tree that clocks every other register. The clock figures below are measured from the edge at
the pin, with the mean register arrival midway between its early and late values.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk_core`` mean register arrival
     - 283.4 ps
     - 169.4 ps
   * - ``clk_core`` tracker output registers
     - 94.0 to 99.1 ps
     - 55.8 to 59.4 ps
   * - ``clk_core`` SRAM clock pins
     - 181.7 to 187.9 ps
     - 102.1 to 107.1 ps
   * - ``clk_reg`` mean register arrival
     - 247.2 ps
     - 146.9 ps

Drive each clock pin with a transition of at most 60 ps, the block's limit on every clock pin. The
insertion is inside the timing views, so give the block no clock latency of your own. Note that the
tracker captures ``trk_report_*`` with a clock that must be balanced against the edge at the block's
``clk_core`` pin, not against the block's mean arrival, because those outputs launch 187.0 ps ahead
of the common level at SS (111.9 ps at FF).

Port budgets
------------

Each budget is the delay that your logic may take outside the block. All ports except the tracker
outputs count their budget from the mean register arrival of their clock inside the block. The tracker
outputs count from the edge at the ``clk_core`` pin, so the block's own share of 319 ps includes the
clock insertion.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - counted from
   * - ingress, ``in_*`` inputs and ``in_ready``
     - 410 ps
     - mean arrival of ``clk_core``
   * - egress, ``out_*`` outputs and ``out_ready``
     - 455 ps
     - mean arrival of ``clk_core``
   * - tracker inputs, ``trk_prior_*``
     - 590 ps
     - mean arrival of ``clk_core``
   * - tracker outputs, ``trk_report_*``
     - 590 ps
     - the ``clk_core`` pin
   * - register port, ``reg_*``
     - 40% of 10 ns
     - mean arrival of ``clk_reg``
   * - scan, ``scan_*``
     - 40% of the port's clock period
     - mean arrival of the chain's clock

The tracker outputs' clock-to-output is 220.3 to 227.9 ps at SS and 125.1 to 129.3 ps at FF, from the
edge at the ``clk_core`` pin, against 463.9 to 499.1 ps and 264.9 to 281.5 ps for the egress outputs, as
the views give them.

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
   * - functional
     - ``ondatra_chest_func_SS.sdc``
     - ``ondatra_chest_func_TT.sdc``
     - ``ondatra_chest_func_FF.sdc``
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
driver (``BUFx4_ASAP7_75t_R``) at the clock pin, as in sign-off. Both modes give the same arrivals.

.. list-table::
   :header-rows: 1

   * - reference arrival, early / late
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 261.4 / 305.2 ps
     - 198.8 / 229.6 ps
     - 163.4 / 187.2 ps
   * - ``clk_reg``
     - 227.7 / 266.7 ps
     - 173.4 / 200.9 ps
     - 141.9 / 165.1 ps

Note that a file is valid at its own corner only. The ``clk_core`` arrivals move by about 100 ps from SS
to FF, which is more than the tracker inputs' slack. On the layout of run signoff-10, the SS file read
with the FF view gives the tracker inputs 98.5 ps of hold slack that they don't have, and the FF file
read with the SS view gives them 117.8 ps of setup slack that they don't have (``make
views-check-corner-bad``, run on that build after the release run).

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
pin. That bound is met on the layout with 787.3 ps to spare at SS (at ``rst_reg_n``). Time the
resets to the pin as asynchronous inputs with a bound of your own. Note that the views' reset arcs take
the capture register's clock insertion as credit, so they show 226.0 ps more slack than the layout at
SS (143.6 ps at FF, both at ``rst_reg_n``), and can't stand in for the block's own bound.

Scan and modes
--------------

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` common to all. Hold
``scan_en`` at 0 in functional operation.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0 to 14
     - ``clk_core``
     - 607 or 608 flip-flops each
   * - 15
     - ``clk_reg``
     - 493 flip-flops

The chains are stitched by location at placement and ordered again by clock leaf once the clock tree
is built, so that a chain passes through each leaf of the tree in one piece. The exact list, with each
chain's length and polarity, is written to ``build/cts/scan_chains.txt`` by the layout flow. ``make
scan-shift`` and ``make scan-shift-eco`` flush every chain of the frozen and the ECO netlist. Scan
flip-flops of the kit have an inverting output, so a chain of odd length inverts.

In scan shift both clocks run at 100 MHz and ``scan_en`` is held at 1, which opens every clock gate.
The shift mode's constraints are ``constraints/ondatra_chest_shift.sdc``, handed off as
``ondatra_chest_shift_SS.sdc`` and its TT and FF files. Every port's budget is 40% of the 10 ns period,
from the mean register arrival, except the tracker outputs, which count from the ``clk_core`` pin as in
functional operation.

Views
-----

``make views`` writes the views of the ECO database into ``build/views``. Give it
``VIEWS_SOURCE=build/route_hold`` for the frozen block.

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
     - ``ondatra_chest_func_SS.sdc`` and the five other files above
     - SS, TT, FF
     - ``make views-check`` at SS and FF in both modes, each with the view of its corner
   * - pin order
     - ``ondatra_chest_pins.txt``
     - none
     - ``make views-check``
   * - layout
     - ``build/eco_final/ondatra_chest.gds``
     - none
     - sign-off DRC and LVS

The ECO's views are extracted with the kit update's wire capacitance. The SRAM has a typical view only,
and its layout is an empty cell in the GDS, since the kit holds no layout of it: merge the SRAM's own
layout at the top. Timing through the SRAMs is derated by 10% for that reason. Every figure that rests
on the SRAM model is an estimate, which includes the block's internal setup slack, the SRAM clock
arrivals above, and the IR drop with its assumed 5 mW per macro.

The abstract check reads the LEF with the kit's technology LEF alone and compares it with the DEF of the
ECO and with the pin order: the outline, 423 signal pins with every shape, edge, layer and
centre equal, 23 ``VDD`` and 23 ``VSS`` straps equal to the DEF's M9 special wiring, and obstructions
over the whole outline on every layer that the DEF routes on (M1 to M9).

The timing check times each corner's view alone, in a wrapper that brings every pin out, with the
constraints file of the same corner and ``BUFx4_ASAP7_75t_R`` on every input as your driver. It compares
the worst setup and hold slack of every port with the flat ECO layout, timed with its SPEF and the
block's own constraints at the same corner, in both modes. It allows 10 ps of difference at a port,
about 1% of the core period, because a view holds each input as one pin capacitance behind your driver
and gives no common clock path credit. The hand-off arrivals are measured by the layout tool, and they
are within 0.7 ps of those that the flat timing finds in the functional mode, and within 4.0 ps in scan
shift (the late ``clk_core`` arrival at SS). The largest differences in the functional mode
(view minus layout) are:

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ingress
     - -0.7 ps
     - +0.9 ps
     - -1.3 ps
     - +0.6 ps
   * - egress
     - -0.8 ps
     - -0.7 ps
     - -1.1 ps
     - -0.6 ps
   * - tracker inputs
     - -0.3 ps
     - -0.7 ps
     - +0.7 ps
     - +0.5 ps
   * - tracker outputs
     - -0.6 ps
     - +0.3 ps
     - -0.3 ps
     - +0.2 ps
   * - register port
     - -3.4 ps
     - +3.5 ps
     - -3.5 ps
     - +2.6 ps
   * - scan
     - -1.9 ps
     - +1.6 ps
     - -1.6 ps
     - +1.2 ps

In the functional mode the check compares 838 slacks at each corner. In scan shift it compares 322, and
the largest difference is 5.4 ps at SS, at ``scan_in[0]``, and 3.1 ps at FF, at ``reg_ack``. It leaves
out 516 port paths that the view times and the layout does not. With ``scan_en`` held at 1, the flat
timing passes no rising clock edge through any of the 88 clock gates, so the registers behind them have
no setup or hold check in that mode. The views are
written in the functional mode and keep those paths.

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

Kit update
----------

The ECO database differs from the frozen block only in cells that were resized or added to meet timing
with the update's wire capacitance. The SRAMs, pins, pin order, outline and clock tree are unchanged.
Its sign-off configuration, ``signoff/ondatra_chest_eco.toml``, holds those to the frozen block and
bounds the changed cells at 5%.
