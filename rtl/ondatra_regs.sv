// Register port

module ondatra_regs (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 core_reset,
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
  input  logic                 core_configured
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

  always_ff @(posedge clk) begin
    if (reset) begin
      dmrs_count_field <= RESET_DMRS_COUNT;
      ref_field        <= 2'd0;
      comb_field       <= 1'b0;
      dmrs_pos_field   <= RESET_DMRS_POS;
      group_field      <= 1'b1;
      beams_field      <= RESET_BEAMS;
      slope_w01        <= RESET_SLOPE_W01;
      slope_w23        <= RESET_SLOPE_W23;
      icpt_w01         <= RESET_ICPT_W01;
      icpt_w23         <= RESET_ICPT_W23;
      noise            <= RESET_NOISE;
    end else if (write_access) begin
      case (port_address)
        ADDRESS_DMRS: begin
          dmrs_count_field <= port_wdata[1:0];
          ref_field        <= port_wdata[5:4];
          comb_field       <= port_wdata[8];
          dmrs_pos_field   <= port_wdata[31:16];
        end
        ADDRESS_FRAME: begin
          group_field <= port_wdata[0];
          beams_field <= port_wdata[11:8];
        end
        ADDRESS_SLOPE_W01: begin
          slope_w01 <= port_wdata;
        end
        ADDRESS_SLOPE_W23: begin
          slope_w23 <= port_wdata;
        end
        ADDRESS_ICPT_W01: begin
          icpt_w01 <= port_wdata;
        end
        ADDRESS_ICPT_W23: begin
          icpt_w23 <= port_wdata;
        end
        ADDRESS_NOISE: begin
          noise <= port_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // commit and refusal
  logic taken_seen;
  logic busy;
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
  assign commit        = write_access & (port_address == ADDRESS_CONTROL) & port_wdata[0];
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

  always_ff @(posedge clk) begin
    if (reset) begin
      committed_config <= RESET_CONFIG;
    end else if (commit & !busy) begin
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
  always_ff @(posedge clk) begin
    if (reset | core_reset) begin
      status_ack  <= 1'b0;
      core_status <= 32'd0;
    end else if (toggle_seen != status_ack) begin
      status_ack  <= toggle_seen;
      core_status <= status_hold;
    end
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

  always_ff @(posedge clk) begin
    if (read_access) begin
      reg_rdata <= read_value;
    end
  end

endmodule
