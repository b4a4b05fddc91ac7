diff -ruN a/rtl/ime.sv b/rtl/ime.sv
--- a/rtl/ime.sv	2026-12-23 07:48:53.504332640 +0000
+++ b/rtl/ime.sv	2026-12-23 07:48:35.724128977 +0000
@@ -66,6 +66,7 @@
 
   // Settings
   logic                      enable;
+  logic                      header_qp;
   logic [5:0]                qp;
   logic [6:0]                width;
   logic [15:0]               threshold_flat;
@@ -146,6 +147,7 @@
     .s_axis_tvalid            (s_axis_tvalid),
     .s_axis_tready            (s_axis_tready),
     .enable                   (enable),
+    .header_qp                (header_qp),
     .qp                       (qp),
     .width                    (width),
     .threshold_flat           (threshold_flat),
@@ -307,6 +309,7 @@
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n_sync),
     .enable           (enable),
+    .header_qp        (header_qp),
     .qp               (qp),
     .width            (width),
     .threshold_flat   (threshold_flat),
diff -ruN a/rtl/ime_input.sv b/rtl/ime_input.sv
--- a/rtl/ime_input.sv	2026-12-23 07:48:53.504766353 +0000
+++ b/rtl/ime_input.sv	2026-12-23 07:48:35.726495324 +0000
@@ -14,6 +14,7 @@
   output logic                   s_axis_tready,
 
   input  logic                   enable,
+  input  logic                   header_qp,
   input  logic [5:0]             qp,
   input  logic [6:0]             width,
   input  logic [15:0]            threshold_flat,
@@ -105,11 +106,13 @@
   logic [6:0]     header_mb_x;
   logic [7:0]     header_mb_y;
   logic           header_coeff_valid;
+  logic [5:0]     header_qp_field;
 
   assign header_picture_start = beat_data[0];
   assign header_coeff_valid   = beat_data[1];
   assign header_mb_x          = beat_data[14:8];
   assign header_mb_y          = beat_data[23:16];
+  assign header_qp_field      = beat_data[29:24] > 6'd51 ? 6'd51 : beat_data[29:24];
 
   // A picture start loads the width before the position is compared
   assign working_width_next = header_picture_start ? width : working_width;
@@ -309,6 +312,7 @@
     header_record                       = '0;
     header_record.mb_x                  = header_mb_x;
     header_record.mb_y                  = header_mb_y;
+    header_record.qp                    = header_qp_field;
     header_record.picture_start         = header_picture_start;
     header_record.coeff_valid           = header_coeff_valid;
     header_record.left_available        = header_mb_x != 7'd0;
@@ -316,13 +320,21 @@
     header_record.above_right_available = header_mb_y != 8'd0 && header_mb_x + 7'd1 < working_width_next;
   end
 
+  // The header record is still held in the write register of coefficient
+  // macro 0 while the settings record is formed, so the header's QP needs no
+  // register of its own. Both paths are one compare or one select between
+  // registers (design review, E7).
+  mb_header_t held_header;
+
+  assign held_header = mb_header_t'(coefficient_write_data[0]);
+
   always_comb begin
     settings_record                 = '0;
     settings_record.bias            = bias;
     settings_record.threshold_flat  = threshold_flat;
     settings_record.threshold_diag  = threshold_diag;
     settings_record.default_modes   = default_modes;
-    settings_record.qp              = qp;
+    settings_record.qp              = header_qp ? held_header.qp : qp;
     settings_record.sequence_number = sequence_number;
   end
 
@@ -345,7 +357,9 @@
   end
 
   // Records sit above the coefficients, header at 129 + 2 slot and settings
-  // at 128 + 2 slot. The settings are sampled in the cycle after the header.
+  // at 128 + 2 slot. The settings are sampled in the cycle after the header
+  // record is written, at the end of the second cycle after the header
+  // beat's acceptance.
   always_ff @(posedge clk) begin
     if (header_taken && header_good) begin
       coefficient_write_address <= {5'b10000, receive_slot, 1'b1};
diff -ruN a/rtl/ime_pkg.sv b/rtl/ime_pkg.sv
--- a/rtl/ime_pkg.sv	2026-12-23 07:48:53.505095571 +0000
+++ b/rtl/ime_pkg.sv	2026-12-23 07:48:35.724326307 +0000
@@ -41,9 +41,11 @@
     logic [1:0]      spare;
   } mb_settings_t;
 
