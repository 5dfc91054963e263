// ------------------------------------------------------------------
// cfr_power_meter.sv : interval power accumulator, 48 bits
// ------------------------------------------------------------------

module cfr_power_meter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_power,
  input  logic        in_last,
  output logic [47:0] sum,
  output logic        sum_valid
);

  logic        gated_clock;
  logic        enable;

  logic        sample_valid;
  logic        sample_last;
  logic [31:0] sample_power;

  logic        upper_valid;
  logic        upper_last;
  logic [23:0] lower_sum;
  logic [23:0] lower_total;
  logic        lower_carry;
  logic        upper_carry;
  logic [7:0]  upper_power;
  logic [23:0] sum_low;

  logic [23:0] upper_sum;
  logic [23:0] upper_total;

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------

  assign enable = in_valid | sample_valid | upper_valid | sum_valid | rst;

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (in_valid) begin
      sample_power <= in_power;
      sample_last  <= in_last;
    end
  end

  // ----------------------------------------------------------------
  // Lower 24 bits
  // ----------------------------------------------------------------

  assign {lower_carry, lower_total} = {1'b0, lower_sum} + {1'b0, sample_power[23:0]};

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      lower_sum   <= 24'd0;
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= sample_valid;
      if (sample_valid & sample_last) begin
        lower_sum <= 24'd0;
      end else if (sample_valid) begin
        lower_sum <= lower_total;
      end
    end
  end

  // The closing lower half waits here for the carry to reach the upper half
  always_ff @(posedge gated_clock) begin
    if (sample_valid) begin
      upper_last  <= sample_last;
      upper_carry <= lower_carry;
      upper_power <= sample_power[31:24];
      sum_low     <= lower_total;
    end
  end

  // ----------------------------------------------------------------
  // Upper 24 bits and copy
  // ----------------------------------------------------------------

  assign upper_total = upper_sum + 24'(upper_power) + 24'(upper_carry);

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      upper_sum <= 24'd0;
      sum       <= 48'd0;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= upper_valid & upper_last;
      if (upper_valid & upper_last) begin
        upper_sum <= 24'd0;
        sum       <= {upper_total, sum_low};
      end else if (upper_valid) begin
        upper_sum <= upper_total;
      end
    end
  end

endmodule
