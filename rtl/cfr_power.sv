// ------------------------------------------------------------------
// cfr_power.sv : sample power I² + Q²
// ------------------------------------------------------------------

module cfr_power (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic        [31:0] power
);

  // ----------------------------------------------------------------
  // Byte products
  // ----------------------------------------------------------------

  // Each square is split as (high × 256 + low)², with a signed high
  // byte and an unsigned low byte. The high and low squares do not
  // overlap, so they are joined without an adder.
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;
  logic        [14:0] high_square_i;
  logic        [14:0] high_square_q;
  logic        [15:0] low_square_i;
  logic        [15:0] low_square_q;
  logic signed [16:0] cross_i;
  logic signed [16:0] cross_q;

  assign high_i = in_i[15:8];
  assign high_q = in_q[15:8];
  assign low_i  = $signed({1'b0, in_i[7:0]});
  assign low_q  = $signed({1'b0, in_q[7:0]});

  always_ff @(posedge clk) begin
    high_square_i <= 15'(high_i * high_i);
    high_square_q <= 15'(high_q * high_q);
    low_square_i  <= in_i[7:0] * in_i[7:0];
    low_square_q  <= in_q[7:0] * in_q[7:0];
    cross_i       <= 17'(high_i * low_i);
    cross_q       <= 17'(high_q * low_q);
  end

  // ----------------------------------------------------------------
  // Sum
  // ----------------------------------------------------------------

  logic        [31:0] squares_i;
  logic        [31:0] squares_q;

  assign squares_i = {1'b0, high_square_i, low_square_i};
  assign squares_q = {1'b0, high_square_q, low_square_q};

  always_ff @(posedge clk) begin
    power <= squares_i + squares_q + (32'(cross_i) <<< 9) + (32'(cross_q) <<< 9);
  end

endmodule
