// ------------------------------------------------------------------
// cfr_reset_tree.sv : pin register and per-unit reset stages
// ------------------------------------------------------------------

module cfr_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst_branch0,
  output logic rst_branch1,
  output logic rst_config,
  output logic rst_threshold
);

  logic rst_pin_n;
  logic rst_stage2_n;

  // Shared stages
  always_ff @(posedge clk) begin
    rst_pin_n    <= rst_n;
    rst_stage2_n <= rst_pin_n;
  end

  // Unit stages
  always_ff @(posedge clk) begin
    rst_branch0   <= ~rst_stage2_n;
    rst_branch1   <= ~rst_stage2_n;
    rst_config    <= ~rst_stage2_n;
    rst_threshold <= ~rst_stage2_n;
  end

endmodule
