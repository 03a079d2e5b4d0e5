// Phasor CORDIC

module ondatra_cordic_rotate (
  input  logic        clk,
  input  logic [15:0] phase,
  output logic [15:0] phasor_i,
  output logic [15:0] phasor_q
);

  localparam int STEPS = 15;
  localparam logic signed [17:0] START = 18'sd9949;
  localparam logic signed [17:0] QUARTER = 18'sd16384;
  localparam logic signed [17:0] HALF = 18'sd32768;

  function automatic logic signed [17:0] angle(input int step);
    case (step)
      0:       angle = 18'sd8192;
      1:       angle = 18'sd4836;
      2:       angle = 18'sd2555;
      3:       angle = 18'sd1297;
      4:       angle = 18'sd651;
      5:       angle = 18'sd326;
      6:       angle = 18'sd163;
      7:       angle = 18'sd81;
      8:       angle = 18'sd41;
      9:       angle = 18'sd20;
      10:      angle = 18'sd10;
      11:      angle = 18'sd5;
      12:      angle = 18'sd3;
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

  logic signed [17:0] x [0:STEPS-1];
  logic signed [17:0] y [0:STEPS-1];
  logic signed [17:0] z [0:STEPS-2];
  logic               start_flip;
  logic signed [17:0] start_angle;

  always_ff @(posedge clk) begin
    start_flip  <= flip;
    start_angle <= folded;
  end

  assign x[0] = start_flip ? -START : START;
  assign y[0] = '0;
  assign z[0] = start_angle;

  // one iteration per stage
  for (genvar i = 0; i < STEPS - 1; i++) begin : g_step
    always_ff @(posedge clk) begin
      if (z[i] >= 0) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
      end
    end
  end

  for (genvar i = 0; i < STEPS - 2; i++) begin : g_angle
    always_ff @(posedge clk) begin
      if (z[i] >= 0) begin
        z[i+1] <= z[i] - angle(i);
      end else begin
        z[i+1] <= z[i] + angle(i);
      end
    end
  end

  // keep the sign of the last angle
  logic last_positive;

  always_ff @(posedge clk) begin
    if (z[STEPS-2] >= 0) begin
      last_positive <= z[STEPS-2] - angle(STEPS - 2) >= 0;
    end else begin
      last_positive <= z[STEPS-2] + angle(STEPS - 2) >= 0;
    end
  end

  // last iteration and saturation
  logic signed [17:0] x_last;
  logic signed [17:0] y_last;

  always_comb begin
    if (last_positive) begin
      x_last = x[STEPS-1] - (y[STEPS-1] >>> (STEPS - 1));
      y_last = y[STEPS-1] + (x[STEPS-1] >>> (STEPS - 1));
    end else begin
      x_last = x[STEPS-1] + (y[STEPS-1] >>> (STEPS - 1));
      y_last = y[STEPS-1] - (x[STEPS-1] >>> (STEPS - 1));
    end
  end

  always_ff @(posedge clk) begin
    phasor_i <= saturate(x_last);
    phasor_q <= saturate(y_last);
  end

endmodule
