fast-1: release 1.3's RTL in the 1.25 GHz grade
================================================

Release 1.3 (commit a1de25f) is signed off at 1.1 GHz. Before any RTL change for the 1.25 GHz grade,
release 1.3's RTL was synthesized and laid out with the new ``fast`` mode (``clk_core`` at 800 ps,
commit 231a0f6), in the working build at 8 threads: synthesis and every layout stage repaired setup
in the ``fast`` mode, and ``place.tcl`` kept every failing endpoint before its repair
(``setup_before_repair.rpt``, the worst path of each endpoint at SS with ideal clocks).

Synthesis at 800 ps gave 62,715 cells and 21,581 um^2 (release 1.3 at 909 ps: 61,241 cells, 23.1%
SLVT), and the floorplan filled the fixed core to 52.4%.

Failing paths at SS before and after placement's repair
--------------------------------------------------------

Before repair: WNS -70.3 ps, TNS -1,098.3 ps, 94 failing endpoints. A path takes more than the
800 ps period where its slack is below -27 ps, the setup uncertainty, since the clocks are ideal
here.

.. list-table::
   :header-rows: 1

   * - class
     - from, to
     - failing endpoints
     - worst slack
     - over 800 ps
   * - register to register
     - fit to fit
     - 44
     - -70.3 ps
     - 8: ``symbol_select`` and ``reference_select`` to the operand registers
   * - register to register
     - control to control
     - 2
     - -57.8 ps
     - 2: ``beams[0]`` to ``beams[15]`` and ``beams[14]``
   * - register to register
     - equalizer to equalizer
     - 26
     - -19.0 ps
     - 0
   * - register to register
     - grid build, and fit to grid build
     - 7
     - -17.9 ps
     - 0
   * - SRAM reads
     - pilot bank 7 to the fit's operand registers
     - 15
     - -45.5 ps
     - 4
   * - SRAM clock gate enables, macro inputs
     -
     - 0
     -
     - 0
   * - ports: ingress, egress, tracker inputs and outputs, register port, scan
     -
     - 0
     -
     - 0

After repair no endpoint failed: WNS +40.8 ps (``u_equalizer.g_lane[2].sample_sum`` to the lane's
``real_term``), with SLVT on 27.9% of the placed design cells (taps, fill and spares aside).

The beam counter's path is a 16-bit increment that synthesis maps as a ripple of 15 NAND2 and inverter
pairs (about 700 ps of its 794 ps). The fit's paths are short in cells and long in wire:

.. code-block:: text

   u_fit.symbol_select[7]/QN          63.0   63.0
   rebuffer995 ... rebuffer1001      313.1  376.1   six buffers along the select's wire
   _087662_/Y (AOI22xp5)             114.1  490.2   bank 7's read data and its select
   rebuffer7737, rebuffer7738        242.5  732.7   two inverters on the wire to the OR tree
   _087951_/Y (NAND4xp75), two INVx4  82.7  815.4   u_fit.operand_symbol[1][4]/D, slack -70.3 ps

   g_pilot[7].u_macro/rd_out[74]     239.8  239.8   SRAM read, with its 10% derate
   AOI22, BUFx3                       98.1  337.9
   rebuffer7423, rebuffer7424        273.9  611.8   INVx1 and INVx2 on the wire
   AND4x1, BUFx2, OAI21              160.7  772.5   u_fit.operand_other[2][10]/D, slack -45.5 ps

The rest of the flow
--------------------

The clock tree's repair left +32.5 ps at SS, the routed and hold-repaired layout +31.4 ps and the kit
update ECO +25.0 ps, by the flow's own timing on its extraction. Each setup repair swapped cells to SLVT,
and none swapped them back:

.. list-table::
   :header-rows: 1

   * - stage
     - SLVT share of the design cells
   * - synthesis
     - 29.1%
   * - placement
     - 27.9%
   * - clock tree
     - 30.5%
   * - routing
     - 32.7%
   * - hold repair on the routed layout
     - 32.2%

``make census`` stopped the kit update ECO: SLVT on 22,962 of 71,383 design cells, 32.2%, against the
limit of 28%. No sign-off run was made of this layout.

Cuts and area
-------------

The paths over 800 ps and their cuts, against one point of fill of the fixed core (417 um^2, about
1,150 scan flip-flops of 0.36 um^2):

.. list-table::
   :header-rows: 1

   * - path
     - cut
     - flip-flops
     - cycles
   * - beam counter, 16-bit ripple
     - a register set while the lower byte is all ones, which gives the upper byte its carry
     - 1
     - none, the count is the same in every cycle
   * - fit read selects, one register driving 128 select gates along the SRAM row
     - one copy of each select for each port, so that each drives 32
     - 48
     - none
   * - pilot bank read data to the fit's operands
     - not cut. The narrowest cut inside the path is the word of each pin-facing pair after its parity
       select, 4 x 128 = 512 bits (about 184 um^2, 0.44 of a point), and it adds a cycle to every pass of
       the fit. The path is 18 ps over with the SRAM's 10% derate, on wires that repair buffers.
     - 0
     -

The cuts add 49 flip-flops, about 18 um^2, so no area recovery was needed. No CORDIC path was over the
period (the equalizer's ``u_cordic.x`` at -17.9 ps, the fit's ``u_rotate.x`` at -1.4 ps), so neither is
unrolled and every cycle count stays.

What followed
-------------

Commit 420db25 made the two cuts. Commit 817094a prices SLVT's leakage in synthesis (12.8% SLVT
synthesized, 0.9% more area), and the layout swaps each SLVT cell back to LVT after every setup repair
where the swap leaves the cell's paths the recovery margin (50 ps at placement, 40 ps after the tree,
35 ps on the global routes). On the new RTL, placement's repair took 19,422 SLVT cells, and the recovery
swapped 13,541 of them back with the worst slack unchanged at +40.6 ps.
