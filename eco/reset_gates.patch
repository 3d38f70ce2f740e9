diff --git a/rtl/kernite_rqt.sv b/rtl/kernite_rqt.sv
index 11161a9..ea6e11d 100644
--- a/rtl/kernite_rqt.sv
+++ b/rtl/kernite_rqt.sv
@@ -158,2 +158,15 @@ module kernite_rqt
 
+  // The four request readys are low at once while their port's reset is low, so that no transfer
+  // is taken at the clk or cfg_clk edge that first samples the reset low. Each is its unit's ready
+  // register ANDed with the reset port.
+  logic coef_ready_held;
+  logic awready_held;
+  logic wready_held;
+  logic arready_held;
+
+  assign coef_ready     = coef_ready_held & rst_n;
+  assign s_axil_awready = awready_held & cfg_rst_n;
+  assign s_axil_wready  = wready_held & cfg_rst_n;
+  assign s_axil_arready = arready_held & cfg_rst_n;
+
   input_stage u_input_stage (
@@ -162,3 +175,3 @@ module kernite_rqt
     .coef_valid         (coef_valid),
-    .coef_ready         (coef_ready),
+    .coef_ready         (coef_ready_held),
     .coef_kind          (coef_kind),
@@ -230,6 +243,6 @@ module kernite_rqt
     .s_axil_awvalid (s_axil_awvalid),
-    .s_axil_awready (s_axil_awready),
+    .s_axil_awready (awready_held),
     .s_axil_awaddr  (s_axil_awaddr),
     .s_axil_wvalid  (s_axil_wvalid),
-    .s_axil_wready  (s_axil_wready),
+    .s_axil_wready  (wready_held),
     .s_axil_wdata   (s_axil_wdata),
@@ -240,3 +253,3 @@ module kernite_rqt
     .s_axil_arvalid (s_axil_arvalid),
-    .s_axil_arready (s_axil_arready),
+    .s_axil_arready (arready_held),
     .s_axil_araddr  (s_axil_araddr),
