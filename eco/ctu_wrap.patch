--- a/model/kernite_model.py
+++ b/model/kernite_model.py
@@ -27,6 +27,10 @@
             items.append(("E",))
         elif tag == "C" and len(fields) == 2:
             items.append(("C", int(fields[1], 16)))
+        elif tag == "P" and len(fields) == 2:
+            items.append(("P", int(fields[1], 16)))
+        elif tag == "K" and len(fields) == 1:
+            items.append(("K",))
         else:
             raise ValueError(f"line {number}: cannot parse {line!r}")
     return items
@@ -64,9 +68,13 @@
             self.walker.reset_cfg()
         elif tag == "E":
             w = self.walker
-            self.checks.append((len(self.segments), len(w.tus), w.error, w.error_ctu))
+            self.checks.append((len(self.segments), len(w.tus), f"E {w.error:x} {w.error_ctu}"))
         elif tag == "C":
             self.walker.clear(item[1])
+        elif tag == "P":
+            self.walker.ctu_count = item[1] & 0xFFFFFFFF
+        elif tag == "K":
+            self.checks.append((len(self.segments), len(self.walker.tus), f"K {self.walker.ctu_count}"))
 
     def run(self, items):
         for item in items:
@@ -85,7 +93,7 @@
                 out.append("R")
             for position, tu in enumerate(segment + [None]):
                 while checks and checks[0][:2] == (number, position):
-                    out.append(f"E {checks[0][2]:x} {checks[0][3]}")
+                    out.append(checks[0][2])
                     checks.pop(0)
                 if tu is None:
                     break
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -510,6 +510,20 @@
     assert run_text(text) == ["E 1 1", "E 0 1", "R", "E 0 0", "S 0 0 0"]
 
 
+# CTU_COUNT set ahead of the wrap
+
+def test_preset_count_wraps():
+    text = ("P fffffffe\nK\nB 1 0000000000000000 0 0 0\nB 6 0000000000000000 0 0 0\nE\nC 1\nK\n"
+            "B 1 0000000000000040 0 0 0\nK\nB 6 0000000000000000 0 0 0\nE\n")
+    assert parse_in(text)[:2] == [("P", 0xFFFFFFFE), ("K",)]
+    assert run_text(text) == ["K 4294967294", "E 1 4294967295", "K 4294967295", "K 0", "E 1 0", "S 0 0 1"]
+
+
+def test_block_closed_at_the_wrap():
+    model = walk([("P", 0xFFFFFFFE), ctu(), cu(0, 0, 4), node(luma=1), block(), quad(last=0), ctu(64)])
+    assert (model.walker.error, model.walker.error_ctu, model.walker.ctu_count) == (2, 0xFFFFFFFF, 0)
+
+
 def test_keeps_running_on_any_stream():
     rng = np.random.default_rng(11)
     for _ in range(40):
--- a/tb/kernite_rqt_tb.sv
+++ b/tb/kernite_rqt_tb.sv
@@ -35,6 +35,8 @@
   localparam int OP_CFG_RESET  = 4;
   localparam int OP_CHECK      = 5;
   localparam int OP_CLEAR      = 6;
+  localparam int OP_PRESET     = 7;
+  localparam int OP_COUNT      = 8;
 
   localparam int COMMAND_WRITE     = 0;
   localparam int COMMAND_READ      = 1;
@@ -170,6 +172,8 @@
   logic [3:0]  write_tools[$];
   int          core_reset_lines = 0;
   int          check_lines = 0;
+  logic [31:0] preset_value[$];
+  int          count_lines = 0;
 
   // expected east output
   int          tu_x[$];
@@ -191,6 +195,7 @@
   logic [31:0] status_error = 32'd0;
   logic [31:0] check_error[$];
   logic [31:0] check_error_ctu[$];
+  logic [31:0] check_ctu_count[$];
 
   // measurements
   int          accept_edge[];
@@ -408,6 +413,7 @@
     logic [63:0] data;
     logic [31:0] sequence_word;
     logic [3:0]  tools_word;
+    logic [31:0] count_word;
     string       line;
 
     fd = $fopen(path, "r");
