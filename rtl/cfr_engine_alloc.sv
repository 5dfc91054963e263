// ------------------------------------------------------------------
// cfr_engine_alloc.sv : window engine claim and peak counters
// ------------------------------------------------------------------

module cfr_engine_alloc
  import cfr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_peak,
  input  logic [ENGINES-1:0] engine_free,
  output logic [ENGINES-1:0] claim,
  output logic [31:0]        peaks,
  output logic [31:0]        peaks_missed
);

  // Lowest free engine
  logic lower_free;

  always_comb begin
    lower_free = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      claim[e]   = in_peak & engine_free[e] & ~lower_free;
      lower_free = lower_free | engine_free[e];
    end
  end

  // Counters
  logic found;
  logic missed;

  always_ff @(posedge clk) begin
    if (rst) begin
      found        <= 1'b0;
      missed       <= 1'b0;
      peaks        <= '0;
      peaks_missed <= '0;
    end else begin
      found        <= in_peak;
      missed       <= in_peak & ~(|engine_free);
      peaks        <= peaks + found;
      peaks_missed <= peaks_missed + missed;
    end
  end

endmodule
