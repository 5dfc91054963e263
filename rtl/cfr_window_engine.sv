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
  // Tap register
  // ----------------------------------------------------------------

  // The depth and shape are copied at tap 0 and held for the whole
  // window, so a new claim at tap 63 cannot change a gain in flight.
  // The shape picks the tap half as the word leaves the memory, so
  // the select stays out of the multiplier stage.
  logic        shape_next;
  logic [13:0] tap;
  logic        tap_loaded;
  logic [15:0] depth_word;
  logic        shape_word;

  assign shape_next = read_first ? shape_claimed : shape_word;

  always_ff @(posedge gated_clk) begin
    tap <= shape_next ? read_data[27:14] : read_data[13:0];
  end

  always_ff @(posedge gated_clk) begin
    if (read_first) begin
      depth_word <= depth_claimed;
      shape_word <= shape_claimed;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tap_loaded <= 1'b0;
    end else begin
      tap_loaded <= read_valid;
    end
  end

  // ----------------------------------------------------------------
  // Gain
  // ----------------------------------------------------------------

  // depth × tap is kept as two 16 × 7 products. The low 7 bits of the
  // low product never reach the gain, so they are not stored.
  logic [22:0] product_high;
  logic [22:0] product_low;
  logic [15:0] product_low_upper;
  logic        product_valid;

  assign product_low = depth_word * tap[6:0];

  always_ff @(posedge gated_clk) begin
    product_high      <= depth_word * tap[13:7];
    product_low_upper <= product_low[22:7];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      tap_valid     <= 1'b0;
    end else begin
      product_valid <= tap_loaded;
      tap_valid     <= product_valid;
    end
  end

  // The gain is 32768 - (depth × tap) / 2^13, rounded down and
  // clamped at 0. With p = (depth × tap) / 2^7 it equals
  // (2^21 + 63 - p) / 2^6, so one subtraction gives both the gain
  // and the sign that clamps it.
  logic [24:0] remainder;

  assign remainder = 25'd2097215 - 25'(product_high) - 25'(product_low_upper);

  always_ff @(posedge gated_clk) begin
    if (remainder[24]) begin
      tap_gain <= 16'd0;
    end else begin
      tap_gain <= remainder[21:6];
    end
  end

endmodule
