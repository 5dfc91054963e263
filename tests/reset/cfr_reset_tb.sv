// ------------------------------------------------------------------
// cfr_reset_tb.sv : four-state reset testbench of the cfr macro
// ------------------------------------------------------------------

`timescale 1ns/1ps

module cfr_reset_tb;

  // ----------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------

  localparam real        PERIOD_NS      = 0.8138;
  localparam int         UNKNOWN_EDGES  = 2;
  localparam int         RESET_EDGES    = 6;
  localparam int         IGNORED_EDGES  = 4;
  localparam int         RESPONSE_DELAY = 4;
  localparam int         RESPONSE_SLACK = 20;
  localparam int         REG_WORDS      = 5;
  localparam int         HIST_WORDS     = 1 + 128 * 4;
  localparam int         LATENCY        = 53;
  localparam int         SAMPLES        = 16;
  localparam int         WATCHDOG_EDGES = 3000;
  localparam int         ERROR_PRINTS   = 20;
  localparam int         ENGINES        = 3;
  localparam logic [3:0] INSTANCE       = 4'd9;
  localparam logic [3:0] READ_REG       = 4'h3;
  localparam logic [3:0] READ_HIST      = 4'h4;

  localparam int FIRST_LOW = UNKNOWN_EDGES;
  localparam int FIRST_HIGH = FIRST_LOW + RESET_EDGES;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [3:0]  cfg_instance_id;
  logic        cfg_in_valid;
  logic [15:0] cfg_in_data;
  logic        cfg_out_valid;
  logic [15:0] cfg_out_data;
  logic        in_valid [2];
  logic [15:0] in_i     [2];
  logic [15:0] in_q     [2];
  logic        out_valid [2];
  logic [15:0] out_i     [2];
  logic [15:0] out_q     [2];

  cfr dut (
    .tx0_in_valid    (in_valid[0]),
    .tx0_in_i        (in_i[0]),
    .tx0_in_q        (in_q[0]),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_instance_id (cfg_instance_id),
    .tx1_in_valid    (in_valid[1]),
    .tx1_in_i        (in_i[1]),
    .tx1_in_q        (in_q[1]),
    .tx0_out_valid   (out_valid[0]),
    .tx0_out_i       (out_i[0]),
    .tx0_out_q       (out_q[0]),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .tx1_out_valid   (out_valid[1]),
    .tx1_out_i       (out_i[1]),
    .tx1_out_q       (out_q[1]),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------
  // Register map after reset
  // ----------------------------------------------------------------

  localparam int REGISTERS = 26;

  logic [7:0]  register_address [REGISTERS];
  logic [63:0] register_reset   [REGISTERS];

  task automatic fill_register_map();
    int index;
    logic [63:0] branch_reset [11];

    branch_reset = '{
      64'h0000_0000, 64'h0000_FFFF, 64'h0000_1000, 64'h0010_0000,
      64'hFFFE_0001, 64'h0000_FFFF, 64'h0,         64'h0,
      64'h0,         64'h0,         64'h0
    };
    index = 0;
    for (int branch = 0; branch < 2; branch++) begin
      for (int offset = 0; offset < 11; offset++) begin
        register_address[index] = 8'(16 * branch + offset);
        register_reset[index]   = branch_reset[offset];
        index++;
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      register_address[index] = 8'(8'h20 + offset);
      register_reset[index]   = 64'h0;
      index++;
    end
    register_reset[22] = 64'(INSTANCE) | 64'(ENGINES << 4);
  endtask

  // ----------------------------------------------------------------
  // Bookkeeping
  // ----------------------------------------------------------------

  int          errors;
  int          current_edge;
  int          response_first;
  int          response_words;
  logic [15:0] response [HIST_WORDS + 1];
  logic        response_open;
  logic        response_done;

  int          sent_edge [2][SAMPLES];
  logic [15:0] sent_i    [2][SAMPLES];
  logic [15:0] sent_q    [2][SAMPLES];
  int          sent      [2];
  int          received  [2];

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) $display("edge %0d: %s", current_edge, message);
  endtask

  // ----------------------------------------------------------------
  // Output checks, at the falling edge before each rising edge
  // ----------------------------------------------------------------

  task automatic check_outputs();
    if (current_edge <= FIRST_LOW) return;

    // Control outputs are 0 or 1 from the edge after the first low rst_n
    for (int branch = 0; branch < 2; branch++) begin
      if ($isunknown(out_valid[branch])) fail($sformatf("tx%0d_out_valid is %b", branch, out_valid[branch]));
    end
    if ($isunknown(cfg_out_valid)) fail($sformatf("cfg_out_valid is %b", cfg_out_valid));
    if (current_edge < FIRST_HIGH) begin
      if (out_valid[0] !== 1'b0 || out_valid[1] !== 1'b0 || cfg_out_valid !== 1'b0)
        fail("a valid output is high during reset");
      return;
    end

    // Sample lanes
    for (int branch = 0; branch < 2; branch++) begin
      if (out_valid[branch] !== 1'b1) continue;
      if ($isunknown({out_i[branch], out_q[branch]})) begin
        fail($sformatf("tx%0d_out data %h %h while valid", branch, out_i[branch], out_q[branch]));
      end
      if (received[branch] >= sent[branch]) begin
        fail($sformatf("tx%0d_out_valid with no sample sent", branch));
      end else begin
        int index = received[branch];
        if (current_edge != sent_edge[branch][index] + LATENCY + 1)
          fail($sformatf("tx%0d sample %0d left at edge %0d, sent at %0d", branch, index,
                         current_edge, sent_edge[branch][index]));
        if (out_i[branch] !== sent_i[branch][index] || out_q[branch] !== sent_q[branch][index])
          fail($sformatf("tx%0d sample %0d is %h %h, expected %h %h", branch, index, out_i[branch],
                         out_q[branch], sent_i[branch][index], sent_q[branch][index]));
      end
      received[branch]++;
    end

    // Configuration lane
    if (cfg_out_valid === 1'b0) begin
      if (cfg_out_data !== 16'h0) fail($sformatf("cfg_out_data is %h while cfg_out_valid is 0", cfg_out_data));
      if (response_open) begin
        response_open = 1'b0;
        response_done = 1'b1;
      end
    end else if (cfg_out_valid === 1'b1) begin
      if ($isunknown(cfg_out_data)) fail($sformatf("response word %0d is %h", response_words, cfg_out_data));
      if (!response_open) begin
        if (response_done) fail("a second response before the previous one was taken");
        response_open  = 1'b1;
        response_first = current_edge;
        response_words = 0;
      end
      if (response_words <= HIST_WORDS) response[response_words] = cfg_out_data;
      response_words++;
    end
  endtask

  task automatic next_edge();
    @(negedge clk);
    current_edge++;
    check_outputs();
  endtask

  // ----------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------

  // Sends a one-word request and waits for the response
  task automatic request(input logic [3:0] opcode, input logic [7:0] argument, input int words,
                         input string name);
    logic [15:0] header;
    int          accept_edge;
    int          waited;

    header        = {INSTANCE, opcode, argument};
    response_done = 1'b0;
    cfg_in_valid  = 1'b1;
    cfg_in_data   = header;
    next_edge();
    cfg_in_valid  = 1'b0;
    cfg_in_data   = 'x;
    accept_edge   = current_edge;

    waited = 0;
    while (!response_done && waited < words + RESPONSE_DELAY + RESPONSE_SLACK) begin
      next_edge();
      waited++;
    end
    if (!response_done) begin
      fail($sformatf("%s: no complete response", name));
      return;
    end

    if (response_first != accept_edge + RESPONSE_DELAY)
      fail($sformatf("%s: header at edge %0d, expected %0d", name, response_first,
                     accept_edge + RESPONSE_DELAY));
    if (response_words != words)
      fail($sformatf("%s: %0d words, expected %0d", name, response_words, words));
    if (response[0] !== header)
      fail($sformatf("%s: header %h, expected %h", name, response[0], header));
  endtask

  task automatic read_register(input int index);
    logic [63:0] value;
    string       name;

    name = $sformatf("READ_REG 0x%02h", register_address[index]);
    request(READ_REG, register_address[index], REG_WORDS, name);
    if (response_words != REG_WORDS) return;
    value = {response[1], response[2], response[3], response[4]};
    if (value !== register_reset[index])
      fail($sformatf("%s: %h, reset value %h", name, value, register_reset[index]));
  endtask

  task automatic read_histogram(input int branch);
    string name;
    int    nonzero;

    name = $sformatf("READ_HIST %0d", branch);
    request(READ_HIST, 8'(branch), HIST_WORDS, name);
    if (response_words != HIST_WORDS) return;
    nonzero = 0;
    for (int word = 1; word < HIST_WORDS; word++) begin
      if (response[word] !== 16'h0) begin
        if (nonzero == 0) fail($sformatf("%s: bin %0d word %0d is %h", name, (word - 1) / 4,
                                         (word - 1) % 4, response[word]));
        nonzero++;
      end
    end
    if (nonzero > 0) fail($sformatf("%s: %0d nonzero words", name, nonzero));
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    logic [31:0] lfsr;

    errors          = 0;
    current_edge    = 0;
    response_open   = 1'b0;
    response_done   = 1'b0;
    response_words  = 0;
    sent            = '{0, 0};
    received        = '{0, 0};
    fill_register_map();

    // Only the clock, the strap and scan_en are known at first
    clk             = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    cfg_instance_id = INSTANCE;
    rst_n           = 1'bx;
    cfg_in_valid    = 1'bx;
    cfg_in_data     = 'x;
    for (int branch = 0; branch < 2; branch++) begin
      in_valid[branch] = 1'bx;
      in_i[branch]     = 'x;
      in_q[branch]     = 'x;
    end

    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(real'(WATCHDOG_EDGES) * PERIOD_NS);
        $display("RESET FAIL: watchdog at edge %0d", current_edge);
        $finish;
      end
    join_none

    // Reset, then the ignored edges with cfg_in_valid low at the last
    while (current_edge < FIRST_LOW) next_edge();
    rst_n = 1'b0;
    while (current_edge < FIRST_HIGH) next_edge();
    rst_n = 1'b1;
    while (current_edge < FIRST_HIGH + IGNORED_EDGES - 1) next_edge();
    cfg_in_valid = 1'b0;
    next_edge();
    for (int branch = 0; branch < 2; branch++) in_valid[branch] = 1'b0;

    // Register map from the first accepted edge
    for (int index = 0; index < REGISTERS; index++) read_register(index);
    for (int branch = 0; branch < 2; branch++) read_histogram(branch);

    // Valid samples through both disabled branches
    lfsr = 32'h1D87_2B41;
    for (int index = 0; index < SAMPLES; index++) begin
      for (int branch = 0; branch < 2; branch++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        in_valid[branch]               = 1'b1;
        in_i[branch]                   = lfsr[15:0];
        in_q[branch]                   = lfsr[31:16];
        sent_edge[branch][sent[branch]] = current_edge;
        sent_i[branch][sent[branch]]    = in_i[branch];
        sent_q[branch][sent[branch]]    = in_q[branch];
        sent[branch]++;
      end
      next_edge();
    end
    for (int branch = 0; branch < 2; branch++) begin
      in_valid[branch] = 1'b0;
      in_i[branch]     = 'x;
      in_q[branch]     = 'x;
    end
    repeat (LATENCY + 4) next_edge();
    for (int branch = 0; branch < 2; branch++) begin
      if (received[branch] != SAMPLES)
        fail($sformatf("tx%0d: %0d of %0d samples left", branch, received[branch], SAMPLES));
    end

    if (errors == 0)
      $display("RESET PASS: %0d registers, 2 histograms, %0d samples per branch, %0d edges",
               REGISTERS, SAMPLES, current_edge);
    else
      $display("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
