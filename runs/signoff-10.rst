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
