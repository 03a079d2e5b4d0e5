Counter clear of release 1.2: RTL of the register block, the core's control and their wiring

diff --git a/rtl/ondatra_chest.sv b/rtl/ondatra_chest.sv
index bb8aa6b..dfc0d75 100644
--- a/rtl/ondatra_chest.sv
+++ b/rtl/ondatra_chest.sv
@@ -87,6 +87,7 @@ module ondatra_chest (
   logic        status_ack;
   logic [31:0] status_hold;
   logic        core_configured;
+  logic        clear_toggle;
   config_t     active_config;
   logic        config_hold;
 
@@ -170,7 +171,8 @@ module ondatra_chest (
     .status_toggle      (status_toggle),
     .status_hold        (status_hold),
     .status_ack         (status_ack),
-    .core_configured    (core_configured)
+    .core_configured    (core_configured),
+    .clear_toggle       (clear_toggle)
   );
 
   // core side of the configuration
@@ -192,7 +194,8 @@ module ondatra_chest (
     .sideband_error     (sideband_error),
     .beat_discarded     (beat_discarded),
     .active_config      (active_config),
-    .config_hold        (config_hold)
+    .config_hold        (config_hold),
+    .clear_toggle       (clear_toggle)
   );
 
   ondatra_ingress u_ingress (
diff --git a/rtl/ondatra_control.sv b/rtl/ondatra_control.sv
index 6048990..bae9179 100644
--- a/rtl/ondatra_control.sv
+++ b/rtl/ondatra_control.sv
@@ -18,7 +18,8 @@ module ondatra_control (
   input  logic                 sideband_error,
   input  logic                 beat_discarded,
   output ondatra_pkg::config_t active_config,
-  output logic                 config_hold
+  output logic                 config_hold,
+  input  logic                 clear_toggle
 );
 
   // configuration hand-off
@@ -95,13 +96,34 @@ module ondatra_control (
 
   assign config_hold = !core_configured | pending_valid;
 
+  // clear request from the register port
+  logic clear_seen;
+  logic clear_last;
+  logic clear;
+
+  ondatra_sync #(
+    .WIDTH (1)
+  ) u_sync_clear (
+    .clk (clk),
+    .d   (clear_toggle),
+    .q   (clear_seen)
+  );
+
+  // The detector has no reset and follows the synchronizer through both resets. A register reset
+  // returns the toggle to 0, and that change must not read as a clear once the reset ends.
+  always_ff @(posedge clk) begin
+    clear_last <= clear_seen;
+  end
+
+  assign clear = (clear_seen != clear_last) & !reset & !reg_reset;
+
   // status counters
   logic [15:0] beams;
   logic [7:0]  sideband_errors;
   logic [7:0]  discarded_beats;
 
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset | clear) begin
       beams           <= 16'd0;
       sideband_errors <= 8'd0;
       discarded_beats <= 8'd0;
@@ -120,6 +142,9 @@ module ondatra_control (
     end
   end
 
+  // check that a clear empties every counter, also against an event at the same edge
+  assert property (@(posedge clk) clear |=> (beams == 16'd0) && (sideband_errors == 8'd0) && (discarded_beats == 8'd0));
+
   // status crossing to the register port
   logic ack_seen;
   logic refresh;
diff --git a/rtl/ondatra_regs.sv b/rtl/ondatra_regs.sv
index 01f5945..4821eba 100644
--- a/rtl/ondatra_regs.sv
+++ b/rtl/ondatra_regs.sv
@@ -17,7 +17,8 @@ module ondatra_regs (
   input  logic                 status_toggle,
   input  logic [31:0]          status_hold,
   output logic                 status_ack,
-  input  logic                 core_configured
+  input  logic                 core_configured,
+  output logic                 clear_toggle
 );
 
   // register map
@@ -208,6 +209,7 @@ module ondatra_regs (
   // commit and refusal
   logic taken_seen;
   logic busy;
+  logic control_write;
   logic commit;
   logic refused;
   logic clear_refused;
@@ -221,7 +223,8 @@ module ondatra_regs (
   );
 
   assign busy          = config_offer | taken_seen | core_reset;
-  assign commit        = write_access & (port_address == ADDRESS_CONTROL) & port_wdata[0];
+  assign control_write = write_access & (port_address == ADDRESS_CONTROL);
+  assign commit        = control_write & port_wdata[0];
   assign clear_refused = write_access & (port_address == ADDRESS_STATUS) & port_wdata[1];
 
   always_ff @(posedge clk) begin
@@ -234,6 +237,19 @@ module ondatra_regs (
     end
   end
 
+  // clear of the core's counters, passed on as a toggle
+  logic clear_write;
+
+  assign clear_write = control_write & port_wdata[1];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clear_toggle <= 1'b0;
+    end else if (clear_write) begin
+      clear_toggle <= !clear_toggle;
+    end
+  end
+
   // clamp the beam count to 1 to 10
   logic [3:0] beams_clamped;
 
