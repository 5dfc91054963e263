diff -ru a/rtl/cfr.sv b/rtl/cfr.sv
--- a/rtl/cfr.sv
+++ b/rtl/cfr.sv
@@ -107,6 +107,13 @@
   logic [31:0] peaks_missed_1;
   logic [31:0] samples_clipped_0;
   logic [31:0] samples_clipped_1;
+  logic        clear_peaks_0;
+  logic        clear_peaks_1;
+  logic        clear_missed_0;
+  logic        clear_missed_1;
+  logic        clear_clipped_0;
+  logic        clear_clipped_1;
+  logic [1:0]  clear_base;
   logic        engines_idle_0;
   logic        engines_idle_1;
 
@@ -169,6 +176,10 @@
     .peaks             (peaks_0),
     .peaks_missed      (peaks_missed_0),
     .samples_clipped   (samples_clipped_0),
+    .clear_peaks       (clear_peaks_0),
+    .clear_missed      (clear_missed_0),
+    .clear_clipped     (clear_clipped_0),
+    .clear_base        (clear_base),
     .engines_idle      (engines_idle_0),
     .win_write         (win_write_0),
     .win_addr          (win_addr_0),
@@ -213,6 +224,10 @@
     .peaks             (peaks_1),
     .peaks_missed      (peaks_missed_1),
     .samples_clipped   (samples_clipped_1),
+    .clear_peaks       (clear_peaks_1),
+    .clear_missed      (clear_missed_1),
+    .clear_clipped     (clear_clipped_1),
+    .clear_base        (clear_base),
     .engines_idle      (engines_idle_1),
     .win_write         (win_write_1),
     .win_addr          (win_addr_1),
@@ -254,6 +269,9 @@
     .peaks_0           (peaks_0),
     .peaks_missed_0    (peaks_missed_0),
     .samples_clipped_0 (samples_clipped_0),
+    .clear_peaks_0     (clear_peaks_0),
+    .clear_missed_0    (clear_missed_0),
+    .clear_clipped_0   (clear_clipped_0),
     .engines_idle_0    (engines_idle_0),
     .win_write_0       (win_write_0),
     .win_addr_0        (win_addr_0),
@@ -279,6 +297,9 @@
     .peaks_1           (peaks_1),
     .peaks_missed_1    (peaks_missed_1),
     .samples_clipped_1 (samples_clipped_1),
+    .clear_peaks_1     (clear_peaks_1),
+    .clear_missed_1    (clear_missed_1),
+    .clear_clipped_1   (clear_clipped_1),
     .engines_idle_1    (engines_idle_1),
     .win_write_1       (win_write_1),
     .win_addr_1        (win_addr_1),
@@ -287,7 +308,8 @@
     .hist_read_1       (hist_read_1),
     .hist_bin_1        (hist_bin_1),
     .hist_data_valid_1 (hist_data_valid_1),
-    .hist_data_1       (hist_data_1)
+    .hist_data_1       (hist_data_1),
+    .clear_base        (clear_base)
   );
 
   // ----------------------------------------------------------------
diff -ru a/rtl/cfr_branch.sv b/rtl/cfr_branch.sv
--- a/rtl/cfr_branch.sv
+++ b/rtl/cfr_branch.sv
@@ -37,6 +37,10 @@
   output logic [31:0] peaks,
   output logic [31:0] peaks_missed,
   output logic [31:0] samples_clipped,
+  input  logic        clear_peaks,
+  input  logic        clear_missed,
+  input  logic        clear_clipped,
+  input  logic [1:0]  clear_base,
   output logic        engines_idle,
   input  logic        win_write,
   input  logic [5:0]  win_addr,
@@ -253,6 +257,9 @@
     .rst          (rst_local),
     .in_peak      (peak_stage[11]),
     .engine_free  (engine_free),
+    .clear_peaks  (clear_peaks),
+    .clear_missed (clear_missed),
+    .clear_base   (clear_base),
     .claim        (claim),
     .peaks        (peaks),
     .peaks_missed (peaks_missed)
@@ -320,6 +327,8 @@
     .in_valid        (stage_control[48][VALID]),
     .in_i            (i_s48),
     .in_q            (q_s48),
+    .clear_clipped   (clear_clipped),
+    .clear_base      (clear_base),
     .out_valid       (out_valid),
     .out_i           (out_i),
     .out_q           (out_q),