@@ -473,6 +479,18 @@
         end
         op_type.push_back(OP_CLEAR);
         op_value.push_back(int'(sequence_word));
+      end else if (line[0] == "P") begin
+        fields = $sscanf(line, "P %h", count_word);
+        if (fields != 1) begin
+          fail($sformatf("%s:%0d: bad preset line", path, line_number));
+          continue;
+        end
+        op_type.push_back(OP_PRESET);
+        op_value.push_back(preset_value.size());
+        preset_value.push_back(count_word);
+      end else if (line[0] == "K" && is_blank(line.substr(1, line.len() - 1))) begin
+        op_type.push_back(OP_COUNT);
+        op_value.push_back(count_lines++);
       end else
         fail($sformatf("%s:%0d: unknown line", path, line_number));
     end
@@ -488,6 +506,7 @@
     int          tu_count, ctu_count;
     logic [31:0] error_value;
     logic [31:0] error_ctu_value;
+    logic [31:0] count_value;
     logic [63:0] data;
     string       line;
 
@@ -538,6 +557,13 @@
         end
         check_error.push_back(error_value);
         check_error_ctu.push_back(error_ctu_value);
+      end else if (line[0] == "K") begin
+        fields = $sscanf(line, "K %d", count_value);
+        if (fields != 1) begin
+          fail($sformatf("%s:%0d: bad count line", path, line_number));
+          continue;
+        end
+        check_ctu_count.push_back(count_value);
       end else if (line[0] == "S") begin
         fields = $sscanf(line, "S %d %d %h", tu_count, ctu_count, error_value);
         if (fields != 3) begin
@@ -563,6 +589,8 @@
       fail($sformatf("%s has %0d R lines, the stimulus %0d core resets", path, segment_start.size() - 1, core_reset_lines));
     if (check_error.size() != check_lines)
       fail($sformatf("%s has %0d E lines, the stimulus %0d", path, check_error.size(), check_lines));
+    if (check_ctu_count.size() != count_lines)
+      fail($sformatf("%s has %0d K lines, the stimulus %0d", path, check_ctu_count.size(), count_lines));
     return 1'b1;
   endfunction
 
@@ -1284,7 +1312,7 @@
 
           // ERROR and ERROR_CTU against the model, or a clear of ERROR. Right after a reset the
           // check reads ERROR_CTU in the first cycle after it ends, so it does not wait for a drain.
-          OP_CHECK, OP_CLEAR: begin
+          OP_CHECK, OP_CLEAR, OP_COUNT: begin
             if (phase == 0) begin
               drive_idle_beat();
               release_kind = OP_BEAT;
@@ -1313,6 +1341,9 @@
             if (phase == 3) begin
               if (op_type[op_index] == OP_CLEAR) begin
                 waiting = push_command(COMMAND_WRITE, ADDRESS_ERROR, 32'(op_value[op_index]), 4'hF, 0, 0, 0);
+              end else if (op_type[op_index] == OP_COUNT) begin
+                waiting = push_command(COMMAND_READ, ADDRESS_CTU_COUNT, check_ctu_count[op_value[op_index]], 4'd0, 0, 0,
+                                       READ_EXACT);
               end else begin
                 first_read = push_command(COMMAND_READ, ADDRESS_ERROR_CTU, check_error_ctu[op_value[op_index]], 4'd0,
                                           0, 0, READ_EXACT);
@@ -1334,6 +1365,27 @@
             end
           end
 
+          // the deposit waits for a drain, so that no CTU record is on its way to the counter
+          OP_PRESET: begin
+            if (phase == 0) begin
+              drive_idle_beat();
+              target = drain_target();
+              phase = 1;
+            end
+            if (phase == 1 && expect_pointer_seen >= target) begin
+              count = SETTLE_CYCLES;
+              phase = 2;
+            end else if (phase == 2) begin
+              count--;
+              if (count == 0) begin
+                set_ctu_count(preset_value[op_value[op_index]]);
+                phase = 0;
+                op_index++;
+                again = 1'b1;
+              end
+            end
+          end
+
           default: op_index++;
         endcase
       end
@@ -1347,6 +1399,14 @@
     stream_done = 1'b1;
   endtask
 
+  // CTU_COUNT set by a deposit into the RTL's counter at a falling clk edge. The upper half steps
+  // on a registered carry, so ctu_low_full is set with the count whenever the low half is 0xFFFF.
+  function automatic void set_ctu_count(logic [31:0] value);
+    dut.u_config_regs.ctu_count = value;
+    dut.u_config_regs.ctu_low_full = value[15:0] == 16'hFFFF;
+    note($sformatf("bench: CTU_COUNT set to %h before edge %0d", value, edge_count + 1));
+  endfunction
+
   // configuration traffic beside the stream
   task automatic run_background();
     int          choice;
@@ -2257,6 +2317,9 @@
     end
     if (test_name inside {"malformed", "reset_core", "reset_cfg"})
       run_eco_case({"eco1_", test_name});
+    if (test_name == "ctu_wrap" && (preset_value.size() == 0 || count_lines == 0 || check_lines == 0))
+      fail($sformatf("ctu_wrap has %0d presets, %0d CTU_COUNT checks and %0d ERROR_CTU checks, at least one of each expected",
+                     preset_value.size(), count_lines, check_lines));
     if (test_name == "reset_cfg") begin
       note($sformatf("bench: %0d west beats taken while cfg_rst_n was low", beats_in_cfg_reset));
       if (beats_in_cfg_reset == 0)
