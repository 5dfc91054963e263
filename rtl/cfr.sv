// ------------------------------------------------------------------
// cfr.sv : Martingale-CFR macro top level
// ------------------------------------------------------------------

module cfr (
  input  logic        tx0_in_valid,
  input  logic [15:0] tx0_in_i,
  input  logic [15:0] tx0_in_q,
  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  input  logic [3:0]  cfg_instance_id,
  input  logic        tx1_in_valid,
  input  logic [15:0] tx1_in_i,
  input  logic [15:0] tx1_in_q,
  output logic        tx0_out_valid,
  output logic [15:0] tx0_out_i,
  output logic [15:0] tx0_out_q,
  output logic        cfg_out_valid,
  output logic [15:0] cfg_out_data,
  output logic        tx1_out_valid,
  output logic [15:0] tx1_out_i,
  output logic [15:0] tx1_out_q,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ----------------------------------------------------------------
  // Unit resets
  // ----------------------------------------------------------------

  logic rst_branch0;
  logic rst_branch1;
  logic rst_config;
  logic rst_threshold;

  cfr_reset_tree u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_branch0   (rst_branch0),
    .rst_branch1   (rst_branch1),
    .rst_config    (rst_config),
    .rst_threshold (rst_threshold)
  );

  // Chains are stitched into the netlist after synthesis.
  assign scan_out = 16'd0;

  // ----------------------------------------------------------------
  // Branch nets
  // ----------------------------------------------------------------

  // Configuration
  logic        cfg_enable_0;
  logic        cfg_enable_1;
  logic        cfg_adaptive_0;
  logic        cfg_adaptive_1;
  logic        cfg_shape_0;
  logic        cfg_shape_1;
  logic        cfg_hist_enable_0;
  logic        cfg_hist_enable_1;
  logic [3:0]  cfg_interval_0;
  logic [3:0]  cfg_interval_1;
  logic [15:0] manual_amp_0;
  logic [15:0] manual_amp_1;
  logic [31:0] manual_pow_0;
  logic [31:0] manual_pow_1;
  logic [15:0] ratio_0;
  logic [15:0] ratio_1;
  logic [31:0] floor_0;
  logic [31:0] floor_1;

  // Adapted threshold
  logic [31:0] adapt_pow_0;
  logic [31:0] adapt_pow_1;
  logic [15:0] adapt_amp_0;
  logic [15:0] adapt_amp_1;
  logic        adapt_ready_0;
  logic        adapt_ready_1;
  logic        adapt_taken_0;
  logic        adapt_taken_1;

  // Interval results
  logic        interval_end_0;
  logic        interval_end_1;
  logic        interval_adaptive_0;
  logic        interval_adaptive_1;
  logic        sum_valid_0;
  logic        sum_valid_1;
  logic [47:0] power_pre_0;
  logic [47:0] power_pre_1;
  logic [47:0] power_post_0;
  logic [47:0] power_post_1;
  logic [3:0]  sum_interval_0;
  logic [3:0]  sum_interval_1;

  // Status
  logic [31:0] threshold_pow_0;
  logic [31:0] threshold_pow_1;
  logic [15:0] threshold_amp_0;
  logic [15:0] threshold_amp_1;
  logic [31:0] peaks_0;
  logic [31:0] peaks_1;
  logic [31:0] peaks_missed_0;
  logic [31:0] peaks_missed_1;
  logic [31:0] samples_clipped_0;
  logic [31:0] samples_clipped_1;
  logic        engines_idle_0;
  logic        engines_idle_1;

  // Window SRAM writes
  logic        win_write_0;
  logic        win_write_1;
  logic [5:0]  win_addr_0;
  logic [5:0]  win_addr_1;
  logic [27:0] win_data_0;
  logic [27:0] win_data_1;

  // Histogram
  logic        hist_clear_0;
  logic        hist_clear_1;
  logic        hist_read_0;
  logic        hist_read_1;
  logic [6:0]  hist_bin_0;
  logic [6:0]  hist_bin_1;
  logic        hist_data_valid_0;
  logic        hist_data_valid_1;
  logic [63:0] hist_data_0;
  logic [63:0] hist_data_1;

  // ----------------------------------------------------------------
  // Branches
  // ----------------------------------------------------------------

  // The stream ports connect straight to the branch, whose input
  // register is the pin register.
  cfr_branch u_branch0 (
    .clk               (clk),
    .rst               (rst_branch0),
    .rst_n_pin         (rst_n),
    .scan_en           (scan_en),
    .in_valid          (tx0_in_valid),
    .in_i              (tx0_in_i),
    .in_q              (tx0_in_q),
    .out_valid         (tx0_out_valid),
    .out_i             (tx0_out_i),
    .out_q             (tx0_out_q),
    .cfg_enable        (cfg_enable_0),
    .cfg_adaptive      (cfg_adaptive_0),
    .cfg_shape         (cfg_shape_0),
    .cfg_hist_enable   (cfg_hist_enable_0),
    .cfg_interval      (cfg_interval_0),
    .manual_amp        (manual_amp_0),
    .manual_pow        (manual_pow_0),
    .adapt_pow         (adapt_pow_0),
    .adapt_amp         (adapt_amp_0),
    .adapt_ready       (adapt_ready_0),
    .adapt_taken       (adapt_taken_0),
    .interval_end      (interval_end_0),
    .interval_adaptive (interval_adaptive_0),
    .sum_valid         (sum_valid_0),
    .power_pre         (power_pre_0),
    .power_post        (power_post_0),
    .sum_interval      (sum_interval_0),
    .threshold_pow     (threshold_pow_0),
    .threshold_amp     (threshold_amp_0),
    .peaks             (peaks_0),
    .peaks_missed      (peaks_missed_0),
    .samples_clipped   (samples_clipped_0),
    .engines_idle      (engines_idle_0),
    .win_write         (win_write_0),
    .win_addr          (win_addr_0),
    .win_data          (win_data_0),
    .hist_clear        (hist_clear_0),
    .hist_read         (hist_read_0),
    .hist_bin          (hist_bin_0),
    .hist_data_valid   (hist_data_valid_0),
    .hist_data         (hist_data_0)
  );

  cfr_branch u_branch1 (
    .clk               (clk),
    .rst               (rst_branch1),
    .rst_n_pin         (rst_n),
    .scan_en           (scan_en),
    .in_valid          (tx1_in_valid),
    .in_i              (tx1_in_i),
    .in_q              (tx1_in_q),
    .out_valid         (tx1_out_valid),
    .out_i             (tx1_out_i),
    .out_q             (tx1_out_q),
    .cfg_enable        (cfg_enable_1),
    .cfg_adaptive      (cfg_adaptive_1),
    .cfg_shape         (cfg_shape_1),
    .cfg_hist_enable   (cfg_hist_enable_1),
    .cfg_interval      (cfg_interval_1),
    .manual_amp        (manual_amp_1),
    .manual_pow        (manual_pow_1),
    .adapt_pow         (adapt_pow_1),
    .adapt_amp         (adapt_amp_1),
    .adapt_ready       (adapt_ready_1),
    .adapt_taken       (adapt_taken_1),
    .interval_end      (interval_end_1),
    .interval_adaptive (interval_adaptive_1),
    .sum_valid         (sum_valid_1),
    .power_pre         (power_pre_1),
    .power_post        (power_post_1),
    .sum_interval      (sum_interval_1),
    .threshold_pow     (threshold_pow_1),
    .threshold_amp     (threshold_amp_1),
    .peaks             (peaks_1),
    .peaks_missed      (peaks_missed_1),
    .samples_clipped   (samples_clipped_1),
    .engines_idle      (engines_idle_1),
    .win_write         (win_write_1),
    .win_addr          (win_addr_1),
    .win_data          (win_data_1),
    .hist_clear        (hist_clear_1),
    .hist_read         (hist_read_1),
    .hist_bin          (hist_bin_1),
    .hist_data_valid   (hist_data_valid_1),
    .hist_data         (hist_data_1)
  );

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------

  cfr_config u_config (
    .clk               (clk),
    .rst               (rst_config),
    .rst_n_pin         (rst_n),
    .scan_en           (scan_en),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_data       (cfg_in_data),
    .cfg_instance_id   (cfg_instance_id),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_data      (cfg_out_data),
    .cfg_enable_0      (cfg_enable_0),
    .cfg_adaptive_0    (cfg_adaptive_0),
    .cfg_shape_0       (cfg_shape_0),
    .cfg_hist_enable_0 (cfg_hist_enable_0),
    .cfg_interval_0    (cfg_interval_0),
    .manual_amp_0      (manual_amp_0),
    .manual_pow_0      (manual_pow_0),
    .ratio_0           (ratio_0),
    .floor_0           (floor_0),
    .threshold_pow_0   (threshold_pow_0),
    .threshold_amp_0   (threshold_amp_0),
    .power_pre_0       (power_pre_0),
    .power_post_0      (power_post_0),
    .peaks_0           (peaks_0),
    .peaks_missed_0    (peaks_missed_0),
    .samples_clipped_0 (samples_clipped_0),
    .engines_idle_0    (engines_idle_0),
    .win_write_0       (win_write_0),
    .win_addr_0        (win_addr_0),
    .win_data_0        (win_data_0),
    .hist_clear_0      (hist_clear_0),
    .hist_read_0       (hist_read_0),
    .hist_bin_0        (hist_bin_0),
    .hist_data_valid_0 (hist_data_valid_0),
    .hist_data_0       (hist_data_0),
    .cfg_enable_1      (cfg_enable_1),
    .cfg_adaptive_1    (cfg_adaptive_1),
    .cfg_shape_1       (cfg_shape_1),
    .cfg_hist_enable_1 (cfg_hist_enable_1),
    .cfg_interval_1    (cfg_interval_1),
    .manual_amp_1      (manual_amp_1),
    .manual_pow_1      (manual_pow_1),
    .ratio_1           (ratio_1),
    .floor_1           (floor_1),
    .threshold_pow_1   (threshold_pow_1),
    .threshold_amp_1   (threshold_amp_1),
    .power_pre_1       (power_pre_1),
    .power_post_1      (power_post_1),
    .peaks_1           (peaks_1),
    .peaks_missed_1    (peaks_missed_1),
    .samples_clipped_1 (samples_clipped_1),
    .engines_idle_1    (engines_idle_1),
    .win_write_1       (win_write_1),
    .win_addr_1        (win_addr_1),
    .win_data_1        (win_data_1),
    .hist_clear_1      (hist_clear_1),
    .hist_read_1       (hist_read_1),
    .hist_bin_1        (hist_bin_1),
    .hist_data_valid_1 (hist_data_valid_1),
    .hist_data_1       (hist_data_1)
  );

  // ----------------------------------------------------------------
  // Adaptive threshold
  // ----------------------------------------------------------------

  cfr_threshold u_threshold (
    .clk                 (clk),
    .rst                 (rst_threshold),
    .scan_en             (scan_en),
    .cfg_adaptive_0      (cfg_adaptive_0),
    .ratio_0             (ratio_0),
    .floor_0             (floor_0),
    .interval_end_0      (interval_end_0),
    .interval_adaptive_0 (interval_adaptive_0),
    .sum_valid_0         (sum_valid_0),
    .power_pre_0         (power_pre_0),
    .sum_interval_0      (sum_interval_0),
    .adapt_taken_0       (adapt_taken_0),
    .adapt_pow_0         (adapt_pow_0),
    .adapt_amp_0         (adapt_amp_0),
    .adapt_ready_0       (adapt_ready_0),
    .cfg_adaptive_1      (cfg_adaptive_1),
    .ratio_1             (ratio_1),
    .floor_1             (floor_1),
    .interval_end_1      (interval_end_1),
    .interval_adaptive_1 (interval_adaptive_1),
    .sum_valid_1         (sum_valid_1),
    .power_pre_1         (power_pre_1),
    .sum_interval_1      (sum_interval_1),
    .adapt_taken_1       (adapt_taken_1),
    .adapt_pow_1         (adapt_pow_1),
    .adapt_amp_1         (adapt_amp_1),
    .adapt_ready_1       (adapt_ready_1)
  );

endmodule
