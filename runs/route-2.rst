route-2: clock tree and routing of the retimed RTL
==================================================

The RTL of commit 9a3931b, with the fit, LS and equalizer paths split after place-1, went through the
whole layout flow of commit 2bcd35a: synthesis, floorplan, scan swap, placement with repair, the
clock tree, global and detailed routing, fill and the GDS merge. The sign-off command's timing,
clock and electrical checks were then run on the routed DEF (``--only slack,clocks,electrical``);
the other checks were not run on this layout.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS (SS / FF)
     - other
   * - synthesis
     -
     -
     - 90,397 cells, 25,780 um^2 with the SRAMs, SLVT 12.2%
   * - floorplan
     -
     -
     - die 280.04 x 193.32 um, 52% utilization
   * - placement, before repair
     - -28.2 ps, TNS -198 ps
     - +6.7 / -1.0 ps
     - place-1 had -102.6 ps on the old RTL
   * - placement, after repair
     - +42.4 ps
     - +19.6 / -3.7 ps
     -
   * - clock tree, before repair
     - -12.7 ps
     - -80.7 / -61.7 ps
     - insertion 331.6 ps at SS; SRAM branch 92.6 ps and tracker branch 102.3 ps ahead
   * - global route, after repair
     - +28.5 ps
     - +22.5 / +6.7 ps
     - 107 tracks over the adjusted capacity on 107 gcell edges, none short of raw tracks
   * - detailed route
     -
     -
     - 0 router violations
   * - sign-off timing (extracted)
     - +40.5 ps
     - +22.2 / +5.5 ps
     - clock-pin slew 28.7 ps at TT, port-register skew 19.2 ps

The clock tree meets the plan: port registers within a few picoseconds of the mean arrival, the SRAM
clock pins on their own branch about 100 ps ahead at SS (58 to 60 ps at FF), and the tracker port
registers on an early branch about 100 ps ahead, which the configuration lists as clocked apart.

What is not met. Global routing ended with 107 tracks over the capacity that the layer adjustments
leave, on 107 gcell edges, with no edge short of its raw tracks; the detailed router then finished
with no violation. The tightest spot is 109% at (133, 20) um, the mouth of the channel between pilot
banks 4 and 5, where clk_core and the south pins enter. The
setup margin of 40.5 ps at SS is above the 25 ps that the plan keeps for the kit update, but the
update's extra wire capacitance has not been tried.

The insertion delay is 337 ps at SS, not the plan's 250 ps: some clock gates drive very large register
sets (about 5,000 flip-flops behind the fit's datapath gate, 1,000 to 1,300 behind the equalizer's and
grid's pipeline gates), so the tree is seven to nine levels deep. Port budgets count from the mean
arrival, so no budget is lost. Hold repair added 7,425 buffers, about 7% of the cells; most sit on
scan-chain links between flip-flops on different clock leaves.

The clock trunk cannot take double width on ASAP7 M5 to M7, whose legal widths jump from 0.024 to
0.12 um on M5 and from 0.032 to 0.16 um on M6 and M7; the trunk uses 0.12 um on M5, 0.16 um on M7,
minimum width on M6, and double spacing on all three.
