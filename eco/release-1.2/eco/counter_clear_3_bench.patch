Counter clear of release 1.2: the testbench's tenth run, counter_clear

diff --git a/design.json b/design.json
index 4398cee..c786845 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
       "+test=sideband +seed=6",
       "+test=resets +seed=7",
       "+test=sweep_copy +seed=8",
-      "+test=sweep_status +seed=9"
+      "+test=sweep_status +seed=9",
+      "+test=counter_clear +seed=10"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/ondatra_chest_tb.sv b/tb/ondatra_chest_tb.sv
index dd690ee..5b0cd7d 100644
--- a/tb/ondatra_chest_tb.sv
+++ b/tb/ondatra_chest_tb.sv
@@ -86,6 +86,15 @@ module ondatra_chest_tb;
 
   localparam int BOUNDARIES [4] = '{-16384, 16384, -32768, 0};
 
+  // event totals after one core edge, without saturation
+  typedef struct {
+    longint edge_number;
+    real time_ns;
+    longint beams;
+    longint sideband;
+    longint discarded;
+  } count_mark;
+
   // connect the design
   logic clk_core;
   logic clk_reg;
@@ -170,6 +179,7 @@ module ondatra_chest_tb;
   int errors;
   bit finished;
   int unsigned ready_state;
+  real reg_stretch_ns;
 
   // track the core side
   longint core_edge;
@@ -229,6 +239,16 @@ module ondatra_chest_tb;
   longint boundary_edge;
   int boundary_number;
 
+  // follow the counter clears
+  longint beam_events;
+  longint sideband_events;
+  longint discard_events;
+  count_mark count_history [$];
+  count_mark clear_bases [$];
+  logic [31:0] counts_before_clear [$];
+  real clear_phase_ns;
+  int clear_toggle;
+
   // model the register state
   config_words working_words;
   config_words committed_words;
@@ -238,6 +258,10 @@ module ondatra_chest_tb;
   real core_release_time;
   int reg_reset_edges;
   int reg_idle_edges;
+  longint reg_edge;
+  real reg_edge_time;
+  longint ack_edge;
+  real ack_time;
 
   // draw out_ready patterns
   function automatic int unsigned next_ready_random();
@@ -406,10 +430,15 @@ module ondatra_chest_tb;
     end
   endtask
 
+  // Stretch one low phase on request to move clk_reg against clk_core. Without it the phase drifts by only 1 ps a
+  // cycle, because 11 clk_core cycles span 9.999 ns.
   task automatic run_reg_clock();
+    real stretch;
     #(2.3);
     forever begin
-      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b1;
+      stretch = reg_stretch_ns;
+      reg_stretch_ns = 0.0;
+      #(REG_PERIOD_NS / 2.0 + stretch) clk_reg = 1'b1;
       #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
     end
   endtask
@@ -449,6 +478,17 @@ module ondatra_chest_tb;
     settings_change_time = $realtime;
   endtask
 
+  // mark the event totals
+  function automatic count_mark current_mark();
+    count_mark mark;
+    mark.edge_number = core_edge;
+    mark.time_ns = $realtime;
+    mark.beams = beam_events;
+    mark.sideband = sideband_events;
+    mark.discarded = discard_events;
+    return mark;
+  endfunction
+
   // apply resets to the reference
   function automatic void core_reset_asserted();
     if (reference_in_beam) begin
@@ -466,6 +506,11 @@ module ondatra_chest_tb;
     beams_accepted = 0;
     sideband_errors = 0;
     discarded_beats = 0;
+    beam_events = 0;
+    sideband_events = 0;
+    discard_events = 0;
+    clear_bases.delete();
+    clear_bases.push_back(current_mark());
     fit_waiting = 1'b0;
     data_phase_active = 1'b0;
     hold_pending = 1'b0;
@@ -481,6 +526,7 @@ module ondatra_chest_tb;
     settings_change_time = $realtime;
     set_waiting = 1'b1;
     reg_reset_count++;
+    clear_toggle = 0;
   endfunction
 
   always @(negedge rst_core_n) begin
