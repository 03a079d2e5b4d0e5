// Phasor CORDIC

module ondatra_cordic_rotate (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] phase,
  output logic        ready,
  output logic        done,
  output logic [15:0] phasor_i,
  output logic [15:0] phasor_q
);

  localparam logic signed [17:0] START = 18'sd9949;
  localparam logic signed [17:0] QUARTER = 18'sd16384;
  localparam logic signed [17:0] HALF = 18'sd32768;
  localparam logic [2:0] ROUND_LAST = 3'd7;

  function automatic logic signed [17:0] angle(input logic [3:0] step);
    case (step)
      4'd0:    angle = 18'sd8192;
      4'd1:    angle = 18'sd4836;
      4'd2:    angle = 18'sd2555;
      4'd3:    angle = 18'sd1297;
      4'd4:    angle = 18'sd651;
      4'd5:    angle = 18'sd326;
      4'd6:    angle = 18'sd163;
      4'd7:    angle = 18'sd81;
      4'd8:    angle = 18'sd41;
      4'd9:    angle = 18'sd20;
      4'd10:   angle = 18'sd10;
      4'd11:   angle = 18'sd5;
      4'd12:   angle = 18'sd3;
      default: angle = 18'sd1;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // round control
  logic       busy;
  logic [2:0] round;
  logic       load;
  logic       finish;

  assign finish = busy && round == ROUND_LAST;
  assign ready = !busy || finish;
  assign load = start && ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      round <= '0;
      done  <= 1'b0;
    end else begin
      done <= finish;
      if (load) begin
        busy  <= 1'b1;
        round <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        round <= round + 3'd1;
      end
    end
  end

  // fold the angle into the right half plane
  logic signed [17:0] negated;
  logic signed [17:0] folded;
  logic               flip;

  assign negated = -18'(signed'(phase));

  always_comb begin
    folded = negated;
    flip   = 1'b0;
    if (negated > QUARTER) begin
      folded = negated - HALF;
      flip   = 1'b1;
    end else if (negated < -QUARTER) begin
      folded = negated + HALF;
      flip   = 1'b1;
    end
  end

  // two micro-rotations a round, steps 2r and 2r + 1
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] z;
  logic [3:0]         step_even;
  logic [3:0]         step_odd;
  logic signed [17:0] x_even;
  logic signed [17:0] y_even;
  logic signed [17:0] z_even;
  logic signed [17:0] x_odd;
  logic signed [17:0] y_odd;
  logic signed [17:0] z_odd;

  assign step_even = {round, 1'b0};
  assign step_odd = {round, 1'b1};

  always_comb begin
    if (z >= 0) begin
      x_even = x - (y >>> step_even);
      y_even = y + (x >>> step_even);
      z_even = z - angle(step_even);
    end else begin
      x_even = x + (y >>> step_even);
      y_even = y - (x >>> step_even);
      z_even = z + angle(step_even);
    end
    if (z_even >= 0) begin
      x_odd = x_even - (y_even >>> step_odd);
      y_odd = y_even + (x_even >>> step_odd);
      z_odd = z_even - angle(step_odd);
    end else begin
      x_odd = x_even + (y_even >>> step_odd);
      y_odd = y_even - (x_even >>> step_odd);
      z_odd = z_even + angle(step_odd);
    end
  end

  // The data registers run only while an operation is in flight.
  logic gated_clk;

  ondatra_clock_gate u_clock_gate_datapath (
    .clk       (clk),
    .enable    (load || busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      x <= flip ? -START : START;
      y <= '0;
      z <= folded;
    end else begin
      x <= x_odd;
      y <= y_odd;
      z <= z_odd;
    end
  end

  // The last round takes step 14 alone.
  always_ff @(posedge gated_clk) begin
    if (finish) begin
      phasor_i <= saturate(x_even);
      phasor_q <= saturate(y_even);
    end
  end

endmodule
