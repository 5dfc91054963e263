// ------------------------------------------------------------------
// cfr_peak_detect.sv : qualified local maximum of power
// ------------------------------------------------------------------

module cfr_peak_detect (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] in_power,
  input  logic        in_enable,
  input  logic [31:0] in_threshold,
  output logic        over,
  output logic        peak
);

  logic [31:0] power_previous;
  logic        rising;

  // Left neighbour and threshold
  always_ff @(posedge clk) begin
    power_previous <= in_power;
    rising         <= in_power >= power_previous;
  end

  // Invalid samples arrive with zero power, so they never pass the threshold.
  always_ff @(posedge clk) begin
    if (rst) begin
      over <= 1'b0;
    end else begin
      over <= in_enable & (in_power > in_threshold);
    end
  end

  // Right neighbour
  always_ff @(posedge clk) begin
    if (rst) begin
      peak <= 1'b0;
    end else begin
      peak <= over & rising & (power_previous > in_power);
    end
  end

endmodule
