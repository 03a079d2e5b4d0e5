signoff-10: release 1.1, SIGNOFF PASS for the frozen block and the ECO
======================================================================

This is the release run of commit e541aa5, whose RTL is the release 1.1 freeze (commit f2adf27). In a
clean clone with an empty build folder and an empty environment, a script ran three steps one after
the other:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which took 67 minutes
- ``make views THREADS=8``
- ``signoff run --release -j 8`` on ``signoff/ondatra_chest.toml`` and then on
  ``signoff/ondatra_chest_eco.toml``

Against signoff-8 the RTL is release 1.1's: the fit on two iterating CORDICs with its products in the
three-multiplier form, the equalizer's products and rotation in the same form with its group phasor on
the iterating CORDIC, the grid build writing its anchors to the grid banks and reading them back, and
egress and control loading through clock gates. The flow is release 1.0's, with the smaller outline
that the floorplan derives from the synthesized area. ``make signoff`` ran every own check first:
floorplan and scan targets, census, hold buffer census, clock reports of both layouts, scan shift
through all 16 chains of both netlists, the four-state reset run and the views check.

.. code-block:: text

   signoff: PASS, both sign-off runs and every own check
   SIGNOFF PASS ondatra_chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ondatra_chest-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ondatra_chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (--release)
   SIGNOFF PASS ondatra_chest-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults       (--release)

.. list-table:: Release 1.0 against release 1.1, frozen block (ECO in parentheses)
   :header-rows: 1

   * - figure
     - signoff-8
     - signoff-10
   * - cells by unit (``make unit-census``): ingress and LS, fit, grid build, equalizer, egress and
       control, top
     - 3,954, 44,071, 11,071, 26,690, 5,032, 209
     - 3,938, 29,261, 4,763, 18,772, 4,324, 210
   * - cells after synthesis, placed
     - 90,397, 100,017
     - 61,237, 68,162 (68,188)
   * - standard-cell area, routed
     - 14,229 um^2
     - 9,037 um^2 (9,039)
   * - die
     - 280.04 x 193.32 um
     - 256.72 x 176.85 um
   * - setup slack at SS
     - +35.1 ps (+29.7)
     - +43.3 ps (+37.9)
   * - hold slack at FF / SS
     - +6.3 / +31.8 ps (+7.0 / +33.6)
     - +9.1 / +30.6 ps (+9.3 / +31.0)
   * - power
     - 106.6 mW (106.9)
     - 98.0 mW (98.2)
   * - clock insertion at SS, mean register arrival
     - 285.4 ps
     - 279.3 ps (282.7)
   * - static IR drop
     - 0.82% (0.83%)
     - 0.97% (0.98%)
   * - hold buffers after the repair on the extracted wires
     - 2,260, 2.3% (2,280)
     - 1,792, 2.6% (1,818)
   * - of which scan links, tracker inputs, other inputs, other
     - 709, 80, 783, 688
     - 423, 79, 576, 714
   * - SLVT share of the routed cells
     - 8.6%
     - 20.2% (20.2%)
   * - slot of eight beams, fit latency
     - 99,351, 2,914 cycles
     - 99,423, 2,923 cycles
   * - cells changed by the ECO
     - 0.04% (41)
     - 0.07% (48: 26 added, 22 resized), 0 banned

The slot grows by 72 cycles, exactly eight times the 9 cycles that the fit adds to the workload's
beams, which the plan allows. The fit's worst case among the locked runs is the workload's N = 4,
g = 2 beam (2,923 cycles); the N = 4, g = 1 beam of ``shapes_b`` takes 2,905 cycles against the bound
of 3,600.

The power falls less than the area, since the macros' share stays (81.5 mW of the 98.0 mW). The IR
drop rises from 0.82% to 0.97% although the power falls. The worst point lies at the west edge, beside
the westmost VDD strap on M9, which is only 0.6 um wide and ends at y = 89.95 um (integration notes,
Supplies); why the grid draws that strap so was not diagnosed.

The hold buffers fall with the cells, but their share rises from 2.3% to 2.6%. The tracker inputs keep
79 buffers, about four an input, for the cause that run tracker-input-1 gives.

