// ------------------------------------------------------------------
// cfr_power.sv : sample power I² + Q²
// ------------------------------------------------------------------

module cfr_power (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic        [31:0] power
);

  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic        [30:0] square_i;
  logic        [30:0] square_q;

  assign product_i = in_i * in_i;
  assign product_q = in_q * in_q;

  // Squares
  always_ff @(posedge clk) begin
    square_i <= product_i[30:0];
    square_q <= product_q[30:0];
  end

  // Sum
  always_ff @(posedge clk) begin
    power <= square_i + square_q;
  end

endmodule
