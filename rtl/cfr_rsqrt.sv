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
  // Seed tables
  // ----------------------------------------------------------------

  // The seed y0 and t1 = y0² / 2^14 both come from the top six bits
  // of the normalised power. The second table replaces the squaring
  // stage, so the Newton step runs one clock earlier and the last
  // multiply gets two clocks.
  logic [14:0] y0_next;
  logic [15:0] t1_next;
  logic [14:0] y0_s4;
  logic [15:0] t1_s4;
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

  always_comb begin
    case (pn_s3[31:26])
      6'd16 : t1_next = 16'd63551;
      6'd17 : t1_next = 16'd59917;
      6'd18 : t1_next = 16'd56681;
      6'd19 : t1_next = 16'd53773;
      6'd20 : t1_next = 16'd51150;
      6'd21 : t1_next = 16'd48771;
      6'd22 : t1_next = 16'd46602;
      6'd23 : t1_next = 16'd44619;
      6'd24 : t1_next = 16'd42800;
      6'd25 : t1_next = 16'd41120;
      6'd26 : t1_next = 16'd39569;
      6'd27 : t1_next = 16'd38128;
      6'd28 : t1_next = 16'd36792;
      6'd29 : t1_next = 16'd35544;
      6'd30 : t1_next = 16'd34378;
      6'd31 : t1_next = 16'd33289;
      6'd32 : t1_next = 16'd32265;
      6'd33 : t1_next = 16'd31301;
      6'd34 : t1_next = 16'd30393;
      6'd35 : t1_next = 16'd29538;
      6'd36 : t1_next = 16'd28727;
      6'd37 : t1_next = 16'd27962;
      6'd38 : t1_next = 16'd27235;
      6'd39 : t1_next = 16'd26546;
      6'd40 : t1_next = 16'd25890;
      6'd41 : t1_next = 16'd25266;
      6'd42 : t1_next = 16'd24673;
      6'd43 : t1_next = 16'd24104;
      6'd44 : t1_next = 16'd23564;
      6'd45 : t1_next = 16'd23044;
      6'd46 : t1_next = 16'd22549;
      6'd47 : t1_next = 16'd22075;
      6'd48 : t1_next = 16'd21620;
      6'd49 : t1_next = 16'd21183;
      6'd50 : t1_next = 16'd20763;
      6'd51 : t1_next = 16'd20359;
      6'd52 : t1_next = 16'd19973;
      6'd53 : t1_next = 16'd19600;
      6'd54 : t1_next = 16'd19240;
      6'd55 : t1_next = 16'd18893;
      6'd56 : t1_next = 16'd18559;
      6'd57 : t1_next = 16'd18235;
      6'd58 : t1_next = 16'd17924;
      6'd59 : t1_next = 16'd17622;
      6'd60 : t1_next = 16'd17331;
      6'd61 : t1_next = 16'd17050;
      6'd62 : t1_next = 16'd16776;
      6'd63 : t1_next = 16'd16512;
      default : t1_next = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    y0_s4        <= y0_next;
    t1_s4        <= t1_next;
    mh_s4        <= pn_s3[31:14];
    k_s4         <= k_s3;
    amplitude_s4 <= amplitude_s3;
    over_s4      <= in_over;
  end

  // ----------------------------------------------------------------
  // Newton step
  // ----------------------------------------------------------------

  // mh × t1 as two byte products
  logic [25:0] t2_high_s5;
  logic [25:0] t2_low_s5;
  logic [14:0] y0_s5;
  logic [3:0]  k_s5;
  logic [15:0] amplitude_s5;
  logic        over_s5;

  always_ff @(posedge clk) begin
    t2_high_s5   <= mh_s4 * t1_s4[15:8];
    t2_low_s5    <= mh_s4 * t1_s4[7:0];
    y0_s5        <= y0_s4;
    k_s5         <= k_s4;
    amplitude_s5 <= amplitude_s4;
    over_s5      <= over_s4;
  end

  // t2 lies between 63,551 and 67,521 for every normalised input, so 17 bits hold it.
  logic [33:0] t2_sum;
  logic [17:0] t3_s6;
  logic [14:0] y0_s6;
  logic [3:0]  k_s6;
  logic [15:0] amplitude_s6;
  logic        over_s6;

  assign t2_sum = {t2_high_s5, 8'd0} + {8'd0, t2_low_s5};

  always_ff @(posedge clk) begin
    t3_s6        <= 18'd196608 - t2_sum[32:16];
    y0_s6        <= y0_s5;
    k_s6         <= k_s5;
    amplitude_s6 <= amplitude_s5;
    over_s6      <= over_s5;
  end

  // y0 × t3 as two 9-bit products
  logic [23:0] y1_high_s7;
  logic [23:0] y1_low_s7;
  logic [3:0]  k_s7;
  logic [15:0] amplitude_s7;
  logic        over_s7;

  always_ff @(posedge clk) begin
    y1_high_s7   <= y0_s6 * t3_s6[17:9];
    y1_low_s7    <= y0_s6 * t3_s6[8:0];
    k_s7         <= k_s6;
    amplitude_s7 <= amplitude_s6;
    over_s7      <= over_s6;
  end

  // y1 stays below 2^15 for every normalised input.
  logic [32:0] y1_sum;
  logic [14:0] y1_s8;
  logic [3:0]  k_s8;
  logic [15:0] amplitude_s8;
  logic        over_s8;

  assign y1_sum = {y1_high_s7, 9'd0} + {9'd0, y1_low_s7};

  always_ff @(posedge clk) begin
    y1_s8        <= y1_sum[31:17];
    k_s8         <= k_s7;
    amplitude_s8 <= amplitude_s7;
    over_s8      <= over_s7;
  end

  // amplitude × y1 as two byte products
  logic [22:0] scaled_high_s9;
  logic [23:0] scaled_low_s9;
  logic [3:0]  k_s9;
  logic        over_s9;

  always_ff @(posedge clk) begin
    scaled_high_s9 <= amplitude_s8 * y1_s8[14:8];
    scaled_low_s9  <= amplitude_s8 * y1_s8[7:0];
    k_s9           <= k_s8;
    over_s9        <= over_s8;
  end

  // ----------------------------------------------------------------
  // Gain and depth
  // ----------------------------------------------------------------

  logic [30:0] scaled_s10;
  logic [3:0]  k_s10;
  logic        over_s10;

  always_ff @(posedge clk) begin
    scaled_s10 <= {scaled_high_s9, 8'd0} + 31'(scaled_low_s9);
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