diff -ru a/rtl/cfr_config.sv b/rtl/cfr_config.sv
--- a/rtl/cfr_config.sv
+++ b/rtl/cfr_config.sv
@@ -34,6 +34,9 @@
   input  logic [31:0] peaks_0,
   input  logic [31:0] peaks_missed_0,
   input  logic [31:0] samples_clipped_0,
+  output logic        clear_peaks_0,
+  output logic        clear_missed_0,
+  output logic        clear_clipped_0,
   input  logic        engines_idle_0,
   output logic        win_write_0,
   output logic [5:0]  win_addr_0,
@@ -61,6 +64,9 @@
   input  logic [31:0] peaks_1,
   input  logic [31:0] peaks_missed_1,
   input  logic [31:0] samples_clipped_1,
+  output logic        clear_peaks_1,
+  output logic        clear_missed_1,
+  output logic        clear_clipped_1,
   input  logic        engines_idle_1,
   output logic        win_write_1,
   output logic [5:0]  win_addr_1,
@@ -69,7 +75,10 @@
   output logic        hist_read_1,
   output logic [6:0]  hist_bin_1,
   input  logic        hist_data_valid_1,
-  input  logic [63:0] hist_data_1
+  input  logic [63:0] hist_data_1,
+
+  // Read and clear, both branches
+  output logic [1:0]  clear_base
 );
 
   localparam logic [9:0] LAST_STEP_REG  = 10'd7;
@@ -150,6 +159,7 @@
       OP_READ_REG     : header_length = 2'd1;
       OP_READ_HIST    : header_length = 2'd1;
       OP_CLEAR_HIST   : header_length = 2'd1;
+      OP_READ_CLEAR   : header_length = 2'd1;
       default         : header_length = 2'd0;
     endcase
   end
@@ -199,8 +209,10 @@
       parse_argument      <= data_pin[7:0];
       request_blocked     <= response_busy;
       parse_address_error <= ((header_opcode == OP_WRITE_REG) & ~header_writable)
-                           | ((header_opcode == OP_READ_REG) & ~header_mapped);
+                           | ((header_opcode == OP_READ_REG) & ~header_mapped)
+                           | ((header_opcode == OP_READ_CLEAR) & ~header_mapped);
       parse_read          <= ((header_opcode == OP_READ_REG) & header_mapped)
+                           | ((header_opcode == OP_READ_CLEAR) & header_mapped)
                            | (header_opcode == OP_READ_HIST);
     end
     if (packet_word && parse_count == 2'd1) begin
@@ -272,6 +284,36 @@
   assign hist_clear_1 = op_clear_hist & parse_argument[0];
 
   // ----------------------------------------------------------------
+  // Read and clear
+  // ----------------------------------------------------------------
+
+  // A mapped address has bit 7 low, so bits 5:0 select the register.
+  // The clear acts one edge after the response value was taken, and
+  // the counters keep the events of those two edges by subtracting
+  // the value's two low bits, which the response register still holds.
+  logic       clear_request;
+  logic       clear_branch_0;
+  logic       clear_branch_1;
+  logic       clear_shared;
+  logic [2:0] count_clear;
+
+  assign clear_request  = read_start & (parse_opcode == OP_READ_CLEAR);
+  assign clear_branch_0 = clear_request & ~parse_argument[5] & ~address_branch;
+  assign clear_branch_1 = clear_request & ~parse_argument[5] & address_branch;
+  assign clear_shared   = clear_request & parse_argument[5];
+
+  assign clear_peaks_0   = clear_branch_0 & (address_offset == REG_PEAKS);
+  assign clear_missed_0  = clear_branch_0 & (address_offset == REG_PEAKS_MISSED);
+  assign clear_clipped_0 = clear_branch_0 & (address_offset == REG_SAMPLES_CLIPPED);
+  assign clear_peaks_1   = clear_branch_1 & (address_offset == REG_PEAKS);
+  assign clear_missed_1  = clear_branch_1 & (address_offset == REG_PEAKS_MISSED);
+  assign clear_clipped_1 = clear_branch_1 & (address_offset == REG_SAMPLES_CLIPPED);
+
+  assign count_clear[0] = clear_shared & (parse_argument[1:0] == REG_PACKET_ERRORS[1:0]);
+  assign count_clear[1] = clear_shared & (parse_argument[1:0] == REG_WINDOW_REJECTS[1:0]);
+  assign count_clear[2] = clear_shared & (parse_argument[1:0] == REG_READS_DROPPED[1:0]);
+
+  // ----------------------------------------------------------------
   // Amplitude square
   // ----------------------------------------------------------------
 
@@ -435,6 +477,11 @@
             count_high[c] <= count_high[c] + 16'd1;
           end
         end
+        if (count_clear[c]) begin
+          count_low[c]      <= 16'(2'(count_low[c] + 16'(count_event[c]) - 16'(clear_base)));
+          count_high[c]     <= 16'd0;
+          count_low_full[c] <= 1'b0;
+        end
       end
     end
   end
