// ------------------------------------------------------------------
// cfr_histogram.sv : post-limit power histogram, 128 bins
// ------------------------------------------------------------------

module cfr_histogram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_power,
  input  logic        clear,
  input  logic        read,
  input  logic [6:0]  read_bin,
  output logic        read_valid,
  output logic [63:0] read_data
);

  localparam int BINS       = 128;
  localparam int GROUPS     = 8;
  localparam int GROUP_SIZE = 16;
  localparam int HIGH_BITS  = 56;

  // ----------------------------------------------------------------
  // Clear and reset
  // ----------------------------------------------------------------

  logic clear_pending;
  logic wipe;

  // Register the clear pulse before it fans out to 1,400 flops and 16 gate enables
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear;
    end
  end

  assign wipe = rst | clear_pending;

  // ----------------------------------------------------------------
  // Bin function
  // ----------------------------------------------------------------

  logic        sample_valid;
  logic [31:0] sample_power;
  logic [4:0]  leading_one;

  logic        octave_valid;
  logic        octave_below;
  logic        octave_top;
  logic [3:0]  octave;
  logic [23:0] octave_window;

  logic [8:0]  mantissa;
  logic [2:0]  step;
  logic        bin_valid;
  logic [6:0]  bin_index;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_power <= in_power;
    end
  end

  // Leading one
  always_comb begin
    leading_one = 5'd0;
    for (int k = 0; k < 32; k++) begin
      if (sample_power[k]) begin
        leading_one = 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      octave_valid <= 1'b0;
    end else begin
      octave_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      octave_below  <= (sample_power[31:15] == 17'd0);
      octave_top    <= sample_power[31];
      octave        <= 4'(leading_one - 5'd15);
      octave_window <= sample_power[30:7];
    end
  end

  // Mantissa and step
  assign mantissa = octave_window[5'(octave) +: 9];

  always_comb begin
    step = 3'd0;
    step = step + 3'(mantissa >= 9'd279);
    step = step + 3'(mantissa >= 9'd304);
    step = step + 3'(mantissa >= 9'd332);
    step = step + 3'(mantissa >= 9'd362);
    step = step + 3'(mantissa >= 9'd395);
    step = step + 3'(mantissa >= 9'd431);
    step = step + 3'(mantissa >= 9'd470);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= octave_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (octave_valid) begin
      if (octave_below) begin
        bin_index <= 7'd0;
      end else if (octave_top) begin
        bin_index <= 7'd127;
      end else begin
        bin_index <= {octave, step};
      end
    end
  end

  // ----------------------------------------------------------------
  // Low counters, pending counts, busy flags
  // ----------------------------------------------------------------

  wire  [BINS-1:0][7:0] low_count;
  wire  [BINS-1:0][1:0] pending;
  wire  [BINS-1:0]      busy;

  logic [BINS-1:0]      hit;
  logic [BINS-1:0]      carry;
  logic [BINS-1:0]      grant;
  logic [BINS-1:0]      release_bin;

  logic [GROUPS-1:0]    count_enable;
  logic [GROUPS-1:0]    flush_enable;
  logic [GROUPS-1:0]    group_active;
  logic [GROUPS-1:0]    count_clock;
  logic [GROUPS-1:0]    flush_clock;

  logic                 flush_write;
  logic [6:0]           write_bin_head;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      hit[b]         = bin_valid & (bin_index == 7'(b));
      carry[b]       = hit[b] & (low_count[b] == 8'hFF);
      release_bin[b] = flush_write & (write_bin_head == 7'(b));
    end
  end

  // Group clock enables
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      count_enable[g] = (bin_valid & (bin_index[6:4] == 3'(g))) | wipe;
      group_active[g] = 1'b0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        group_active[g] = group_active[g] | (|pending[g * GROUP_SIZE + j]) | busy[g * GROUP_SIZE + j];
      end
      flush_enable[g] = count_enable[g] | group_active[g];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group

    logic [GROUP_SIZE-1:0][7:0] group_low;
    logic [GROUP_SIZE-1:0][1:0] group_pending;
    logic [GROUP_SIZE-1:0]      group_busy;

    cfr_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (count_clock[g])
    );

    cfr_clock_gate u_flush_gate (
      .clk         (clk),
      .enable      (flush_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (flush_clock[g])
    );

    for (genvar j = 0; j < GROUP_SIZE; j++) begin : gen_bin

      localparam int B = g * GROUP_SIZE + j;

      always_ff @(posedge count_clock[g]) begin
        if (wipe) begin
          group_low[j] <= 8'd0;
        end else if (hit[B]) begin
          group_low[j] <= group_low[j] + 8'd1;
        end
      end

      // A take leaves only the carry of the same clock behind
      always_ff @(posedge flush_clock[g]) begin
        if (wipe) begin
          group_pending[j] <= 2'd0;
        end else if (grant[B]) begin
          group_pending[j] <= {1'b0, carry[B]};
        end else begin
          group_pending[j] <= group_pending[j] + {1'b0, carry[B]};
        end
      end

      // Bound proved in the specification: a carry never finds the count at 2
      always_ff @(posedge flush_clock[g]) begin
        if (!wipe && !grant[B]) begin
          assert (3'(group_pending[j]) + 3'(carry[B]) <= 3'd2);
        end
      end

      always_ff @(posedge flush_clock[g]) begin
        if (wipe) begin
          group_busy[j] <= 1'b0;
        end else if (grant[B]) begin
          group_busy[j] <= 1'b1;
        end else if (release_bin[B]) begin
          group_busy[j] <= 1'b0;
        end
      end

    end

    assign low_count[g * GROUP_SIZE +: GROUP_SIZE] = group_low;
    assign pending[g * GROUP_SIZE +: GROUP_SIZE]   = group_pending;
    assign busy[g * GROUP_SIZE +: GROUP_SIZE]      = group_busy;

  end

  // ----------------------------------------------------------------
  // Flush selection, round robin in two levels
  // ----------------------------------------------------------------

  logic [GROUP_SIZE-1:0]             above_last;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] ready;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] ready_above;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] local_pick;
  logic [GROUPS-1:0][3:0]            local_index;
  logic [GROUPS-1:0][1:0]            local_amount;
  logic [GROUPS-1:0]                 group_ready;
  logic [GROUPS-1:0]                 group_upper;
  logic [GROUPS-1:0]                 group_win;
  logic [GROUPS-1:0]                 group_grant;

  logic            any_ready;
  logic            take_accept;
  logic            take_enable;
  logic [6:0]      grant_bin;
  logic [1:0]      grant_amount;

  // The last grant is kept decoded rather than as a bin number: each bit
  // of the masks below drives one gate per group, where a binary number
  // drove all 128 comparisons through a buffer tree
  logic [GROUP_SIZE-1:0] grant_pick;        // grant's bin within its group, one-hot
  logic [GROUP_SIZE-1:0] above_next;
  logic [GROUPS-1:0]     group_after_next;
  logic [GROUPS-1:0]     last_group;        // group of the last grant, one-hot
  logic [GROUPS-1:0]     group_after;       // groups after the last grant's group

  // Bit 0 of each mask is always 0 and bit 1 of group_after always
  // equals last_group[0], so only the other bits are registers
  logic [GROUP_SIZE-1:1] above_last_upper;
  logic [GROUPS-1:2]     group_after_upper;

  assign above_last  = {above_last_upper, 1'b0};
  assign group_after = {group_after_upper, last_group[0], 1'b0};

  logic            take_valid;
  logic [6:0]      take_bin;
  logic [1:0]      take_amount;

  logic            flush_read;
  logic            sweep_active;

  function automatic logic [GROUP_SIZE-1:0] first_one(input logic [GROUP_SIZE-1:0] request);
    logic [GROUP_SIZE-1:0] below;
    below = request << 1;
    for (int s = 1; s < GROUP_SIZE; s = s * 2) begin
      below = below | (below << s);
    end
    return request & ~below;
  endfunction

  // Bins after the last grant come first. above_last is set below
  // from the grant.

  // Pick within each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < GROUP_SIZE; j++) begin
        ready[g][j] = (|pending[g * GROUP_SIZE + j]) & ~busy[g * GROUP_SIZE + j];
      end
      ready_above[g] = ready[g] & above_last;
      group_ready[g] = |ready[g];

      if (last_group[g]) begin
        group_upper[g] = |ready_above[g];
        local_pick[g]  = (|ready_above[g]) ? first_one(ready_above[g]) : first_one(ready[g]);
      end else begin
        group_upper[g] = group_ready[g] & group_after[g];
        local_pick[g]  = first_one(ready[g]);
      end

      local_index[g]  = 4'd0;
      local_amount[g] = 2'd0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        local_index[g]  = local_index[g] | ({4{local_pick[g][j]}} & 4'(j));
        local_amount[g] = local_amount[g] | ({2{local_pick[g][j]}} & pending[g * GROUP_SIZE + j]);
      end
    end
  end

  // Pick the group
  assign group_win   = (|group_upper) ? GROUPS'(first_one(GROUP_SIZE'(group_upper)))
                                      : GROUPS'(first_one(GROUP_SIZE'(group_ready)));
  assign any_ready   = |group_ready;
  assign take_accept = ~take_valid | flush_read;

  // Flushes wait for the sweep so that no flush write lands on a word
  // the sweep has yet to clear. The hold is applied to the grant, not
  // to each bin, to keep the sweep flag off the selection path.
  assign take_enable = take_accept & ~sweep_active;

  always_comb begin
    grant_bin    = 7'd0;
    grant_amount = 2'd0;
    grant_pick   = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_grant[g] = take_enable & group_win[g];
      grant_bin      = grant_bin | ({7{group_win[g]}} & {3'(g), local_index[g]});
      grant_amount   = grant_amount | ({2{group_win[g]}} & local_amount[g]);
      grant_pick     = grant_pick | ({GROUP_SIZE{group_win[g]}} & local_pick[g]);
      for (int j = 0; j < GROUP_SIZE; j++) begin
        grant[g * GROUP_SIZE + j] = group_grant[g] & local_pick[g][j];
      end
    end
  end

  // Masks of the next grant: bins of a group and groups after it
  always_comb begin
    for (int j = 0; j < GROUP_SIZE; j++) begin
      above_next[j] = |(grant_pick & ((GROUP_SIZE'(1) << j) - GROUP_SIZE'(1)));
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_after_next[g] = |(group_win & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
  end

  // A wipe leaves the last grant at bin 127, so the search restarts at bin 0
  always_ff @(posedge clk) begin
    if (wipe) begin
      take_valid        <= 1'b0;
      above_last_upper  <= '0;
      last_group        <= GROUPS'(1) << (GROUPS - 1);
      group_after_upper <= '0;
    end else if (take_accept) begin
      take_valid <= any_ready & ~sweep_active;
      if (any_ready && !sweep_active) begin
        above_last_upper  <= above_next[GROUP_SIZE-1:1];
        last_group        <= group_win;
        group_after_upper <= group_after_next[GROUPS-1:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_accept) begin
      take_bin    <= grant_bin;
      take_amount <= grant_amount;
    end
  end

  // ----------------------------------------------------------------
  // SRAM port
  // ----------------------------------------------------------------

  logic        request_valid;
  logic [6:0]  request_bin;

  logic        fetch_valid;
  logic [6:0]  fetch_bin;
  logic [1:0]  fetch_amount;
  logic        capture_valid;
  logic [6:0]  capture_bin;
  logic [1:0]  capture_amount;

  logic [1:0]                write_valid;
  logic [1:0][6:0]           write_bin;
  logic [1:0][1:0]           write_amount;
  logic [1:0][HIGH_BITS-1:0] write_high;
  logic [HIGH_BITS-1:0]      write_sum;

  logic [2:0]  in_flight;
  logic        room;
  logic        sweep_write;
  logic [6:0]  sweep_bin;

  logic                 ram_ce;
  logic                 ram_we;
  logic [6:0]           ram_addr;
  logic [63:0]          ram_wdata;
  logic [63:0]          ram_rdata;
  logic                 read_issued;
  logic [HIGH_BITS-1:0] ram_high;

  // Two flushes in flight keep reads and writes alternating on the port
  assign in_flight = 3'(fetch_valid) + 3'(capture_valid) + 3'(write_valid[0]) + 3'(write_valid[1]);
  assign room      = (in_flight < 3'd2);

  // Readback first, then flush read, flush write, sweep
  assign flush_read  = ~request_valid & take_valid & room;
  assign flush_write = ~request_valid & ~flush_read & write_valid[0];
  assign sweep_write = ~request_valid & ~flush_read & ~flush_write & sweep_active;

  assign write_bin_head = write_bin[0];

  always_comb begin
    ram_ce    = request_valid | flush_read | flush_write | sweep_write;
    ram_we    = flush_write | sweep_write;
    ram_wdata = flush_write ? {write_high[0], 8'd0} : 64'd0;
    if (request_valid) begin
      ram_addr = request_bin;
    end else if (flush_read) begin
      ram_addr = take_bin;
    end else if (flush_write) begin
      ram_addr = write_bin[0];
    end else begin
      ram_addr = sweep_bin;
    end
  end

  cfr_hist_ram u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Clear sweep
  always_ff @(posedge clk) begin
    if (wipe) begin
      sweep_active <= 1'b1;
      sweep_bin    <= 7'd0;
    end else if (sweep_write) begin
      sweep_bin <= sweep_bin + 7'd1;
      if (sweep_bin == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Flush pipeline
  // ----------------------------------------------------------------

  logic data_enable;
  logic data_clock;
  logic write_push;
  logic write_pop;

  assign write_push = capture_valid;
  assign write_pop  = flush_write;
  assign write_sum  = ram_high + HIGH_BITS'(capture_amount);

  always_ff @(posedge clk) begin
    if (wipe) begin
      fetch_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      fetch_valid   <= flush_read;
      capture_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ram_ce & ~ram_we;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bin      <= take_bin;
    fetch_amount   <= take_amount;
    capture_bin    <= fetch_bin;
    capture_amount <= fetch_amount;
  end

  // Write queue, two entries, head at 0
  always_ff @(posedge clk) begin
    if (wipe) begin
      write_valid <= 2'b00;
    end else if (write_pop) begin
      write_valid[0] <= write_valid[1] | write_push;
      write_valid[1] <= write_valid[1] & write_push;
    end else if (write_push) begin
      write_valid[0] <= 1'b1;
      write_valid[1] <= write_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop) begin
      if (write_valid[1]) begin
        write_bin[0]    <= write_bin[1];
        write_amount[0] <= write_amount[1];
      end else begin
        write_bin[0]    <= capture_bin;
        write_amount[0] <= capture_amount;
      end
      write_bin[1]    <= capture_bin;
      write_amount[1] <= capture_amount;
    end else if (write_push) begin
      if (write_valid[0]) begin
        write_bin[1]    <= capture_bin;
        write_amount[1] <= capture_amount;
      end else begin
        write_bin[0]    <= capture_bin;
        write_amount[0] <= capture_amount;
      end
    end
  end

  // Wide data on its own gate, the low byte of every word is zero
  assign data_enable = read_issued | write_push | write_pop | rst;

  cfr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (read_issued) begin
      ram_high <= ram_rdata[63:8];
    end
  end

  always_ff @(posedge data_clock) begin
    if (write_pop) begin
      if (write_valid[1]) begin
        write_high[0] <= write_high[1];
      end else begin
        write_high[0] <= write_sum;
      end
      write_high[1] <= write_sum;
    end else if (write_push) begin
      if (write_valid[0]) begin
        write_high[1] <= write_sum;
      end else begin
        write_high[0] <= write_sum;
      end
    end
  end

  // ----------------------------------------------------------------
  // Readback
  // ----------------------------------------------------------------

  logic       lookup_valid;
  logic [7:0] lookup_low;
  logic [2:0] lookup_extra;
  logic       lookup_unswept;
  logic [1:0] forward;

  logic                 result_valid;
  logic [7:0]           result_low;
  logic [2:0]           result_extra;
  logic                 result_unswept;
  logic [HIGH_BITS-1:0] result_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      request_bin <= read_bin;
    end
  end

  // Busy flags keep at most one flush entry per bin, so a plain OR forwards it
  always_comb begin
    forward = 2'd0;
    if (take_valid & (take_bin == request_bin)) begin
      forward = forward | take_amount;
    end
    if (fetch_valid & (fetch_bin == request_bin)) begin
      forward = forward | fetch_amount;
    end
    if (capture_valid & (capture_bin == request_bin)) begin
      forward = forward | capture_amount;
    end
    for (int q = 0; q < 2; q++) begin
      if (write_valid[q] & (write_bin[q] == request_bin)) begin
        forward = forward | write_amount[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
      result_valid <= lookup_valid;
      read_valid   <= result_valid;
    end
  end

  // Snapshot of the clock in which the SRAM samples the readback address
  always_ff @(posedge clk) begin
    if (request_valid) begin
      lookup_low     <= low_count[request_bin];
      lookup_extra   <= 3'(pending[request_bin]) + 3'(forward);
      lookup_unswept <= sweep_active & (request_bin >= sweep_bin);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      result_low     <= lookup_low;
      result_extra   <= lookup_extra;
      result_unswept <= lookup_unswept;
    end
  end

  assign result_high = result_unswept ? '0 : ram_high;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      read_data <= {result_high + HIGH_BITS'(result_extra), result_low};
    end else begin
      read_data <= 64'd0;
    end
  end

endmodule
