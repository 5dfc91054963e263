// ------------------------------------------------------------------
// cfr_rsqrt.sv : clip gain and dip depth per sample
// ------------------------------------------------------------------

module cfr_rsqrt (
  input  logic        clk,
  input  logic [31:0] in_power,
  input  logic [15:0] in_amplitude,
  input  logic        in_over,       // one clock after in_power, from the peak detector
  output logic [15:0] gain,
  output logic [15:0] depth
);

  // ----------------------------------------------------------------
  // Normalise
  // ----------------------------------------------------------------

  logic [3:0]  k_next;
  logic [31:0] pn_next;
  logic [3:0]  k_s3;
  logic [31:0] pn_s3;
  logic [15:0] amplitude_s3;

  always_comb begin
    k_next = 4'd0;
    for (int j = 1; j < 16; j++) begin
      if (in_power[2*j +: 2] != 2'b00) begin
        k_next = 4'(j);
      end
    end
  end

  assign pn_next = in_power << {4'd15 - k_next, 1'b0};

  always_ff @(posedge clk) begin
    k_s3         <= k_next;
    pn_s3        <= pn_next;
    amplitude_s3 <= in_amplitude;
  end

  // ----------------------------------------------------------------
  // Seed table
  // ----------------------------------------------------------------

  logic [14:0] y0_next;
  logic [14:0] y0_s4;
  logic [17:0] mh_s4;
  logic [3:0]  k_s4;
  logic [15:0] amplitude_s4;
  logic        over_s4;

  // Index 0 to 15 only occurs for zero power, whose gain is forced to 1.0.
  always_comb begin
    case (pn_s3[31:26])
      6'd16 : y0_next = 15'd32268;
      6'd17 : y0_next = 15'd31332;
      6'd18 : y0_next = 15'd30474;
      6'd19 : y0_next = 15'd29682;
      6'd20 : y0_next = 15'd28949;
      6'd21 : y0_next = 15'd28268;
      6'd22 : y0_next = 15'd27632;
      6'd23 : y0_next = 15'd27038;
      6'd24 : y0_next = 15'd26481;
      6'd25 : y0_next = 15'd25956;
      6'd26 : y0_next = 15'd25462;
      6'd27 : y0_next = 15'd24994;
      6'd28 : y0_next = 15'd24552;
      6'd29 : y0_next = 15'd24132;
      6'd30 : y0_next = 15'd23733;
      6'd31 : y0_next = 15'd23354;
      6'd32 : y0_next = 15'd22992;
      6'd33 : y0_next = 15'd22646;
      6'd34 : y0_next = 15'd22315;
      6'd35 : y0_next = 15'd21999;
      6'd36 : y0_next = 15'd21695;
      6'd37 : y0_next = 15'd21404;
      6'd38 : y0_next = 15'd21124;
      6'd39 : y0_next = 15'd20855;
      6'd40 : y0_next = 15'd20596;
      6'd41 : y0_next = 15'd20346;
      6'd42 : y0_next = 15'd20106;
      6'd43 : y0_next = 15'd19873;
      6'd44 : y0_next = 15'd19649;
      6'd45 : y0_next = 15'd19431;
      6'd46 : y0_next = 15'd19221;
      6'd47 : y0_next = 15'd19018;
      6'd48 : y0_next = 15'd18821;
      6'd49 : y0_next = 15'd18630;
      6'd50 : y0_next = 15'd18444;
      6'd51 : y0_next = 15'd18264;
      6'd52 : y0_next = 15'd18090;
      6'd53 : y0_next = 15'd17920;
      6'd54 : y0_next = 15'd17755;
      6'd55 : y0_next = 15'd17594;
      6'd56 : y0_next = 15'd17438;
      6'd57 : y0_next = 15'd17285;
      6'd58 : y0_next = 15'd17137;
      6'd59 : y0_next = 15'd16992;
      6'd60 : y0_next = 15'd16851;
      6'd61 : y0_next = 15'd16714;
      6'd62 : y0_next = 15'd16579;
      6'd63 : y0_next = 15'd16448;
      default : y0_next = 15'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    y0_s4        <= y0_next;
    mh_s4        <= pn_s3[31:14];
    k_s4         <= k_s3;
    amplitude_s4 <= amplitude_s3;
    over_s4      <= in_over;
  end

  // ----------------------------------------------------------------
  // Newton step
  // ----------------------------------------------------------------

  logic [29:0] y0_square;
  logic [15:0] t1_s5;
  logic [14:0] y0_s5;
  logic [17:0] mh_s5;
  logic [3:0]  k_s5;
  logic [15:0] amplitude_s5;
  logic        over_s5;

  assign y0_square = y0_s4 * y0_s4;

  always_ff @(posedge clk) begin
    t1_s5        <= y0_square[29:14];
    y0_s5        <= y0_s4;
    mh_s5        <= mh_s4;
    k_s5         <= k_s4;
    amplitude_s5 <= amplitude_s4;
    over_s5      <= over_s4;
  end

  // mh × t1 as two byte products
  logic [25:0] t2_high_s6;
  logic [25:0] t2_low_s6;
  logic [14:0] y0_s6;
  logic [3:0]  k_s6;
  logic [15:0] amplitude_s6;
  logic        over_s6;

  always_ff @(posedge clk) begin
    t2_high_s6   <= mh_s5 * t1_s5[15:8];
    t2_low_s6    <= mh_s5 * t1_s5[7:0];
    y0_s6        <= y0_s5;
    k_s6         <= k_s5;
    amplitude_s6 <= amplitude_s5;
    over_s6      <= over_s5;
  end

  // t2 lies between 63,551 and 67,521 for every normalised input, so 17 bits hold it.
  logic [33:0] t2_sum;
  logic [17:0] t3_s7;
  logic [14:0] y0_s7;
  logic [3:0]  k_s7;
  logic [15:0] amplitude_s7;
  logic        over_s7;

  assign t2_sum = {t2_high_s6, 8'd0} + {8'd0, t2_low_s6};

  always_ff @(posedge clk) begin
    t3_s7        <= 18'd196608 - t2_sum[32:16];
    y0_s7        <= y0_s6;
    k_s7         <= k_s6;
    amplitude_s7 <= amplitude_s6;
    over_s7      <= over_s6;
  end

  // y0 × t3 as two 9-bit products
  logic [23:0] y1_high_s8;
  logic [23:0] y1_low_s8;
  logic [3:0]  k_s8;
  logic [15:0] amplitude_s8;
  logic        over_s8;

  always_ff @(posedge clk) begin
    y1_high_s8   <= y0_s7 * t3_s7[17:9];
    y1_low_s8    <= y0_s7 * t3_s7[8:0];
    k_s8         <= k_s7;
    amplitude_s8 <= amplitude_s7;
    over_s8      <= over_s7;
  end

  // y1 stays below 2^15 for every normalised input.
  logic [32:0] y1_sum;
  logic [14:0] y1_s9;
  logic [3:0]  k_s9;
  logic [15:0] amplitude_s9;
  logic        over_s9;

  assign y1_sum = {y1_high_s8, 9'd0} + {9'd0, y1_low_s8};

  always_ff @(posedge clk) begin
    y1_s9        <= y1_sum[31:17];
    k_s9         <= k_s8;
    amplitude_s9 <= amplitude_s8;
    over_s9      <= over_s8;
  end

  // ----------------------------------------------------------------
  // Gain and depth
  // ----------------------------------------------------------------

  logic [30:0] scaled_s10;
  logic [3:0]  k_s10;
  logic        over_s10;

  always_ff @(posedge clk) begin
    scaled_s10 <= amplitude_s9 * y1_s9;
    k_s10      <= k_s9;
    over_s10   <= over_s9;
  end

  logic [30:0] shifted;
  logic        limit;

  assign shifted = scaled_s10 >> k_s10;
  assign limit   = over_s10 & ~(|shifted[30:15]);

  always_ff @(posedge clk) begin
    gain  <= limit ? {1'b0, shifted[14:0]} : 16'd32768;
    depth <= limit ? 16'd32768 - shifted[14:0] : 16'd0;
  end

endmodule
