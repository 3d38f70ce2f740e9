diff --git a/rtl/coef_buffer.sv b/rtl/coef_buffer.sv
index 1f6fe91..54336da 100644
--- a/rtl/coef_buffer.sv
+++ b/rtl/coef_buffer.sv
@@ -3,6 +3,7 @@ module coef_buffer
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // coefficient writes
   input  logic        cbuf_write,
@@ -109,6 +110,7 @@ module coef_buffer
 
   sram_single_port_256x64 u_bank0 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (bank_write[0] | bank_read[0]),
     .write      (bank_write[0]),
     .address    (bank_write[0] ? cbuf_write_address : read_address),
@@ -118,6 +120,7 @@ module coef_buffer
 
   sram_single_port_256x64 u_bank1 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (bank_write[1] | bank_read[1]),
     .write      (bank_write[1]),
     .address    (bank_write[1] ? cbuf_write_address : read_address),
diff --git a/rtl/cross_component.sv b/rtl/cross_component.sv
index 9c55272..3ce424a 100644
--- a/rtl/cross_component.sv
+++ b/rtl/cross_component.sv
@@ -3,6 +3,7 @@ module cross_component
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // hand-over from transpose_buffer
   input  logic        row_valid,
@@ -120,6 +121,7 @@ module cross_component
 
   sram_single_port_256x64 u_luma0 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (bank_enable[0]),
     .write      (bank_write_select[0]),
     .address    (bank_address[0]),
@@ -129,6 +131,7 @@ module cross_component
 
   sram_single_port_256x64 u_luma1 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (bank_enable[1]),
     .write      (bank_write_select[1]),
     .address    (bank_address[1]),
diff --git a/rtl/kernite_rqt.sv b/rtl/kernite_rqt.sv
index 5d4acfe..1da87fb 100644
--- a/rtl/kernite_rqt.sv
+++ b/rtl/kernite_rqt.sv
@@ -257,6 +257,7 @@ module kernite_rqt
   coef_buffer u_coef_buffer (
     .clk                 (clk),
     .rst_n               (rst_n),
+    .scan_en             (scan_en),
     .cbuf_write          (cbuf_write),
     .cbuf_write_bank     (cbuf_write_bank),
     .cbuf_write_address  (cbuf_write_address),
@@ -306,6 +307,7 @@ module kernite_rqt
   transpose_buffer u_transpose_buffer (
     .clk              (clk),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .tu_issue         (tu_issue),
     .tu_desc          (tu_desc),
     .tu4_ok           (tu4_ok),
@@ -393,6 +395,7 @@ module kernite_rqt
   cross_component u_cross_component (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .row_valid    (row_valid),
     .tail_ready   (tail_ready),
     .row_x        (row_x),
diff --git a/rtl/sram_single_port_256x64.sv b/rtl/sram_single_port_256x64.sv
index 813ea7d..57ec62e 100644
--- a/rtl/sram_single_port_256x64.sv
+++ b/rtl/sram_single_port_256x64.sv
@@ -1,5 +1,6 @@
 module sram_single_port_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -9,9 +10,19 @@ module sram_single_port_256x64 (
 
   logic [63:0] macro_data;
   logic        read_pending;
+  logic        macro_clk;
+  logic        read_clk;
+
+  // the macro's clock rises only at the end of a cycle that accesses it (specification, Power)
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
 
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -19,11 +30,18 @@ module sram_single_port_256x64 (
     .rd_out  (macro_data)
   );
 
-  // read register
-  always_ff @(posedge clk) begin
+  // read register, clocked only when a read's word arrives
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_pending),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge clk)
     read_pending <= enable & ~write;
-    if (read_pending)
-      read_data <= macro_data;
-  end
+
+  always_ff @(posedge read_clk)
+    read_data <= macro_data;
 
 endmodule
diff --git a/rtl/sram_two_port_64x64.sv b/rtl/sram_two_port_64x64.sv
index 02b4013..8f080e3 100644
--- a/rtl/sram_two_port_64x64.sv
+++ b/rtl/sram_two_port_64x64.sv
@@ -1,5 +1,6 @@
 module sram_two_port_64x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -11,10 +12,29 @@ module sram_two_port_64x64 (
 
   logic [63:0] macro_data;
   logic        read_pending;
+  logic        macro_read_clk;
+  logic        macro_write_clk;
+  logic        read_clk;
+
+  // each of the macro's clocks rises only at the end of a cycle that accesses its port
+  // (specification, Power)
+  clock_gate u_macro_read_gate (
+    .clk         (clk),
+    .enable      (read),
+    .test_enable (scan_en),
+    .gated_clk   (macro_read_clk)
+  );
+
+  clock_gate u_macro_write_gate (
+    .clk         (clk),
+    .enable      (write),
+    .test_enable (scan_en),
+    .gated_clk   (macro_write_clk)
+  );
 
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (macro_read_clk),
+    .wclk      (macro_write_clk),
     .ren_in    (read),
     .raddr_in  (read_address),
     .rdata_out (macro_data),
@@ -24,11 +44,18 @@ module sram_two_port_64x64 (
     .wmask_in  (write_mask)
   );
 
-  // read register
-  always_ff @(posedge clk) begin
+  // read register, clocked only when a read's word arrives
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_pending),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge clk)
     read_pending <= read;
-    if (read_pending)
-      read_data <= macro_data;
-  end
+
+  always_ff @(posedge read_clk)
+    read_data <= macro_data;
 
 endmodule
diff --git a/rtl/transpose_buffer.sv b/rtl/transpose_buffer.sv
index 5e59154..a306141 100644
--- a/rtl/transpose_buffer.sv
+++ b/rtl/transpose_buffer.sv
@@ -3,6 +3,7 @@ module transpose_buffer
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // issued TUs, of which only the size is read
   input  logic        tu_issue,
@@ -208,6 +209,7 @@ module transpose_buffer
 
   sram_two_port_64x64 u_bank0 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read          (bank_read[0]),
     .read_address  (bank_read_address[0]),
     .read_data     (bank_data[0]),
@@ -219,6 +221,7 @@ module transpose_buffer
 
   sram_two_port_64x64 u_bank1 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read          (bank_read[1]),
     .read_address  (bank_read_address[1]),
     .read_data     (bank_data[1]),
@@ -230,6 +233,7 @@ module transpose_buffer
 
   sram_two_port_64x64 u_bank2 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read          (bank_read[2]),
     .read_address  (bank_read_address[2]),
     .read_data     (bank_data[2]),
@@ -241,6 +245,7 @@ module transpose_buffer
 
   sram_two_port_64x64 u_bank3 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read          (bank_read[3]),
     .read_address  (bank_read_address[3]),
     .read_data     (bank_data[3]),