@@ -497,7 +544,7 @@
   end
 
   always_comb begin
-    registers_shared[REG_IDENT[1:0]]          = {24'd0, 4'(ENGINES), cfg_instance_id};
+    registers_shared[REG_IDENT[1:0]]          = {20'd0, REVISION, 4'(ENGINES), cfg_instance_id};
     registers_shared[REG_PACKET_ERRORS[1:0]]  = packet_errors;
     registers_shared[REG_WINDOW_REJECTS[1:0]] = window_rejects;
     registers_shared[REG_READS_DROPPED[1:0]]  = reads_dropped;
@@ -589,6 +636,8 @@
   assign hist_bin_0  = hist_bin_next;
   assign hist_bin_1  = hist_bin_next;
 
+  assign clear_base = response_shift[1:0];
+
   // Response words
   always_ff @(posedge clk) begin
     if (header_capture) begin
diff -ru a/rtl/cfr_engine_alloc.sv b/rtl/cfr_engine_alloc.sv
--- a/rtl/cfr_engine_alloc.sv
+++ b/rtl/cfr_engine_alloc.sv
@@ -9,6 +9,9 @@
   input  logic               rst,
   input  logic               in_peak,
   input  logic [ENGINES-1:0] engine_free,
+  input  logic               clear_peaks,
+  input  logic               clear_missed,
+  input  logic [1:0]         clear_base,
   output logic [ENGINES-1:0] claim,
   output logic [31:0]        peaks,
   output logic [31:0]        peaks_missed
@@ -40,6 +43,14 @@
       missed       <= in_peak & ~(|engine_free);
       peaks        <= peaks + found;
       peaks_missed <= peaks_missed + missed;
+      // Read and clear keeps the events of the two edges since the
+      // response value was taken
+      if (clear_peaks) begin
+        peaks <= {30'd0, peaks[1:0] + {1'b0, found} - clear_base};
+      end
+      if (clear_missed) begin
+        peaks_missed <= {30'd0, peaks_missed[1:0] + {1'b0, missed} - clear_base};
+      end
     end
   end
 
diff -ru a/rtl/cfr_gain_combine.sv b/rtl/cfr_gain_combine.sv
--- a/rtl/cfr_gain_combine.sv
+++ b/rtl/cfr_gain_combine.sv
@@ -15,6 +15,8 @@
   input  logic                      in_valid,
   input  logic signed [15:0]        in_i,
   input  logic signed [15:0]        in_q,
+  input  logic                      clear_clipped,
+  input  logic [1:0]                clear_base,
   output logic                      out_valid,
   output logic signed [15:0]        out_i,
   output logic signed [15:0]        out_q,
@@ -169,6 +171,11 @@
       valid_s52       <= valid_s51;
       out_valid       <= leave_s52;
       samples_clipped <= samples_clipped + clipped_s51;
+      // Read and clear keeps the events of the two edges since the
+      // response value was taken
+      if (clear_clipped) begin
+        samples_clipped <= {30'd0, samples_clipped[1:0] + {1'b0, clipped_s51} - clear_base};
+      end
     end
   end
 
diff -ru a/rtl/cfr_pkg.sv b/rtl/cfr_pkg.sv
--- a/rtl/cfr_pkg.sv
+++ b/rtl/cfr_pkg.sv
@@ -25,6 +25,10 @@
   localparam logic [3:0] OP_READ_REG     = 4'h3;
   localparam logic [3:0] OP_READ_HIST    = 4'h4;
   localparam logic [3:0] OP_CLEAR_HIST   = 4'h5;
+  localparam logic [3:0] OP_READ_CLEAR   = 4'h6;
+
+  // IDENT bits 11:8
+  localparam logic [3:0] REVISION = 4'd1;
 
   // Branch register offsets, branch b at 0x10 * b
   localparam logic [3:0] REG_CONTROL         = 4'h0;