@@ -493,6 +539,7 @@ module ondatra_chest_tb;
 
   // follow the beams
   function automatic void count_sideband();
+    sideband_events++;
     if (sideband_errors < 255) begin
       sideband_errors++;
     end
@@ -590,6 +637,7 @@ module ondatra_chest_tb;
       longint length;
       longint bound;
       beams_accepted = (beams_accepted + 1) & 16'hFFFF;
+      beam_events++;
       data_phase_active = 1'b0;
       boundary_waiting = set_waiting && ($realtime - settings_change_time >= CHANGE_GUARD_NS);
       boundary_edge = core_edge;
@@ -615,6 +663,7 @@ module ondatra_chest_tb;
     end
     if (!reference_in_beam) begin
       if (!beat.sob) begin
+        discard_events++;
         if (discarded_beats < 255) begin
           discarded_beats++;
         end
@@ -855,6 +904,10 @@ module ondatra_chest_tb;
 
   always @(posedge clk_core) begin
     core_edge_step();
+    count_history.push_back(current_mark());
+    if (count_history.size() > 128) begin
+      void'(count_history.pop_front());
+    end
     if (errors >= MAX_REPORTED) begin
       finish_bench();
     end
@@ -862,6 +915,8 @@ module ondatra_chest_tb;
 
   // watch the register port
   always @(posedge clk_reg) begin