The clock insertion at SS is 21.0 ps above the 258.3 ps of run signoff-9, whose netlist has the same
cells under the register names from before the last two RTL commits. Both figures are the sign-off
command's mean arrival at the same 9,107 ``clk_core`` register clock pins in the functional mode at
SS, with the same constraints and command version, so they are measured alike. The two runs'
sign-off reports and register arrival lists, their final layouts, the flow logs of both builds, both
own clock reports and this run's tree build log were compared. For signoff-9 the layout, extraction
and arrivals were read from its sign-off run's own copies, because the working build's tree, route
and final folders had been rebuilt from the renamed netlist by then. Two builds of the renamed
netlist, at 8 and at 4 threads, gave the identical tree database, so the tree does not vary from run
to run for one netlist.

The renamed netlist was placed differently. The 9,108 registers that kept their names lie a median
13 um apart in the two layouts (90% within 42 um), and every signal pin except ``clk_core`` moved
(``clk_reg`` from x = 222.06 to 174.44 um on the south edge). On that placement the tree builder made
``clk_core`` one buffer deeper on average. The tree is balanced, so the step shows in every unit,
from +16.2 ps (ingress) to +26.4 ps (egress) in the sign-off arrivals, and it is already in the
flow's figure after the tree is built. A timing run of our own on both sign-off extractions, with the
same libraries and derates, puts the root buffer's output 4.0 ps earlier here, the clock gates'
outputs 17.9 ps later on average, and 4.4 ps more between the gates and their registers. That run
gives 267.0 and 289.3 ps for all 9,107 registers, against the sign-off command's 258.3 and 279.3 ps.
The clock buffers are LVT in both runs.

.. list-table:: Clock trees of signoff-9 and signoff-10, frozen block
   :header-rows: 1

   * - figure
     - signoff-9
     - signoff-10
   * - ``clk_core`` insertion at SS: sign-off report, own clock report
     - 258.3, 260.2 ps
     - 279.3, 279.8 ps
   * - ``clk_core`` insertion at SS in the flow: after the tree, after routing
     - 259.8, 260.0 ps
     - 279.1, 279.7 ps
   * - buffers from the port to a ``clk_core`` register (tracker branch aside), mean and range
     - 6.7 (6 to 8)
     - 7.8 (7 to 10)
   * - buffers to an ungated register, below the fit's datapath gate
     - 7.9, 3
     - 9.1, 4
   * - buffers in the ``clk_core`` tree, branches included
     - 707
     - 734
   * - ``clk_reg`` insertion at SS (sign-off report), buffers to a register
     - 205.9 ps, 6 to 7
     - 248.5 ps, 8 to 9
   * - placed cells, hold buffers
     - 67,914, 1,647
     - 68,162, 1,792

Why the tree builder chose the deeper tree for this placement was not found. The tree build log of
signoff-9 was not kept, so its stages were counted from its final layout and not from the tree
builder's own report. The ``clk_reg`` tree grew more (+42.6 ps, about two more buffers on each path). Its
pin now lies about 48 um west of the middle of the register block, where signoff-9 had it below the
block.

The SLVT share (16.0% in signoff-9, 20.2% here) moved for another reason. Synthesis gives 22.6% in
both runs, and the setup repairs change threshold voltages at every stage. In this run the share is
15.6% after placement, 12.8% after the tree and 20.4% after routing, so the routed share follows the
last repair. The stage layouts of signoff-9 were not kept.

The release runs compared every recorded figure with runs/signoff.csv, which ``make signoff`` had
just written. The pending list was empty, so no item was open.

``make views-check-corner-bad``, ``make views-check-bad`` and ``make hold-census-bad`` are not part of
``make signoff``. They were run afterwards on the same build folder. The corner pairing failed as it
must, with 117.8 ps of false setup slack at SS and 98.5 ps of false hold slack at FF on the tracker
inputs, and the hold buffer census failed on the cut buffer's output. The views check's bad case first
reported its outline fault passing: that fault and the strap fault named release 1.0's outline and a
strap's coordinates, which the smaller layout no longer has, so they changed nothing. Commit 69715ca
makes both independent of the layout, and all seven views faults then failed at their items on this
run's views.
