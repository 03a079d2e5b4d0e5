Counter clear of release 1.2: interface description and specification

diff --git a/doc/interface.rst b/doc/interface.rst
index 845901a..827333a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -263,7 +263,8 @@ is high while the register port is in reset is answered after the reset ends.
    * - 0x01
      - CONTROL
      - W
-     - [0] commit: writing 1 requests a commit; reads 0
+     - [0] commit: writing 1 requests a commit; [1] clear: writing 1 clears the three counters of
+       CORE_STATUS; both read 0
      - 0
    * - 0x02
      - STATUS
@@ -276,7 +277,7 @@ is high while the register port is in reset is answered after the reset ends.
      - R
      - [15:0] beams accepted, counted when a beam's last data beat is accepted (wraps); [23:16] sideband
        errors (saturates at 255); [31:24] discarded beats
-       (saturates at 255); all cleared by a core reset
+       (saturates at 255); all cleared by a core reset and by a clear (CONTROL[1])
      - 0
    * - 0x04
      - DMRS
@@ -331,6 +332,25 @@ out of reset. The core keeps the offered set as its pending set and applies it a
 once the equalizer has drained, so a commit during a beam takes effect at the next beam. Until the core
 holds an active set it accepts no beat.
 
+Counter clear
+-------------
+
+A write of 1 to CONTROL[1] clears the three counters of CORE_STATUS, and a write of 0 to that bit does
+nothing. The write is acknowledged like any other.
+
+Let e1 be the ``clk_reg`` edge that raises the clear's ``reg_ack``. The core clears the counters together
+at one ``clk_core`` edge, the third or fourth after e1, and events after that edge count from 0 with the
+usual wrap and saturation. An event (a beam accepted, a sideband error or a discarded beat) is counted
+two ``clk_core`` edges after the edge that accepts its beat, which for a beam is its last data beat.
+So the event of a beat accepted at or before the first ``clk_core`` edge after e1 is cleared, that of a
+beat accepted at the second edge may or may not be counted, and that of a beat accepted at the third
+edge or later is counted.
+
+The register port reads a copy of CORE_STATUS that the core refreshes through a crossing of its own,
+so a read soon after the clear can still return the counts from before it. A read whose ``reg_ack``
+rises k ``clk_reg`` cycles after e1 may return the counts from before the clear or those after it for k
+up to 8, and returns only counts taken after the clear for k of 9 or more.
+
 Resets
 ------
 
@@ -343,11 +363,17 @@ configurations and CORE_STATUS. ``in_ready``, ``out_valid`` and ``trk_report_val
 asserted; subcarriers in flight are lost. The register port keeps its working and committed sets, refuses
 commits while it sees the core reset, and offers the committed set again. After the reset the core takes
 that set and then waits for a beat with ``in_sob`` high, discarding the beats before it, so an upstream
-that carries on mid-beam resynchronizes at its next beam.
+that carries on mid-beam resynchronizes at its next beam. A clear that reaches the core while it is in
+reset is dropped, which leaves no trace, because the reset clears the counters anyway.
 
 ``rst_reg_n`` alone returns every register to its reset value, with ``reg_ack`` low, and offers the reset
 set to the core. The core keeps running on its active set and applies the reset set at its next beam
-boundary. Beats, subcarriers and reports in flight are not affected.
+boundary. Beats, subcarriers and reports in flight are not affected. The counters keep their values
+and go on counting, whether or not clears were written before the reset, so a register reset never
+clears them. CORE_STATUS reads 0 until the first status transfer after the reset, which reaches the
+copy by the fifth ``clk_reg`` edge after ``rst_reg_n`` rises. A clear whose ``reg_ack`` rises after
+``rst_reg_n`` falls, or less than two ``clk_core`` cycles before, may be lost. An earlier clear is
+always taken.
 
 Both together do both. No port accepts a transfer while the logic behind it is in reset: from the
 third edge of its own clock after a reset reaches the pin until the reset ends, ``in_ready``,
@@ -377,3 +403,11 @@ Shared resources
      - they wait in the 24-entry FIFO, which cannot overflow; admission pauses as Egress says
    * - a prior and a report of the same beam in one cycle
      - independent ports; the report is of the fit that has ended
