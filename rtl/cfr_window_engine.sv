// ------------------------------------------------------------------
// cfr_window_engine.sv : one window engine with its tap memory
// ------------------------------------------------------------------

module cfr_window_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        claim,
  input  logic [15:0] claim_depth,
  input  logic        claim_shape,
  input  logic        win_write,
  input  logic [5:0]  win_addr,
  input  logic [27:0] win_data,
  output logic        free,
  output logic        active,
  output logic        tap_valid,
  output logic [15:0] tap_gain
);

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------

  // active covers the 64 reads and tap_valid the last four clocks of
  // the gain pipeline, so together they span every stage of a window.
  logic gated_clk;

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | claim | active | tap_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------
  // Tap counter
  // ----------------------------------------------------------------

  logic [5:0]  address;
  logic [5:0]  address_next;
  logic        active_next;
  logic [15:0] depth_claimed;
  logic        shape_claimed;

  // The counter wraps to 0 after tap 63, so it already holds tap 0
  // when a claim arrives.
  assign address_next = address + {5'd0, active};
  assign active_next  = claim | (active & (address != 6'd63));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      address <= 6'd0;
      active  <= 1'b0;
      free    <= 1'b1;
    end else begin
      address <= address_next;
      active  <= active_next;
      free    <= ~active_next | (address_next == 6'd63);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (claim) begin
      depth_claimed <= claim_depth;
      shape_claimed <= claim_shape;
    end
  end

  // ----------------------------------------------------------------
  // Tap memory
  // ----------------------------------------------------------------

  // Writes arrive only while every engine of the branch is idle.
  logic [27:0] read_data;

  cfr_window_ram u_ram (
    .clk   (clk),
    .ce    (active | win_write),
    .we    (win_write),
    .addr  (win_write ? win_addr : address),
    .wdata (win_data),
    .rdata (read_data)
  );

  logic read_valid;
  logic read_first;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= active;
      read_first <= active & (address == 6'd0);
    end
  end

  // ----------------------------------------------------------------
  // Data register
  // ----------------------------------------------------------------

  // The depth and shape are copied at tap 0 and held for the whole
  // window, so a new claim at tap 63 cannot change a gain in flight.
  logic [27:0] word;
  logic        word_valid;
  logic [15:0] depth_word;
  logic        shape_word;

  always_ff @(posedge gated_clk) begin
    word <= read_data;
  end

  always_ff @(posedge gated_clk) begin
    if (read_first) begin
      depth_word <= depth_claimed;
      shape_word <= shape_claimed;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  // ----------------------------------------------------------------
  // Gain
  // ----------------------------------------------------------------

  logic [13:0] tap;
  logic [29:0] product;
  logic [16:0] product_shifted;
  logic        product_valid;

  assign tap     = shape_word ? word[27:14] : word[13:0];
  assign product = depth_word * tap;

  always_ff @(posedge gated_clk) begin
    product_shifted <= product[29:13];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      tap_valid     <= 1'b0;
    end else begin
      product_valid <= word_valid;
      tap_valid     <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (product_shifted > 17'd32768) begin
      tap_gain <= 16'd0;
    end else begin
      tap_gain <= 16'd32768 - product_shifted[15:0];
    end
  end

endmodule
