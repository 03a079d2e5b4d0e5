ondatra_chest integration notes
===============================

These notes are for you if you place ``ondatra_chest`` in the baseband die. The block is delivered as
the routed database of the kit update ECO, together with the routed frozen block that the ECO started
from. Both are rebuilt by ``make signoff`` from a clean checkout, and ``make views`` writes the views that
a top level reads. The ports, registers and resets are described in the interface description; this
page covers the physical and timing side.

Views
-----

``make views`` writes the views of the ECO database into ``build/views``. Give it
``VIEWS_SOURCE=build/route`` for the frozen block.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - abstract
     - ``ondatra_chest.lef``
     - outline, signal pins, supply straps, blockages on every layer used
   * - timing, per corner
     - ``ondatra_chest_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - arcs from the clock ports, setup and hold at the inputs
   * - parasitics, per corner
     - ``ondatra_chest_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the block's extracted wires, for flat timing
   * - netlist
     - ``ondatra_chest.v``
     - the routed netlist without taps and fill
   * - constraints
     - ``ondatra_chest_func.sdc``, ``_shift.sdc``, ``_common.sdc``
     - the block's constraints of both modes
   * - pin order
     - ``ondatra_chest_pins.txt``
     - every signal pin with its edge, layer and centre, in order along each edge
   * - layout
     - ``build/eco_final/ondatra_chest.gds``
     - the merged GDS; the frozen block's is ``build/final/ondatra_chest.gds``

Each timing view is written in a session of its own, with only that corner's libraries loaded, and
from the functional constraints without their input driver, since the top drives the ports itself. The
ECO's views are extracted with the kit update's wire capacitance. The timing views leave out the
bounds on the two clocks' crossings (``set_max_delay -from`` one clock ``-to`` the other), which stay
inside the block.

The SRAM has a typical view only, and its layout is an empty cell in the GDS, since the kit holds no
layout of it. Timing through the SRAMs is derated by 10% for that reason, and figures that rest on the
SRAM model are estimates. Merge the SRAM's own layout at the top.

Outline, pins and supplies
--------------------------

The die is 280.04 x 193.32 um, and every pin lies on its edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ingress, ``in_*``
     - M4
   * - east
     - egress, ``out_*``
     - M4
   * - north
     - tracker, ``trk_*``, and ``clk_core`` in the middle of the edge
     - M5
   * - south
     - register port ``reg_*``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, scan ``scan_*``
     - M5

Signals use M1 to M7 inside the block, so you can route over it on M8 and M9 only where its straps
leave room. The supplies ``VDD`` and ``VSS`` are straps on M9 that run the full core height, 1.2 um
wide; connect your grid to them from above. The block's own static IR drop is about 1% with every M9
strap fed at once (run signoff-6). The requirement's 3% is shared between the levels, since their drops
add, so keep your grid's drop to the straps within the rest.

Clocks and port budgets
-----------------------

``clk_core`` runs at 909 ps and ``clk_reg`` at 10 ns, asynchronous to each other. The tree puts about
290 ps of insertion between the ``clk_core`` pin and the registers at SS (run signoff-6). The block's
port registers sit within a few picoseconds of that mean arrival, and the budgets of the ingress,
egress and register ports count from it, as the limits set them:

.. list-table::
   :header-rows: 1

   * - interface
     - delay outside the block
     - counted from
   * - ingress, ``in_*`` and ``in_ready``
     - 410 ps
     - the mean register arrival
   * - egress, ``out_*`` and ``out_ready``
     - 455 ps
     - the mean register arrival
   * - tracker inputs, ``trk_prior_*``
     - 590 ps
     - the mean register arrival
   * - tracker outputs, ``trk_report_*``
     - 590 ps
     - the ``clk_core`` pin
   * - register port, ``reg_*``
     - 40% of 10 ns
     - the mean register arrival of ``clk_reg``

The tracker's budget counts from the pin, insertion included, because the tracker sits at the far end
of the die. The registers of the tracker outputs hang on their own branch under the buffer at the
``clk_core`` pin, at about 90 ps of insertion at SS, so time the tracker's capture of
``trk_report_*`` from the block's clock pin, not from the mean arrival. The tracker inputs are captured
at the mean arrival, which is the stricter reference for them. The Liberty views carry the arcs with
the insertion inside them, so a top that times with them needs no latency of its own for the block.

Scan and modes
--------------

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` common to all.
Chains 0 to 14 hold about 1,157 ``clk_core`` flip-flops each, and chain 15 holds the 493 ``clk_reg``
flip-flops. Scan flip-flops of the kit have an inverting output, so a chain may invert: the scan shift
simulation (``make scan-shift``) gives each chain's polarity as it flushes it. Shift runs at 100 MHz with
``constraints/ondatra_chest_shift.sdc``. Hold ``scan_en`` at 0 in functional operation.

Kit update
----------

The ECO database differs from the frozen block only in cells that were resized or added to meet timing
with the update's wire capacitance; the SRAMs, pins, pin order, outline and clock tree are unchanged.
Its sign-off configuration, ``signoff/ondatra_chest_eco.toml``, holds those to the frozen block and
bounds the changed cells at 5%.
