// ------------------------------------------------------------------
// cfr_threshold.sv : adaptive threshold from the interval mean
// ------------------------------------------------------------------

module cfr_threshold (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Branch 0
  input  logic        cfg_adaptive_0,
  input  logic [15:0] ratio_0,
  input  logic [31:0] floor_0,
  input  logic        interval_end_0,
  input  logic        interval_adaptive_0,
  input  logic        sum_valid_0,
  input  logic [47:0] power_pre_0,
  input  logic [3:0]  sum_interval_0,
  input  logic        adapt_taken_0,
  output logic [31:0] adapt_pow_0,
  output logic [15:0] adapt_amp_0,
  output logic        adapt_ready_0,

  // Branch 1
  input  logic        cfg_adaptive_1,
  input  logic [15:0] ratio_1,
  input  logic [31:0] floor_1,
  input  logic        interval_end_1,
  input  logic        interval_adaptive_1,
  input  logic        sum_valid_1,
  input  logic [47:0] power_pre_1,
  input  logic [3:0]  sum_interval_1,
  input  logic        adapt_taken_1,
  output logic [31:0] adapt_pow_1,
  output logic [15:0] adapt_amp_1,
  output logic        adapt_ready_1
);

  typedef enum logic [2:0] {
    PHASE_IDLE     = 3'd0,
    PHASE_MULTIPLY = 3'd1,
    PHASE_COMPARE  = 3'd2,
    PHASE_CLAMP    = 3'd3,
    PHASE_ROOT     = 3'd4
  } phase_t;

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // ----------------------------------------------------------------
  // Requests and mode tracking
  // ----------------------------------------------------------------

  logic adaptive_seen_0;
  logic adaptive_seen_1;
  logic adaptive_before_0;
  logic adaptive_before_1;
  logic mode_change_0;
  logic mode_change_1;
  logic request_0;
  logic request_1;
  logic job_take_0;
  logic job_take_1;
  logic done_0;
  logic done_1;

  // The mode is compared one edge late so that a change lines up with
  // interval_end of the first sample that runs in the new mode.
  always_ff @(posedge clk) begin
    adaptive_seen_0   <= cfg_adaptive_0;
    adaptive_seen_1   <= cfg_adaptive_1;
    adaptive_before_0 <= adaptive_seen_0;
    adaptive_before_1 <= adaptive_seen_1;
  end

  assign mode_change_0 = adaptive_seen_0 ^ adaptive_before_0;
  assign mode_change_1 = adaptive_seen_1 ^ adaptive_before_1;

  assign job_take_0 = sum_valid_0 & request_0 & ~mode_change_0;
  assign job_take_1 = sum_valid_1 & request_1 & ~mode_change_1;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      request_0     <= 1'b0;
      request_1     <= 1'b0;
      adapt_ready_0 <= 1'b0;
      adapt_ready_1 <= 1'b0;
    end else begin
      if (interval_end_0) begin
        request_0 <= interval_adaptive_0;
      end else if (mode_change_0 || sum_valid_0) begin
        request_0 <= 1'b0;
      end
      if (interval_end_1) begin
        request_1 <= interval_adaptive_1;
      end else if (mode_change_1 || sum_valid_1) begin
        request_1 <= 1'b0;
      end

      if (done_0) begin
        adapt_ready_0 <= 1'b1;
      end else if (mode_change_0 || adapt_taken_0) begin
        adapt_ready_0 <= 1'b0;
      end
      if (done_1) begin
        adapt_ready_1 <= 1'b1;
      end else if (mode_change_1 || adapt_taken_1) begin
        adapt_ready_1 <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Held operands
  // ----------------------------------------------------------------

  logic        unit_clk;
  logic        unit_enable;
  logic        job_waiting_0;
  logic        job_waiting_1;
  logic        job_valid_0;
  logic        job_valid_1;
  logic [39:0] mean_0;
  logic [39:0] mean_1;
  logic [15:0] ratio_held_0;
  logic [15:0] ratio_held_1;
  logic [31:0] floor_held_0;
  logic [31:0] floor_held_1;
  logic [39:0] mean_next_0;
  logic [39:0] mean_next_1;
  phase_t      phase;

  assign unit_enable = rst_local
                     | sum_valid_0
                     | sum_valid_1
                     | job_valid_0
                     | job_valid_1
                     | (phase != PHASE_IDLE);

  cfr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Interval mean
  assign mean_next_0 = power_pre_0[47:8] >> sum_interval_0;
  assign mean_next_1 = power_pre_1[47:8] >> sum_interval_1;

  always_ff @(posedge unit_clk) begin
    if (job_take_0) begin
      mean_0       <= mean_next_0;
      ratio_held_0 <= ratio_0;
      floor_held_0 <= floor_0;
    end
    if (job_take_1) begin
      mean_1       <= mean_next_1;
      ratio_held_1 <= ratio_1;
      floor_held_1 <= floor_1;
    end
  end

  // ----------------------------------------------------------------
  // Shared multiply and square root
  // ----------------------------------------------------------------

  logic        engine_branch;
  logic [5:0]  step;
  logic [15:0] ratio_engine;
  logic [31:0] floor_engine;
  logic [55:0] product;
  logic [16:0] partial;
  logic        product_over;
  logic        product_above;
  logic [31:0] t_pow;
  logic [31:0] radicand;
  logic [16:0] remainder;
  logic [15:0] root;
  logic [18:0] remainder_shifted;
  logic [18:0] trial;
  logic        trial_fits;
  logic [16:0] remainder_next;
  logic [15:0] root_next;
  logic        start_0;
  logic        start_1;
  logic        last_step;

  assign start_0 = (phase == PHASE_IDLE) & job_waiting_0;
  assign start_1 = (phase == PHASE_IDLE) & job_waiting_1 & ~job_waiting_0;

  // Shift-and-add multiply, one mean bit per clock. Stepping through the
  // 40-bit mean keeps the adder at 17 bits.
  assign partial = {1'b0, product[55:40]} + (product[0] ? {1'b0, ratio_engine} : 17'd0);

  // Restoring square root, two radicand bits per clock
  assign remainder_shifted = {remainder, radicand[31:30]};
  assign trial             = {1'b0, root, 2'b01};
  assign trial_fits        = remainder_shifted >= trial;
  assign remainder_next    = trial_fits ? 17'(remainder_shifted - trial) : remainder_shifted[16:0];
  assign root_next         = {root[14:0], trial_fits};

  assign last_step = (phase == PHASE_ROOT) & (step == 6'd15);
  assign done_0    = last_step & ~engine_branch & job_valid_0 & ~mode_change_0;
  assign done_1    = last_step & engine_branch & job_valid_1 & ~mode_change_1;

  always_ff @(posedge unit_clk) begin
    if (rst_local) begin
      phase         <= PHASE_IDLE;
      step          <= 6'd0;
      engine_branch <= 1'b0;
      job_waiting_0 <= 1'b0;
      job_waiting_1 <= 1'b0;
      job_valid_0   <= 1'b0;
      job_valid_1   <= 1'b0;
    end else begin
      // Jobs of branch 0
      if (job_take_0) begin
        job_waiting_0 <= 1'b1;
        job_valid_0   <= 1'b1;
      end else begin
        if (start_0 || mode_change_0) begin
          job_waiting_0 <= 1'b0;
        end
        if (mode_change_0 || (last_step && !engine_branch)) begin
          job_valid_0 <= 1'b0;
        end
      end

      // Jobs of branch 1
      if (job_take_1) begin
        job_waiting_1 <= 1'b1;
        job_valid_1   <= 1'b1;
      end else begin
        if (start_1 || mode_change_1) begin
          job_waiting_1 <= 1'b0;
        end
        if (mode_change_1 || (last_step && engine_branch)) begin
          job_valid_1 <= 1'b0;
        end
      end

      // Sequence
      case (phase)
        PHASE_IDLE : begin
          if (start_0 || start_1) begin
            phase         <= PHASE_MULTIPLY;
            step          <= 6'd0;
            engine_branch <= start_1;
          end
        end
        PHASE_MULTIPLY : begin
          step <= step + 6'd1;
          if (step == 6'd39) begin
            phase <= PHASE_COMPARE;
          end
        end
        PHASE_COMPARE : begin
          phase <= PHASE_CLAMP;
        end
        PHASE_CLAMP : begin
          phase <= PHASE_ROOT;
          step  <= 6'd0;
        end
        default : begin
          step <= step + 6'd1;
          if (step == 6'd15) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Engine data
  always_ff @(posedge unit_clk) begin
    case (phase)
      PHASE_IDLE : begin
        product      <= {16'd0, start_1 ? mean_1 : mean_0};
        ratio_engine <= start_1 ? ratio_held_1 : ratio_held_0;
        floor_engine <= start_1 ? floor_held_1 : floor_held_0;
      end
      PHASE_MULTIPLY : begin
        product <= {partial, product[39:1]};
      end
      // T_pow = min(2^32 - 1, max(FLOOR, (RATIO * mean) >> 12))
      PHASE_COMPARE : begin
        product_over  <= product[55:44] != 12'd0;
        product_above <= product[43:12] > floor_engine;
      end
      PHASE_CLAMP : begin
        t_pow     <= product_over ? 32'hFFFF_FFFF : product_above ? product[43:12] : floor_engine;
        radicand  <= product_over ? 32'hFFFF_FFFF : product_above ? product[43:12] : floor_engine;
        remainder <= 17'd0;
        root      <= 16'd0;
      end
      default : begin
        radicand  <= {radicand[29:0], 2'b00};
        remainder <= remainder_next;
        root      <= root_next;
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Adapted pairs
  // ----------------------------------------------------------------

  // The square root of a 32-bit value never exceeds 65,535, so T_amp
  // needs no separate saturation.
  always_ff @(posedge unit_clk) begin
    if (done_0) begin
      adapt_pow_0 <= t_pow;
      adapt_amp_0 <= root_next;
    end
    if (done_1) begin
      adapt_pow_1 <= t_pow;
      adapt_amp_1 <= root_next;
    end
  end

endmodule
