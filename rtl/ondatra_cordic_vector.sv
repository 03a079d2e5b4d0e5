// Phase CORDIC

module ondatra_cordic_vector (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [16:0] x,
  input  logic [16:0] y,
  output logic        ready,
  output logic        done,
  output logic [15:0] phase
);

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

  // fold the vector into the right half plane
  logic signed [19:0] x_start;
  logic signed [19:0] y_start;

  assign x_start = 20'(signed'(x));
  assign y_start = 20'(signed'(y));

  // two micro-rotations a round, steps 2r and 2r + 1, each turning towards y = 0
  logic signed [19:0] vx;
  logic signed [19:0] vy;
  logic signed [17:0] vz;
  logic [3:0]         step_even;
  logic [3:0]         step_odd;
  logic signed [19:0] x_even;
  logic signed [19:0] y_even;
  logic signed [17:0] z_even;
  logic signed [19:0] x_odd;
  logic signed [19:0] y_odd;
  logic signed [17:0] z_odd;

  assign step_even = {round, 1'b0};
  assign step_odd = {round, 1'b1};

  always_comb begin
    if (vy >= 0) begin
      x_even = vx + (vy >>> step_even);
      y_even = vy - (vx >>> step_even);
      z_even = vz + angle(step_even);
    end else begin
      x_even = vx - (vy >>> step_even);
      y_even = vy + (vx >>> step_even);
      z_even = vz - angle(step_even);
    end
    if (y_even >= 0) begin
      x_odd = x_even + (y_even >>> step_odd);
      y_odd = y_even - (x_even >>> step_odd);
      z_odd = z_even + angle(step_odd);
    end else begin
      x_odd = x_even - (y_even >>> step_odd);
      y_odd = y_even + (x_even >>> step_odd);
      z_odd = z_even - angle(step_odd);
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
      vx <= (x_start < 0) ? -x_start : x_start;
      vy <= (x_start < 0) ? -y_start : y_start;
      vz <= (x_start < 0) ? HALF : '0;
    end else begin
      vx <= x_odd;
      vy <= y_odd;
      vz <= z_odd;
    end
  end

  // The last round takes step 14 alone.
  always_ff @(posedge gated_clk) begin
    if (finish) begin
      phase <= z_even[15:0];
    end
  end

endmodule
