// ------------------------------------------------------------------
// cfr_delay_line.sv : stream and clip gain delay registers
// ------------------------------------------------------------------

module cfr_delay_line (
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       in_i,
  input  logic [15:0]       in_q,
  input  logic [3:0]        in_control,
  input  logic [15:0]       in_limit,
  output logic [15:0]       out_i,
  output logic [15:0]       out_q,
  output logic [48:1][3:0]  stage_control,
  output logic [15:0]       out_limit
);

  // Stream from stage 0 to stage 48
  localparam int STREAM_STAGES = 48;

  logic [STREAM_STAGES:1][31:0] stage_data;

  always_ff @(posedge clk) begin
    stage_data[1] <= {in_i, in_q};
    for (int s = 2; s <= STREAM_STAGES; s++) begin
      stage_data[s] <= stage_data[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_control <= '0;
    end else begin
      stage_control[1] <= in_control;
      for (int s = 2; s <= STREAM_STAGES; s++) begin
        stage_control[s] <= stage_control[s - 1];
      end
    end
  end

  assign out_i = stage_data[STREAM_STAGES][31:16];
  assign out_q = stage_data[STREAM_STAGES][15:0];

  // Clip gain from stage 11 to stage 48
  localparam int LIMIT_STAGES = 37;

  logic [LIMIT_STAGES:1][15:0] stage_limit;

  always_ff @(posedge clk) begin
    stage_limit[1] <= in_limit;
    for (int s = 2; s <= LIMIT_STAGES; s++) begin
      stage_limit[s] <= stage_limit[s - 1];
    end
  end

  assign out_limit = stage_limit[LIMIT_STAGES];

endmodule
