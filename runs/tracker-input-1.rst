tracker-input-1: a clock branch of its own for the tracker input registers
==========================================================================

Three variants of one flow change ran from synthesis to ``make route-hold`` on release 1.0's RTL
(commit 4813a66), in a scratch copy of the flow that was not committed, with no sign-off run. Each
took the 21 tracker input registers off the tree before it was built and hung them on a branch of
their own, as the flow does for the tracker output registers and the SRAMs. The aim was to remove the
tracker inputs' hold buffers at their cause.

The cause was found first, on signoff-8's routed layout. The tree builder put the tracker input
registers on a leaf at the north edge whose clock arrives 26 ps after the reference register (the
register nearest the mean arrival) at FF. The tree stage's hold repair then gave each input two
buffers and left 1.6 ps of hold slack on the extracted wires, and the repair on the extracted wires
added two more to reach its 5 ps margin:

.. code-block:: text

   161.90 ^ u_equalizer.scaled_i_high[26]$_DFF_P_/CLK     reference register, FF
   188.04 ^ u_fit.prior_port_slope[3]$_DFF_P_/CLK         tracker input register, FF
     1.56   slack (MET)                                   after the tree stage's repair
    26.42   slack (MET)                                   after the repair on the extracted wires

The branch could not bring the registers to the mean at both corners. Most registers sit behind
clock gates, whose delay grows more from FF to SS than a plain buffer's: the reference arrival is
300 ps at SS and 160 ps at FF (1.89 times), an ungated branch 251 and 184 ps (1.37 times). A
branch that meets the mean at one corner misses it at the other, and the sign-off clock check holds
every port register within 45 ps of the mean at every corner.

.. list-table:: Tracker input registers against the reference register, extracted wires
   :header-rows: 1

   * - variant
     - FF offset
     - SS offset
     - hold buffers an input
     - result
   * - release 1.0 leaf (signoff-8)
     - +26 ps
     - within 45 ps
     - 4
     - passes sign-off
   * - branch at the SS mean
     - +24 ps
     - -49 ps
     - 4
     - port skew over 45 ps
   * - branch at the FF mean
     - +3 ps
     - -80 ps
     - 1 to 2
     - port skew over 45 ps
   * - branch 30 ps ahead of the SS mean
     - +9 ps
     - -72 ps
     - 1 to 3
     - port skew over 45 ps

The second variant also showed why the repair on the extracted wires adds buffers beyond the need:
it put a buffer on tracker inputs with 9.5 and 13.2 ps of hold slack, above its 5 ps margin, since
the router's hold repair pads ends that meet hold narrowly whenever its margin is positive.

The change was dropped, and the flow keeps release 1.0's clocking of the tracker inputs. Their four
buffers an input stay, two of them for the reference skew at FF and two from the padding of the
repair on the extracted wires.
