// ------------------------------------------------------------------
// cfr_branch.sv : one transmit branch of the crest-factor reducer
// ------------------------------------------------------------------

module cfr_branch
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_pin,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  input  logic        cfg_enable,
  input  logic        cfg_adaptive,
  input  logic        cfg_shape,
  input  logic        cfg_hist_enable,
  input  logic [3:0]  cfg_interval,
  input  logic [15:0] manual_amp,
  input  logic [31:0] manual_pow,
  input  logic [31:0] adapt_pow,
  input  logic [15:0] adapt_amp,
  input  logic        adapt_ready,
  output logic        adapt_taken,
  output logic        interval_end,
  output logic        interval_adaptive,
  output logic        sum_valid,
  output logic [47:0] power_pre,
  output logic [47:0] power_post,
  output logic [3:0]  sum_interval,
  output logic [31:0] threshold_pow,
  output logic [15:0] threshold_amp,
  output logic [31:0] peaks,
  output logic [31:0] peaks_missed,
  output logic [31:0] samples_clipped,
  output logic        engines_idle,
  input  logic        win_write,
  input  logic [5:0]  win_addr,
  input  logic [27:0] win_data,
  input  logic        hist_clear,
  input  logic        hist_read,
  input  logic [6:0]  hist_bin,
  output logic        hist_data_valid,
  output logic [63:0] hist_data
);

  // Per-sample control bits in the delay line
  localparam int VALID     = 0;
  localparam int ENABLE    = 1;
  localparam int HISTOGRAM = 2;
  localparam int LAST      = 3;

  // ----------------------------------------------------------------
  // Reset stage
  // ----------------------------------------------------------------

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // ----------------------------------------------------------------
  // Interval count
  // ----------------------------------------------------------------

  logic        accept;
  logic [15:0] interval_count;
  logic [3:0]  interval_n;
  logic [3:0]  ending_n;
  logic        interval_first;
  logic [3:0]  current_n;
  logic [15:0] count_before_last;
  logic        terminal;
  logic        last_next;

  // Samples taken in the four clocks that the reset tree needs are
  // flushed by the stage-4 reset before they reach any count, and the
  // output register blocks them at the pin, so rst_n_pin stays off this path.
  assign accept         = in_valid & ~rst_local;
  assign interval_first = interval_count == 16'd0;
  assign current_n      = interval_first ? cfg_interval : interval_n;
  assign last_next      = accept & terminal;

  // terminal is registered one count ahead. The limit 2^(N + 8) - 1 is never 0,
  // so the stale length held at count 0 cannot raise it early.
  // N - 8 = 8 shifts the 1 out of 16 bits, which gives the all-ones limit.
  assign count_before_last = (16'd256 << interval_n) - 16'd2;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      interval_count <= 16'd0;
      interval_n     <= 4'd0;
      ending_n       <= 4'd0;
      terminal       <= 1'b0;
    end else if (accept) begin
      interval_count <= terminal ? 16'd0 : interval_count + 16'd1;
      terminal       <= interval_count == count_before_last;
      if (interval_first) begin
        interval_n <= cfg_interval;
      end
      if (terminal) begin
        ending_n <= current_n;
      end
    end
  end

  // ----------------------------------------------------------------
  // Threshold pair
  // ----------------------------------------------------------------

  logic [31:0] adapted_pow;
  logic [15:0] adapted_amp;
  logic        take;

  assign take = cfg_adaptive & adapt_ready & last_next;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      adapted_pow       <= POWER_RESET;
      adapted_amp       <= AMPLITUDE_RESET;
      threshold_pow     <= POWER_RESET;
      threshold_amp     <= AMPLITUDE_RESET;
      adapt_taken       <= 1'b0;
      interval_end      <= 1'b0;
      interval_adaptive <= 1'b0;
    end else begin
      if (!cfg_adaptive) begin
        adapted_pow <= manual_pow;
        adapted_amp <= manual_amp;
      end else if (take) begin
        adapted_pow <= adapt_pow;
        adapted_amp <= adapt_amp;
      end
      threshold_pow     <= cfg_adaptive ? adapted_pow : manual_pow;
      threshold_amp     <= cfg_adaptive ? adapted_amp : manual_amp;
      adapt_taken       <= take;
      interval_end      <= last_next;
      interval_adaptive <= cfg_adaptive;
    end
  end

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------

  logic [15:0] i_s0;
  logic [15:0] q_s0;
  logic [3:0]  control_s0;
  logic        shape_s0;

  always_ff @(posedge clk) begin
    i_s0 <= accept ? in_i : 16'd0;
    q_s0 <= accept ? in_q : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      control_s0 <= '0;
      shape_s0   <= 1'b0;
    end else begin
      control_s0[VALID]     <= in_valid;
      control_s0[ENABLE]    <= cfg_enable;
      control_s0[HISTOGRAM] <= cfg_hist_enable;
      control_s0[LAST]      <= last_next;
      shape_s0              <= cfg_shape;
    end
  end

  // ----------------------------------------------------------------
  // Power and peak detection
  // ----------------------------------------------------------------

  logic [48:1][3:0] stage_control;
  logic [31:0]      threshold_pow_s1;
  logic [31:0]      threshold_pow_s2;
  logic [15:0]      threshold_amp_s1;
  logic [15:0]      threshold_amp_s2;
  logic [31:0]      power_s2;
  logic             over_s3;
  logic             peak_s4;

  always_ff @(posedge clk) begin
    threshold_pow_s1 <= threshold_pow;
    threshold_pow_s2 <= threshold_pow_s1;
    threshold_amp_s1 <= threshold_amp;
    threshold_amp_s2 <= threshold_amp_s1;
  end

  cfr_power u_power (
    .clk   (clk),
    .in_i  (i_s0),
    .in_q  (q_s0),
    .power (power_s2)
  );

  cfr_peak_detect u_peak_detect (
    .clk          (clk),
    .rst          (rst_local),
    .in_power     (power_s2),
    .in_enable    (stage_control[2][ENABLE]),
    .in_threshold (threshold_pow_s2),
    .over         (over_s3),
    .peak         (peak_s4)
  );

  // ----------------------------------------------------------------
  // Clip gain and depth
  // ----------------------------------------------------------------

  logic [15:0] limit_s11;
  logic [15:0] depth_s11;

  cfr_rsqrt u_rsqrt (
    .clk          (clk),
    .in_power     (power_s2),
    .in_amplitude (threshold_amp_s2),
    .in_over      (over_s3),
    .gain         (limit_s11),
    .depth        (depth_s11)
  );

  // ----------------------------------------------------------------
  // Window engines
  // ----------------------------------------------------------------

  // Peak and shape wait here for the depth
  logic [11:5] peak_stage;
  logic [11:1] shape_stage;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      peak_stage  <= '0;
      shape_stage <= '0;
    end else begin
      peak_stage  <= {peak_stage[10:5], peak_s4};
      shape_stage <= {shape_stage[10:1], shape_s0};
    end
  end

  logic [ENGINES-1:0]       engine_free;
  logic [ENGINES-1:0]       engine_active;
  logic [ENGINES-1:0]       claim;
  logic [ENGINES-1:0]       tap_valid;
  logic [ENGINES-1:0][15:0] tap_gain;

  cfr_engine_alloc u_engine_alloc (
    .clk          (clk),
    .rst          (rst_local),
    .in_peak      (peak_stage[11]),
    .engine_free  (engine_free),
    .claim        (claim),
    .peaks        (peaks),
    .peaks_missed (peaks_missed)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    cfr_window_engine u_engine (
      .clk         (clk),
      .rst         (rst_local),
      .scan_en     (scan_en),
      .claim       (claim[e]),
      .claim_depth (depth_s11),
      .claim_shape (shape_stage[11]),
      .win_write   (win_write),
      .win_addr    (win_addr),
      .win_data    (win_data),
      .free        (engine_free[e]),
      .active      (engine_active[e]),
      .tap_valid   (tap_valid[e]),
      .tap_gain    (tap_gain[e])
    );
  end

  // Samples E - 12 to E must be disabled, and sample E is still on the port.
  logic [11:1] enable_stage;

  for (genvar s = 1; s <= 11; s++) begin : gen_enable_stage
    assign enable_stage[s] = stage_control[s][ENABLE];
  end

  assign engines_idle = ~cfg_enable & ~control_s0[ENABLE] & ~(|enable_stage) & ~(|engine_active);

  // ----------------------------------------------------------------
  // Delay line and gain
  // ----------------------------------------------------------------

  logic [15:0] i_s48;
  logic [15:0] q_s48;
  logic [15:0] limit_s48;

  cfr_delay_line u_delay_line (
    .clk           (clk),
    .rst           (rst_local),
    .in_i          (i_s0),
    .in_q          (q_s0),
    .in_control    (control_s0),
    .in_limit      (limit_s11),
    .out_i         (i_s48),
    .out_q         (q_s48),
    .stage_control (stage_control),
    .out_limit     (limit_s48)
  );

  logic [15:0] result_i_s52;
  logic [15:0] result_q_s52;

  cfr_gain_combine u_gain_combine (
    .clk             (clk),
    .rst             (rst_local),
    .rst_n_pin       (rst_n_pin),
    .tap_valid       (tap_valid),
    .tap_gain        (tap_gain),
    .in_limit        (limit_s48),
    .in_enable       (stage_control[48][ENABLE]),
    .in_valid        (stage_control[48][VALID]),
    .in_i            (i_s48),
    .in_q            (q_s48),
    .out_valid       (out_valid),
    .out_i           (out_i),
    .out_q           (out_q),
    .result_i        (result_i_s52),
    .result_q        (result_q_s52),
    .samples_clipped (samples_clipped)
  );

  // ----------------------------------------------------------------
  // Pre-limit meter
  // ----------------------------------------------------------------

  // The meter copies its sum two clocks after taking the last sample,
  // so stage 2 makes POWER_PRE change at edge n + 5.
  cfr_power_meter u_meter_pre (
    .clk       (clk),
    .rst       (rst_local),
    .scan_en   (scan_en),
    .in_valid  (stage_control[2][VALID]),
    .in_power  (power_s2),
    .in_last   (stage_control[2][LAST]),
    .sum       (power_pre),
    .sum_valid (sum_valid)
  );

  always_ff @(posedge clk) begin
    if (rst_local) begin
      sum_interval <= 4'd0;
    end else if (stage_control[4][LAST]) begin
      sum_interval <= ending_n;
    end
  end

  // ----------------------------------------------------------------
  // Post-limit meter and histogram
  // ----------------------------------------------------------------

  // p_y is taken from the rounded result one clock ahead of the output
  // register, so that POWER_POST changes at edge n + 57.
  logic [54:49] histogram_stage;
  logic [54:49] last_stage;
  logic         valid_s54;
  logic [31:0]  power_y_s54;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      histogram_stage <= '0;
      last_stage      <= '0;
      valid_s54       <= 1'b0;
    end else begin
      histogram_stage <= {histogram_stage[53:49], stage_control[48][HISTOGRAM]};
      last_stage      <= {last_stage[53:49], stage_control[48][LAST]};
      valid_s54       <= out_valid;
    end
  end

  cfr_power u_power_post (
    .clk   (clk),
    .in_i  (result_i_s52),
    .in_q  (result_q_s52),
    .power (power_y_s54)
  );

  cfr_power_meter u_meter_post (
    .clk       (clk),
    .rst       (rst_local),
    .scan_en   (scan_en),
    .in_valid  (valid_s54),
    .in_power  (power_y_s54),
    .in_last   (last_stage[54]),
    .sum       (power_post),
    .sum_valid ()
  );

  cfr_histogram u_histogram (
    .clk        (clk),
    .rst        (rst_local),
    .scan_en    (scan_en),
    .in_valid   (valid_s54 & histogram_stage[54]),
    .in_power   (power_y_s54),
    .clear      (hist_clear),
    .read       (hist_read),
    .read_bin   (hist_bin),
    .read_valid (hist_data_valid),
    .read_data  (hist_data)
  );

endmodule
