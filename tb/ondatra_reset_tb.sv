// Reset four-state testbench

`timescale 1ns/1ps

module ondatra_reset_tb;

  localparam realtime CORE_HIGH    = 455ps;
  localparam realtime CORE_LOW     = 454ps;
  localparam realtime CORE_PERIOD  = CORE_HIGH + CORE_LOW;
  localparam realtime REG_PERIOD   = 10ns;
  localparam realtime RESET_LENGTH = 4 * REG_PERIOD + 4 * CORE_PERIOD;
  localparam int  BEATS_DMRS   = 4 * 396;

  logic          clk_core = 1'b0;
  logic          clk_reg  = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_reg_n  = 1'b0;
  logic          in_valid = 1'b0;
  wire           in_ready;
  logic [191:0]  in_data = '0;
  logic [5:0]    in_phase = '0;
  logic          in_sob = 1'b0;
  logic          in_dmrs = 1'b0;
  logic [3:0]    in_beam = '0;
  wire           out_valid;
  logic          out_ready = 1'b0;
  wire  [15:0]   out_i;
  wire  [15:0]   out_q;
  wire  [7:0]    out_sinr;
  wire  [3:0]    out_beam;
  wire           out_sos;
  logic          trk_prior_valid = 1'b0;
  logic [3:0]    trk_prior_beam = '0;
  logic [15:0]   trk_prior_slope = '0;
  wire           trk_report_valid;
  wire  [3:0]    trk_report_beam;
  wire  [15:0]   trk_report_slope;
  wire  [15:0]   trk_report_noise;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  ondatra_chest dut (.*);

  // run the clocks at their functional periods
  always begin
    #CORE_LOW clk_core = 1'b1;
    #CORE_HIGH clk_core = 1'b0;
  end

  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  string test;
  int    seed;
  int    cycles;
  int    errors;
  int    core_edges;
  int    reg_edges;
  int    core_checked;
  int    reg_checked;
  int    transfers;
  int    reports;
  bit    released;
  bit    started_unknown;
  bit    traffic_done;

  // Report one unknown or wrong output, the first few times
  function automatic void fault(string message);
    if (errors < 10) begin
      $error("reset-four-state: %s at %0t", message, $time);
    end
    errors++;
  endfunction

  // check the core outputs before each core edge
  always @(negedge clk_core) begin
    if (released) begin
      if ($isunknown({in_ready, out_valid, trk_report_valid, scan_out})) begin
        fault($sformatf("core output unknown: in_ready %b out_valid %b trk_report_valid %b scan_out %b",
                        in_ready, out_valid, trk_report_valid, scan_out));
      end
      core_checked++;
      transfers += (out_valid === 1'b1 && out_ready === 1'b1);
      reports += (trk_report_valid === 1'b1);
    end else if (core_edges < 3) begin
      if ($isunknown(in_ready)) begin
        started_unknown = 1'b1;
      end
    end else begin
      if ({in_ready, out_valid, trk_report_valid} !== 3'b000) begin
        fault($sformatf("core output not low in reset: in_ready %b out_valid %b trk_report_valid %b",
                        in_ready, out_valid, trk_report_valid));
      end
    end
  end

  always @(posedge clk_core) begin
    core_edges++;
  end

  // check the register port before each register edge
  always @(negedge clk_reg) begin
    if (released) begin
      if ($isunknown(reg_ack)) begin
        fault($sformatf("reg_ack unknown: %b", reg_ack));
      end
      if (reg_ack === 1'b1 && !reg_write && $isunknown(reg_rdata)) begin
        fault($sformatf("reg_rdata unknown on a read of 0x%02h: %h", reg_addr, reg_rdata));
      end
      reg_checked++;
    end else if (reg_edges >= 3) begin
      if (reg_ack !== 1'b0) begin
        fault($sformatf("reg_ack not low in reset: %b", reg_ack));
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_edges++;
  end

  // Make one register access with the four-phase handshake
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
    int wait_cycles;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    wait_cycles = 0;
    do begin
      @(negedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 20);
    if (reg_ack !== 1'b1) begin
      fault($sformatf("no reg_ack to the access of 0x%02h", address));
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 20);
    if (reg_ack !== 1'b0) begin
      fault($sformatf("reg_ack held after the access of 0x%02h", address));
    end
  endtask

  // read random registers until the run ends
  task automatic register_reads();
    while (!traffic_done) begin
      repeat ($urandom_range(0, 3)) @(negedge clk_reg);
      register_access(1'b0, 8'($urandom_range(0, 12)), $urandom);
    end
  endtask

  // write a few registers and commit, then read
  task automatic register_writes();
    $display("reset-four-state: writing the configuration and a commit");
    register_access(1'b1, 8'h05, 32'h0000_0201);
    register_access(1'b1, 8'h04, 32'hB852_0003);
    register_access(1'b1, 8'h0A, 32'h0001_0040);
    register_access(1'b1, 8'h01, 32'h0000_0001);
    register_access(1'b0, 8'h02, 32'h0);
    $display("reset-four-state: STATUS 0x%08h after the commit", reg_rdata);
    register_reads();
  endtask

  // offer random beats and priors
  task automatic core_random();
    while (!traffic_done) begin
      @(negedge clk_core);
      in_valid        = $urandom_range(0, 1);
      in_sob          = ($urandom_range(0, 15) == 0);
      in_dmrs         = $urandom_range(0, 1);
      in_beam         = $urandom_range(0, 11);
      in_phase        = $urandom;
      in_data         = {6{$urandom}};
      out_ready       = ($urandom_range(0, 3) != 0);
      trk_prior_valid = ($urandom_range(0, 7) == 0);
      trk_prior_beam  = $urandom_range(0, 11);
      trk_prior_slope = $urandom;
      scan_in         = $urandom;
    end
  endtask

  // offer one beam, its DMRS beats and then data beats
  task automatic core_beam();
    int accepted;
    accepted = 0;
    while (!traffic_done) begin
      @(negedge clk_core);
      in_valid        = 1'b1;
      in_sob          = (accepted == 0);
      in_dmrs         = (accepted < BEATS_DMRS);
      in_beam         = 4'd0;
      in_phase        = $urandom;
      in_data         = {6{$urandom}};
      out_ready       = ($urandom_range(0, 7) != 0);
      trk_prior_valid = ($urandom_range(0, 31) == 0);
      trk_prior_beam  = $urandom_range(0, 1);
      trk_prior_slope = $urandom;
      @(posedge clk_core);
      if (in_ready === 1'b1) begin
        accepted++;
        if (accepted % 512 == 0) begin
          $display("reset-four-state: %0d beats accepted", accepted);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "idle";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    if (test != "idle" && test != "traffic") begin
      $fatal(1, "reset-four-state: unknown test %s", test);
    end
    void'($urandom(seed));
    $display("reset-four-state: test %s, seed %0d, both resets for %0t, then %0d register cycles",
             test, seed, RESET_LENGTH, cycles);

    // stop a run that hangs
    fork
      begin
        #(RESET_LENGTH + (cycles + 100) * REG_PERIOD + 1us);
        $fatal(1, "reset-four-state: FAIL, timed out");
      end
    join_none

    // drive the inputs from the start, and hold both resets for their minimum length
    fork
      if (test == "idle") begin
        core_random();
      end else begin
        core_beam();
      end
    join_none
    #RESET_LENGTH;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    released   = 1'b1;
    $display("reset-four-state: resets released after %0d core and %0d register edges", core_edges, reg_edges);

    // run the register port, and stop after the given number of register cycles
    fork
      if (test == "idle") begin
        register_reads();
      end else begin
        register_writes();
      end
    join_none
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk_reg);
      if (cycle % 100 == 0) begin
        $display("reset-four-state: %0d register cycles, %0d core and %0d register checks, %0d errors",
                 cycle, core_checked, reg_checked, errors);
      end
    end
    traffic_done = 1'b1;

    // fail a run that did not start from unknown registers, or traffic that reached no output
    if (!started_unknown) begin
      fault("in_ready was known before the reset reached it, so the registers did not start unknown");
    end
    if (test == "traffic" && (transfers == 0 || reports == 0)) begin
      fault($sformatf("traffic gave %0d subcarriers and %0d reports", transfers, reports));
    end
    if (errors != 0) begin
      $fatal(1, "reset-four-state: FAIL, %0d errors", errors);
    end
    $display("reset-four-state: PASS, test %s, %0d core and %0d register checks, %0d subcarriers, %0d reports",
             test, core_checked, reg_checked, transfers, reports);
    $finish;
  end

endmodule
