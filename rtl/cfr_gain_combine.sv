// ------------------------------------------------------------------
// cfr_gain_combine.sv : gain minimum, clip and output register
// ------------------------------------------------------------------

module cfr_gain_combine
  import cfr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_n_pin,
  input  logic [ENGINES-1:0]        tap_valid,
  input  logic [ENGINES-1:0][15:0]  tap_gain,
  input  logic [15:0]               in_limit,
  input  logic                      in_enable,
  input  logic                      in_valid,
  input  logic signed [15:0]        in_i,
  input  logic signed [15:0]        in_q,
  output logic                      out_valid,
  output logic signed [15:0]        out_i,
  output logic signed [15:0]        out_q,
  output logic signed [15:0]        result_i,
  output logic signed [15:0]        result_q,
  output logic [31:0]               samples_clipped
);

  // ----------------------------------------------------------------
  // Minimum of gains and clip gain
  // ----------------------------------------------------------------

  // Every candidate is compared with every other in parallel. The
  // clip gain is the last candidate, so it wins only when strictly
  // below every window gain.
  localparam int CANDIDATES = ENGINES + 1;

  logic [CANDIDATES-1:0][15:0] candidate;
  logic [CANDIDATES-1:0]       smallest;
  logic [15:0]                 minimum;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      candidate[e] = tap_valid[e] ? tap_gain[e] : GAIN_ONE;
    end
    candidate[ENGINES] = in_limit;
  end

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      smallest[j] = 1'b1;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (i < j) begin
          smallest[j] = smallest[j] & (candidate[j] < candidate[i]);
        end else if (i > j) begin
          smallest[j] = smallest[j] & (candidate[j] <= candidate[i]);
        end
      end
    end
  end

  always_comb begin
    minimum = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      minimum = minimum | (smallest[j] ? candidate[j] : 16'd0);
    end
  end

  logic [15:0]        gain;
  logic               clipped;
  logic               valid_s49;
  logic signed [15:0] i_s49;
  logic signed [15:0] q_s49;

  always_ff @(posedge clk) begin
    gain  <= in_enable ? minimum : GAIN_ONE;
    i_s49 <= in_i;
    q_s49 <= in_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clipped   <= 1'b0;
      valid_s49 <= 1'b0;
    end else begin
      clipped   <= in_valid & in_enable & smallest[ENGINES];
      valid_s49 <= in_valid;
    end
  end

  // ----------------------------------------------------------------
  // Gain multiply
  // ----------------------------------------------------------------

  logic signed [16:0] gain_high;
  logic signed [16:0] gain_low;
  logic signed [24:0] high_i;
  logic signed [24:0] low_i;
  logic signed [24:0] high_q;
  logic signed [24:0] low_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               clipped_s50;
  logic               clipped_s51;
  logic               valid_s50;
  logic               valid_s51;

  assign gain_high = $signed({9'd0, gain[15:8]});
  assign gain_low  = $signed({9'd0, gain[7:0]});

  always_ff @(posedge clk) begin
    high_i <= i_s49 * gain_high;
    low_i  <= i_s49 * gain_low;
    high_q <= q_s49 * gain_high;
    low_q  <= q_s49 * gain_low;
  end

  always_ff @(posedge clk) begin
    product_i <= (32'(high_i) <<< 8) + 32'(low_i);
    product_q <= (32'(high_q) <<< 8) + 32'(low_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clipped_s50 <= 1'b0;
      clipped_s51 <= 1'b0;
      valid_s50   <= 1'b0;
      valid_s51   <= 1'b0;
    end else begin
      clipped_s50 <= clipped;
      clipped_s51 <= clipped_s50;
      valid_s50   <= valid_s49;
      valid_s51   <= valid_s50;
    end
  end

  // ----------------------------------------------------------------
  // Round and output register
  // ----------------------------------------------------------------

  // The gain never exceeds 1.0, so the rounded product always fits
  // 16 bits and no saturation is needed.
  logic signed [31:0] rounded_i;
  logic signed [31:0] rounded_q;
  logic               valid_s52;

  assign rounded_i = product_i + 32'sd16384;
  assign rounded_q = product_q + 32'sd16384;

  always_ff @(posedge clk) begin
    result_i <= rounded_i[30:15];
    result_q <= rounded_q[30:15];
  end

  // The output register sees rst_n straight from the pin, so that no
  // sample leaves in the four clocks that the reset tree takes.
  logic leave_s52;

  assign leave_s52 = valid_s52 & rst_n_pin;

  always_ff @(posedge clk) begin
    out_i <= leave_s52 ? result_i : 16'sd0;
    out_q <= leave_s52 ? result_q : 16'sd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s52       <= 1'b0;
      out_valid       <= 1'b0;
      samples_clipped <= '0;
    end else begin
      valid_s52       <= valid_s51;
      out_valid       <= leave_s52;
      samples_clipped <= samples_clipped + clipped_s51;
    end
  end

endmodule
