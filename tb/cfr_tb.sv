// ------------------------------------------------------------------
// cfr_tb.sv : self-checking testbench of the cfr macro
// ------------------------------------------------------------------

module cfr_tb;

  // ----------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------

  localparam int LATENCY         = 53;
  localparam int LATENCY_LIMIT   = 60;
  localparam int RESET_EDGES     = 6;
  localparam int IGNORED_EDGES   = 4;
  localparam int WATCHDOG_EDGES  = 2000;
  localparam int ERROR_PRINTS    = 20;

  localparam int MAX_EDGES       = 1 << 18;
  localparam int MAX_SAMPLES     = 1 << 18;
  localparam int MAX_WORDS       = 1 << 18;
  localparam int MAX_PACKETS     = 1 << 14;
  localparam int STIMULUS_FIELDS = 9;
  localparam int BIT_FIELDS [4]  = '{0, 1, 4, 7};

  localparam logic [31:0] EMPTY  = 32'hFFFF_FFFF;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic        tx0_in_valid;
  logic [15:0] tx0_in_i;
  logic [15:0] tx0_in_q;
  logic        tx1_in_valid;
  logic [15:0] tx1_in_i;
  logic [15:0] tx1_in_q;
  logic        cfg_in_valid;
  logic [15:0] cfg_in_data;
  logic [3:0]  cfg_instance_id;

  logic [15:0] scan_out;
  logic        tx0_out_valid;
  logic [15:0] tx0_out_i;
  logic [15:0] tx0_out_q;
  logic        tx1_out_valid;
  logic [15:0] tx1_out_i;
  logic [15:0] tx1_out_q;
  logic        cfg_out_valid;
  logic [15:0] cfg_out_data;

  cfr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .tx0_in_valid    (tx0_in_valid),
    .tx0_in_i        (tx0_in_i),
    .tx0_in_q        (tx0_in_q),
    .tx1_in_valid    (tx1_in_valid),
    .tx1_in_i        (tx1_in_i),
    .tx1_in_q        (tx1_in_q),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_instance_id (cfg_instance_id),
    .scan_out        (scan_out),
    .tx0_out_valid   (tx0_out_valid),
    .tx0_out_i       (tx0_out_i),
    .tx0_out_q       (tx0_out_q),
    .tx1_out_valid   (tx1_out_valid),
    .tx1_out_i       (tx1_out_i),
    .tx1_out_q       (tx1_out_q),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data)
  );

  // ----------------------------------------------------------------
  // Case tables
  // ----------------------------------------------------------------

  string       test_name;
  real         period_ns;
  int          errors;
  int          current_edge;

  logic [31:0] meta            [8];
  logic [31:0] stimulus        [STIMULUS_FIELDS * MAX_EDGES];
  logic [31:0] expected_tx0    [2 * MAX_SAMPLES];
  logic [31:0] expected_tx1    [2 * MAX_SAMPLES];
  logic [31:0] expected_cfg    [MAX_WORDS];
  logic [31:0] expected_packet [2 * MAX_PACKETS];

  int          stimulus_edges;
  int          expected_samples [2];
  int          expected_words;
  int          expected_packets;
  logic        workload;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR test=%s edge %0d: %s", test_name, current_edge, message);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR test=%s: later errors are counted but not printed", test_name);
  endfunction

  function automatic string case_path(input string file_name);
    string path;
    int    handle;
    path   = {"tests/cases/", test_name, "/", file_name};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    else
      $fclose(handle);
    return path;
  endfunction

  // Marker words at the last expected value and one past it show a file that is
  // shorter or longer than meta.hex states, because $readmemh ignores the end address.
  // A file with no values may hold one placeholder line, so its length is not checked.
  `define LOAD_TABLE(FILE, TABLE, WORDS, LIMIT) \
    if ((WORDS) < 0 || (WORDS) >= $size(TABLE)) \
      fail($sformatf("%s: %0d values do not fit the table", FILE, WORDS)); \
    else begin \
      if ((WORDS) > 0) TABLE[(WORDS) - 1] = EMPTY; \
      TABLE[WORDS] = EMPTY; \
      $readmemh(case_path(FILE), TABLE); \
      if ((WORDS) > 0 && (TABLE[(WORDS) - 1] === EMPTY || TABLE[WORDS] !== EMPTY)) \
        fail($sformatf("%s does not hold exactly %0d values", FILE, WORDS)); \
      else \
        for (int index = 0; index < (WORDS); index++) \
          if (TABLE[index] > (LIMIT)) begin \
            fail($sformatf("%s value %0d is %h, above %h", FILE, index, TABLE[index], LIMIT)); \
            break; \
          end \
    end

  task automatic load_case();
    int    words;
    int    handle;
    string preload_path;
    string preload_given;
    logic  preload_named;

    `LOAD_TABLE("meta.hex", meta, 7, 32'hFFFF_FFFE)
    if (errors > 0)
      return;
    stimulus_edges      = int'(meta[1]);
    expected_samples[0] = int'(meta[2]);
    expected_samples[1] = int'(meta[3]);
    expected_words      = int'(meta[4]);
    expected_packets    = int'(meta[5]);
    workload            = meta[6][0];
    cfg_instance_id     = meta[0][3:0];

    `LOAD_TABLE("stimulus.hex",           stimulus,        STIMULUS_FIELDS * stimulus_edges, 32'hFFFF)
    `LOAD_TABLE("expected_tx0.hex",       expected_tx0,    2 * expected_samples[0],          32'hFFFF)
    `LOAD_TABLE("expected_tx1.hex",       expected_tx1,    2 * expected_samples[1],          32'hFFFF)
    `LOAD_TABLE("expected_cfg.hex",       expected_cfg,    expected_words,                   32'hFFFF)
    `LOAD_TABLE("expected_cfg_edges.hex", expected_packet, 2 * expected_packets,             32'hFFFF_FFFE)
    `undef LOAD_TABLE

    // One-bit stimulus fields
    for (int line = 0; line < stimulus_edges && errors == 0; line++)
      foreach (BIT_FIELDS[field])
        if (stimulus[STIMULUS_FIELDS * line + BIT_FIELDS[field]] > 1) begin
          fail($sformatf("stimulus.hex line %0d field %0d is not 0 or 1", line, BIT_FIELDS[field]));
          break;
        end

    words = 0;
    for (int packet = 0; packet < expected_packets; packet++)
      words += int'(expected_packet[2 * packet + 1]);
    if (words != expected_words)
      fail($sformatf("packet lengths add up to %0d words, meta.hex gives %0d", words, expected_words));

    // The histogram SRAM model reads the preload file of its own plusarg, so the two must agree.
    preload_path  = {"tests/cases/", test_name, "/preload.hex"};
    preload_named = $value$plusargs("hist_preload=%s", preload_given);
    handle        = $fopen(preload_path, "r");
    if (handle != 0) begin
      $fclose(handle);
      if (!preload_named || preload_given != preload_path)
        fail($sformatf("this run needs +hist_preload=%s", preload_path));
    end else if (preload_named) begin
      fail($sformatf("+hist_preload=%s given, but the run has no %s", preload_given, preload_path));
    end
  endtask

  // ----------------------------------------------------------------
  // Stimulus and reset tracking
  // ----------------------------------------------------------------

  int   low_edges;
  int   ignored_left;
  logic reset_seen;
  logic judging;
  int   pending [2][$];

  task automatic drive_inputs(input int edge_number);
    int   base;
    logic accepted;

    base = STIMULUS_FIELDS * edge_number;
    if (edge_number < stimulus_edges) begin
      rst_n        = stimulus[base][0];
      tx0_in_valid = stimulus[base + 1][0];
      tx0_in_i     = stimulus[base + 2][15:0];
      tx0_in_q     = stimulus[base + 3][15:0];
      tx1_in_valid = stimulus[base + 4][0];
      tx1_in_i     = stimulus[base + 5][15:0];
      tx1_in_q     = stimulus[base + 6][15:0];
      cfg_in_valid = stimulus[base + 7][0];
      cfg_in_data  = stimulus[base + 8][15:0];
    end else begin
      rst_n        = 1'b1;
      tx0_in_valid = 1'b0;
      tx0_in_i     = '0;
      tx0_in_q     = '0;
      tx1_in_valid = 1'b0;
      tx1_in_i     = '0;
      tx1_in_q     = '0;
      cfg_in_valid = 1'b0;
      cfg_in_data  = '0;
    end

    // Reset window
    accepted = 1'b0;
    if (!rst_n) begin
      low_edges++;
      ignored_left = IGNORED_EDGES;
      reset_seen   = 1'b1;
      if (low_edges == RESET_EDGES)
        judging = 1'b1;
    end else begin
      low_edges = 0;
      if (ignored_left > 0)
        ignored_left--;
      else
        accepted = reset_seen;
    end

    // Accepted input samples
    if (accepted && tx0_in_valid)
      pending[0].push_back(edge_number);
    if (accepted && tx1_in_valid)
      pending[1].push_back(edge_number);
  endtask

  // ----------------------------------------------------------------
  // Sample checks
  // ----------------------------------------------------------------

  int sample_count [2];
  int latency_min;
  int latency_max;

  task automatic check_sample(input int branch, input logic valid, input logic [15:0] sample_i,
                              input logic [15:0] sample_q);
    int          index;
    int          latency;
    logic [31:0] want_i;
    logic [31:0] want_q;

    if (valid !== 1'b1)
      return;

    // Inputs older than the latency limit were lost at a reset and are dropped before pairing.
    while (pending[branch].size() > 0 && current_edge - 1 - pending[branch][0] > LATENCY_LIMIT)
      void'(pending[branch].pop_front());
    if (pending[branch].size() == 0) begin
      fail($sformatf("tx%0d output sample with no accepted input sample within %0d clocks",
                     branch, LATENCY_LIMIT));
    end else begin
      latency = current_edge - 1 - pending[branch].pop_front();
      if (latency != LATENCY)
        fail($sformatf("tx%0d latency %0d clocks, expected %0d", branch, latency, LATENCY));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end

    // Data
    index = sample_count[branch];
    sample_count[branch]++;
    if (index >= expected_samples[branch]) begin
      fail($sformatf("tx%0d extra sample %0d (%h %h), only %0d expected",
                     branch, index, sample_i, sample_q, expected_samples[branch]));
      return;
    end
    want_i = (branch == 0) ? expected_tx0[2 * index] : expected_tx1[2 * index];
    want_q = (branch == 0) ? expected_tx0[2 * index + 1] : expected_tx1[2 * index + 1];
    if (sample_i !== want_i[15:0] || sample_q !== want_q[15:0])
      fail($sformatf("tx%0d sample %0d is %h %h, expected %h %h",
                     branch, index, sample_i, sample_q, want_i[15:0], want_q[15:0]));
  endtask

  // ----------------------------------------------------------------
  // Response checks
  // ----------------------------------------------------------------

  int packet_index;
  int word_index;
  int words_left;
  int idle_edge;

  task automatic check_word();
    int length;

    length = int'(expected_packet[2 * packet_index - 1]);
    if (cfg_out_data !== expected_cfg[word_index][15:0])
      fail($sformatf("response %0d word %0d of %0d is %h, expected %h", packet_index - 1,
                     length - words_left, length, cfg_out_data, expected_cfg[word_index][15:0]));
    word_index++;
    words_left--;
    if (words_left == 0)
      idle_edge = current_edge + 1;
  endtask

  task automatic check_response();
    int start;
    int length;

    // Packet body
    if (words_left > 0) begin
      if (cfg_out_valid === 1'b1) begin
        check_word();
        return;
      end
      fail($sformatf("response %0d ended with %0d of its words missing", packet_index - 1, words_left));
      word_index += words_left;
      words_left  = 0;
    end

    start  = (packet_index < expected_packets) ? int'(expected_packet[2 * packet_index]) : -1;
    length = (packet_index < expected_packets) ? int'(expected_packet[2 * packet_index + 1]) : 0;

    // Responses are at least one edge apart, so valid right after a packet is an overrun.
    if (cfg_out_valid === 1'b1 && current_edge == idle_edge) begin
      fail($sformatf("response %0d runs past its %0d words", packet_index - 1,
                     int'(expected_packet[2 * packet_index - 1])));
      idle_edge++;
      return;
    end
    if (cfg_out_valid === 1'b1) begin
      if (packet_index >= expected_packets) begin
        fail($sformatf("unexpected response word %h after all %0d packets", cfg_out_data, expected_packets));
        return;
      end
      if (current_edge != start)
        fail($sformatf("response %0d header at edge %0d, expected at edge %0d", packet_index, current_edge, start));
      packet_index++;
      words_left = length;
      check_word();
      return;
    end

    // Idle lane
    if (cfg_out_data !== 16'h0000)
      fail($sformatf("cfg_out_data is %h while cfg_out_valid is low", cfg_out_data));
    if (current_edge == start) begin
      fail($sformatf("response %0d header missing, cfg_out_valid is %b", packet_index, cfg_out_valid));
      packet_index++;
      word_index += length;
    end
  endtask

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------

  longint delivered;
  longint window_before;
  longint window_through;
  int     window_first;
  int     window_last;

  task automatic check_outputs();
    if (!judging)
      return;

    if ($isunknown({tx0_out_valid, tx1_out_valid, cfg_out_valid}))
      fail($sformatf("unknown output valid: tx0 %b tx1 %b cfg %b", tx0_out_valid, tx1_out_valid, cfg_out_valid));

    check_sample(0, tx0_out_valid, tx0_out_i, tx0_out_q);
    check_sample(1, tx1_out_valid, tx1_out_i, tx1_out_q);
    check_response();

    // Throughput window
    if (tx0_out_valid === 1'b1 && tx1_out_valid === 1'b1) begin
      if (window_first < 0) begin
        window_first  = current_edge;
        window_before = delivered;
      end
      window_last    = current_edge;
      window_through = delivered + 2;
    end
    delivered += int'(tx0_out_valid === 1'b1) + int'(tx1_out_valid === 1'b1);
  endtask

  // ----------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------

  task automatic finish_run();
    real throughput;

    // Totals
    if (!judging)
      fail($sformatf("rst_n was never low for %0d edges, so no output was judged", RESET_EDGES));
    for (int branch = 0; branch < 2; branch++)
      if (sample_count[branch] != expected_samples[branch])
        fail($sformatf("tx%0d delivered %0d samples, expected %0d",
                       branch, sample_count[branch], expected_samples[branch]));
    if (packet_index != expected_packets || words_left != 0)
      fail($sformatf("%0d of %0d response packets seen, %0d words outstanding",
                     packet_index, expected_packets, words_left));

    // Figures
    if (latency_max < 0) begin
      fail("no output sample was seen, so the latency is not measured");
    end else begin
      $display("FIGURE latency_clocks %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latency varies from %0d to %0d clocks", latency_min, latency_max));
    end

    if (workload) begin
      if (window_first < 0) begin
        fail("the branches never delivered together, so the throughput is not measured");
      end else begin
        throughput = real'(window_through - window_before) / (real'(window_last - window_first + 1) * period_ns);
        $display("FIGURE throughput_gsps %0.4f", throughput);
      end
    end

    $display("test=%s edges=%0d tx0=%0d tx1=%0d packets=%0d errors=%0d", test_name, current_edge,
             sample_count[0], sample_count[1], packet_index, errors);
    if (errors > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    errors          = 0;
    current_edge    = 0;
    low_edges       = 0;
    ignored_left    = IGNORED_EDGES;
    reset_seen      = 1'b0;
    judging         = 1'b0;
    sample_count    = '{0, 0};
    latency_min     = LATENCY_LIMIT + 1;
    latency_max     = -1;
    packet_index    = 0;
    word_index      = 0;
    words_left      = 0;
    idle_edge       = -1;
    delivered       = 0;
    window_before   = 0;
    window_through  = 0;
    window_first    = -1;
    window_last     = -1;
    clk             = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    cfg_instance_id = '0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=<run> given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no +period_ns=<period> given, 0.8138 is used");
      period_ns = 0.8138;
    end

    load_case();
    if (errors > 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    // Clock and watchdog
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(real'(stimulus_edges + WATCHDOG_EDGES) * period_ns);
        fail($sformatf("watchdog: no verdict %0d edges after the stimulus", WATCHDOG_EDGES));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Inputs change on the falling edge, where outputs are also sampled. The outputs
    // are judged up to edge stimulus_edges, the one after the last stimulus line.
    for (current_edge = 0; current_edge <= stimulus_edges; current_edge++) begin
      check_outputs();
      drive_inputs(current_edge);
      @(negedge clk);
    end

    finish_run();
  end

endmodule
