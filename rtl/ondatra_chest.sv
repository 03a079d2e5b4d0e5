// ondatra_chest top level

module ondatra_chest (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_data,
  input  logic [5:0]   in_phase,
  input  logic         in_sob,
  input  logic         in_dmrs,
  input  logic [3:0]   in_beam,

  // egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic [7:0]   out_sinr,
  output logic [3:0]   out_beam,
  output logic         out_sos,

  // tracker
  input  logic         trk_prior_valid,
  input  logic [3:0]   trk_prior_beam,
  input  logic [15:0]  trk_prior_slope,
  output logic         trk_report_valid,
  output logic [3:0]   trk_report_beam,
  output logic [15:0]  trk_report_slope,
  output logic [15:0]  trk_report_noise,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import ondatra_pkg::*;

  // resets, each in its own domain and in the other one
  logic core_reset;
  logic reg_reset;
  logic core_reset_seen_by_reg;
  logic reg_reset_seen_by_core;

  ondatra_reset_sync u_sync_core_reset (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .reset   (core_reset)
  );

  ondatra_reset_sync u_sync_reg_reset (
    .clk     (clk_reg),
    .rst_n   (rst_reg_n),
    .reset   (reg_reset)
  );

  ondatra_reset_sync u_sync_core_reset_to_reg (
    .clk     (clk_reg),
    .rst_n   (rst_core_n),
    .reset   (core_reset_seen_by_reg)
  );

  ondatra_reset_sync u_sync_reg_reset_to_core (
    .clk     (clk_core),
    .rst_n   (rst_reg_n),
    .reset   (reg_reset_seen_by_core)
  );

  // configuration and status crossing
  config_t     committed_config;
  logic        config_offer;
  logic        config_taken;
  logic        status_toggle;
  logic        status_ack;
  logic [31:0] status_hold;
  logic        core_configured;
  logic        clear_toggle;
  config_t     active_config;
  logic        config_hold;

  // ingress side signals
  logic         ingress_idle;
  logic         beam_accepted;
  logic         sideband_error;
  logic         beat_discarded;
  logic         ls_valid;
  logic [1:0]   ls_symbol;
  logic [8:0]   ls_pilot;
  logic [2:0]   ls_phase;
  logic [95:0]  ls_re;
  logic         fit_start;
  logic [3:0]   fit_beam;
  logic         fit_beam_known;
  logic         eq_valid;
  logic [191:0] eq_re;
  logic [8:0]   eq_beat;
  logic [3:0]   eq_symbol;
  logic         eq_sos;
  logic [3:0]   eq_beam;
  logic         admit_ok;
  logic         data_accept;
  logic         data_open;

  // pilot store
  logic [7:0]    ls_write;
  logic [7:0]    ls_address;
  logic [127:0]  ls_wdata;
  logic [7:0]    fit_read;
  logic [63:0]   fit_address;
  logic [1023:0] pilot_rdata;

  // fit to grid
  logic         anchor_valid;
  logic [111:0] anchor_data;
  logic [29:0]  anchor_power;
  logic         anchor_group_last;
  logic         anchor_beam_last;
  logic [15:0]  group_slope;
  logic [15:0]  group_icpt;
  logic         grid_ready;
  logic         report_valid;
  logic [15:0]  report_slope;
  logic [15:0]  report_noise;

  // channel grid
  logic         grid_done;
  logic [1:0]   grid_write;
  logic [1:0]   grid_read;
  logic [15:0]  grid_write_address;
  logic [127:0] grid_wdata;
  logic [1:0]   eq_read;
  logic [15:0]  eq_read_address;
  logic [255:0] grid_rdata;

  // equalizer to egress
  logic         eq_idle;
  logic         eq_out_valid;
  logic [15:0]  eq_out_i;
  logic [15:0]  eq_out_q;
  logic [7:0]   eq_out_sinr;
  logic [3:0]   eq_out_beam;
  logic         eq_out_sos;

  // register port
  ondatra_regs u_regs (
    .clk                (clk_reg),
    .reset              (reg_reset),
    .core_reset         (core_reset_seen_by_reg),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .committed_config   (committed_config),
    .config_offer       (config_offer),
    .config_taken       (config_taken),
    .status_toggle      (status_toggle),
    .status_hold        (status_hold),
    .status_ack         (status_ack),
    .core_configured    (core_configured),
    .clear_toggle       (clear_toggle)
  );

  // core side of the configuration
  ondatra_control u_control (
    .clk                (clk_core),
    .reset              (core_reset),
    .reg_reset          (reg_reset_seen_by_core),
    .scan_en            (scan_en),
    .committed_config   (committed_config),
    .config_offer       (config_offer),
    .config_taken       (config_taken),
    .status_toggle      (status_toggle),
    .status_hold        (status_hold),
    .status_ack         (status_ack),
    .core_configured    (core_configured),
    .ingress_idle       (ingress_idle),
    .eq_idle            (eq_idle),
    .beam_accepted      (beam_accepted),
    .sideband_error     (sideband_error),
    .beat_discarded     (beat_discarded),
    .active_config      (active_config),
    .config_hold        (config_hold),
    .clear_toggle       (clear_toggle)
  );

  ondatra_ingress u_ingress (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_phase           (in_phase),
    .in_sob             (in_sob),
    .in_dmrs            (in_dmrs),
    .in_beam            (in_beam),
    .active_config      (active_config),
    .config_hold        (config_hold),
    .data_open          (data_open),
    .admit_ok           (admit_ok),
    .ingress_idle       (ingress_idle),
    .beam_accepted      (beam_accepted),
    .sideband_error     (sideband_error),
    .beat_discarded     (beat_discarded),
    .data_accept        (data_accept),
    .ls_valid           (ls_valid),
    .ls_symbol          (ls_symbol),
    .ls_pilot           (ls_pilot),
    .ls_phase           (ls_phase),
    .ls_re              (ls_re),
    .fit_start          (fit_start),
    .fit_beam           (fit_beam),
    .fit_beam_known     (fit_beam_known),
    .eq_valid           (eq_valid),
    .eq_re              (eq_re),
    .eq_beat            (eq_beat),
    .eq_symbol          (eq_symbol),
    .eq_sos             (eq_sos),
    .eq_beam            (eq_beam)
  );

  ondatra_ls u_ls (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .ls_valid           (ls_valid),
    .ls_symbol          (ls_symbol),
    .ls_pilot           (ls_pilot),
    .ls_phase           (ls_phase),
    .ls_re              (ls_re),
    .pilot_write        (ls_write),
    .pilot_address      (ls_address),
    .pilot_wdata        (ls_wdata)
  );

  // pilot store: LS writes and fit reads never overlap
  for (genvar bank = 0; bank < 8; bank++) begin : g_pilot
    logic       enable;
    logic [7:0] address;

    assign enable  = ls_write[bank] | fit_read[bank];
    assign address = ls_write[bank] ? ls_address : fit_address[8*bank +: 8];

    ondatra_sram u_pilot_bank (
      .clk      (clk_core),
      .scan_en  (scan_en),
      .enable   (enable),
      .write    (ls_write[bank]),
      .address  (address),
      .wdata    (ls_wdata),
      .rdata    (pilot_rdata[128*bank +: 128])
    );
  end

  ondatra_fit u_fit (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .active_config      (active_config),
    .fit_start          (fit_start),
    .fit_beam           (fit_beam),
    .fit_beam_known     (fit_beam_known),
    .pilot_read         (fit_read),
    .pilot_address      (fit_address),
    .pilot_rdata        (pilot_rdata),
    .trk_prior_valid    (trk_prior_valid),
    .trk_prior_beam     (trk_prior_beam),
    .trk_prior_slope    (trk_prior_slope),
    .trk_report_valid   (trk_report_valid),
    .trk_report_beam    (trk_report_beam),
    .trk_report_slope   (trk_report_slope),
    .trk_report_noise   (trk_report_noise),
    .anchor_valid       (anchor_valid),
    .anchor_data        (anchor_data),
    .anchor_power       (anchor_power),
    .anchor_group_last  (anchor_group_last),
    .anchor_beam_last   (anchor_beam_last),
    .group_slope        (group_slope),
    .group_icpt         (group_icpt),
    .grid_ready         (grid_ready),
    .report_valid       (report_valid),
    .report_slope       (report_slope),
    .report_noise       (report_noise)
  );

  ondatra_grid u_grid (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .active_config      (active_config),
    .anchor_valid       (anchor_valid),
    .anchor_data        (anchor_data),
    .anchor_power       (anchor_power),
    .anchor_group_last  (anchor_group_last),
    .anchor_beam_last   (anchor_beam_last),
    .group_slope        (group_slope),
    .group_icpt         (group_icpt),
    .grid_ready         (grid_ready),
    .grid_write         (grid_write),
    .grid_read          (grid_read),
    .grid_address       (grid_write_address),
    .grid_wdata         (grid_wdata),
    .grid_rdata         (grid_rdata),
    .grid_done          (grid_done),
    .report_valid       (report_valid),
    .report_slope       (report_slope),
    .report_noise       (report_noise)
  );

  // channel grid: grid writes and equalizer reads never overlap
  for (genvar bank = 0; bank < 2; bank++) begin : g_grid
    logic       enable;
    logic [7:0] address;

    assign enable  = grid_write[bank] | grid_read[bank] | eq_read[bank];
    assign address = (grid_write[bank] | grid_read[bank]) ? grid_write_address[8*bank +: 8] : eq_read_address[8*bank +: 8];

    ondatra_sram u_grid_bank (
      .clk      (clk_core),
      .scan_en  (scan_en),
      .enable   (enable),
      .write    (grid_write[bank]),
      .address  (address),
      .wdata    (grid_wdata),
      .rdata    (grid_rdata[128*bank +: 128])
    );
  end

  ondatra_equalizer u_equalizer (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .active_config      (active_config),
    .eq_valid           (eq_valid),
    .eq_re              (eq_re),
    .eq_beat            (eq_beat),
    .eq_symbol          (eq_symbol),
    .eq_sos             (eq_sos),
    .eq_beam            (eq_beam),
    .grid_done          (grid_done),
    .data_open          (data_open),
    .grid_read          (eq_read),
    .grid_address       (eq_read_address),
    .grid_rdata         (grid_rdata),
    .eq_idle            (eq_idle),
    .out_valid          (eq_out_valid),
    .out_i              (eq_out_i),
    .out_q              (eq_out_q),
    .out_sinr           (eq_out_sinr),
    .out_beam           (eq_out_beam),
    .out_sos            (eq_out_sos)
  );

  ondatra_egress u_egress (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .admit              (data_accept),
    .admit_ok           (admit_ok),
    .eq_valid           (eq_out_valid),
    .eq_i               (eq_out_i),
    .eq_q               (eq_out_q),
    .eq_sinr            (eq_out_sinr),
    .eq_beam            (eq_out_beam),
    .eq_sos             (eq_out_sos),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_i              (out_i),
    .out_q              (out_q),
    .out_sinr           (out_sinr),
    .out_beam           (out_beam),
    .out_sos            (out_sos)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
