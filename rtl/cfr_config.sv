// ------------------------------------------------------------------
// cfr_config.sv : packet parser, registers and response unit
// ------------------------------------------------------------------

module cfr_config
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_pin,
  input  logic        scan_en,

  // Configuration lane
  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  input  logic [3:0]  cfg_instance_id,
  output logic        cfg_out_valid,
  output logic [15:0] cfg_out_data,

  // Branch 0
  output logic        cfg_enable_0,
  output logic        cfg_adaptive_0,
  output logic        cfg_shape_0,
  output logic        cfg_hist_enable_0,
  output logic [3:0]  cfg_interval_0,
  output logic [15:0] manual_amp_0,
  output logic [31:0] manual_pow_0,
  output logic [15:0] ratio_0,
  output logic [31:0] floor_0,
  input  logic [31:0] threshold_pow_0,
  input  logic [15:0] threshold_amp_0,
  input  logic [47:0] power_pre_0,
  input  logic [47:0] power_post_0,
  input  logic [31:0] peaks_0,
  input  logic [31:0] peaks_missed_0,
  input  logic [31:0] samples_clipped_0,
  input  logic        engines_idle_0,
  output logic        win_write_0,
  output logic [5:0]  win_addr_0,
  output logic [27:0] win_data_0,
  output logic        hist_clear_0,
  output logic        hist_read_0,
  output logic [6:0]  hist_bin_0,
  input  logic        hist_data_valid_0,
  input  logic [63:0] hist_data_0,

  // Branch 1
  output logic        cfg_enable_1,
  output logic        cfg_adaptive_1,
  output logic        cfg_shape_1,
  output logic        cfg_hist_enable_1,
  output logic [3:0]  cfg_interval_1,
  output logic [15:0] manual_amp_1,
  output logic [31:0] manual_pow_1,
  output logic [15:0] ratio_1,
  output logic [31:0] floor_1,
  input  logic [31:0] threshold_pow_1,
  input  logic [15:0] threshold_amp_1,
  input  logic [47:0] power_pre_1,
  input  logic [47:0] power_post_1,
  input  logic [31:0] peaks_1,
  input  logic [31:0] peaks_missed_1,
  input  logic [31:0] samples_clipped_1,
  input  logic        engines_idle_1,
  output logic        win_write_1,
  output logic [5:0]  win_addr_1,
  output logic [27:0] win_data_1,
  output logic        hist_clear_1,
  output logic        hist_read_1,
  output logic [6:0]  hist_bin_1,
  input  logic        hist_data_valid_1,
  input  logic [63:0] hist_data_1
);

  localparam logic [9:0] LAST_STEP_REG  = 10'd7;
  localparam logic [9:0] LAST_STEP_HIST = 10'd515;
  localparam logic [9:0] LAST_BIN_READ  = 10'd506;

  // ----------------------------------------------------------------
  // Local reset and pin registers
  // ----------------------------------------------------------------

  logic        rst_local;
  logic        valid_pin;
  logic        valid_prev;
  logic [15:0] data_pin;
  logic        reset_pin;
  logic        instance_pin;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // No reset here: the parser must see the level of cfg_in_valid at
  // the last ignored edge of a reset to reject a packet already running.
  always_ff @(posedge clk) begin
    valid_pin  <= cfg_in_valid;
    valid_prev <= valid_pin;
    data_pin   <= cfg_in_data;
    reset_pin  <= ~rst_n_pin;
  end

  // The instance strap is static, so the header compare is made on the
  // way into the pin register.
  always_ff @(posedge clk) begin
    instance_pin <= (cfg_in_data[15:12] == cfg_instance_id);
  end

  // ----------------------------------------------------------------
  // Packet parser
  // ----------------------------------------------------------------

  logic       parse_ready;
  logic       parse_active;
  logic [1:0] parse_count;
  logic [1:0] parse_length;
  logic [3:0] parse_opcode;
  logic [7:0] parse_argument;
  logic [15:0] parse_high;
  logic [15:0] parse_low;
  logic       parse_address_error;
  logic       parse_read;
  logic       request_blocked;
  logic       response_busy;

  logic       run_start;
  logic       header_ours;
  logic [3:0] header_opcode;
  logic [1:0] header_length;
  logic       header_accept;
  logic       header_error;
  logic       header_branch_space;
  logic       header_writable;
  logic       header_mapped;
  logic       packet_word;
  logic       packet_long;
  logic       packet_end;
  logic       packet_short;
  logic       commit;

  // Header decode
  assign run_start     = parse_ready & valid_pin & ~valid_prev;
  assign header_ours   = run_start & instance_pin;
  assign header_opcode = data_pin[11:8];

  always_comb begin
    case (header_opcode)
      OP_WRITE_REG    : header_length = 2'd3;
      OP_WRITE_WINDOW : header_length = 2'd3;
      OP_READ_REG     : header_length = 2'd1;
      OP_READ_HIST    : header_length = 2'd1;
      OP_CLEAR_HIST   : header_length = 2'd1;
      default         : header_length = 2'd0;
    endcase
  end

  assign header_accept = header_ours & (header_length != 2'd0);
  assign header_error  = header_ours & (header_length == 2'd0);

  // Address map, decoded at the header to keep the commit logic shallow
  assign header_branch_space = data_pin[7:5] == 3'd0;
  assign header_writable     = header_branch_space & (data_pin[3:0] <= REG_FLOOR);
  assign header_mapped       = (header_branch_space & (data_pin[3:0] <= REG_SAMPLES_CLIPPED))
                             | (data_pin[7:2] == REG_IDENT[7:2]);

  // Framing
  assign packet_word  = parse_active & valid_pin;
  assign packet_long  = packet_word & (parse_count == parse_length);
  assign packet_end   = parse_active & ~valid_pin;
  // A packet that ends while rst_n is low is lost, window writes included
  assign commit       = packet_end & (parse_count == parse_length) & ~reset_pin;
  assign packet_short = packet_end & (parse_count != parse_length);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      parse_ready  <= 1'b0;
      parse_active <= 1'b0;
      parse_count  <= 2'd0;
      parse_length <= 2'd0;
      parse_opcode <= 4'd0;
    end else begin
      parse_ready <= 1'b1;
      if (header_accept) begin
        parse_active <= 1'b1;
        parse_count  <= 2'd1;
        parse_length <= header_length;
        parse_opcode <= header_opcode;
      end else if (packet_long || packet_end) begin
        parse_active <= 1'b0;
      end else if (packet_word) begin
        parse_count <= parse_count + 2'd1;
      end
    end
  end

  // Packet words
  always_ff @(posedge clk) begin
    if (header_accept) begin
      parse_argument      <= data_pin[7:0];
      request_blocked     <= response_busy;
      parse_address_error <= ((header_opcode == OP_WRITE_REG) & ~header_writable)
                           | ((header_opcode == OP_READ_REG) & ~header_mapped);
      parse_read          <= ((header_opcode == OP_READ_REG) & header_mapped)
                           | (header_opcode == OP_READ_HIST);
    end
    if (packet_word && parse_count == 2'd1) begin
      parse_high <= data_pin;
    end
    if (packet_word && parse_count == 2'd2) begin
      parse_low <= data_pin;
    end
  end

  // ----------------------------------------------------------------
  // Commit decode
  // ----------------------------------------------------------------

  logic       op_write_reg;
  logic       op_write_window;
  logic       op_read_hist;
  logic       op_clear_hist;
  logic       address_branch;
  logic [3:0] address_offset;
  logic       write_accept;
  logic       read_request;
  logic       read_start;
  logic       read_dropped;
  logic       packet_error;
  logic       framing_error_late;
  logic       window_target_idle;
  logic       window_accept;
  logic       window_reject;
  logic       idle_held_0;
  logic       idle_held_1;

  assign op_write_reg    = commit & (parse_opcode == OP_WRITE_REG);
  assign op_write_window = commit & (parse_opcode == OP_WRITE_WINDOW);
  assign op_read_hist    = commit & (parse_opcode == OP_READ_HIST);
  assign op_clear_hist   = commit & (parse_opcode == OP_CLEAR_HIST);

  assign address_branch = parse_argument[4];
  assign address_offset = parse_argument[3:0];

  assign write_accept = op_write_reg & ~parse_address_error;
  assign read_request = commit & parse_read;
  assign read_start   = read_request & ~request_blocked;
  assign read_dropped = read_request & request_blocked;

  assign packet_error = framing_error_late
                      | packet_short
                      | (commit & parse_address_error);

  // Window writes need the engines idle as sampled at edge E.
  always_ff @(posedge clk) begin
    idle_held_0 <= engines_idle_0;
    idle_held_1 <= engines_idle_1;
  end

  assign window_target_idle = parse_argument[6] ? idle_held_1 : idle_held_0;
  assign window_accept      = op_write_window & window_target_idle;
  assign window_reject      = op_write_window & ~window_target_idle;

  assign win_write_0 = window_accept & ~parse_argument[6];
  assign win_write_1 = window_accept & parse_argument[6];
  assign win_addr_0  = parse_argument[5:0];
  assign win_addr_1  = parse_argument[5:0];
  assign win_data_0  = {parse_high[11:0], parse_low};
  assign win_data_1  = {parse_high[11:0], parse_low};

  // Histogram clear
  assign hist_clear_0 = op_clear_hist & ~parse_argument[0];
  assign hist_clear_1 = op_clear_hist & parse_argument[0];

  // ----------------------------------------------------------------
  // Amplitude square
  // ----------------------------------------------------------------

  // The square is taken from the pin register while the last packet
  // word is in it, so that the product is ready with the write at E + 1.
  // Every cross product is formed once, and the terms are summed in two
  // halves split by the parity of the lower bit index.
  logic [31:0] square_even;
  logic [31:0] square_odd;
  logic [31:0] square;

  function automatic logic [31:0] square_terms(input logic [15:0] value, input int parity);
    logic [31:0] sum;
    sum = 32'd0;
    for (int i = parity; i < 16; i += 2) begin
      sum = sum + (32'(value[i]) << (2 * i));
      for (int j = i + 1; j < 16; j++) begin
        sum = sum + (32'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    square_even <= square_terms(data_pin, 0);
    square_odd  <= square_terms(data_pin, 1);
  end

  assign square = square_even + square_odd;

  // ----------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------

  logic        register_clk;
  logic [31:0] write_value;
  logic [3:0]  write_interval;
  logic [7:0]  control_0;
  logic [7:0]  control_1;
  logic        write_control_0;
  logic        write_control_1;
  logic        write_amplitude_0;
  logic        write_amplitude_1;
  logic        write_ratio_0;
  logic        write_ratio_1;
  logic        write_floor_0;
  logic        write_floor_1;

  cfr_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (rst_local | write_accept),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  assign write_value    = {parse_high, parse_low};
  assign write_interval = (write_value[7:4] > 4'd8) ? 4'd8 : write_value[7:4];

  assign write_control_0   = write_accept & ~address_branch & (address_offset == REG_CONTROL);
  assign write_control_1   = write_accept & address_branch & (address_offset == REG_CONTROL);
  assign write_amplitude_0 = write_accept & ~address_branch & (address_offset == REG_AMPLITUDE);
  assign write_amplitude_1 = write_accept & address_branch & (address_offset == REG_AMPLITUDE);
  assign write_ratio_0     = write_accept & ~address_branch & (address_offset == REG_RATIO);
  assign write_ratio_1     = write_accept & address_branch & (address_offset == REG_RATIO);
  assign write_floor_0     = write_accept & ~address_branch & (address_offset == REG_FLOOR);
  assign write_floor_1     = write_accept & address_branch & (address_offset == REG_FLOOR);

  always_ff @(posedge register_clk) begin
    if (rst_local) begin
      control_0    <= 8'd0;
      control_1    <= 8'd0;
      manual_amp_0 <= AMPLITUDE_RESET;
      manual_amp_1 <= AMPLITUDE_RESET;
      manual_pow_0 <= POWER_RESET;
      manual_pow_1 <= POWER_RESET;
      ratio_0      <= RATIO_RESET;
      ratio_1      <= RATIO_RESET;
      floor_0      <= FLOOR_RESET;
      floor_1      <= FLOOR_RESET;
    end else begin
      if (write_control_0) begin
        control_0 <= {write_interval, write_value[3:0]};
      end
      if (write_control_1) begin
        control_1 <= {write_interval, write_value[3:0]};
      end
      if (write_amplitude_0) begin
        manual_amp_0 <= write_value[15:0];
        manual_pow_0 <= square;
      end
      if (write_amplitude_1) begin
        manual_amp_1 <= write_value[15:0];
        manual_pow_1 <= square;
      end
      if (write_ratio_0) begin
        ratio_0 <= write_value[15:0];
      end
      if (write_ratio_1) begin
        ratio_1 <= write_value[15:0];
      end
      if (write_floor_0) begin
        floor_0 <= write_value;
      end
      if (write_floor_1) begin
        floor_1 <= write_value;
      end
    end
  end

  assign cfg_enable_0      = control_0[0];
  assign cfg_adaptive_0    = control_0[1];
  assign cfg_shape_0       = control_0[2];
  assign cfg_hist_enable_0 = control_0[3];
  assign cfg_interval_0    = control_0[7:4];
  assign cfg_enable_1      = control_1[0];
  assign cfg_adaptive_1    = control_1[1];
  assign cfg_shape_1       = control_1[2];
  assign cfg_hist_enable_1 = control_1[3];
  assign cfg_interval_1    = control_1[7:4];

  // ----------------------------------------------------------------
  // Error counters
  // ----------------------------------------------------------------

  logic [31:0] packet_errors;
  logic [31:0] window_rejects;
  logic [31:0] reads_dropped;

  logic [2:0]       count_event;
  logic [2:0][15:0] count_low;
  logic [2:0][15:0] count_high;
  logic [2:0]       count_low_full;

  // Errors found in the middle of a run are counted one edge late, to
  // keep the header decode out of the counter carry. No read can be
  // captured before the next low edge, so the late count is never seen.
  // Errors at the end of a packet are counted at once.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      framing_error_late <= 1'b0;
    end else begin
      framing_error_late <= header_error | packet_long;
    end
  end

  assign count_event = {read_dropped, window_reject, packet_error};

  // The low half carries into the high half through a flag that is set
  // one count ahead, which keeps the event off a 32-bit carry chain.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      count_low      <= '0;
      count_high     <= '0;
      count_low_full <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (count_event[c]) begin
          count_low[c]      <= count_low[c] + 16'd1;
          count_low_full[c] <= (count_low[c] == 16'hFFFE);
          if (count_low_full[c]) begin
            count_high[c] <= count_high[c] + 16'd1;
          end
        end
      end
    end
  end

  assign packet_errors  = {count_high[0], count_low[0]};
  assign window_rejects = {count_high[1], count_low[1]};
  assign reads_dropped  = {count_high[2], count_low[2]};

  // ----------------------------------------------------------------
  // Readback select
  // ----------------------------------------------------------------

  logic [15:0][47:0] registers_0;
  logic [15:0][47:0] registers_1;
  logic [3:0][31:0]  registers_shared;
  logic [15:0]       select_0;
  logic [15:0]       select_1;
  logic [3:0]        select_shared;
  logic [63:0]       readback;

  // One-hot select, decoded on the way into the pin register
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      select_0[k] <= (cfg_in_data[5:0] == 6'(k));
      select_1[k] <= (cfg_in_data[5:0] == 6'(16 + k));
    end
    for (int k = 0; k < 4; k++) begin
      select_shared[k] <= cfg_in_data[5] & (cfg_in_data[1:0] == 2'(k));
    end
  end

  always_comb begin
    registers_0                      = '0;
    registers_0[REG_CONTROL]         = 48'(control_0);
    registers_0[REG_AMPLITUDE]       = 48'(manual_amp_0);
    registers_0[REG_RATIO]           = 48'(ratio_0);
    registers_0[REG_FLOOR]           = 48'(floor_0);
    registers_0[REG_THRESHOLD_POWER] = 48'(threshold_pow_0);
    registers_0[REG_THRESHOLD_AMP]   = 48'(threshold_amp_0);
    registers_0[REG_POWER_PRE]       = power_pre_0;
    registers_0[REG_POWER_POST]      = power_post_0;
    registers_0[REG_PEAKS]           = 48'(peaks_0);
    registers_0[REG_PEAKS_MISSED]    = 48'(peaks_missed_0);
    registers_0[REG_SAMPLES_CLIPPED] = 48'(samples_clipped_0);
  end

  always_comb begin
    registers_1                      = '0;
    registers_1[REG_CONTROL]         = 48'(control_1);
    registers_1[REG_AMPLITUDE]       = 48'(manual_amp_1);
    registers_1[REG_RATIO]           = 48'(ratio_1);
    registers_1[REG_FLOOR]           = 48'(floor_1);
    registers_1[REG_THRESHOLD_POWER] = 48'(threshold_pow_1);
    registers_1[REG_THRESHOLD_AMP]   = 48'(threshold_amp_1);
    registers_1[REG_POWER_PRE]       = power_pre_1;
    registers_1[REG_POWER_POST]      = power_post_1;
    registers_1[REG_PEAKS]           = 48'(peaks_1);
    registers_1[REG_PEAKS_MISSED]    = 48'(peaks_missed_1);
    registers_1[REG_SAMPLES_CLIPPED] = 48'(samples_clipped_1);
  end

  always_comb begin
    registers_shared[REG_IDENT[1:0]]          = {24'd0, 4'(ENGINES), cfg_instance_id};
    registers_shared[REG_PACKET_ERRORS[1:0]]  = packet_errors;
    registers_shared[REG_WINDOW_REJECTS[1:0]] = window_rejects;
    registers_shared[REG_READS_DROPPED[1:0]]  = reads_dropped;
  end

  always_comb begin
    readback = 64'd0;
    for (int k = 0; k < 16; k++) begin
      readback = readback | ({64{select_0[k]}} & 64'(registers_0[k]));
      readback = readback | ({64{select_1[k]}} & 64'(registers_1[k]));
    end
    for (int k = 0; k < 4; k++) begin
      readback = readback | ({64{select_shared[k]}} & 64'(registers_shared[k]));
    end
  end


  // ----------------------------------------------------------------
  // Response unit
  // ----------------------------------------------------------------

  logic        header_capture;
  logic        hist_first;
  logic        response_hist;
  logic        response_branch;
  logic [9:0]  response_step;
  logic [9:0]  response_last;
  logic [15:0] response_header;
  logic [63:0] response_shift;
  logic        bin_issue;
  logic        bin_arrival;
  logic [63:0] hist_data_selected;
  logic        hist_valid_selected;
  logic        hist_read_next_0;
  logic        hist_read_next_1;
  logic [6:0]  hist_bin_next;

  // Speculative capture at edge E, while the request header sits in the
  // pin register. A request that is dropped later leaves no trace.
  assign header_capture = header_ours & ~response_busy;

  // Bin 0 must be read at edge E to reach cfg_out without a gap, before
  // the end of the packet is known. An unused read has no side effect.
  assign hist_first = header_capture & (header_opcode == OP_READ_HIST);

  assign response_last       = response_hist ? LAST_STEP_HIST : LAST_STEP_REG;
  assign hist_data_selected  = response_branch ? hist_data_1 : hist_data_0;
  assign hist_valid_selected = response_branch ? hist_data_valid_1 : hist_data_valid_0;

  // Bin b is read at edge E + 4b and arrives at edge E + 4b + 4.
  assign bin_issue   = response_busy & response_hist & (response_step[1:0] == 2'd2) & (response_step <= LAST_BIN_READ);
  assign bin_arrival = response_busy & response_hist & hist_valid_selected;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      response_busy    <= 1'b0;
      response_step    <= 10'd0;
      response_hist    <= 1'b0;
      response_branch  <= 1'b0;
      hist_read_next_0 <= 1'b0;
      hist_read_next_1 <= 1'b0;
      hist_bin_next    <= 7'd0;
    end else begin
      if (read_start) begin
        response_busy   <= 1'b1;
        response_step   <= 10'd1;
        response_hist   <= op_read_hist;
        response_branch <= parse_argument[0];
      end else if (response_busy) begin
        response_step <= response_step + 10'd1;
        if (response_step == response_last) begin
          response_busy <= 1'b0;
        end
      end

      hist_read_next_0 <= bin_issue & ~response_branch;
      hist_read_next_1 <= bin_issue & response_branch;

      if (bin_issue) begin
        hist_bin_next <= response_step[8:2] + 7'd1;
      end else if (!response_busy || response_step == response_last) begin
        hist_bin_next <= 7'd0;
      end
    end
  end

  assign hist_read_0 = hist_read_next_0 | (hist_first & ~data_pin[0]);
  assign hist_read_1 = hist_read_next_1 | (hist_first & data_pin[0]);
  assign hist_bin_0  = hist_bin_next;
  assign hist_bin_1  = hist_bin_next;

  // Response words
  always_ff @(posedge clk) begin
    if (header_capture) begin
      response_header <= data_pin;
      response_shift  <= readback;
    end else if (bin_arrival) begin
      response_shift <= {hist_data_selected[47:0], 16'd0};
    end else if (response_busy && response_step >= 10'd3) begin
      response_shift <= {response_shift[47:0], 16'd0};
    end
  end

  // The lane is cut at the pin, ahead of the reset tree
  always_ff @(posedge clk) begin
    if (rst_local || !rst_n_pin) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= 16'd0;
    end else if (!response_busy || response_step == response_last) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= 16'd0;
    end else if (response_step == 10'd2) begin
      cfg_out_valid <= 1'b1;
      cfg_out_data  <= response_header;
    end else if (bin_arrival) begin
      cfg_out_data <= hist_data_selected[63:48];
    end else if (response_step >= 10'd3) begin
      cfg_out_data <= response_shift[63:48];
    end
  end

endmodule
