// Phase CORDIC

module ondatra_cordic_vector (
  input  logic        clk,
  input  logic [16:0] x,
  input  logic [16:0] y,
  output logic [15:0] phase
);

  localparam int STEPS = 15;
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

  logic signed [19:0] x_start;
  logic signed [19:0] y_start;

  assign x_start = 20'(signed'(x));
  assign y_start = 20'(signed'(y));

  logic signed [19:0] vx [0:STEPS-2];
  logic signed [19:0] vy [0:STEPS-2];
  logic signed [17:0] vz [0:STEPS];
  logic signed [19:0] y_next [0:STEPS-1];

  // Each of x, y and z has its own copy of the sign of y, so that no sign drives all three adders.
  logic clockwise_x [0:STEPS-3];
  logic clockwise_y [0:STEPS-2];
  logic clockwise_z [0:STEPS-1];

  // fold the vector into the right half plane
  assign y_next[0] = (x_start < 0) ? -y_start : y_start;

  always_ff @(posedge clk) begin
    if (x_start < 0) begin
      vx[0] <= -x_start;
      vz[0] <= HALF;
    end else begin
      vx[0] <= x_start;
      vz[0] <= '0;
    end
  end

  // one iteration per stage
  for (genvar i = 0; i < STEPS - 1; i++) begin : g_vector
    assign y_next[i+1] = clockwise_y[i] ? vy[i] - (vx[i] >>> i) : vy[i] + (vx[i] >>> i);
  end

  for (genvar i = 0; i < STEPS; i++) begin : g_sign
    if (i < STEPS - 2) begin : g_x
      always_ff @(posedge clk) begin
        clockwise_x[i] <= y_next[i] >= 0;
      end
    end

    if (i < STEPS - 1) begin : g_y
      always_ff @(posedge clk) begin
        vy[i]          <= y_next[i];
        clockwise_y[i] <= y_next[i] >= 0;
      end
    end

    always_ff @(posedge clk) begin
      clockwise_z[i] <= y_next[i] >= 0;
    end
  end

  for (genvar i = 0; i < STEPS; i++) begin : g_step
    always_ff @(posedge clk) begin
      if (clockwise_z[i]) begin
        vz[i+1] <= vz[i] + angle(i);
      end else begin
        vz[i+1] <= vz[i] - angle(i);
      end
    end
  end

  for (genvar i = 0; i < STEPS - 2; i++) begin : g_length
    always_ff @(posedge clk) begin
      if (clockwise_x[i]) begin
        vx[i+1] <= vx[i] + (vy[i] >>> i);
      end else begin
        vx[i+1] <= vx[i] - (vy[i] >>> i);
      end
    end
  end

  assign phase = vz[STEPS][15:0];

endmodule
