--- a/model/test_model.py
+++ b/model/test_model.py
@@ -510,6 +510,118 @@
     assert run_text(text) == ["E 1 1", "E 0 1", "R", "E 0 0", "S 0 0 0"]
 
 
+# ERROR bit 3
+
+def scaled_leaf(cb_scale, cr_scale=scale(0), cb=1):
+    cb_blocks = [block(), quad()] if cb else []
+    return [node(cb=cb, cr=1, luma=1), block(), quad(), cb_scale, *cb_blocks, cr_scale, block(),
+            quad()]
+
+
+def scaled_stream(*leaves):
+    items = [write(chroma_format=3, tools=8), ctu()]
+    for number, leaf in enumerate(leaves):
+        items += [cu(number, 0, 3, intra=True), *leaf]
+    return items
+
+
+def test_scale_bit_set_above_4():
+    for magnitude in range(8):
+        for negative in (0, 1):
+            wanted = 8 if magnitude > 4 else 0
+            model = walk(scaled_stream(scaled_leaf(scale(magnitude, negative))))
+            assert model.walker.error == wanted
+            model = walk(scaled_stream(scaled_leaf(scale(0), scale(magnitude, negative))))
+            assert model.walker.error == wanted
+
+            # all-zero chroma TU
+            model = walk(scaled_stream(scaled_leaf(scale(magnitude, negative), cb=0)))
+            assert model.walker.error == wanted
+
+
+def test_scale_above_4_taken_as_4():
+    for negative in (0, 1):
+        clamped = walk(scaled_stream(scaled_leaf(scale(4, negative))))
+        for magnitude in (5, 6, 7):
+            model = walk(scaled_stream(scaled_leaf(scale(magnitude, negative))))
+            assert headers(model) == headers(clamped)
+            assert model.walker.tus[1].desc.res_scale == (-8 if negative else 8)
+            for tu, reference in zip(model.walker.tus, clamped.walker.tus):
+                assert np.array_equal(tu.residual, reference.residual)
+
+
+def test_scale_bit_with_record_errors():
+    # a SCALE record that closes the luma block is taken after it
+    model = walk(scaled_stream([node(cb=1, cr=1, luma=1), block(), quad(last=0), scale(6), block(),
+                                quad(), scale(0), block(), quad()]))
+    assert (model.walker.error, model.walker.error_ctu) == (10, 1)
+
+    # dropped after an unexpected record, and unexpected itself
+    model = walk(scaled_stream([node(cb=1, cr=1, luma=1), block(), quad(), cu(), scale(7), block(),
+                                quad(), scale(5)]))
+    assert model.walker.error == 1
+    for items in ([ctu(), cu(), node(luma=1), block(), quad(), scale(7)],
+                  [write(chroma_format=3, tools=0), ctu(), cu(0, 0, 3, intra=True),
+                   node(cb=1, cr=1, luma=1), block(), quad(), scale(5)],
+                  [write(chroma_format=3, tools=8), ctu(), cu(0, 0, 3, intra=True),
+                   node(cb=1, cr=1, luma=0), scale(6)],
+                  [scale(7)]):
+        assert walk(items).walker.error == 1
+
+
+def test_scale_bit_clear():
+    model = walk(scaled_stream(scaled_leaf(scale(5))))
+    model.apply(("C", 7))
+    assert model.walker.error == 8
+    model.apply(("C", 8))
+    assert model.walker.error == 0
+
+    # a clear and a set at one edge: the model applies the clear first, so the set wins
+    # and ERROR_CTU captures
+    leaf = scaled_leaf(scale(6))
+    model = walk(scaled_stream(scaled_leaf(scale(5))) + [ctu(64), cu(0, 0, 3, intra=True),
+                                                         *leaf[:3]])
+    assert (model.walker.error, model.walker.error_ctu) == (8, 1)
+    model.apply(("C", 8))
+    model.apply(leaf[3])
+    assert (model.walker.error, model.walker.error_ctu) == (8, 2)
+
+
+def test_scale_bit_error_ctu():
+    # first error in the second CTU
+    model = walk(scaled_stream(scaled_leaf(scale(4))) + [ctu(64), cu(0, 0, 3, intra=True),
+                                                         *scaled_leaf(scale(7))])
+    assert (model.walker.error, model.walker.error_ctu) == (8, 2)
+
+    # held while another bit is set, and while bit 3 is left set by a clear
+    model = walk(scaled_stream(scaled_leaf(scale(4))) + [("B", 6, 0, 0, 0, 0), ctu(64),
+                                                         cu(0, 0, 3, intra=True),
+                                                         *scaled_leaf(scale(5))])
+    assert (model.walker.error, model.walker.error_ctu) == (9, 1)
+    model.apply(("C", 1))
+    model.apply(ctu(128))
+    model.apply(("B", 7, 0, 0, 0, 0))
+    assert (model.walker.error, model.walker.error_ctu) == (9, 1)
+    model.apply(("C", 15))
+    model.apply(ctu(192))
+    model.apply(cu(0, 0, 3, intra=True))
+    for item in scaled_leaf(scale(6)):
+        model.apply(item)
+    assert (model.walker.error, model.walker.error_ctu) == (8, 4)
+
+
+def test_scale_bit_resets():
+    model = walk(scaled_stream(scaled_leaf(scale(7))) + [("R", "cfg", 2)])
+    assert (model.walker.error, model.walker.error_ctu) == (8, 1)
+    model.apply(("R", "core", 1))
+    assert (model.walker.error, model.walker.error_ctu) == (0, 0)
+
+
+def test_scale_bit_in_output():
+    lines = KerniteModel().run(scaled_stream(scaled_leaf(scale(5))) + [("E",), ("C", 8), ("E",)])
+    assert [line for line in lines if line[0] in "ES"] == ["E 8 1", "E 0 1", "S 3 1 0"]
+
+
 def test_keeps_running_on_any_stream():
     rng = np.random.default_rng(11)
     for _ in range(40):
