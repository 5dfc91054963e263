// ------------------------------------------------------------------
// rev1_logic.v : revision 1 gates at release 1.1 register pins
// ------------------------------------------------------------------

// Inputs named *_qn are the QN pins of release 1.1 registers, so they
// carry the inverted register value. Inputs named *_d are the nets
// that drive those registers' D pins today, and each *_next output
// replaces one of them.

module rev1_logic (
  // Parser and response registers, QN
  input  wire        parse_ready_qn,
  input  wire        valid_pin_qn,
  input  wire        valid_prev_qn,
  input  wire        instance_pin_qn,
  input  wire        reset_pin_qn,
  input  wire        config_rst_qn,
  input  wire [11:0] data_pin_qn,
  input  wire        parse_active_qn,
  input  wire [1:0]  parse_count_qn,
  input  wire [1:0]  parse_length_qn,
  input  wire [3:0]  parse_opcode_qn,
  input  wire [5:0]  parse_argument_qn,
  input  wire        parse_read_qn,
  input  wire        request_blocked_qn,
  input  wire        response_busy_qn,
  input  wire [1:0]  response_shift_qn,
  input  wire        select_ident_qn,
  input  wire        branch0_rst_qn,
  input  wire        branch1_rst_qn,

  // Release 1.1 next states
  input  wire        parse_active_d,
  input  wire [1:0]  parse_count_d,
  input  wire [1:0]  parse_length_d,
  input  wire [3:0]  parse_opcode_d,
  input  wire [6:0]  parse_argument_d,
  input  wire        request_blocked_d,
  input  wire        parse_address_error_d,
  input  wire        parse_read_d,
  input  wire        framing_error_late_d,
  input  wire        ident_bit_d,
  input  wire [47:0] count_low_d,
  input  wire [47:0] count_high_d,
  input  wire [2:0]  count_low_full_d,
  input  wire [31:0] peaks_0_d,
  input  wire [31:0] peaks_missed_0_d,
  input  wire [31:0] samples_clipped_0_d,
  input  wire [31:0] peaks_1_d,
  input  wire [31:0] peaks_missed_1_d,
  input  wire [31:0] samples_clipped_1_d,

  // Revision 1 next states
  output wire        parse_active_next,
  output wire [1:0]  parse_count_next,
  output wire [1:0]  parse_length_next,
  output wire [3:0]  parse_opcode_next,
  output wire [6:0]  parse_argument_next,
  output wire        request_blocked_next,
  output wire        parse_address_error_next,
  output wire        parse_read_next,
  output wire        framing_error_late_next,
  output wire        ident_bit_next,
  output wire [47:0] count_low_next,
  output wire [47:0] count_high_next,
  output wire [2:0]  count_low_full_next,
  output wire [31:0] peaks_0_next,
  output wire [31:0] peaks_missed_0_next,
  output wire [31:0] samples_clipped_0_next,
  output wire [31:0] peaks_1_next,
  output wire [31:0] peaks_missed_1_next,
  output wire [31:0] samples_clipped_1_next,

  // Clear of each count register, for a register whose D pin has no
  // room for a gate and takes the clear at its reset instead
  output wire [8:0]  clear_strobe,
  output wire [8:0]  clear_keep
);

  // Register values
  wire        parse_ready     = ~parse_ready_qn;
  wire        valid_pin       = ~valid_pin_qn;
  wire        valid_prev      = ~valid_prev_qn;
  wire        instance_pin    = ~instance_pin_qn;
  wire        reset_pin       = ~reset_pin_qn;
  wire        config_rst      = ~config_rst_qn;
  wire [11:0] data_pin        = ~data_pin_qn;
  wire        parse_active    = ~parse_active_qn;
  wire [1:0]  parse_count     = ~parse_count_qn;
  wire [1:0]  parse_length    = ~parse_length_qn;
  wire [3:0]  parse_opcode    = ~parse_opcode_qn;
  wire [5:0]  parse_argument  = ~parse_argument_qn;
  wire        parse_read      = ~parse_read_qn;
  wire        request_blocked = ~request_blocked_qn;
  wire        response_busy   = ~response_busy_qn;
  wire [1:0]  clear_base      = ~response_shift_qn;
  wire        select_ident    = ~select_ident_qn;
  wire        branch0_rst     = ~branch0_rst_qn;
  wire        branch1_rst     = ~branch1_rst_qn;

  // Header of our instance with opcode 0x6
  wire header_start   = parse_ready & valid_pin & ~valid_prev & instance_pin;
  wire header_clear   = header_start & (data_pin[11:8] == 4'h6);
  wire header_mapped  = ((data_pin[7:5] == 3'd0) & (data_pin[3:0] <= 4'hA))
                      | (data_pin[7:2] == 6'b001000);
  wire accept_clear   = header_clear & ~config_rst;
  wire length_matched = parse_count == parse_length;
  wire packet_long    = parse_active & length_matched;

  // Parser state, as release 1.1 accepts a READ_REG header
  assign parse_active_next        = accept_clear | parse_active_d;
  assign parse_count_next         = accept_clear ? 2'd1 : parse_count_d;
  assign parse_length_next        = accept_clear ? 2'd1 : parse_length_d;
  assign parse_opcode_next        = accept_clear ? 4'h6 : parse_opcode_d;
  assign parse_argument_next      = header_clear ? data_pin[6:0] : parse_argument_d;
  assign request_blocked_next     = header_clear ? response_busy : request_blocked_d;
  assign parse_address_error_next = header_clear ? ~header_mapped : parse_address_error_d;
  assign parse_read_next          = header_clear ? header_mapped : parse_read_d;

  // Opcode 0x6 is no longer an unknown header
  assign framing_error_late_next  = framing_error_late_d & (~header_clear | packet_long);

  // IDENT revision 1, bit 8 of the response register
  wire header_capture = header_start & ~response_busy;
  assign ident_bit_next = ident_bit_d | (header_capture & select_ident);

  // Accepted READ_CLEAR at the edge after the packet's end
  wire commit        = parse_active & ~valid_pin & length_matched & ~reset_pin;
  wire clear_request = commit & parse_read & ~request_blocked & (parse_opcode == 4'h6);
  wire clear_shared  = clear_request & parse_argument[5] & ~config_rst;
  wire clear_branch0 = clear_request & ~parse_argument[5] & ~parse_argument[4] & ~branch0_rst;
  wire clear_branch1 = clear_request & ~parse_argument[5] & parse_argument[4] & ~branch1_rst;

  wire [2:0] clear_count;
  assign clear_count[0] = clear_shared & (parse_argument[1:0] == 2'd1);
  assign clear_count[1] = clear_shared & (parse_argument[1:0] == 2'd2);
  assign clear_count[2] = clear_shared & (parse_argument[1:0] == 2'd3);

  wire clear_peaks_0   = clear_branch0 & (parse_argument[3:0] == 4'h8);
  wire clear_missed_0  = clear_branch0 & (parse_argument[3:0] == 4'h9);
  wire clear_clipped_0 = clear_branch0 & (parse_argument[3:0] == 4'hA);
  wire clear_peaks_1   = clear_branch1 & (parse_argument[3:0] == 4'h8);
  wire clear_missed_1  = clear_branch1 & (parse_argument[3:0] == 4'h9);
  wire clear_clipped_1 = clear_branch1 & (parse_argument[3:0] == 4'hA);

  assign clear_strobe = {clear_clipped_1, clear_missed_1, clear_peaks_1,
                         clear_clipped_0, clear_missed_0, clear_peaks_0, clear_count};
  assign clear_keep   = ~clear_strobe;

  // The two low bits restart at the count less the response value. The
  // old next state of a counter comes late, behind the reset buffers, so
  // the last stage is written as cells that it passes through once or
  // twice, with everything else ahead of it:
  // bit 0 = next0 ^ (clear & base0),
  // bit 1 = next1 ^ (clear & base1) ^ (~next0 & clear & base0).
  genvar c;
  generate
    for (c = 0; c < 3; c = c + 1) begin : gen_shared
      rev1_restart u_restart (.next(count_low_d[16*c +: 2]), .clear(clear_count[c]),
                              .base(clear_base), .restarted(count_low_next[16*c +: 2]));
      assign count_low_next[16*c+2 +: 14] = count_low_d[16*c+2 +: 14] & {14{~clear_count[c]}};
      assign count_high_next[16*c +: 16]  = count_high_d[16*c +: 16] & {16{~clear_count[c]}};
      assign count_low_full_next[c]       = count_low_full_d[c] & ~clear_count[c];
    end
  endgenerate

  rev1_restart u_restart_peaks_0 (.next(peaks_0_d[1:0]), .clear(clear_peaks_0), .base(clear_base),
                                .restarted(peaks_0_next[1:0]));
  assign peaks_0_next[31:2]           = peaks_0_d[31:2] & {30{~clear_peaks_0}};
  rev1_restart u_restart_peaks_missed_0 (.next(peaks_missed_0_d[1:0]), .clear(clear_missed_0), .base(clear_base),
                                .restarted(peaks_missed_0_next[1:0]));
  assign peaks_missed_0_next[31:2]    = peaks_missed_0_d[31:2] & {30{~clear_missed_0}};
  rev1_restart u_restart_samples_clipped_0 (.next(samples_clipped_0_d[1:0]), .clear(clear_clipped_0), .base(clear_base),
                                .restarted(samples_clipped_0_next[1:0]));
  assign samples_clipped_0_next[31:2] = samples_clipped_0_d[31:2] & {30{~clear_clipped_0}};
  rev1_restart u_restart_peaks_1 (.next(peaks_1_d[1:0]), .clear(clear_peaks_1), .base(clear_base),
                                .restarted(peaks_1_next[1:0]));
  assign peaks_1_next[31:2]           = peaks_1_d[31:2] & {30{~clear_peaks_1}};
  rev1_restart u_restart_peaks_missed_1 (.next(peaks_missed_1_d[1:0]), .clear(clear_missed_1), .base(clear_base),
                                .restarted(peaks_missed_1_next[1:0]));
  assign peaks_missed_1_next[31:2]    = peaks_missed_1_d[31:2] & {30{~clear_missed_1}};
  rev1_restart u_restart_samples_clipped_1 (.next(samples_clipped_1_d[1:0]), .clear(clear_clipped_1), .base(clear_base),
                                .restarted(samples_clipped_1_next[1:0]));
  assign samples_clipped_1_next[31:2] = samples_clipped_1_d[31:2] & {30{~clear_clipped_1}};

endmodule

// Last stage of the two low bits, kept as cells
module rev1_restart (
  input  wire [1:0] next,
  input  wire       clear,
  input  wire [1:0] base,
  output wire [1:0] restarted
);

  wire low_flip  = clear & base[0];
  wire high_flip = clear & base[1];
  wire borrow_n  = ~low_flip;
  wire high_part;
  wire borrow;

  XOR2x2_ASAP7_75t_L u_low (.A(next[0]), .B(low_flip), .Y(restarted[0]));
  XOR2x2_ASAP7_75t_L u_high (.A(next[1]), .B(high_flip), .Y(high_part));
  NOR2x1_ASAP7_75t_L u_borrow (.A(next[0]), .B(borrow_n), .Y(borrow));
  XOR2x2_ASAP7_75t_L u_restart (.A(high_part), .B(borrow), .Y(restarted[1]));

endmodule
