// Egress FIFO

module ondatra_egress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        admit,
  output logic        admit_ok,
  input  logic        eq_valid,
  input  logic [15:0] eq_i,
  input  logic [15:0] eq_q,
  input  logic [7:0]  eq_sinr,
  input  logic [3:0]  eq_beam,
  input  logic        eq_sos,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [7:0]  out_sinr,
  output logic [3:0]  out_beam,
  output logic        out_sos
);

  localparam int DEPTH = ondatra_pkg::EGRESS_DEPTH;
  localparam int WORD_BITS = 42;

  // Admit a beat while at most 17 subcarriers, its own two included, are outstanding after the edge
  // that accepts it. The count takes each beat at that edge, so a stall of s cycles holds admission
  // back by s cycles.
  localparam logic [4:0] ADMIT_LIMIT = 5'd17;

  // transfer and load conditions
  logic                 transfer;
  logic                 load;
  logic                 fifo_empty;
  logic                 has_word;
  logic                 fifo_read;
  logic                 fifo_write;
  logic [WORD_BITS-1:0] eq_word;
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] next_word;
  logic [WORD_BITS-1:0] fifo_word [DEPTH];
  logic [4:0]           write_pointer;
  logic [4:0]           read_pointer;
  logic [4:0]           fifo_count;

  // A beam has thousands of subcarriers, so the FIFO holds words of two beams at most. Each word keeps
  // one bit that tells the two apart, and the beam of each bit is kept once.
  logic       beam_bit;
  logic       written_bit;
  logic [3:0] written_beam;
  logic [3:0] bit_beam [2];
  logic [3:0] head_beam;

  assign beam_bit = (eq_beam == written_beam) ? written_bit : !written_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      written_bit  <= 1'b0;
      written_beam <= 4'd0;
    end else if (eq_valid) begin
      written_bit  <= beam_bit;
      written_beam <= eq_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (eq_valid) begin
      bit_beam[beam_bit] <= eq_beam;
    end
  end

  assign eq_word    = {eq_sos, beam_bit, eq_sinr, eq_q, eq_i};
  assign transfer   = out_valid & out_ready;
  assign load       = out_ready | !out_valid;
  assign fifo_empty = fifo_count == 5'd0;
  assign has_word   = !fifo_empty | eq_valid;
  assign fifo_read  = load & !fifo_empty;
  assign fifo_write = eq_valid & !(load & fifo_empty);

  // select the head entry by comparison, so that unused pointer values read zero
  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == 5'(entry)) begin
        head_word = fifo_word[entry];
      end
    end
  end

  assign next_word = fifo_empty ? eq_word : head_word;
  assign head_beam = fifo_empty ? eq_beam : bit_beam[head_word[40]];

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic                 entry_write;
    logic [WORD_BITS-1:0] word;

    // write every arriving word at the write pointer, and advance the pointer only when the word stays
    assign entry_write = eq_valid & (write_pointer == 5'(entry));

    ondatra_clock_gate u_clock_gate_entry (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= eq_word;
    end

    assign fifo_word[entry] = word;
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      fifo_count    <= 5'd0;
    end else begin
      if (fifo_write) begin
        if (write_pointer == 5'(DEPTH - 1)) begin
          write_pointer <= 5'd0;
        end else begin
          write_pointer <= write_pointer + 5'd1;
        end
      end

      if (fifo_read) begin
        if (read_pointer == 5'(DEPTH - 1)) begin
          read_pointer <= 5'd0;
        end else begin
          read_pointer <= read_pointer + 5'd1;
        end
      end

      if (fifo_write & !fifo_read) begin
        fifo_count <= fifo_count + 5'd1;
      end else if (fifo_read & !fifo_write) begin
        fifo_count <= fifo_count - 5'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= has_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load & has_word) begin
      {out_sos, out_sinr, out_q, out_i} <= {next_word[41], next_word[39:0]};
      out_beam <= head_beam;
    end
  end

  // admission count
  // Form every next count from the register alone, so that the accepted beat and the transfer,
  // which come from opposite edges of the block, only select among them.
  logic [4:0] outstanding;
  logic [4:0] outstanding_next;
  logic       admit_ok_next;

  always_comb begin
    case ({admit, transfer})
      2'b10: begin
        outstanding_next = outstanding + 5'd2;
        admit_ok_next    = outstanding <= ADMIT_LIMIT - 5'd2;
      end
      2'b11: begin
        outstanding_next = outstanding + 5'd1;
        admit_ok_next    = outstanding <= ADMIT_LIMIT - 5'd1;
      end
      2'b01: begin
        outstanding_next = outstanding - 5'd1;
        admit_ok_next    = outstanding <= ADMIT_LIMIT + 5'd1;
      end
      default: begin
        outstanding_next = outstanding;
        admit_ok_next    = outstanding <= ADMIT_LIMIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 5'd0;
      admit_ok    <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      admit_ok    <= admit_ok_next;
    end
  end

endmodule