--- a/model/walker.py
+++ b/model/walker.py
@@ -14,6 +14,7 @@
 ERROR_UNEXPECTED = 1
 ERROR_CLOSED_BY_RECORD = 2
 ERROR_OUTSIDE = 4
+ERROR_SCALE_CLAMPED = 8
 
 SEQUENCE_RESET = 0x11526881
 TOOLS_RESET = 0
@@ -168,7 +169,7 @@
         self.tools = tools & 0xF
 
     def clear(self, mask):
-        self.error &= ~mask & 7
+        self.error &= ~mask & 15
 
     # the first error since ERROR was clear takes CTU_COUNT as it stands, so a CTU record
     # that closes a block flags it ahead of its own count
@@ -324,6 +325,8 @@
                     data = yield (EXPECT_OPTIONAL, KIND_SCALE)
                     if data is not None:
                         scale = res_scale_val(data)
+                        if data & 7 > 4:
+                            self._flag(ERROR_SCALE_CLAMPED)
                 for t in range(blocks):
                     y_block = y_c + (t << log2_chroma)
                     if flags[t]:
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -34,7 +34,7 @@
   // core status
   input  logic        tu_done,
   input  logic        ctu_taken,
-  input  logic [2:0]  error_set,
+  input  logic [3:0]  error_set,
   input  logic        front_busy,
   input  logic        pipeline_busy,
   input  logic        tail_busy
@@ -84,13 +84,13 @@
   logic [24:0] read_sequence;
   logic [3:0]  read_tools;
   logic        read_status;
-  logic [2:0]  read_error;
+  logic [3:0]  read_error;
   logic [31:0] read_tu_count;
   logic [31:0] read_ctu_count;
   logic [31:0] read_error_ctu;
 
   // core domain
-  logic [2:0]  error;
+  logic [3:0]  error;
   logic [31:0] tu_count;
   logic [31:0] ctu_count;
   logic [31:0] error_ctu;
