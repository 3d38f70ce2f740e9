--- a/model/kernite_model.py
+++ b/model/kernite_model.py
@@ -23,6 +23,10 @@
             items.append(("D",))
         elif tag == "R" and len(fields) == 3 and fields[1] in ("core", "cfg"):
             items.append(("R", fields[1], int(fields[2])))
+        elif tag == "E" and len(fields) == 1:
+            items.append(("E",))
+        elif tag == "C" and len(fields) == 2:
+            items.append(("C", int(fields[1], 16)))
         else:
             raise ValueError(f"line {number}: cannot parse {line!r}")
     return items
@@ -43,6 +47,7 @@
         self.walker = TreeWalker()
         self.segments = []
         self.beats = 0
+        self.checks = []
 
     def apply(self, item):
         tag = item[0]
@@ -57,6 +62,11 @@
             self.walker.reset_core()
         elif tag == "R":
             self.walker.reset_cfg()
+        elif tag == "E":
+            w = self.walker
+            self.checks.append((len(self.segments), len(w.tus), w.error, w.error_ctu))
+        elif tag == "C":
+            self.walker.clear(item[1])
 
     def run(self, items):
         for item in items:
@@ -69,10 +79,16 @@
         last_of_ctu = {tu.ctu_serial: index for index, tu in enumerate(flat)}
         out = []
         index = 0
+        checks = list(self.checks)
         for number, segment in enumerate(segments):
             if number:
                 out.append("R")
-            for tu in segment:
+            for position, tu in enumerate(segment + [None]):
+                while checks and checks[0][:2] == (number, position):
+                    out.append(f"E {checks[0][2]:x} {checks[0][3]}")
+                    checks.pop(0)
+                if tu is None:
+                    break
                 d = tu.desc
                 ctu_last = int(last_of_ctu[tu.ctu_serial] == index)
                 index += 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -465,6 +465,51 @@
     assert model.walker.error == 4
 
 
+# ERROR_CTU
+
+def test_error_ctu_first_error():
+    # before the first CTU record, in the first CTU, in a later one
+    assert walk([cu()]).walker.error_ctu == 0
+    assert walk([ctu(), ("B", 6, 0, 0, 0, 0)]).walker.error_ctu == 1
+    model = walk([ctu(), cu(), node(luma=1), block(), quad(), ctu(64), ctu(128),
+                  quad((0, 0, 0, 0), 8, 0, 1)])
+    assert (model.walker.error, model.walker.error_ctu) == (1, 3)
+
+
+def test_error_ctu_holds_while_flagged():
+    model = walk([ctu(), ("B", 6, 0, 0, 0, 0), ctu(64), cu(), node(luma=1), block(),
+                  quad((0, 0, 0, 0), 8, 0, 1)])
+    assert (model.walker.error, model.walker.error_ctu) == (5, 1)
+
+    # a clear that leaves a bit set keeps it held
+    model = walk([ctu(), cu(), node(luma=1), block(), quad(last=0), cu(), ("B", 7, 0, 0, 0, 0),
+                  ("C", 1), ctu(64), ("B", 6, 0, 0, 0, 0)])
+    assert (model.walker.error, model.walker.error_ctu) == (3, 1)
+    model.apply(("C", 7))
+    assert (model.walker.error, model.walker.error_ctu) == (0, 1)
+    model.apply(ctu(128))
+    model.apply(("B", 6, 0, 0, 0, 0))
+    assert (model.walker.error, model.walker.error_ctu) == (1, 3)
+
+
+def test_error_ctu_block_closed_by_ctu_record():
+    model = walk([ctu(), ctu(64), cu(0, 0, 4), node(luma=1), block(), quad(last=0), ctu(128)])
+    assert (model.walker.error, model.walker.error_ctu, model.walker.ctu_count) == (2, 2, 3)
+
+
+def test_error_ctu_resets():
+    model = walk([ctu(), ctu(64), ("B", 6, 0, 0, 0, 0), ("R", "cfg", 2)])
+    assert model.walker.error_ctu == 2
+    model.apply(("R", "core", 1))
+    assert (model.walker.error, model.walker.error_ctu) == (0, 0)
+
+
+def test_error_ctu_checks_in_output():
+    text = "B 1 0000000000000000 0 0 0\nB 6 0000000000000000 0 0 0\nE\nC 1\nE\nR core 2\nE\n"
+    assert parse_in(text)[2:5] == [("E",), ("C", 1), ("E",)]
+    assert run_text(text) == ["E 1 1", "E 0 1", "R", "E 0 0", "S 0 0 0"]
+
+
 def test_keeps_running_on_any_stream():
     rng = np.random.default_rng(11)
     for _ in range(40):
--- a/model/walker.py
+++ b/model/walker.py
@@ -155,6 +155,7 @@
         self.block = None
         self.dropping = False
         self.error = 0
+        self.error_ctu = 0
         self.ctu_count = 0
         self.tus = []
 
@@ -166,6 +167,16 @@
         self.sequence = sequence & 0xFFFFFFFF
         self.tools = tools & 0xF
 
+    def clear(self, mask):
+        self.error &= ~mask & 7
+
+    # the first error since ERROR was clear takes CTU_COUNT as it stands, so a CTU record
+    # that closes a block flags it ahead of its own count
+    def _flag(self, bits):
+        if self.error == 0:
+            self.error_ctu = self.ctu_count
+        self.error |= bits
+
     def beat(self, index, kind, data, x, y, last):
         if kind == KIND_QUAD:
             if self.block is not None:
@@ -176,7 +187,7 @@
 
         # any other kind closes an open block
         if self.block is not None:
-            self.error |= ERROR_CLOSED_BY_RECORD
+            self._flag(ERROR_CLOSED_BY_RECORD)
             self._close(index)
 
         if kind == KIND_CTU:
@@ -200,7 +211,7 @@
         self.expect = next(self.walk)
 
     def _unexpected(self):
-        self.error |= ERROR_UNEXPECTED
+        self._flag(ERROR_UNEXPECTED)
         self.dropping = True
         self.walk = None
         self.expect = None
@@ -214,7 +225,7 @@
         block = self.block
         size = 1 << block.desc.log2_size
         if x >= size or 4 * y >= size:
-            self.error |= ERROR_OUTSIDE
+            self._flag(ERROR_OUTSIDE)
         else:
             for lane in range(4):
                 block.coefficients[4 * y + lane, x] = signed16(data >> (16 * lane))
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
