// Scan shift testbench

`timescale 1ns/1ps

module ondatra_scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  EXTRA  = 128;
  localparam time PERIOD = 10ns;

  logic         clk_core = 1'b0;
  logic         clk_reg  = 1'b0;
  logic [15:0]  scan_in  = '0;
  wire  [15:0]  scan_out;

  wire          in_ready;
  wire          out_valid;
  wire          out_sos;
  wire  [3:0]   out_beam;
  wire  [15:0]  out_i;
  wire  [15:0]  out_q;
  wire  [7:0]   out_sinr;
  wire          trk_report_valid;
  wire  [3:0]   trk_report_beam;
  wire  [15:0]  trk_report_slope;
  wire  [15:0]  trk_report_noise;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  ondatra_chest dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (1'b1),
    .rst_reg_n        (1'b1),
    .in_valid         (1'b0),
    .in_ready         (in_ready),
    .in_data          (192'd0),
    .in_phase         (6'd0),
    .in_sob           (1'b0),
    .in_dmrs          (1'b0),
    .in_beam          (4'd0),
    .out_valid        (out_valid),
    .out_ready        (1'b0),
    .out_i            (out_i),
    .out_q            (out_q),
    .out_sinr         (out_sinr),
    .out_beam         (out_beam),
    .out_sos          (out_sos),
    .trk_prior_valid  (1'b0),
    .trk_prior_beam   (4'd0),
    .trk_prior_slope  (16'd0),
    .trk_report_valid (trk_report_valid),
    .trk_report_beam  (trk_report_beam),
    .trk_report_slope (trk_report_slope),
    .trk_report_noise (trk_report_noise),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (8'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run both clocks at the shift period, in phase
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg  = ~clk_reg;

  int chain_length [CHAINS];
  bit chain_inverting [CHAINS];
  int longest;
  int edges;
  int checked [CHAINS];
  int failed;
  int failures [CHAINS];
  logic [31:0] state [CHAINS];
  bit pattern [CHAINS][$];

  // Step one chain's xorshift generator and return its next bit
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    // read the chain table
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverting;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_inverting_%0d=%%d", chain), inverting)) begin
        $fatal(1, "scan-shift: chain %0d is missing from the chain table", chain);
      end
      if (chain_length[chain] < 1 || inverting > 1) begin
        $fatal(1, "scan-shift: chain %0d has length %0d and inversion %0d", chain, chain_length[chain], inverting);
      end
      chain_inverting[chain] = inverting[0];
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    $display("scan-shift: %0d chains, the longest %0d flip-flops, shifting %0d cycles", CHAINS, longest, longest + EXTRA);

    // drive the first bit before the first edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(next_bit(chain));
      scan_in[chain] = pattern[chain][0];
    end

    // shift, and check each output at the falling edge
    for (edges = 1; edges <= longest + EXTRA; edges++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (edges < chain_length[chain]) begin
          // expect the unknown start value of the last flip-flop
          if (!$isunknown(scan_out[chain])) begin
            if (failures[chain] < 5) begin
              $error("scan-shift: chain %0d gave a known bit after %0d edges, before its length %0d", chain, edges, chain_length[chain]);
            end
            failures[chain]++;
          end
        end else begin
          expected = pattern[chain][edges - chain_length[chain]] ^ chain_inverting[chain];
          if (scan_out[chain] !== expected) begin
            if (failures[chain] < 5) begin
              $error("scan-shift: chain %0d after %0d edges: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            end
            failures[chain]++;
          end
          checked[chain]++;
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][edges];
      end
      if (edges % 256 == 0) begin
        $display("scan-shift: %0d edges shifted", edges);
      end
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %2d length %4d inverting %0d: %0d bits checked, %0d wrong, %s", chain,
               chain_length[chain], chain_inverting[chain], checked[chain], failures[chain],
               (failures[chain] == 0 && checked[chain] == EXTRA + longest - chain_length[chain] + 1) ? "PASS" : "FAIL");
      if (failures[chain] != 0 || checked[chain] != EXTRA + longest - chain_length[chain] + 1) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $display("scan-shift: PASS, %0d chains", CHAINS);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(PERIOD * 5000);
    $fatal(1, "scan-shift: FAIL, timed out");
  end

endmodule