+    reg_edge++;
+    reg_edge_time = $realtime;
     if (!rst_reg_n) begin
       reg_reset_edges++;
       if (reg_reset_edges >= 4 && reg_ack !== 1'b0) begin
@@ -878,11 +933,14 @@ module ondatra_chest_tb;
 
   // access a register
   // The port is sampled at falling edges, where every simulator sees the values that the rising edge left.
-  task automatic register_access(input bit write, input int address, input logic [31:0] value, output logic [31:0] data);
+  // first_edge is the fewest falling edges before the acknowledge: 2 for a request raised at a rising edge, 1 for one
+  // raised at the falling edge that saw the previous acknowledge fall, which follows that transfer as closely as the
+  // handshake allows.
+  task automatic register_transfer(input bit write, input int address, input logic [31:0] value, input int first_edge,
+                                   output logic [31:0] data);
     int edges;
     int resets_before;
     bit near_reset;
-    @(posedge clk_reg);
     reg_req <= 1'b1;
     reg_write <= write;
     reg_addr <= 8'(address);
@@ -894,10 +952,12 @@ module ondatra_chest_tb;
       edges++;
     end while (reg_ack !== 1'b1 && edges < 400);
     data = reg_rdata;
+    ack_edge = reg_edge;
+    ack_time = reg_edge_time;
     near_reset = (reg_reset_count != resets_before) || !rst_reg_n || ($realtime - reg_release_time < 10 * REG_PERIOD_NS);
     if (reg_ack !== 1'b1) begin
       fail($sformatf("register %s of address %0h: no acknowledge", write ? "write" : "read", address));
-    end else if (!near_reset && (edges < 2 || edges > 3)) begin
+    end else if (!near_reset && (edges < first_edge || edges > first_edge + 1)) begin
       fail($sformatf("register access to %0h: reg_ack rose %0d cycles after reg_req", address, edges));
     end else if (near_reset && edges > 12) begin
       fail($sformatf("register access to %0h after a register reset: acknowledged after %0d cycles", address, edges));
@@ -921,6 +981,11 @@ module ondatra_chest_tb;
     end
   endtask
 
+  task automatic register_access(input bit write, input int address, input logic [31:0] value, output logic [31:0] data);
+    @(posedge clk_reg);
+    register_transfer(write, address, value, 2, data);
+  endtask
+
   task automatic register_write(int address, logic [31:0] value);
     logic [31:0] unused;
     register_access(1'b1, address, value, unused);
@@ -951,11 +1016,19 @@ module ondatra_chest_tb;
   endtask
 
   // commit and learn the outcome
-  task automatic commit(output bit refused);
+  task automatic commit_word(input logic [31:0] control, input bit at_once, input string where, output bit refused);
     logic [31:0] status;
+    logic [31:0] unused;
     real commit_time;
-    register_write(ADDRESS_CONTROL, 32'h1);
+    if (at_once) begin
+      register_transfer(1'b1, ADDRESS_CONTROL, control, 1, unused);
+    end else begin
+      register_write(ADDRESS_CONTROL, control);
+    end
     commit_time = $realtime;
+    if (control[1]) begin
+      take_clear(where);
+    end
     register_read(ADDRESS_STATUS, status);
     refused = status[1];
     refused_sticky = status[1];
@@ -967,6 +1040,10 @@ module ondatra_chest_tb;
     end
   endtask
 
+  task automatic commit(output bit refused);
+    commit_word(32'h1, 1'b0, "commit", refused);
+  endtask
+
   task automatic commit_expect_taken(string where);
     bit refused;
     commit(refused);
@@ -1765,6 +1842,342 @@ module ondatra_chest_tb;
     end
   endtask
 
+  // count from a clearing edge
+  function automatic logic [31:0] counts_since(count_mark base);
+    longint sideband;
+    longint discarded;
+    sideband = sideband_events - base.sideband;
+    discarded = discard_events - base.discarded;
+    if (sideband > 255) begin
+      sideband = 255;
+    end
+    if (discarded > 255) begin
+      discarded = 255;
+    end
+    return {8'(discarded), 8'(sideband), 16'(beam_events - base.beams)};
+  endfunction
+
+  function automatic bit counts_cleared(logic [31:0] value);
+    foreach (clear_bases[i]) begin
+      if (value === counts_since(clear_bases[i])) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic string expected_counts();
+    string text;
+    logic [31:0] previous;
+    text = "";
+    foreach (clear_bases[i]) begin
+      if (i == 0 || counts_since(clear_bases[i]) !== previous) begin
+        previous = counts_since(clear_bases[i]);
+        text = {text, (i == 0) ? "" : " or ", $sformatf("%h", previous)};
+      end
+    end
+    return text;
+  endfunction
+
+  // take a clear acknowledged at ack_time
+  // The core clears the counters at the third or fourth clk_core edge after the acknowledge, and an event reaches its
+  // counter two edges after its beat is accepted. So the events of beats accepted up to the first edge after the
+  // acknowledge are cleared, and those of the second edge may or may not be, which leaves two candidates.
+  function automatic void take_clear(string where);
+    count_mark window [$];
+    clear_phase_ns = -1.0;
+    foreach (count_history[i]) begin
+      if (count_history[i].time_ns > ack_time + 0.0005) begin
+        if (window.size() < 2) begin
+          window.push_back(count_history[i]);
+        end
+      end else begin
+        clear_phase_ns = ack_time - count_history[i].time_ns;
+      end
+    end
+    counts_before_clear.delete();
+    foreach (clear_bases[i]) begin
+      counts_before_clear.push_back(counts_since(clear_bases[i]));
+    end
+    clear_toggle = 1 - clear_toggle;
+    if (window.size() < 2 || clear_phase_ns < 0.0) begin
+      fail($sformatf("bench: the clk_core edges around the clear at %0.3f ns are no longer recorded", ack_time));
+      return;
+    end
+    clear_bases = window;
+    $display("%s: clear acknowledged at %0.3f ns, beats up to clk_core edge %0d or %0d cleared, core reset pin %b",
+             where, ack_time, window[0].edge_number, window[1].edge_number, rst_core_n);
+  endfunction
+
+  task automatic clear_counters(string where);
+    register_write(ADDRESS_CONTROL, 32'h2);
+    take_clear(where);
+  endtask
+
+  // read the counters once the copy is current
+  task automatic check_counters(string where);
+    logic [31:0] value;
+    wait_reg_edges(20);
+    register_read(ADDRESS_CORE_STATUS, value);
+    if (!counts_cleared(value)) begin
+      fail($sformatf("%s: CORE_STATUS reads %h, expected %s", where, value, expected_counts()));
+    end else begin
+      $display("%s: CORE_STATUS %h (beams %0d, sideband errors %0d, discarded beats %0d)", where, value, value[15:0],
+               value[23:16], value[31:24]);
+    end
+  endtask
+
+  task automatic queue_discarded(int count);
+    source.add_discarded(count, 1'b0, 0);
+    release_staged();
+  endtask
+
+  // offer the first beats of a beam of index 6
+  // Set X (N = 1, beam count 4) counts three sideband errors here, and the reset set counts none.
+  task automatic probe_counters(string where);
+    ingress_beat beat;
+    wait_reg_edges(22);
+    for (int i = 0; i < PILOTS + 2; i++) begin
+      beat.data = {6{source.next()}};
+      beat.phase = 6'(source.next());
+      beat.sob = (i == 0);
+      beat.dmrs = 1'b1;
+      beat.beam = 4'd6;
+      ingress_queue.push_back(beat);
+    end
+    wait_drained(where);
+    check_counters(where);
+  endtask
+
+  // clear, then read CORE_STATUS after a delay
+  task automatic read_after_clear(int delay, output int offset);
+    logic [31:0] value;
+    longint clear_edge;
+    bit cleared;
+    bit earlier;
+    string outcome;
+    register_write(ADDRESS_CONTROL, 32'h2);
+    take_clear($sformatf("sweep, delay %0d", delay));
+    clear_edge = ack_edge;
+    repeat (delay) @(negedge clk_reg);
+    register_transfer(1'b0, ADDRESS_CORE_STATUS, '0, 1, value);
+    offset = int'(ack_edge - clear_edge);
+    cleared = counts_cleared(value);
+    earlier = 1'b0;
+    foreach (counts_before_clear[i]) begin
+      if (value === counts_before_clear[i]) begin
+        earlier = 1'b1;
+      end
+    end
+    if (offset >= 9 && !cleared) begin
+      fail($sformatf("read acknowledged %0d clk_reg cycles after the clear: CORE_STATUS reads %h, expected the cleared %s",
+                     offset, value, expected_counts()));
+    end else if (!cleared && !earlier) begin
+      fail($sformatf("read acknowledged %0d clk_reg cycles after the clear: CORE_STATUS reads %h, expected %h before the clear or %s cleared",
+                     offset, value, counts_before_clear[0], expected_counts()));
+    end else begin
+      outcome = cleared ? "cleared" : "counts from before the clear";
+      $display("offset %0d: CORE_STATUS %h, %s, clear acknowledged %0.3f ns after a clk_core edge", offset, value,
+               outcome, clear_phase_ns);
+    end
+  endtask
+
+  // clear the status counters
+  task automatic test_counter_clear();
+    beam_settings settings;
+    beam_settings set_x;
+    channel_model first;
+    channel_model second;
+    bit covered [13];
+    int tries [13];
+    int fastest;
+    int offset;
+    bit refused;
+    settings = decode_settings(RESET_WORDS);
+    first = source.channel(600.0, 3000);
+    second = source.channel(600.0, 3000);
+    send_prior(1, first.drift);
+    send_prior(2, second.drift);
+
+    // saturate both 8-bit counters
+    $display("beam 1: 300 discarded beats before it, 300 in_beam faults in its DMRS symbols");
+    source.add_discarded(300, 1'b0, 0);
+    source.add_beam(settings, 1, first);
+    for (int i = 0; i < 300; i++) begin
+      source.beats[300 + 10 + 4 * i].beam = 4'd3;
+    end
+    release_staged();
+    wait_drained("beam 1");
+    check_counters("after beam 1");
+
+    // clear during a beam at saturation
+    $display("beam 2: 40 discarded beats, in_beam faults on every third DMRS beat from 100 to 1297, a clear at beat 600");
+    source.add_discarded(40, 1'b0, 0);
+    source.add_beam(settings, 2, second);
+    for (int i = 0; i < 400; i++) begin
+      source.beats[40 + 100 + 3 * i].beam = 4'd5;
+    end
+    release_staged();
+    wait_beam_position(2, 600);
+    clear_counters("beam 2");
+    wait_beam_position(2, 1400);
+    check_counters("beam 2 after its faults");
+    wait_drained("beam 2");
+    check_counters("after beam 2");
+
+    // clear while idle at saturation
+    $display("idle: 300 discarded beats, a clear, 5 discarded beats");
+    queue_discarded(300);
+    wait_ingress_empty("300 discarded beats");
+    check_counters("after 300 discarded beats");
+    clear_counters("idle");
+    queue_discarded(5);
+    wait_ingress_empty("5 discarded beats");
+    check_counters("after the clear and 5 discarded beats");
+
+    // sweep the read over the window
+    // Offsets below the earliest that the four-phase handshake allows are reported as not reachable, because reg_ack
+    // must fall and rise again between the two transfers. The phase to clk_core moves by a random stretch of clk_reg.
+    $display("sweep: reads of CORE_STATUS acknowledged 0 to 12 clk_reg cycles after a clear, bound 9");
+    fastest = -1;
+    for (int k = 0; k < 13; k++) begin
+      covered[k] = 1'b0;
+      tries[k] = 0;
+    end
+    for (int attempt = 0; attempt < 30; attempt++) begin
+      int target;
+      int delay;
+      target = -1;
+      for (int k = 0; k < 13; k++) begin
+        if (!covered[k] && k >= fastest && tries[k] < 3) begin
+          target = k;
+          break;
+        end
+      end
+      if (target < 0) begin
+        break;
+      end
+      delay = (fastest < 0) ? 0 : target - fastest - tries[target];
+      if (delay < 0) begin
+        delay = 0;
+      end
+      tries[target]++;
+      queue_discarded(3 + attempt);
+      wait_ingress_empty("sweep");
+      check_counters($sformatf("sweep, %0d discarded beats", 3 + attempt));
+      reg_stretch_ns = real'(source.below(int'(period_ns * 1000.0))) / 1000.0;
+      wait_reg_edges(2);
+      read_after_clear(delay, offset);
+      if (delay == 0 && (fastest < 0 || offset < fastest)) begin
+        fastest = offset;
+      end
+      if (offset < 13) begin
+        covered[offset] = 1'b1;
+      end
+    end
+    for (int k = 0; k < 13; k++) begin
+      if (k < fastest) begin
+        $display("offset %0d: not reachable, the earliest read is acknowledged %0d cycles after the clear", k, fastest);
+      end else if (!covered[k]) begin
+        fail($sformatf("sweep: no read acknowledged %0d clk_reg cycles after a clear", k));
+      end
+    end
+    if (fastest < 0 || fastest > 8) begin
+      fail($sformatf("bench: the earliest read after a clear is acknowledged %0d cycles after it, past the window", fastest));
+    end
+
+    // reset the registers alone
+    for (int clears = 0; clears < 3; clears++) begin
+      for (int c = 0; c < clears; c++) begin
+        clear_counters($sformatf("clear %0d of %0d", c + 1, clears));
+      end
+      queue_discarded(10 + 10 * clears);
+      wait_ingress_empty("before the register reset");
+      check_counters($sformatf("%0d clears, before the register reset", clears));
+      $display("register reset after %0d clears, clear toggle %0d, during 200 discarded beats", clears, clear_toggle);
+      queue_discarded(200);
+      wait_core_edges(50);
+      @(posedge clk_reg);
+      #(0.3 + real'(source.below(9000)) / 1000.0);
+      pulse_reg_reset(reset_length_ns);
+      wait_ingress_empty("register reset");
+      check_counters($sformatf("after the register reset that followed %0d clears", clears));
+    end
+
+    // commit and clear in one write
+    $display("commit and clear: set X (N 1, beam count 4) in one write of 0x3, then a probe beam of index 6");
+    queue_discarded(9);
+    wait_ingress_empty("before the commit and clear");
+    check_counters("before the commit and clear");
+    set_x = source.settings(1, 0, 1, 6, 0, 0, 0, 1, 4, 300, 1);
+    write_working_set(encode_settings(set_x, 4));
+    commit_word(32'h3, 1'b0, "commit and clear", refused);
+    if (refused) begin
+      fail("commit and clear: commit refused with no offer in progress");
+    end
+    check_counters("after the commit and clear");
+    probe_counters("probe of set X");
+
+    // commit and clear behind a commit
+    $display("commit, then a commit and clear at once behind it, with the probe beam waiting for data");
+    register_write(ADDRESS_CONTROL, 32'h1);
+    committed_words = working_words;
+    next_settings = decode_settings(committed_words);
+    settings_change_time = $realtime;
+    set_waiting = 1'b1;
+    commit_word(32'h3, 1'b1, "commit and clear behind a commit", refused);
+    $display("commit and clear behind a commit: commit %s", refused ? "refused" : "taken");
+    check_counters("after the commit and clear behind a commit");
+    check_status(0, 1, "after the commit and clear behind a commit");
+    register_write(ADDRESS_STATUS, 32'h2);
+    check_status(0, 1, "after clearing the refusal");
+
+    // clear inside a core reset
+    $display("core reset with a clear acknowledged inside it, 60 discarded beats after it");
+    @(negedge clk_reg);
+    fork
+      begin
+        @(posedge clk_reg);
+        #(0.3);
+        pulse_core_reset(reset_length_ns);
+      end
+      clear_counters("inside the core reset");
+      begin
+        wait (!rst_core_n);
+        wait_core_edges(6);
+        queue_discarded(60);
+      end
+    join
+    wait_ingress_empty("after the core reset");
+    check_counters("after the core reset with a clear inside it");
+
+    // commit and clear after a core reset
+    $display("core reset, a commit and clear in the first clk_reg cycle after it, a clear during 250 discarded beats");
+    write_working_set(RESET_WORDS);
+    fork
+      begin
+        @(posedge clk_reg);
+        #(0.3 + real'(source.below(9000)) / 1000.0);
+        pulse_core_reset(reset_length_ns);
+      end
+      begin
+        wait (!rst_core_n);
+        wait_core_edges(6);
+        queue_discarded(250);
+      end
+    join
+    commit_word(32'h3, 1'b0, "first cycle after the core reset", refused);
+    $display("commit after the core reset %s", refused ? "refused" : "taken");
+    wait (discard_events >= 40);
+    clear_counters($sformatf("after %0d discarded beats", discard_events));
+    wait_ingress_empty("after the second core reset");
+    check_counters("after the discarded beats");
+    probe_counters(refused ? "probe of set X" : "probe of the reset set");
+    check_status(0, 1, "after the probe");
+    register_write(ADDRESS_STATUS, 32'h2);
+    check_status(0, 1, "at the end");
+  endtask
+
   // stop a hung run
   initial begin
     wait (watchdog_ns > 0.0);
@@ -1803,6 +2216,10 @@ module ondatra_chest_tb;
     core_reset_edges = 0;
     reg_reset_edges = 0;
     reg_idle_edges = 0;
+    reg_edge = 0;
+    reg_edge_time = 0.0;
+    reg_stretch_ns = 0.0;
+    clear_toggle = 0;
     last_ready_low_edge = 0;
     last_valid_low_edge = 0;
     first_accept_edge = -1;
@@ -1865,6 +2282,7 @@ module ondatra_chest_tb;
       "shapes_a": watchdog_ns = 150000.0;
       "shapes_b", "sideband": watchdog_ns = 80000.0;
       "resets": watchdog_ns = 80000.0;
+      "counter_clear": watchdog_ns = 100000.0;
       default: watchdog_ns = 800000.0;
     endcase
     #(reset_length_ns);
@@ -1885,6 +2303,7 @@ module ondatra_chest_tb;
       "resets": test_resets();
       "sweep_copy": test_sweep_copy();
       "sweep_status": test_sweep_status();
+      "counter_clear": test_counter_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drained("end of test");
