// Register port

module ondatra_regs (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output ondatra_pkg::config_t committed_config,
  output logic                 config_offer,
  input  logic                 config_taken,
  input  logic                 status_toggle,
  input  logic [31:0]          status_hold,
  output logic                 status_ack,
  input  logic                 core_configured,
  output logic                 clear_toggle
);

  // register map
  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h02;
  localparam logic [7:0] ADDRESS_CORE_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_DMRS        = 8'h04;
  localparam logic [7:0] ADDRESS_FRAME       = 8'h05;
  localparam logic [7:0] ADDRESS_SLOPE_W01   = 8'h06;
  localparam logic [7:0] ADDRESS_SLOPE_W23   = 8'h07;
  localparam logic [7:0] ADDRESS_ICPT_W01    = 8'h08;
  localparam logic [7:0] ADDRESS_ICPT_W23    = 8'h09;
  localparam logic [7:0] ADDRESS_NOISE       = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4F43_0001;

  // reset values of the working set
  localparam logic [1:0]  RESET_DMRS_COUNT = 2'd3;
  localparam logic [15:0] RESET_DMRS_POS   = 16'hB852;
  localparam logic [3:0]  RESET_BEAMS      = 4'd8;
  localparam logic [31:0] RESET_SLOPE_W01  = 32'hFDDE_F99A;
  localparam logic [31:0] RESET_SLOPE_W23  = 32'h0666_0222;
  localparam logic [31:0] RESET_ICPT_W01   = 32'h199A_2CCD;
  localparam logic [31:0] RESET_ICPT_W23   = 32'hF333_0666;
  localparam logic [31:0] RESET_NOISE      = 32'h0001_0040;

  localparam ondatra_pkg::config_t RESET_CONFIG = '{
    dmrs_count:   3'd4,
    ref_index:    2'd0,
    comb:         1'b0,
    dmrs_pos:     RESET_DMRS_POS,
    group_two:    1'b1,
    beam_count:   RESET_BEAMS,
    slope_weight: {RESET_SLOPE_W23, RESET_SLOPE_W01},
    icpt_weight:  {RESET_ICPT_W23, RESET_ICPT_W01},
    noise_one:    RESET_NOISE[15:0],
    noise_min:    RESET_NOISE[31:16]
  };

  // port registers
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_wdata;

  always_ff @(posedge clk) begin
    port_request <= reg_req;
    port_write   <= reg_write;
    port_address <= reg_addr;
    port_wdata   <= reg_wdata;
  end

  // one access per request, in the cycle that raises reg_ack
  logic access;
  logic write_access;
  logic read_access;

  assign access       = port_request & !reg_ack;
  assign write_access = access & port_write;
  assign read_access  = access & !port_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (!port_request) begin
      reg_ack <= 1'b0;
    end
  end

  // working set
  logic [1:0]  dmrs_count_field;
  logic [1:0]  ref_field;
  logic        comb_field;
  logic [15:0] dmrs_pos_field;
  logic        group_field;
  logic [3:0]  beams_field;
  logic [31:0] slope_w01;
  logic [31:0] slope_w23;
  logic [31:0] icpt_w01;
  logic [31:0] icpt_w23;
  logic [31:0] noise;

  // One clock gate per register word, which also opens for the reset
  logic dmrs_clk;
  logic frame_clk;
  logic slope_w01_clk;
  logic slope_w23_clk;
  logic icpt_w01_clk;
  logic icpt_w23_clk;
  logic noise_clk;

  ondatra_clock_gate u_clock_gate_dmrs (
    .clk       (clk),
    .enable    (reset | (write_access & (port_address == ADDRESS_DMRS))),
    .scan_en   (scan_en),
    .gated_clk (dmrs_clk)
  );

  ondatra_clock_gate u_clock_gate_frame (
    .clk       (clk),
    .enable    (reset | (write_access & (port_address == ADDRESS_FRAME))),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  ondatra_clock_gate u_clock_gate_slope_w01 (
    .clk       (clk),
    .enable    (reset | (write_access & (port_address == ADDRESS_SLOPE_W01))),
    .scan_en   (scan_en),
    .gated_clk (slope_w01_clk)
  );

  ondatra_clock_gate u_clock_gate_slope_w23 (
    .clk       (clk),
    .enable    (reset | (write_access & (port_address == ADDRESS_SLOPE_W23))),
    .scan_en   (scan_en),
    .gated_clk (slope_w23_clk)
  );

  ondatra_clock_gate u_clock_gate_icpt_w01 (
    .clk       (clk),
    .enable    (reset | (write_access & (port_address == ADDRESS_ICPT_W01))),
    .scan_en   (scan_en),
    .gated_clk (icpt_w01_clk)
  );

  ondatra_clock_gate u_clock_gate_icpt_w23 (
    .clk       (clk),
    .enable    (reset | (write_access & (port_address == ADDRESS_ICPT_W23))),
    .scan_en   (scan_en),
    .gated_clk (icpt_w23_clk)
  );

  ondatra_clock_gate u_clock_gate_noise (
    .clk       (clk),
    .enable    (reset | (write_access & (port_address == ADDRESS_NOISE))),
    .scan_en   (scan_en),
    .gated_clk (noise_clk)
  );

  always_ff @(posedge dmrs_clk) begin
    if (reset) begin
      dmrs_count_field <= RESET_DMRS_COUNT;
      ref_field        <= 2'd0;
      comb_field       <= 1'b0;
      dmrs_pos_field   <= RESET_DMRS_POS;
    end else begin
      dmrs_count_field <= port_wdata[1:0];
      ref_field        <= port_wdata[5:4];
      comb_field       <= port_wdata[8];
      dmrs_pos_field   <= port_wdata[31:16];
    end
  end

  always_ff @(posedge frame_clk) begin
    if (reset) begin
      group_field <= 1'b1;
      beams_field <= RESET_BEAMS;
    end else begin
      group_field <= port_wdata[0];
      beams_field <= port_wdata[11:8];
    end
  end

  always_ff @(posedge slope_w01_clk) begin
    slope_w01 <= reset ? RESET_SLOPE_W01 : port_wdata;
  end

  always_ff @(posedge slope_w23_clk) begin
    slope_w23 <= reset ? RESET_SLOPE_W23 : port_wdata;
  end

  always_ff @(posedge icpt_w01_clk) begin
    icpt_w01 <= reset ? RESET_ICPT_W01 : port_wdata;
  end

  always_ff @(posedge icpt_w23_clk) begin
    icpt_w23 <= reset ? RESET_ICPT_W23 : port_wdata;
  end

  always_ff @(posedge noise_clk) begin
    noise <= reset ? RESET_NOISE : port_wdata;
  end

  // commit and refusal
  logic taken_seen;
  logic busy;
  logic control_write;
  logic commit;
  logic refused;
  logic clear_refused;

  ondatra_sync #(
    .WIDTH (1)
  ) u_sync_taken (
    .clk (clk),
    .d   (config_taken),
    .q   (taken_seen)
  );

  assign busy          = config_offer | taken_seen | core_reset;
  assign control_write = write_access & (port_address == ADDRESS_CONTROL);
  assign commit        = control_write & port_wdata[0];
  assign clear_refused = write_access & (port_address == ADDRESS_STATUS) & port_wdata[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      refused <= 1'b0;
    end else if (commit) begin
      refused <= busy;
    end else if (clear_refused) begin
      refused <= 1'b0;
    end
  end

  // clear of the core's counters, passed on as a toggle
  logic clear_write;

  assign clear_write = control_write & port_wdata[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_toggle <= 1'b0;
    end else if (clear_write) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // clamp the beam count to 1 to 10
  logic [3:0] beams_clamped;

  always_comb begin
    if (beams_field == 4'd0) begin
      beams_clamped = 4'd1;
    end else if (beams_field > 4'd10) begin
      beams_clamped = 4'd10;
    end else begin
      beams_clamped = beams_field;
    end
  end

  logic committed_clk;

  ondatra_clock_gate u_clock_gate_committed (
    .clk       (clk),
    .enable    (reset | (commit & !busy)),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (reset) begin
      committed_config <= RESET_CONFIG;
    end else begin
      committed_config.dmrs_count   <= {1'b0, dmrs_count_field} + 3'd1;
      committed_config.ref_index    <= ref_field;
      committed_config.comb         <= comb_field;
      committed_config.dmrs_pos     <= dmrs_pos_field;
      committed_config.group_two    <= group_field;
      committed_config.beam_count   <= beams_clamped;
      committed_config.slope_weight <= {slope_w23, slope_w01};
      committed_config.icpt_weight  <= {icpt_w23, icpt_w01};
      committed_config.noise_one    <= noise[15:0];
      committed_config.noise_min    <= noise[31:16];
    end
  end

  // offer the committed set again after either reset
  always_ff @(posedge clk) begin
    if (reset | core_reset) begin
      config_offer <= 1'b1;
    end else if (commit & !busy) begin
      config_offer <= 1'b1;
    end else if (taken_seen) begin
      config_offer <= 1'b0;
    end
  end

  // status from the core
  logic        toggle_seen;
  logic        configured_seen;
  logic [31:0] core_status;

  ondatra_sync #(
    .WIDTH (1)
  ) u_sync_status_toggle (
    .clk (clk),
    .d   (status_toggle),
    .q   (toggle_seen)
  );

  ondatra_sync #(
    .WIDTH (1)
  ) u_sync_core_configured (
    .clk (clk),
    .d   (core_configured),
    .q   (configured_seen)
  );

  // a core reset also clears the copy, so a count from before it never shows
  logic status_clk;

  always_ff @(posedge clk) begin
    if (reset | core_reset) begin
      status_ack <= 1'b0;
    end else if (toggle_seen != status_ack) begin
      status_ack <= toggle_seen;
    end
  end

  ondatra_clock_gate u_clock_gate_status (
    .clk       (clk),
    .enable    (reset | core_reset | (toggle_seen != status_ack)),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    core_status <= (reset | core_reset) ? 32'd0 : status_hold;
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (port_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_STATUS: begin
        read_value = {29'd0, configured_seen, refused, busy};
      end
      ADDRESS_CORE_STATUS: begin
        read_value = core_status;
      end
      ADDRESS_DMRS: begin
        read_value = {dmrs_pos_field, 7'd0, comb_field, 2'd0, ref_field, 2'd0, dmrs_count_field};
      end
      ADDRESS_FRAME: begin
        read_value = {20'd0, beams_field, 7'd0, group_field};
      end
      ADDRESS_SLOPE_W01: begin
        read_value = slope_w01;
      end
      ADDRESS_SLOPE_W23: begin
        read_value = slope_w23;
      end
      ADDRESS_ICPT_W01: begin
        read_value = icpt_w01;
      end
      ADDRESS_ICPT_W23: begin
        read_value = icpt_w23;
      end
      ADDRESS_NOISE: begin
        read_value = noise;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  logic rdata_clk;

  ondatra_clock_gate u_clock_gate_rdata (
    .clk       (clk),
    .enable    (read_access),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_value;
  end

endmodule
