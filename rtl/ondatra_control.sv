// Core configuration and status

module ondatra_control (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reg_reset,
  input  logic                 scan_en,
  input  ondatra_pkg::config_t committed_config,
  input  logic                 config_offer,
  output logic                 config_taken,
  output logic                 status_toggle,
  output logic [31:0]          status_hold,
  input  logic                 status_ack,
  output logic                 core_configured,
  input  logic                 ingress_idle,
  input  logic                 eq_idle,
  input  logic                 beam_accepted,
  input  logic                 sideband_error,
  input  logic                 beat_discarded,
  output ondatra_pkg::config_t active_config,
  output logic                 config_hold,
  input  logic                 clear_toggle
);

  // configuration hand-off
  logic                 offer_seen;
  logic                 take;
  logic                 apply;
  logic                 pending_valid;
  ondatra_pkg::config_t pending_config;

  ondatra_sync #(
    .WIDTH (1)
  ) u_sync_offer (
    .clk (clk),
    .d   (config_offer),
    .q   (offer_seen)
  );

  assign take  = offer_seen & !config_taken & !reg_reset;
  assign apply = pending_valid & ingress_idle & eq_idle;

  always_ff @(posedge clk) begin
    if (reset | reg_reset) begin
      config_taken  <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (take) begin
        config_taken <= 1'b1;
      end else if (!offer_seen) begin
        config_taken <= 1'b0;
      end

      if (take) begin
        pending_valid <= 1'b1;
      end else if (apply) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // a register reset keeps the active set
  always_ff @(posedge clk) begin
    if (reset) begin
      core_configured <= 1'b0;
    end else if (apply) begin
      core_configured <= 1'b1;
    end
  end

  // pending and active sets
  logic pending_clk;
  logic active_clk;

  ondatra_clock_gate u_clock_gate_pending (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  ondatra_clock_gate u_clock_gate_active (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_config <= committed_config;
  end

  always_ff @(posedge active_clk) begin
    active_config <= pending_config;
  end

  assign config_hold = !core_configured | pending_valid;

  // clear request from the register port
  logic clear_seen;
  logic clear_last;
  logic clear;

  ondatra_sync #(
    .WIDTH (1)
  ) u_sync_clear (
    .clk (clk),
    .d   (clear_toggle),
    .q   (clear_seen)
  );

  // The detector has no reset and follows the synchronizer through both resets. A register reset
  // returns the toggle to 0, and that change must not read as a clear once the reset ends.
  always_ff @(posedge clk) begin
    clear_last <= clear_seen;
  end

  assign clear = (clear_seen != clear_last) & !reset & !reg_reset;

  // status counters
  logic [15:0] beams;
  logic        beams_low_full;
  logic [7:0]  sideband_errors;
  logic [7:0]  discarded_beats;

  // The beam counter's upper byte takes its carry from a register that is set while the lower byte
  // is all ones, so that no carry ripples through all 16 bits in one cycle of the 1.25 GHz grade.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      beams           <= 16'd0;
      beams_low_full  <= 1'b0;
      sideband_errors <= 8'd0;
      discarded_beats <= 8'd0;
    end else begin
      if (beam_accepted) begin
        beams[7:0]     <= beams[7:0] + 8'd1;
        beams[15:8]    <= beams[15:8] + 8'(beams_low_full);
        beams_low_full <= beams[7:0] == 8'hFE;
      end

      if (sideband_error & (sideband_errors != 8'hFF)) begin
        sideband_errors <= sideband_errors + 8'd1;
      end

      if (beat_discarded & (discarded_beats != 8'hFF)) begin
        discarded_beats <= discarded_beats + 8'd1;
      end
    end
  end

  // check the registered carry against the lower byte
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (beams_low_full == (beams[7:0] == 8'hFF));
    end
  end

  // check that a clear empties every counter, also against an event at the same edge
  assert property (@(posedge clk) clear |=> (beams == 16'd0) && (sideband_errors == 8'd0) && (discarded_beats == 8'd0));

  // status crossing to the register port
  logic ack_seen;
  logic refresh;

  ondatra_sync #(
    .WIDTH (1)
  ) u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (ack_seen)
  );

  assign refresh = ack_seen == status_toggle;

  always_ff @(posedge clk) begin
    if (reset | reg_reset) begin
      status_toggle <= 1'b0;
    end else if (refresh) begin
      status_toggle <= !status_toggle;
    end
  end

  logic hold_clk;

  ondatra_clock_gate u_clock_gate_hold (
    .clk       (clk),
    .enable    (refresh & !reset & !reg_reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold <= {discarded_beats, sideband_errors, beams};
  end

endmodule