@@ -160,7 +160,7 @@
       INDEX_SEQUENCE:  read_value = sequence_word(read_sequence);
       INDEX_TOOLS:     read_value = {28'd0, read_tools};
       INDEX_STATUS:    read_value = {31'd0, read_status};
-      INDEX_ERROR:     read_value = {29'd0, read_error};
+      INDEX_ERROR:     read_value = {28'd0, read_error};
       INDEX_TU_COUNT:  read_value = read_tu_count;
       INDEX_CTU_COUNT: read_value = read_ctu_count;
       INDEX_ERROR_CTU: read_value = read_error_ctu;
@@ -181,7 +181,7 @@
     read_sequence  <= sequence_fields_q;
     read_tools     <= tools;
     read_status    <= rst_n & (front_busy | pipeline_busy | tail_busy);
-    read_error     <= rst_n ? error : 3'd0;
+    read_error     <= rst_n ? error : 4'd0;
     read_tu_count  <= rst_n ? tu_count : 32'd0;
     read_ctu_count <= rst_n ? ctu_count : 32'd0;
     read_error_ctu <= rst_n ? error_ctu : 32'd0;
@@ -205,12 +205,12 @@
 
   // core domain: counters and error flags
   logic       second_half;
-  logic [2:0] error_clear;
+  logic [3:0] error_clear;
 
   // a W1C write acts at the clk edge that coincides with its cfg_clk edge, the second of the pair
   assign second_half = phase_seen == cfg_phase;
   assign error_clear = (write_fire && write_mapped && write_index == INDEX_ERROR && w_strobe[0] && second_half)
-                       ? w_data[2:0] : 3'd0;
+                       ? w_data[3:0] : 4'd0;
 
   // each counter steps its upper half on a registered carry, so no carry runs through all 32 bits
   logic tu_low_full;
@@ -219,7 +219,7 @@
   always_ff @(posedge clk) begin
     phase_seen <= cfg_phase;
     if (!rst_n) begin
-      error        <= 3'd0;
+      error        <= 4'd0;
       tu_count     <= 32'd0;
       ctu_count    <= 32'd0;
       error_ctu    <= 32'd0;
@@ -230,7 +230,7 @@
 
       // the first error since ERROR was clear takes the CTU number, which a CTU record
       // raises only after this edge, so a block that it closes counts to the CTU before
-      if (error_set != 3'd0 && (error & ~error_clear) == 3'd0)
+      if (error_set != 4'd0 && (error & ~error_clear) == 4'd0)
         error_ctu <= ctu_count;
 
       if (tu_done) begin
--- a/rtl/kernite_rqt.sv
+++ b/rtl/kernite_rqt.sv
@@ -79,7 +79,7 @@
   logic        bank_ready;
   logic        tu4_clear;
   logic        ctu_taken;
-  logic [2:0]  error_set;
+  logic [3:0]  error_set;
   logic        front_busy;
   logic [31:0] cfg_sequence;
   logic [3:0]  cfg_tools;
--- a/rtl/tree_walker.sv
+++ b/rtl/tree_walker.sv
@@ -38,7 +38,7 @@
   // status
   output logic        block_open,
   output logic        ctu_taken,
-  output logic [2:0]  error_set
+  output logic [3:0]  error_set
 );
 
   typedef enum logic [2:0] {
@@ -438,6 +438,11 @@
     end
   end
 
+  // a SCALE field above 4 is flagged, though still taken as 4
+  logic scale_clamped;
+
+  assign scale_clamped = take_scale && beat_data[2:0] > 3'd4;
+
   assign issue      = close_block | zero_issue;
   assign issue_desc = close_block ? open_desc : item_desc;
   assign bank_take  = take_block | zero_issue;
@@ -483,10 +488,10 @@
       state     <= WALK_CTU;
       open      <= 1'b0;
       ctu_taken <= 1'b0;
-      error_set <= 3'd0;
+      error_set <= 4'd0;
     end else begin
       ctu_taken <= take_ctu;
-      error_set <= {outside, closed_by_record, unexpected};
+      error_set <= {scale_clamped, outside, closed_by_record, unexpected};
 
       if (close_block)
         open <= 1'b0;
