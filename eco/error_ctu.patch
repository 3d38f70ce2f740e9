--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -51,6 +51,7 @@
   localparam logic [2:0] INDEX_ERROR     = 3'd4;
   localparam logic [2:0] INDEX_TU_COUNT  = 3'd5;
   localparam logic [2:0] INDEX_CTU_COUNT = 3'd6;
+  localparam logic [2:0] INDEX_ERROR_CTU = 3'd7;
 
   // SEQUENCE holds only its fields, packed
   function automatic logic [31:0] sequence_word(input logic [24:0] fields);
@@ -86,11 +87,13 @@
   logic [2:0]  read_error;
   logic [31:0] read_tu_count;
   logic [31:0] read_ctu_count;
+  logic [31:0] read_error_ctu;
 
   // core domain
   logic [2:0]  error;
   logic [31:0] tu_count;
   logic [31:0] ctu_count;
+  logic [31:0] error_ctu;
   logic        phase_seen;
 
   // write channel
@@ -100,7 +103,7 @@
   logic [31:0] write_merged;
 
   assign write_index  = aw_address[4:2];
-  assign write_mapped = aw_address[7:5] == 3'd0 && write_index != 3'd7;
+  assign write_mapped = aw_address[7:5] == 3'd0;
   assign write_fire   = cfg_rst_n & aw_held & w_held & ~s_axil_bvalid;
 
   always_comb begin
@@ -149,7 +152,7 @@
   logic [31:0] read_value;
 
   assign read_fire   = ar_held;
-  assign read_mapped = ar_address[7:5] == 3'd0 && ar_address[4:2] != 3'd7;
+  assign read_mapped = ar_address[7:5] == 3'd0;
 
   always_comb begin
     case (ar_address[4:2])
@@ -160,7 +163,7 @@
       INDEX_ERROR:     read_value = {29'd0, read_error};
       INDEX_TU_COUNT:  read_value = read_tu_count;
       INDEX_CTU_COUNT: read_value = read_ctu_count;
-      default:         read_value = 32'd0;
+      INDEX_ERROR_CTU: read_value = read_error_ctu;
     endcase
     if (!read_mapped)
       read_value = 32'd0;
@@ -181,6 +184,7 @@
     read_error     <= rst_n ? error : 3'd0;
     read_tu_count  <= rst_n ? tu_count : 32'd0;
     read_ctu_count <= rst_n ? ctu_count : 32'd0;
+    read_error_ctu <= rst_n ? error_ctu : 32'd0;
 
     if (!cfg_rst_n) begin
       ar_held        <= 1'b0;
@@ -218,10 +222,17 @@
       error        <= 3'd0;
       tu_count     <= 32'd0;
       ctu_count    <= 32'd0;
+      error_ctu    <= 32'd0;
       tu_low_full  <= 1'b0;
       ctu_low_full <= 1'b0;
     end else begin
       error <= (error & ~error_clear) | error_set;
+
+      // the first error since ERROR was clear takes the CTU number, which a CTU record
+      // raises only after this edge, so a block that it closes counts to the CTU before
+      if (error_set != 3'd0 && (error & ~error_clear) == 3'd0)
+        error_ctu <= ctu_count;
+
       if (tu_done) begin
         tu_count[15:0]  <= tu_count[15:0] + 16'd1;
         tu_count[31:16] <= tu_count[31:16] + 16'(tu_low_full);