-  // Header fields, in coefficient macro 0
+  // Header fields, in coefficient macro 0. Version 2 carries the header
+  // beat's QP, limited to 51, to the settings record in the cycle after.
   typedef struct packed {
-    logic [11:0] spare;
+    logic [5:0]  spare;
+    logic [5:0]  qp;
     logic [6:0]  mb_x;
     logic [7:0]  mb_y;
     logic        picture_start;
diff -ruN a/rtl/ime_register_file.sv b/rtl/ime_register_file.sv
--- a/rtl/ime_register_file.sv	2026-12-23 07:48:53.505247255 +0000
+++ b/rtl/ime_register_file.sv	2026-12-23 07:48:35.722877510 +0000
@@ -1,6 +1,7 @@
 // ============================================================================
 // ime_register_file.sv
 // Core-domain registers and BIST start control
+// Version 2: CONTROL.HEADER_QP selects the header's QP for the snapshot
 // ============================================================================
 
 module ime_register_file #(
@@ -17,6 +18,7 @@
   output logic [31:0]       read_data,
 
   output logic              enable,
+  output logic              header_qp,
   output logic [5:0]        qp,
   output logic [6:0]        width,
   output logic [15:0]       threshold_flat,
@@ -55,7 +57,7 @@
   localparam logic [7:0] ADDRESS_BIAS_2         = 8'h0b;
   localparam logic [7:0] ADDRESS_SEQUENCE       = 8'h0c;
 
-  localparam logic [31:0] IDENTITY              = 32'h494d_4510 + 32'(LANES);
+  localparam logic [31:0] IDENTITY              = 32'h494d_4520 + 32'(LANES);
   localparam logic [5:0]  QP_RESET              = 6'd26;
   localparam logic [5:0]  QP_MAXIMUM            = 6'd51;
   localparam logic [6:0]  WIDTH_MAXIMUM         = 7'd120;
@@ -100,6 +102,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable          <= 1'b0;
+      header_qp       <= 1'b0;
       qp              <= QP_RESET;
       width           <= WIDTH_MAXIMUM;
       threshold_flat  <= THRESHOLD_RESET;
@@ -112,7 +115,10 @@
     end else begin
       if (write_access) begin
         case (held_address)
-          ADDRESS_CONTROL:        enable         <= held_data[0];
+          ADDRESS_CONTROL: begin
+            enable    <= held_data[0];
+            header_qp <= held_data[1];
+          end
           ADDRESS_QP:             qp             <= held_data[5:0] > QP_MAXIMUM ? QP_MAXIMUM : held_data[5:0];
           ADDRESS_WIDTH:          width          <= held_data[6:0] == 7'd0 || held_data[6:0] > WIDTH_MAXIMUM ? WIDTH_MAXIMUM : held_data[6:0];
           ADDRESS_THRESHOLD_FLAT: threshold_flat <= held_data[15:0];
@@ -202,7 +208,7 @@
   always_comb begin
     case (held_address)
       ADDRESS_ID:             read_value = IDENTITY;
-      ADDRESS_CONTROL:        read_value = {31'd0, enable};
+      ADDRESS_CONTROL:        read_value = {30'd0, header_qp, enable};
       ADDRESS_STATUS:         read_value = {29'd0, idle, refused_flag, framing_flag};
       ADDRESS_BIST:           read_value = {14'd0, bist_busy, done_flag, 4'd0, bist_fail_mask};
       ADDRESS_QP:             read_value = {26'd0, qp};
diff -ruN a/rtl/ime_registers.sv b/rtl/ime_registers.sv
--- a/rtl/ime_registers.sv	2026-12-23 07:48:53.505339588 +0000
+++ b/rtl/ime_registers.sv	2026-12-23 07:48:35.723351359 +0000
@@ -18,6 +18,7 @@
   input  logic              core_clk,
   input  logic              core_rst_n,
   output logic              enable,
+  output logic              header_qp,
   output logic [5:0]        qp,
   output logic [6:0]        width,
   output logic [15:0]       threshold_flat,
@@ -96,6 +97,7 @@
     .acknowledge      (acknowledge),
     .read_data        (read_data),
     .enable           (enable),
+    .header_qp        (header_qp),
     .qp               (qp),
     .width            (width),
     .threshold_flat   (threshold_flat),