+   * - a commit and a clear in one write to CONTROL (0x3)
+     - both act: the commit follows its own rules and may be refused (STATUS[1]), and the counters are
+       cleared either way
+   * - an event at the ``clk_core`` edge that clears the counters
+     - the clear wins: the event is not counted, and the counter is 0 after that edge
+   * - a read of CORE_STATUS soon after a clear
+     - the copy may still hold the counts from before the clear, within the bound that Counter clear
+       gives
diff --git a/doc/plan.rst b/doc/plan.rst
index 4d758c6..94dbf4e 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -1053,6 +1053,52 @@ beam boundary. A commit is refused while a copy is in progress, so the committed
 the core copies it, and no half-written working set is ever copied. After a reset of either domain the
 committed set is offered to the core again, so traffic resumes without a new commit.
 
+Counter clear
+~~~~~~~~~~~~~
+
+A write of 1 to CONTROL[1] inverts ``u_regs.clear_toggle``, a ``clk_reg`` register that the register-port
+reset clears. The write decode is the one that the commit uses. The toggle is a crossing of its own, a
+single bit into the two-stage synchronizer ``u_control.u_sync_clear``, and the metal-only ECO's sign-off
+configuration lists it as such. The edge detector ``u_control.clear_last`` loads the synchronizer's
+output in every cycle and has no reset. The clear pulse is
+``clear_seen != clear_last`` while neither the core reset nor the register reset as the core sees it is
+asserted. It shares the core reset's branch of the counters' update, so an event at the clearing edge
+is not counted. The change adds exactly four flip-flops (the toggle, the two synchronizer stages and the
+detector) and a few gates.
+
+Resets (design review C2). The core drops a clear while it sees either reset, and the detector follows the
+synchronizer through both, so the toggle's return to 0 in a lone register reset is never taken as a
+clear, whether one clear or two were written before. The minimum reset length is enough for this. With
+a register reset of that length, the toggle returns to 0 at the fourth ``clk_reg`` edge after the pin
+falls at the latest (two synchronizer edges, one more for a late resolution, and the loading edge). The
+core's synchronizer passes the change within three ``clk_core`` cycles and the detector follows in the
+fourth, so both have followed it before the pin rises, and the core goes on seeing the register reset
+for two more edges after the pin rises.
+
+Window after the acknowledge (design review C3). The register port reads a copy of the status word, which
+crosses by its own free-running toggle loop, so a word loaded before the clear can land after the
+clear's acknowledge. The interface description bounds that window. Let e1 be the ``clk_reg`` edge that
+raises the clear's ``reg_ack`` and flips the toggle, e2, e3 and so on the edges after it, T the ``clk_reg``
+period and t the ``clk_core`` period. Each step below allows one late resolution in every synchronizer
+and relies on 4t being at most T, which the interface description's rule that ``clk_core`` runs at least
+four times as fast as ``clk_reg`` guarantees.
+
+- The core clears the counters at the third or fourth ``clk_core`` edge after e1, less than 4t after it,
+  so before e2.
+- The last status word loaded at or before the clearing edge was therefore loaded before e2. The
+  register block's synchronizer takes it at e2 at the latest, passes it at e4 at the latest, and the copy
+  loads it at the next edge, by e5.
+- The acknowledge of that transfer crosses back through the core's synchronizer, and the core loads the
+  next word, which holds only counts taken after the clear, less than 4t after the acknowledge, before
+  e6. By the same steps that word is in the copy by e9.
+- A read returns the copy as it stood before the edge that raises its ``reg_ack``, so a read
+  acknowledged at e10, nine cycles after e1, or later sees that word or a newer one.
+
+The bound is reached only as t approaches T/4. A late resolution at e2 or e6 needs a status word
+loaded just before that edge, but the first word is loaded before e1 + 4t and the next less than 4t
+after the copy takes the first. At 909 ps, 4t is 3.64 ns, so neither late resolution can occur and the
+cleared counts reach the copy before the bound.
+
 Design sizes and margins
 ------------------------
 
