diff --git a/rtl/coef_buffer.sv b/rtl/coef_buffer.sv
index 1f6fe91..5f049b7 100644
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
@@ -125,6 +128,25 @@ module coef_buffer
     .read_data  (bank_data[1])
   );
 
+  // descriptors, held through reset
+  for (genvar bank = 0; bank < 2; bank++) begin : g_pending
+    logic pending_clk;
+
+    clock_gate u_pending_gate (
+      .clk         (clk),
+      .enable      (rst_n & tu_issue & (tu_desc.bank == 1'(bank))),
+      .test_enable (scan_en),
+      .gated_clk   (pending_clk)
+    );
+
+    tu_desc_t desc_entry;
+
+    always_ff @(posedge pending_clk)
+      desc_entry <= tu_desc;
+
+    assign pending_desc[bank] = desc_entry;
+  end
+
   // column sequencing
   always_ff @(posedge clk) begin
     bank_release <= 2'b00;
@@ -142,10 +164,8 @@ module coef_buffer
       if (cbuf_write)
         written[cbuf_write_bank][cbuf_write_address] <= 1'b1;
 
-      if (tu_issue) begin
-        pending[tu_desc.bank]      <= 1'b1;
-        pending_desc[tu_desc.bank] <= tu_desc;
-      end
+      if (tu_issue)
+        pending[tu_desc.bank] <= 1'b1;
 
       if (read_go) begin
         started <= 1'b1;
@@ -230,18 +250,50 @@ module coef_buffer
   always_ff @(posedge clk) begin
     if (!rst_n)
       fifo_count <= '0;
-    else begin
-      for (int i = 0; i < FIFO_DEPTH; i++) begin
+    else
+      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
+  end
+
+  // push and pop wait on the engine's ready and the writer's stall, too late for a gate, so
+  // each entry's gate opens on the registers that any write of it needs and the entry keeps
+  // its own conditions
+  logic [FIFO_DEPTH-1:0] fifo_active;
+
+  assign fifo_active[0] = read_stage2.valid | from_fifo;
+  assign fifo_active[1] = from_fifo;
+  assign fifo_active[2] = read_stage2.valid & fifo_count[1];
+
+  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
+    logic         fifo_clk;
+    column_quad_t behind;
+    column_quad_t fifo_entry;
+
+    if (entry < FIFO_DEPTH - 1) begin : g_shift
+      assign behind = fifo[entry + 1];
+    end else begin : g_last
+      assign behind = fifo[entry];
+    end
+
+    clock_gate u_fifo_gate (
+      .clk         (clk),
+      .enable      (fifo_active[entry]),
+      .test_enable (scan_en),
+      .gated_clk   (fifo_clk)
+    );
+
+    always_ff @(posedge fifo_clk) begin
+      if (rst_n) begin
         if (fifo_pop) begin
-          if (fifo_push && 2'(i) == fifo_count - 2'd1)
-            fifo[i] <= arriving;
-          else if (i < FIFO_DEPTH - 1)
-            fifo[i] <= fifo[i + 1];
-        end else if (fifo_push && 2'(i) == fifo_count)
-          fifo[i] <= arriving;
+          if (fifo_push && 2'(entry) == fifo_count - 2'd1)
+            fifo_entry <= arriving;
+          else
+            fifo_entry <= behind;
+        end else if (fifo_push && 2'(entry) == fifo_count)
+          fifo_entry <= arriving;
       end
-      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
     end
+
+    assign fifo[entry] = fifo_entry;
   end
 
   // checks
@@ -251,4 +303,31 @@ module coef_buffer
   assert property (@(posedge clk) disable iff (!rst_n) !(cbuf_write && pending[cbuf_write_bank]));
   assert property (@(posedge clk) disable iff (!rst_n) fifo_count <= 2'(FIFO_DEPTH));
 
+  // power intent
+  for (genvar bank = 0; bank < 2; bank++) begin : g_pending_intent
+    pending_clock_only_on_load:
+      assert property (@(posedge g_pending[bank].pending_clk)
+        (scan_en | !rst_n | (tu_issue & tu_desc.bank == 1'(bank))) !== 1'b0);
+  end
+
+  // fifo entries: the specification's supersets, and a clock edge at every load
+  logic [FIFO_DEPTH-1:0] fifo_superset;
+  logic [FIFO_DEPTH-1:0] fifo_load;
+
+  assign fifo_superset[0] = read_stage2.valid | fifo_count != 2'd0;
+  assign fifo_superset[1] = fifo_count != 2'd0;
+  assign fifo_superset[2] = read_stage2.valid & fifo_count >= 2'd2;
+
+  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_intent
+    assign fifo_load[entry] = (fifo_pop & ((fifo_push & 2'(entry) == fifo_count - 2'd1) | entry < FIFO_DEPTH - 1))
+                            | (!fifo_pop & fifo_push & 2'(entry) == fifo_count);
+
+    fifo_clock_within_superset:
+      assert property (@(posedge g_fifo[entry].fifo_clk) (scan_en | !rst_n | fifo_superset[entry]) !== 1'b0);
+
+    always @(posedge clk)
+      if (!scan_en && rst_n && fifo_load[entry])
+        fifo_clock_on_load: assert final (g_fifo[entry].fifo_clk);
+  end
+
 endmodule
diff --git a/rtl/cross_component.sv b/rtl/cross_component.sv
index 9c55272..73e7b7c 100644
--- a/rtl/cross_component.sv
+++ b/rtl/cross_component.sv
@@ -3,6 +3,7 @@ module cross_component
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // hand-over from transpose_buffer
   input  logic        row_valid,
@@ -98,9 +99,22 @@ module cross_component
 
   logic [63:0] luma_store [4];
 
-  always_ff @(posedge clk) begin
-    if (store_write)
-      luma_store[post_word] <= post_data;
+  for (genvar word = 0; word < 4; word++) begin : g_store
+    logic store_clk;
+
+    clock_gate u_store_gate (
+      .clk         (clk),
+      .enable      (store_write & (post_word == 2'(word))),
+      .test_enable (scan_en),
+      .gated_clk   (store_clk)
+    );
+
+    logic [63:0] store_entry;
+
+    always_ff @(posedge store_clk)
+      store_entry <= post_data;
+
+    assign luma_store[word] = store_entry;
   end
 
   // chroma reads, issued at the hand-over edge
@@ -120,6 +134,7 @@ module cross_component
 
   sram_single_port_256x64 u_luma0 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (bank_enable[0]),
     .write      (bank_write_select[0]),
     .address    (bank_address[0]),
@@ -129,6 +144,7 @@ module cross_component
 
   sram_single_port_256x64 u_luma1 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (bank_enable[1]),
     .write      (bank_write_select[1]),
     .address    (bank_address[1]),
@@ -215,4 +231,11 @@ module cross_component
   assign cross_last  = post_last;
   assign cross_desc  = post_desc;
 
+  // power intent
+  for (genvar word = 0; word < 4; word++) begin : g_store_intent
+    store_clock_only_on_load:
+      assert property (@(posedge g_store[word].store_clk)
+        (scan_en | !rst_n | (store_write & post_word == 2'(word))) !== 1'b0);
+  end
+
 endmodule
diff --git a/rtl/input_stage.sv b/rtl/input_stage.sv
index 9d81041..8086b13 100644
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -3,6 +3,7 @@ module input_stage
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // west port
   input  logic        coef_valid,
@@ -67,23 +68,40 @@ module input_stage
   logic        skid_last;
 
   logic        skid_valid_next;
+  logic        capture_clk;
+  logic        skid_clk;
+
+  clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (coef_ready),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  clock_gate u_skid_gate (
+    .clk         (clk),
+    .enable      (~skid_valid),
+    .test_enable (scan_en),
+    .gated_clk   (skid_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    capture_kind <= coef_kind;
+    capture_data <= coef_data;
+    capture_x    <= coef_x;
+    capture_y    <= coef_y;
+    capture_last <= coef_last;
+  end
 
-  always_ff @(posedge clk) begin
-    if (coef_ready) begin
-      capture_kind <= coef_kind;
-      capture_data <= coef_data;
-      capture_x    <= coef_x;
-      capture_y    <= coef_y;
-      capture_last <= coef_last;
-    end
-    if (!skid_valid) begin
-      skid_kind <= capture_kind;
-      skid_data <= capture_data;
-      skid_x    <= capture_x;
-      skid_y    <= capture_y;
-      skid_last <= capture_last;
-    end
+  always_ff @(posedge skid_clk) begin
+    skid_kind <= capture_kind;
+    skid_data <= capture_data;
+    skid_x    <= capture_x;
+    skid_y    <= capture_y;
+    skid_last <= capture_last;
+  end
 
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       capture_valid <= 1'b0;
       skid_valid    <= 1'b0;
@@ -161,12 +179,22 @@ module input_stage
   end
 
   // writes and issues
+  logic desc_clk;
+
+  clock_gate u_desc_gate (
+    .clk         (clk),
+    .enable      (issue),
+    .test_enable (scan_en),
+    .gated_clk   (desc_clk)
+  );
+
+  always_ff @(posedge desc_clk)
+    tu_desc <= issue_desc;
+
   always_ff @(posedge clk) begin
     cbuf_write_bank    <= quad_bank;
     cbuf_write_address <= {beat_x, beat_y};
     cbuf_write_data    <= beat_data;
-    if (issue)
-      tu_desc <= issue_desc;
 
     if (!rst_n) begin
       cbuf_write <= 1'b0;
@@ -179,4 +207,12 @@ module input_stage
 
   assign front_busy = capture_valid | skid_valid | block_open | cbuf_write | tu_issue;
 
+  // power intent
+  capture_clock_only_on_load:
+    assert property (@(posedge capture_clk) (scan_en | !rst_n | coef_ready) !== 1'b0);
+  skid_clock_only_on_load:
+    assert property (@(posedge skid_clk) (scan_en | !rst_n | !skid_valid) !== 1'b0);
+  desc_clock_only_on_load:
+    assert property (@(posedge desc_clk) (scan_en | !rst_n | issue) !== 1'b0);
+
 endmodule
diff --git a/rtl/kernite_rqt.sv b/rtl/kernite_rqt.sv
index 5d4acfe..bdd1e4d 100644
--- a/rtl/kernite_rqt.sv
+++ b/rtl/kernite_rqt.sv
@@ -159,6 +159,7 @@ module kernite_rqt
   input_stage u_input_stage (
     .clk                (clk),
     .rst_n              (rst_n),
+    .scan_en            (scan_en),
     .coef_valid         (coef_valid),
     .coef_ready         (coef_ready),
     .coef_kind          (coef_kind),
@@ -198,6 +199,7 @@ module kernite_rqt
   tree_walker u_tree_walker (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .cfg_sequence (cfg_sequence),
     .cfg_tools    (cfg_tools),
     .beat_valid   (beat_valid),
@@ -257,6 +259,7 @@ module kernite_rqt
   coef_buffer u_coef_buffer (
     .clk                 (clk),
     .rst_n               (rst_n),
+    .scan_en             (scan_en),
     .cbuf_write          (cbuf_write),
     .cbuf_write_bank     (cbuf_write_bank),
     .cbuf_write_address  (cbuf_write_address),
@@ -306,6 +309,7 @@ module kernite_rqt
   transpose_buffer u_transpose_buffer (
     .clk              (clk),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .tu_issue         (tu_issue),
     .tu_desc          (tu_desc),
     .tu4_ok           (tu4_ok),
@@ -369,6 +373,7 @@ module kernite_rqt
   post_process u_post_process (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .row_valid    (row_valid),
     .tail_ready   (tail_ready),
     .row_data     (row_data),
@@ -393,6 +398,7 @@ module kernite_rqt
   cross_component u_cross_component (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .row_valid    (row_valid),
     .tail_ready   (tail_ready),
     .row_x        (row_x),
@@ -422,6 +428,7 @@ module kernite_rqt
   output_stage u_output_stage (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .row_valid     (row_valid),
     .tail_ready    (tail_ready),
     .cross_valid   (cross_valid),
diff --git a/rtl/output_stage.sv b/rtl/output_stage.sv
index a312533..58fdf02 100644
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -3,6 +3,7 @@ module output_stage
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // hand-over from transpose_buffer
   input  logic        row_valid,
@@ -101,11 +102,44 @@ module output_stage
         skid_head <= skid_head + 2'd1;
       skid_count <= skid_count + 3'(push) - 3'(pop);
     end
+  end
+
+  // the free entry at skid_tail takes every beat, so res_ready reaches only the pointers
+  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
+    logic  skid_clk;
+    beat_t skid_entry;
+
+    clock_gate u_skid_gate (
+      .clk         (clk),
+      .enable      (cross_valid & (skid_tail == 2'(entry))),
+      .test_enable (scan_en),
+      .gated_clk   (skid_clk)
+    );
+
+    always_ff @(posedge skid_clk)
+      skid_entry <= incoming;
+
+    assign skid[entry] = skid_entry;
+  end
+
+  // load follows res_ready, too late for a gate. with res_valid low the register reloads a beat
+  // that changes only with cross_valid, so the gate opens on the two valid bits and load stays.
+  // a reset clears both bits while the data below still settles, so the gate also stays open
+  // during reset and for two edges after it.
+  logic [1:0] reset_history;
+  logic       output_clk;
 
-    // the free entry at skid_tail takes every beat, so res_ready reaches only the pointers
-    if (cross_valid)
-      skid[skid_tail] <= incoming;
+  always_ff @(posedge clk)
+    reset_history <= {reset_history[0], ~rst_n};
 
+  clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (res_valid | cross_valid | ~rst_n | (|reset_history)),
+    .test_enable (scan_en),
+    .gated_clk   (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
     if (load) begin
       res_data      <= outgoing.data;
       res_x         <= outgoing.x;
@@ -145,4 +179,25 @@ module output_stage
     end
   end
 
+  // power intent
+  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid_intent
+    skid_clock_only_on_load:
+      assert property (@(posedge g_skid[entry].skid_clk)
+        (scan_en | !rst_n | (cross_valid & skid_tail == 2'(entry))) !== 1'b0);
+  end
+
+  // output register: the specification's superset, reset_history being rst_n at the last two edges
+  output_clock_within_superset:
+    assert property (@(posedge output_clk) (scan_en | !rst_n | res_valid | cross_valid | (|reset_history)) !== 1'b0);
+
+  always @(posedge clk)
+    if (!scan_en && (!rst_n || res_valid || cross_valid || reset_history != 2'b00))
+      output_clock_on_superset: assert final (output_clk);
+
+  // reset_history against rst_n at the last two edges
+  reset_history_set:         assert property (@(posedge clk) !rst_n |=> reset_history[0]);
+  reset_history_clear:       assert property (@(posedge clk) rst_n |=> !reset_history[0]);
+  reset_history_older_set:   assert property (@(posedge clk) reset_history[0] |=> reset_history[1]);
+  reset_history_older_clear: assert property (@(posedge clk) !reset_history[0] |=> !reset_history[1]);
+
 endmodule
diff --git a/rtl/post_process.sv b/rtl/post_process.sv
index 8587baa..6e67a2c 100644
--- a/rtl/post_process.sv
+++ b/rtl/post_process.sv
@@ -3,6 +3,7 @@ module post_process
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // hand-over from transpose_buffer
   input  logic        row_valid,
@@ -51,21 +52,29 @@ module post_process
   logic        taken_first;
   logic        taken_last;
   tu_desc_t    taken_desc;
+  logic        taken_clk;
+
+  clock_gate u_taken_gate (
+    .clk         (clk),
+    .enable      (row_valid & tail_ready),
+    .test_enable (scan_en),
+    .gated_clk   (taken_clk)
+  );
 
   always_ff @(posedge clk) begin
     if (!rst_n)
       taken_valid <= 1'b0;
     else
       taken_valid <= row_valid & tail_ready;
+  end
 
-    if (row_valid & tail_ready) begin
-      taken_data  <= row_data;
-      taken_x     <= row_x;
-      taken_y     <= row_y;
-      taken_first <= row_first;
-      taken_last  <= row_last;
-      taken_desc  <= row_desc;
-    end
+  always_ff @(posedge taken_clk) begin
+    taken_data  <= row_data;
+    taken_x     <= row_x;
+    taken_y     <= row_y;
+    taken_first <= row_first;
+    taken_last  <= row_last;
+    taken_desc  <= row_desc;
   end
 
   // transform skip scaling
@@ -85,21 +94,29 @@ module post_process
   logic [63:0] scaled_data;
   logic        scaled_first;
   logic        scaled_last;
+  logic        scaled_clk;
+
+  clock_gate u_scaled_gate (
+    .clk         (clk),
+    .enable      (taken_valid),
+    .test_enable (scan_en),
+    .gated_clk   (scaled_clk)
+  );
 
   always_ff @(posedge clk) begin
     if (!rst_n)
       scaled_valid <= 1'b0;
     else
       scaled_valid <= taken_valid;
+  end
 
-    if (taken_valid) begin
-      scaled_data  <= scaled_value;
-      scaled_x     <= taken_x;
-      scaled_y     <= taken_y;
-      scaled_first <= taken_first;
-      scaled_last  <= taken_last;
-      scaled_desc  <= taken_desc;
-    end
+  always_ff @(posedge scaled_clk) begin
+    scaled_data  <= scaled_value;
+    scaled_x     <= taken_x;
+    scaled_y     <= taken_y;
+    scaled_first <= taken_first;
+    scaled_last  <= taken_last;
+    scaled_desc  <= taken_desc;
   end
 
   // rdpcm
@@ -132,28 +149,76 @@ module post_process
 
   assign rdpcm_value = horizontal ? row_sums : vertical ? column_sums : scaled_data;
 
-  always_ff @(posedge clk) begin
-    if (scaled_valid & horizontal)
-      row_carry <= row_sums[63:48];
-    if (scaled_valid & vertical)
-      column_sum[scaled_x[4:2]] <= column_sums;
+  logic carry_clk;
+
+  clock_gate u_carry_gate (
+    .clk         (clk),
+    .enable      (scaled_valid & horizontal),
+    .test_enable (scan_en),
+    .gated_clk   (carry_clk)
+  );
+
+  always_ff @(posedge carry_clk)
+    row_carry <= row_sums[63:48];
+
+  for (genvar quad = 0; quad < 8; quad++) begin : g_column
+    logic column_clk;
+
+    clock_gate u_column_gate (
+      .clk         (clk),
+      .enable      (scaled_valid & vertical & (scaled_x[4:2] == 3'(quad))),
+      .test_enable (scan_en),
+      .gated_clk   (column_clk)
+    );
+
+    logic [63:0] sum_entry;
+
+    always_ff @(posedge column_clk)
+      sum_entry <= column_sums;
+
+    assign column_sum[quad] = sum_entry;
   end
 
   // result
+  logic post_clk;
+
+  clock_gate u_post_gate (
+    .clk         (clk),
+    .enable      (scaled_valid),
+    .test_enable (scan_en),
+    .gated_clk   (post_clk)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       post_valid <= 1'b0;
     else
       post_valid <= scaled_valid;
+  end
 
-    if (scaled_valid) begin
-      post_data  <= rdpcm_value;
-      post_x     <= scaled_x;
-      post_y     <= scaled_y;
-      post_first <= scaled_first;
-      post_last  <= scaled_last;
-      post_desc  <= scaled_desc;
-    end
+  always_ff @(posedge post_clk) begin
+    post_data  <= rdpcm_value;
+    post_x     <= scaled_x;
+    post_y     <= scaled_y;
+    post_first <= scaled_first;
+    post_last  <= scaled_last;
+    post_desc  <= scaled_desc;
+  end
+
+  // power intent
+  taken_clock_only_on_load:
+    assert property (@(posedge taken_clk) (scan_en | !rst_n | (row_valid & tail_ready)) !== 1'b0);
+  scaled_clock_only_on_load:
+    assert property (@(posedge scaled_clk) (scan_en | !rst_n | taken_valid) !== 1'b0);
+  carry_clock_only_on_load:
+    assert property (@(posedge carry_clk) (scan_en | !rst_n | (scaled_valid & horizontal)) !== 1'b0);
+  post_clock_only_on_load:
+    assert property (@(posedge post_clk) (scan_en | !rst_n | scaled_valid) !== 1'b0);
+
+  for (genvar quad = 0; quad < 8; quad++) begin : g_column_intent
+    column_clock_only_on_load:
+      assert property (@(posedge g_column[quad].column_clk)
+        (scan_en | !rst_n | (scaled_valid & vertical & scaled_x[4:2] == 3'(quad))) !== 1'b0);
   end
 
 endmodule
diff --git a/rtl/sram_single_port_256x64.sv b/rtl/sram_single_port_256x64.sv
index 813ea7d..06d9526 100644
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
@@ -19,11 +30,29 @@ module sram_single_port_256x64 (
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
+
+  // power intent
+  always @(posedge clk)
+    if (!scan_en && enable)
+      macro_clock_on_access: assert final (macro_clk);
+
+  // an unknown enable before the first edge gives an unknown clock edge in four-state
+  // simulation, so only a rise in a cycle known to be idle fails
+  macro_clock_only_on_access: assert property (@(posedge macro_clk) (scan_en | enable) !== 1'b0);
+
+  read_clock_only_on_load: assert property (@(posedge read_clk) (scan_en | read_pending) !== 1'b0);
 
 endmodule
diff --git a/rtl/sram_two_port_64x64.sv b/rtl/sram_two_port_64x64.sv
index 02b4013..1fe6546 100644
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
@@ -24,11 +44,35 @@ module sram_two_port_64x64 (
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
+
+  always_ff @(posedge read_clk)
+    read_data <= macro_data;
+
+  // power intent
+  always @(posedge clk) begin
+    if (!scan_en && read)
+      macro_read_clock_on_access: assert final (macro_read_clk);
+    if (!scan_en && write)
+      macro_write_clock_on_access: assert final (macro_write_clk);
   end
 
+  // an unknown enable before the first edge gives an unknown clock edge in four-state
+  // simulation, so only a rise in a cycle known to be idle fails
+  macro_read_clock_only_on_access:
+    assert property (@(posedge macro_read_clk) (scan_en | read) !== 1'b0);
+  macro_write_clock_only_on_access:
+    assert property (@(posedge macro_write_clk) (scan_en | write) !== 1'b0);
+
+  read_clock_only_on_load: assert property (@(posedge read_clk) (scan_en | read_pending) !== 1'b0);
+
 endmodule
diff --git a/rtl/transpose_buffer.sv b/rtl/transpose_buffer.sv
index 5e59154..a019a00 100644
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
@@ -267,7 +272,18 @@ module transpose_buffer
       array_row[63:48] = column_out_data[15:0];
   end
 
-  always_ff @(posedge clk) begin
+  // the writer's stall compares line positions, too late for the gate, so the gate opens on
+  // any 4x4 column and the write keeps its own condition
+  logic square_clk;
+
+  clock_gate u_square_gate (
+    .clk         (clk),
+    .enable      (column_out_valid & write_small),
+    .test_enable (scan_en),
+    .gated_clk   (square_clk)
+  );
+
+  always_ff @(posedge square_clk) begin
     if (column_write && write_small)
       for (int j = 0; j < 4; j++) begin
         if (write_place)
@@ -342,18 +358,50 @@ module transpose_buffer
         shift:     5'd20 - {1'b0, pass_bit_depth}
       };
       read_stage2 <= read_stage1;
+      fifo_count  <= fifo_count + 3'(read_stage2.valid) - 3'(fifo_pop);
+    end
+  end
+
+  // a pop waits on the row engine's ready and the tail, too late for a gate, so each entry's
+  // gate opens on the registers that any write of it needs and the entry keeps its own conditions
+  logic [FIFO_DEPTH-1:0] fifo_active;
+
+  assign fifo_active[0] = read_stage2.valid | from_fifo;
+  assign fifo_active[1] = from_fifo;
+  assign fifo_active[2] = from_fifo;
+  assign fifo_active[3] = read_stage2.valid & (fifo_count >= 3'd3);
 
-      for (int i = 0; i < FIFO_DEPTH; i++) begin
+  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
+    logic      fifo_clk;
+    row_quad_t behind;
+    row_quad_t fifo_entry;
+
+    if (entry < FIFO_DEPTH - 1) begin : g_shift
+      assign behind = fifo[entry + 1];
+    end else begin : g_last
+      assign behind = fifo[entry];
+    end
+
+    clock_gate u_fifo_gate (
+      .clk         (clk),
+      .enable      (fifo_active[entry]),
+      .test_enable (scan_en),
+      .gated_clk   (fifo_clk)
+    );
+
+    always_ff @(posedge fifo_clk) begin
+      if (rst_n) begin
         if (fifo_pop) begin
-          if (read_stage2.valid && 3'(i) == fifo_count - 3'd1)
-            fifo[i] <= arriving;
-          else if (i < FIFO_DEPTH - 1)
-            fifo[i] <= fifo[i + 1];
-        end else if (read_stage2.valid && 3'(i) == fifo_count)
-          fifo[i] <= arriving;
+          if (read_stage2.valid && 3'(entry) == fifo_count - 3'd1)
+            fifo_entry <= arriving;
+          else
+            fifo_entry <= behind;
+        end else if (read_stage2.valid && 3'(entry) == fifo_count)
+          fifo_entry <= arriving;
       end
-      fifo_count <= fifo_count + 3'(read_stage2.valid) - 3'(fifo_pop);
     end
+
+    assign fifo[entry] = fifo_entry;
   end
 
   // queue, writer and row pass state
@@ -395,12 +443,30 @@ module transpose_buffer
       retire_desc_next = column_desc;
   end
 
-  always_ff @(posedge clk) begin
-    if (column_start) begin
-      queue_desc[push_ptr[2:0]]  <= column_desc;
-      queue_place[push_ptr[2:0]] <= start_place;
+  // queue entries
+  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_queue
+    logic queue_clk;
+
+    clock_gate u_queue_gate (
+      .clk         (clk),
+      .enable      (column_start & (push_ptr[2:0] == 3'(slot))),
+      .test_enable (scan_en),
+      .gated_clk   (queue_clk)
+    );
+
+    tu_desc_t desc_entry;
+    logic     place_entry;
+
+    always_ff @(posedge queue_clk) begin
+      desc_entry  <= column_desc;
+      place_entry <= start_place;
     end
 
+    assign queue_desc[slot]  = desc_entry;
+    assign queue_place[slot] = place_entry;
+  end
+
+  always_ff @(posedge clk) begin
     write_log2_size <= write_desc_next.log2_size;
     write_place     <= write_place_next;
     pass_log2_size  <= pass_desc_next.log2_size;
@@ -559,4 +625,39 @@ module transpose_buffer
     !row_out_valid || row_out_tag[7:5] == retire_ptr[2:0]);
   assert property (@(posedge clk) disable iff (!rst_n) !(column_start && !column_space));
 
+  // power intent
+  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_queue_intent
+    queue_clock_only_on_load:
+      assert property (@(posedge g_queue[slot].queue_clk)
+        (scan_en | !rst_n | (column_start & push_ptr[2:0] == 3'(slot))) !== 1'b0);
+  end
+
+  // 4x4 array and fifo entries: the specification's supersets, and a clock edge at every load
+  square_clock_within_superset:
+    assert property (@(posedge square_clk) (scan_en | !rst_n | (column_out_valid & write_small)) !== 1'b0);
+
+  always @(posedge clk)
+    if (!scan_en && rst_n && column_write && write_small)
+      square_clock_on_load: assert final (square_clk);
+
+  logic [FIFO_DEPTH-1:0] fifo_superset;
+  logic [FIFO_DEPTH-1:0] fifo_load;
+
+  assign fifo_superset[0] = read_stage2.valid | fifo_count != 3'd0;
+  assign fifo_superset[1] = fifo_count != 3'd0;
+  assign fifo_superset[2] = fifo_count != 3'd0;
+  assign fifo_superset[3] = read_stage2.valid & fifo_count >= 3'd3;
+
+  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_intent
+    assign fifo_load[entry] = (fifo_pop & ((read_stage2.valid & 3'(entry) == fifo_count - 3'd1) | entry < FIFO_DEPTH - 1))
+                            | (!fifo_pop & read_stage2.valid & 3'(entry) == fifo_count);
+
+    fifo_clock_within_superset:
+      assert property (@(posedge g_fifo[entry].fifo_clk) (scan_en | !rst_n | fifo_superset[entry]) !== 1'b0);
+
+    always @(posedge clk)
+      if (!scan_en && rst_n && fifo_load[entry])
+        fifo_clock_on_load: assert final (g_fifo[entry].fifo_clk);
+  end
+
 endmodule
diff --git a/rtl/tree_walker.sv b/rtl/tree_walker.sv
index 5535c8a..92fb75d 100644
--- a/rtl/tree_walker.sv
+++ b/rtl/tree_walker.sv
@@ -3,6 +3,7 @@ module tree_walker
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // configuration, sampled at each CTU record; the CTB size is not needed
   /* verilator lint_off UNUSEDSIGNAL */
@@ -510,39 +511,118 @@ module tree_walker
   end
 
   // records, taken without regard to reset since the walk state guards them
-  always_ff @(posedge clk) begin
-    if (take_ctu) begin
-      chroma_format    <= cfg_sequence[1:0];
-      bit_depth_luma   <= cfg_sequence[7:4];
-      bit_depth_chroma <= cfg_sequence[11:8];
-      min_tb_log2      <= cfg_sequence[18:16];
-      max_tb_log2      <= cfg_sequence[22:20];
-      depth_intra      <= cfg_sequence[26:24];
-      depth_inter      <= cfg_sequence[30:28];
-      implicit_rdpcm   <= cfg_tools[0];
-      explicit_rdpcm   <= cfg_tools[1];
-      rotation         <= cfg_tools[2];
-      cross_component  <= cfg_tools[3];
-      ctu_x            <= beat_data[15:0];
-      ctu_y            <= beat_data[31:16];
+  logic ctu_clk;
+  logic cu_clk;
+  logic leaf_clk;
+  logic open_clk;
+
+  clock_gate u_ctu_gate (
+    .clk         (clk),
+    .enable      (take_ctu),
+    .test_enable (scan_en),
+    .gated_clk   (ctu_clk)
+  );
+
+  clock_gate u_cu_gate (
+    .clk         (clk),
+    .enable      (take_cu),
+    .test_enable (scan_en),
+    .gated_clk   (cu_clk)
+  );
+
+  clock_gate u_leaf_gate (
+    .clk         (clk),
+    .enable      (take_node & ~node_split),
+    .test_enable (scan_en),
+    .gated_clk   (leaf_clk)
+  );
+
+  clock_gate u_open_gate (
+    .clk         (clk),
+    .enable      (take_block),
+    .test_enable (scan_en),
+    .gated_clk   (open_clk)
+  );
+
+  always_ff @(posedge ctu_clk) begin
+    chroma_format    <= cfg_sequence[1:0];
+    bit_depth_luma   <= cfg_sequence[7:4];
+    bit_depth_chroma <= cfg_sequence[11:8];
+    min_tb_log2      <= cfg_sequence[18:16];
+    max_tb_log2      <= cfg_sequence[22:20];
+    depth_intra      <= cfg_sequence[26:24];
+    depth_inter      <= cfg_sequence[30:28];
+    implicit_rdpcm   <= cfg_tools[0];
+    explicit_rdpcm   <= cfg_tools[1];
+    rotation         <= cfg_tools[2];
+    cross_component  <= cfg_tools[3];
+    ctu_x            <= beat_data[15:0];
+    ctu_y            <= beat_data[31:16];
+  end
+
+  always_ff @(posedge cu_clk) begin
+    cu_log2         <= 3'(beat_data[7:6]) + 3'd3;
+    cu_intra        <= beat_data[8];
+    cu_bypass       <= beat_data[12];
+    intra_split     <= beat_data[8] && beat_data[11:9] == 3'd3;
+    inter_split     <= !beat_data[8] && depth_inter == 3'd0 && beat_data[11:9] != 3'd0;
+    max_trafo_depth <= beat_data[8] ? {1'b0, depth_intra} + 4'(beat_data[11:9] == 3'd3)
+                                    : {1'b0, depth_inter};
+    for (int i = 0; i < 4; i++) begin
+      luma_mode[i]   <= beat_data[14 + 6 * i +: 6];
+      chroma_mode[i] <= beat_data[38 + 6 * i +: 6];
     end
+  end
+
+  always_ff @(posedge leaf_clk) begin
+    leaf_log2           <= node_log2;
+    leaf_chroma_log2    <= node_chroma_log2;
+    leaf_x              <= ctu_x + 16'(node_x);
+    leaf_y              <= ctu_y + 16'(node_y);
+    leaf_chroma_x       <= ctu_chroma_x + 16'(node_chroma_x);
+    leaf_chroma_y       <= ctu_chroma_y + 16'(node_chroma_y);
+    leaf_chroma_y_lower <= ctu_chroma_y + 16'(node_chroma_y_lower);
+    leaf_block          <= node_block;
+    node_more           <= advance_found;
+  end
+
+  // split nodes, one gate per depth
+  for (genvar level = 0; level < 4; level++) begin : g_level
+    logic level_clk;
+
+    clock_gate u_level_gate (
+      .clk         (clk),
+      .enable      (take_node & node_split & (node_depth[1:0] == 2'(level))),
+      .test_enable (scan_en),
+      .gated_clk   (level_clk)
+    );
+
+    logic [6:0] x_entry;
+    logic [6:0] y_entry;
+    logic [3:0] flags_entry;
+
+    always_ff @(posedge level_clk) begin
+      x_entry     <= node_x;
+      y_entry     <= node_y;
+      flags_entry <= node_flags;
+    end
+
+    assign level_x[level]     = x_entry;
+    assign level_y[level]     = y_entry;
+    assign level_flags[level] = flags_entry;
+  end
+
+  always_ff @(posedge open_clk) begin
+    open_log2 <= item_log2;
+    open_desc <= item_desc;
+  end
 
+  always_ff @(posedge clk) begin
     // chroma origin, a cycle after the CTU record and so before any leaf
     ctu_chroma_x <= (chroma_format == 2'd1 || chroma_format == 2'd2) ? {1'b0, ctu_x[15:1]} : ctu_x;
     ctu_chroma_y <= chroma_format == 2'd1 ? {1'b0, ctu_y[15:1]} : ctu_y;
 
     if (take_cu) begin
-      cu_log2         <= 3'(beat_data[7:6]) + 3'd3;
-      cu_intra        <= beat_data[8];
-      cu_bypass       <= beat_data[12];
-      intra_split     <= beat_data[8] && beat_data[11:9] == 3'd3;
-      inter_split     <= !beat_data[8] && depth_inter == 3'd0 && beat_data[11:9] != 3'd0;
-      max_trafo_depth <= beat_data[8] ? {1'b0, depth_intra} + 4'(beat_data[11:9] == 3'd3)
-                                      : {1'b0, depth_inter};
-      for (int i = 0; i < 4; i++) begin
-        luma_mode[i]   <= beat_data[14 + 6 * i +: 6];
-        chroma_mode[i] <= beat_data[38 + 6 * i +: 6];
-      end
       node_depth <= 3'd0;
       node_log2  <= 3'(beat_data[7:6]) + 3'd3;
       node_x     <= {1'b0, beat_data[2:0], 3'd0};
@@ -551,25 +631,13 @@ module tree_walker
 
     if (take_node) begin
       if (node_split) begin
-        level_x[2'(node_depth)]     <= node_x;
-        level_y[2'(node_depth)]     <= node_y;
-        level_flags[2'(node_depth)] <= node_flags;
         level_index[2'(node_depth)] <= 2'd0;
         node_depth                  <= node_depth + 3'd1;
         node_log2                   <= node_log2 - 3'd1;
       end else begin
-        leaf_log2           <= node_log2;
-        leaf_chroma_log2    <= node_chroma_log2;
-        leaf_x              <= ctu_x + 16'(node_x);
-        leaf_y              <= ctu_y + 16'(node_y);
-        leaf_chroma_x       <= ctu_chroma_x + 16'(node_chroma_x);
-        leaf_chroma_y       <= ctu_chroma_y + 16'(node_chroma_y);
-        leaf_chroma_y_lower <= ctu_chroma_y + 16'(node_chroma_y_lower);
-        items_left          <= node_items;
-        leaf_block          <= node_block;
-        res_scale_cb        <= 5'sd0;
-        res_scale_cr        <= 5'sd0;
-        node_more           <= advance_found;
+        items_left   <= node_items;
+        res_scale_cb <= 5'sd0;
+        res_scale_cr <= 5'sd0;
         if (advance_found) begin
           level_index[2'(advance_depth - 3'd1)] <= advance_index;
           node_depth                            <= advance_depth;
@@ -586,11 +654,6 @@ module tree_walker
     if (take_scale)
       items_left <= items_left & (items_left - 7'd1);
 
-    if (take_block) begin
-      open_log2 <= item_log2;
-      open_desc <= item_desc;
-    end
-
     if (take_scale) begin
       if (item == ITEM_CB_SCALE)
         res_scale_cb <= scale_value;
@@ -599,4 +662,20 @@ module tree_walker
     end
   end
 
+  // power intent
+  ctu_clock_only_on_load:
+    assert property (@(posedge ctu_clk) (scan_en | !rst_n | take_ctu) !== 1'b0);
+  cu_clock_only_on_load:
+    assert property (@(posedge cu_clk) (scan_en | !rst_n | take_cu) !== 1'b0);
+  leaf_clock_only_on_load:
+    assert property (@(posedge leaf_clk) (scan_en | !rst_n | (take_node & !node_split)) !== 1'b0);
+  open_clock_only_on_load:
+    assert property (@(posedge open_clk) (scan_en | !rst_n | take_block) !== 1'b0);
+
+  for (genvar level = 0; level < 4; level++) begin : g_level_intent
+    level_clock_only_on_load:
+      assert property (@(posedge g_level[level].level_clk)
+        (scan_en | !rst_n | (take_node & node_split & 2'(node_depth) == 2'(level))) !== 1'b0);
+  end
+
 endmodule
