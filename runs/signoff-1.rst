signoff-1: first whole sign-off run of the routed block
=======================================================

The first routed layout (RTL of commit a798314, with the clock tree, routing and GDS stages of the
layout flow as they stood before their own commit) went through the whole sign-off command, with
every check at its locked limits. It took 22 minutes. 22 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (setup, hold, both modes, SS, TT, FF, extracted)
     - pass, setup +39.4 ps, hold +4.1 ps
   * - bench, gatesim, coverage, mutants
     - pass (mutants 26 of 30 overall, 18 of 20 in control logic)
   * - equiv, rtl, structure, size, design
     - pass (87,100 cells after synthesis)
   * - placement, macros, grid, routing, power, ir
     - pass (106.1 mW at TT with 5 mW a macro; drop within 3%)
   * - sdc, constrained, exceptions, corners, parasitics, goals
     - pass (slot 99,303 cycles, fit latency 2,908, latency 17)
   * - crossings
     - fail: seven crossings between the register port and the core had no entry
   * - clocks
     - fail: 58 tracker port registers 100 ps ahead of the mean arrival
   * - electrical
     - fail: 28 ports with no buffer between the pin and logic
   * - drc, lvs
     - fail: the GDS does not hold the routed wires and cells of the DEF; rule markers on M2, M3,
       M5 and M6
   * - record
     - error: no recorded figures yet

The report's lines for the failures:

.. code-block:: text

   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 224 crossings with no [[crossing]] entry: u_control.config_taken (clk_core)
           to u_regs.u_sync_taken.sync_first (clk_reg), ...
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.10046 ns (at most 0.04545),
           u_fit.trk_report_noise[14]$_DFF_P_/CLK at 0.2048, mean 0.3053; 58 of 361 port registers over
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 28 ports meet logic with no buffer or pad between: reg_addr[0], ...
   FAIL  lvs          0 of 3 items passed
           fail gds/wires: 6300253 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          1 of 12 items passed
           fail rule/M5.W.5: 19828 of 'Min. vertical width of M5 : 44nm' ...
           fail rule/M6.W.2: 83 of 'Max. vertical width of M6 : 640nm' ...

Diagnosis and fixes:

- crossings: the register-port handshake bits go through two-stage synchronizers, and the
  committed set and the status word are held while a synchronized bit qualifies them. They are now
  listed as synchroniser and qualified crossings.
- clocks: the tracker port registers are clocked from the early branch on purpose (the review's
  case S4); they are now listed as registers clocked apart for pin timing, with that reason.
- electrical: some ports reach logic directly, so the layout flow must buffer every port that
  switches.
- drc and lvs: the merged GDS does not hold the DEF's wires and cells at their places. The merge
  log warns that the DEF's units (1,000 a micrometre) differ from the reader's database unit
  (0.25 nm), which is the first thing to check; the cause was not confirmed in this run. The rule
  markers on M2, M3, M5 and M6 were not analysed in this run. These stay open.
