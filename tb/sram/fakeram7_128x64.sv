// ------------------------------------------------------------------
// fakeram7_128x64.sv : behavioural model of the 128x64 SRAM macro
// ------------------------------------------------------------------

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int PRELOAD_RECORDS = 16;

  logic [63:0] memory [128];

  // ----------------------------------------------------------------
  // Preload
  // ----------------------------------------------------------------

  // +hist_preload=FILE names records of edge, address and word. Each
  // word is written at the rising clock edge of that number, counted
  // from 0, so that a bench run can start a count close to a high bit.
  // Without the plusarg the model is a plain SRAM.
  string       preload_file;
  logic [63:0] preload [3 * PRELOAD_RECORDS];
  int          preload_count;
  longint      edge_count;

  initial begin
    preload_count = 0;
    edge_count    = 0;
    if ($value$plusargs("hist_preload=%s", preload_file)) begin
      foreach (preload[index])
        preload[index] = '1;
      $readmemh(preload_file, preload);
      while (preload_count < PRELOAD_RECORDS && preload[3 * preload_count] != '1)
        preload_count++;
      if (preload_count == 0)
        $fatal(1, "fakeram7_128x64: no preload record in %s", preload_file);
    end
  end

  // ----------------------------------------------------------------
  // Port
  // ----------------------------------------------------------------

  // A read during a write returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end

    for (int record = 0; record < preload_count; record++) begin
      if (preload[3 * record] == 64'(edge_count)) begin
        memory[preload[3 * record + 1][6:0]] <= preload[3 * record + 2];
      end
    end
    edge_count <= edge_count + 1;
  end

endmodule
