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
--- a/tb/kernite_rqt_tb.sv
+++ b/tb/kernite_rqt_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [7:0] ADDRESS_ERROR     = 8'h10;
   localparam logic [7:0] ADDRESS_TU_COUNT  = 8'h14;
   localparam logic [7:0] ADDRESS_CTU_COUNT = 8'h18;
+  localparam logic [7:0] ADDRESS_ERROR_CTU = 8'h1C;
 
   localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
@@ -24,12 +25,16 @@
   // TU_COUNT read mid-run may trail the east port by this many clk edges
   localparam int COUNTER_LAG     = 8;
   localparam int NEVER           = 32'h7FFFFFFF;
+  // cycles from a drain to an ERROR check, for records that leave no TU behind
+  localparam int SETTLE_CYCLES   = 16;
 
   localparam int OP_BEAT       = 0;
   localparam int OP_WRITE      = 1;
   localparam int OP_DRAIN      = 2;
   localparam int OP_CORE_RESET = 3;
   localparam int OP_CFG_RESET  = 4;
+  localparam int OP_CHECK      = 5;
+  localparam int OP_CLEAR      = 6;
 
   localparam int COMMAND_WRITE     = 0;
   localparam int COMMAND_READ      = 1;
@@ -38,8 +43,9 @@
   localparam int COMMAND_CFG_RESET = 4;
   localparam int COMMAND_SYNC      = 5;
 
-  localparam int READ_MODEL = 0;
-  localparam int READ_EXACT = 1;
+  localparam int READ_MODEL  = 0;
+  localparam int READ_EXACT  = 1;
+  localparam int READ_RECORD = 2;
 
   localparam int READY_HIGH   = 0;
   localparam int READY_LOW    = 1;
@@ -163,6 +169,7 @@
   logic [31:0] write_sequence[$];
   logic [3:0]  write_tools[$];
   int          core_reset_lines = 0;
+  int          check_lines = 0;
 
   // expected east output
   int          tu_x[$];
@@ -182,6 +189,8 @@
   int          status_tu_count = 0;
   int          status_ctu_count = 0;
   logic [31:0] status_error = 32'd0;
+  logic [31:0] check_error[$];
+  logic [31:0] check_error_ctu[$];
 
   // measurements
   int          accept_edge[];
@@ -199,6 +208,9 @@
   int          reset_end[$];
   bit          cfg_low_q = 1'b0;
   bit          cfg_reset_acted = 1'b0;
+  int          cfg_release_edge = -1;
+  int          core_release_edge = -1;
+  int          segment_base = 0;
 
   // Every process samples the DUT and drives its inputs at the falling clk edge. Values that one
   // process hands to another are read through copies taken at the rising edge, so both simulators
@@ -222,6 +234,8 @@
   bit          command_done[$];
   int          command_edge_address[$];
   int          command_edge_data[$];
+  int          command_edge_response[$];
+  logic [31:0] command_result[$];
   int          command_next = 0;
 
   int          aw_id[$];
@@ -448,6 +462,17 @@
         end
         op_type.push_back(OP_CFG_RESET);
         op_value.push_back(cycles);
+      end else if (line[0] == "E" && is_blank(line.substr(1, line.len() - 1))) begin
+        op_type.push_back(OP_CHECK);
+        op_value.push_back(check_lines++);
+      end else if (line[0] == "C") begin
+        fields = $sscanf(line, "C %h", sequence_word);
+        if (fields != 1 || sequence_word == 0 || sequence_word > 7) begin
+          fail($sformatf("%s:%0d: bad clear line", path, line_number));
+          continue;
+        end
+        op_type.push_back(OP_CLEAR);
+        op_value.push_back(int'(sequence_word));
       end else
         fail($sformatf("%s:%0d: unknown line", path, line_number));
     end
@@ -462,6 +487,7 @@
     int          x, y, component, log2_size, close, ctu_last;
     int          tu_count, ctu_count;
     logic [31:0] error_value;
+    logic [31:0] error_ctu_value;
     logic [63:0] data;
     string       line;
 
@@ -504,6 +530,14 @@
         tu_beat_end[tu_x.size() - 1] = expect_data.size();
       end else if (line[0] == "R") begin
         segment_start.push_back(expect_data.size());
+      end else if (line[0] == "E") begin
+        fields = $sscanf(line, "E %h %d", error_value, error_ctu_value);
+        if (fields != 2 || error_value > 7) begin
+          fail($sformatf("%s:%0d: bad check line", path, line_number));
+          continue;
+        end
+        check_error.push_back(error_value);
+        check_error_ctu.push_back(error_ctu_value);
       end else if (line[0] == "S") begin
         fields = $sscanf(line, "S %d %d %h", tu_count, ctu_count, error_value);
         if (fields != 3) begin
@@ -527,6 +561,8 @@
       fail($sformatf("%s: no S line", path));
     if (segment_start.size() - 1 != core_reset_lines)
       fail($sformatf("%s has %0d R lines, the stimulus %0d core resets", path, segment_start.size() - 1, core_reset_lines));
+    if (check_error.size() != check_lines)
+      fail($sformatf("%s has %0d E lines, the stimulus %0d", path, check_error.size(), check_lines));
     return 1'b1;
   endfunction
 
@@ -539,7 +575,7 @@
   endfunction
 
   function automatic bit is_mapped(logic [7:0] address);
-    return address <= ADDRESS_CTU_COUNT && address[1:0] == 2'b00;
+    return address <= ADDRESS_ERROR_CTU && address[1:0] == 2'b00;
   endfunction
 
   function automatic int push_command(int kind, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
@@ -554,6 +590,8 @@
     command_done.push_back(1'b0);
     command_edge_address.push_back(-1);
     command_edge_data.push_back(-1);
+    command_edge_response.push_back(-1);
+    command_result.push_back(32'd0);
     if (kind == COMMAND_WRITE && address == ADDRESS_SEQUENCE)
       sequence_queued = merge_bytes(sequence_queued, data, strobe);
     if (kind == COMMAND_WRITE && address == ADDRESS_TOOLS)
@@ -626,6 +664,12 @@
         fail($sformatf("read of 0x%02h: %h, expected %h", address, data, command_data[id]));
       return;
     end
+    if (command_mode[id] == READ_RECORD) begin
+      command_result[id] = data;
+      if ($isunknown(data))
+        fail($sformatf("read of 0x%02h: %h", address, data));
+      return;
+    end
     if (!is_mapped(address)) begin
       if (data !== 32'd0)
         fail($sformatf("read of unmapped 0x%02h: %h, expected 0", address, data));
@@ -655,6 +699,11 @@
         end else if (address == ADDRESS_ERROR) begin
           if ($isunknown(data) || data[31:3] != 0)
             fail($sformatf("ERROR read %h", data));
+        end else if (address == ADDRESS_ERROR_CTU) begin
+          // a stream without errors leaves it at its reset value
+          upper = status_error == 0 ? 0 : count_ctu_accepted(since, at_edge + 1);
+          if ($isunknown(data) || data > upper)
+            fail($sformatf("ERROR_CTU read %0d at edge %0d, expected 0 to %0d", data, at_edge, upper));
         end else if (!near_reset) begin
           counter_reads++;
           if (address == ADDRESS_TU_COUNT) begin
@@ -730,6 +779,7 @@
         return;
       end
       cfg_rst_n = 1'b1;
+      cfg_release_edge = next_edge;
       sequence_edge.push_back(next_edge - 2);
       sequence_value.push_back(SEQUENCE_RESET);
       tools_edge.push_back(next_edge - 2);
@@ -865,6 +915,9 @@
 
     // write response
     s_axil_bready = decide_ready(CHANNEL_B);
+    // the edge that raised bvalid, at which the write took effect
+    if (s_axil_bvalid === 1'b1 && b_expect.size() > 0 && command_edge_response[b_expect[0]] < 0)
+      command_edge_response[b_expect[0]] = next_edge - 2;
     if (s_axil_bvalid === 1'b1) begin
       if (b_expect.size() == 0 && s_axil_bready)
         fail("write response with no write outstanding");
@@ -1009,7 +1062,7 @@
     if (east_started && !finished) begin
       // core reset: beats after it start the next segment
       if (rst_low_q && !rst_low_prev && reset_intervals > 1)
-        begin_segment(reset_intervals - 1);
+        begin_segment(reset_intervals - 1 - segment_base);
 
       if (core_reset_acted) begin
         assert (!$isunknown({coef_ready, res_valid}))
@@ -1068,6 +1121,10 @@
   int          op_index = 0;
   int          beats_accepted = 0;
   int          west_segment = 0;
+  // in the ECO 1 part the west stream goes on once cfg_rst_n is low
+  bit          eco_part = 1'b0;
+  int          cfg_reset_waiting = -1;
+  int          beats_in_cfg_reset = 0;
 
   function automatic int drain_target();
     int target = segment_start.size() > west_segment ? segment_start[west_segment] : expect_data.size();
@@ -1103,6 +1160,8 @@
     bit  after_reset = 1'b0;
     bit  again;
     int  delays[4];
+    int  first_read = -1;
+    int  release_kind = OP_BEAT;
 
     while (op_index < op_type.size() && !finished) begin
       @(negedge clk);
@@ -1137,6 +1196,8 @@
                 accept_edge[beat] = next_edge;
                 if (beat_kind[beat] == 3'd1)
                   ctu_accept_edges.push_back(next_edge);
+                if (cfg_rst_n === 1'b0)
+                  beats_in_cfg_reset++;
                 beats_accepted++;
                 after_reset = 1'b0;
                 offered = 1'b0;
@@ -1169,6 +1230,11 @@
               drive_idle_beat();
               waiting = push_command(COMMAND_CFG_RESET, 8'd0, 32'd0, 4'd0, op_value[op_index], 0, 0);
               phase = 1;
+            end else if (eco_part && cfg_rst_n === 1'b0) begin
+              cfg_reset_waiting = waiting;
+              phase = 0;
+              op_index++;
+              again = 1'b1;
             end else if (done_seen > waiting) begin
               phase = 0;
               op_index++;
@@ -1187,6 +1253,7 @@
               if (count == 0) begin
                 rst_n = 1'b1;
                 release_edge = next_edge;
+                core_release_edge = next_edge;
                 after_reset = 1'b1;
                 west_segment++;
                 phase = 0;
@@ -1215,6 +1282,58 @@
             end
           end
 
+          // ERROR and ERROR_CTU against the model, or a clear of ERROR. Right after a reset the
+          // check reads ERROR_CTU in the first cycle after it ends, so it does not wait for a drain.
+          OP_CHECK, OP_CLEAR: begin
+            if (phase == 0) begin
+              drive_idle_beat();
+              release_kind = OP_BEAT;
+              if (op_type[op_index] == OP_CHECK && release_edge == next_edge) begin
+                release_kind = OP_CORE_RESET;
+                phase = 3;
+              end else if (op_type[op_index] == OP_CHECK && cfg_reset_waiting >= 0) begin
+                release_kind = OP_CFG_RESET;
+                phase = 4;
+              end else begin
+                target = drain_target();
+                phase = 1;
+              end
+            end
+            if (phase == 1 && expect_pointer_seen >= target) begin
+              count = SETTLE_CYCLES;
+              phase = 2;
+            end else if (phase == 2) begin
+              count--;
+              if (count == 0)
+                phase = 3;
+            end else if (phase == 4 && done_seen > cfg_reset_waiting) begin
+              cfg_reset_waiting = -1;
+              phase = 3;
+            end
+            if (phase == 3) begin
+              if (op_type[op_index] == OP_CLEAR) begin
+                waiting = push_command(COMMAND_WRITE, ADDRESS_ERROR, 32'(op_value[op_index]), 4'hF, 0, 0, 0);
+              end else begin
+                first_read = push_command(COMMAND_READ, ADDRESS_ERROR_CTU, check_error_ctu[op_value[op_index]], 4'd0,
+                                          0, 0, READ_EXACT);
+                waiting = push_command(COMMAND_READ, ADDRESS_ERROR, check_error[op_value[op_index]], 4'd0, 0, 0,
+                                       READ_EXACT);
+              end
+              phase = 5;
+            end else if (phase == 5 && done_seen > waiting) begin
+              if (release_kind == OP_CORE_RESET &&
+                  (command_edge_address[first_read] <= core_release_edge || command_edge_address[first_read] > core_release_edge + 2))
+                fail($sformatf("ERROR_CTU read taken at edge %0d, not in the first cycle after rst_n rose at edge %0d",
+                               command_edge_address[first_read], core_release_edge));
+              if (release_kind == OP_CFG_RESET && command_edge_address[first_read] != cfg_release_edge + 2)
+                fail($sformatf("ERROR_CTU read taken at edge %0d, not in the first cycle after cfg_rst_n rose at edge %0d",
+                               command_edge_address[first_read], cfg_release_edge));
+              phase = 0;
+              op_index++;
+              again = 1'b1;
+            end
+          end
+
           default: op_index++;
         endcase
       end
@@ -1275,7 +1394,7 @@
   endtask
 
   // unmapped addresses whose low bits name a register
-  logic [7:0]  alias_address [9] = '{8'h24, 8'h28, 8'h30, 8'h44, 8'h48, 8'h84, 8'hE4, 8'hE8, 8'hF0};
+  logic [7:0]  alias_address [11] = '{8'h24, 8'h28, 8'h30, 8'h3C, 8'h44, 8'h48, 8'h84, 8'h9C, 8'hE4, 8'hE8, 8'hF0};
 
   // collisions, strobes, errors and accesses during core reset
   task automatic configuration_prologue();
@@ -1342,7 +1461,7 @@
     set_ready(COMMAND_BREADY, READY_HIGH);
 
     // back-to-back reads, rready high then stalled
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < 8; i++)
       ids.push_back(push_command(COMMAND_READ, 8'(4 * i), 32'd0, 4'd0, 0, 0, READ_MODEL));
     wait_command(ids[$]);
     set_ready(COMMAND_RREADY, READY_LOW, 6);
@@ -1373,11 +1492,13 @@
     read_exact(ADDRESS_TOOLS, 32'h9);
 
     // unmapped and read-only
-    read_register(8'h1C);
+    read_register(8'h3C);
     read_register(8'h20);
     read_register(8'hFC);
-    write_register(8'h1C, 32'hFFFF_FFFF);
+    write_register(8'h3C, 32'hFFFF_FFFF);
     write_register(8'h40, 32'h1234_5678);
+    write_register(ADDRESS_ERROR_CTU, 32'hFFFF_FFFF);
+    read_exact(ADDRESS_ERROR_CTU, 32'd0);
     write_register(ADDRESS_ID, 32'h0);
     write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
     write_register(ADDRESS_TU_COUNT, 32'h1234);
@@ -1390,7 +1511,7 @@
     // writes to register aliases
     foreach (alias_address[i])
       write_register(alias_address[i], alias_address[i][4:2] == 3'd1 ? ~sequence_queued : ~tools_queued);
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < 8; i++)
       read_register(8'(4 * i));
 
     // configuration reset, then a request in the first cycle after it
@@ -1434,19 +1555,25 @@
   task automatic configuration_epilogue();
     int release_edge;
 
-    // stray quad sets ERROR bit 0
+    // stray quad sets ERROR bit 0 in the last CTU
     offer_beat(3'd0, 64'h0001_0001_0001_0001, 5'd0, 3'd0, 1'b0, -1);
     wait_cycles(16);
     read_exact(ADDRESS_ERROR, 32'h1);
+    read_exact(ADDRESS_ERROR_CTU, status_ctu_count);
     foreach (alias_address[i])
       write_register(alias_address[i], 32'hFFFF_FFFF);
+    foreach (alias_address[i])
+      read_register(alias_address[i]);
+    write_register(ADDRESS_ERROR_CTU, ~status_ctu_count);
     read_exact(ADDRESS_ERROR, 32'h1);
+    read_exact(ADDRESS_ERROR_CTU, status_ctu_count);
     read_register(ADDRESS_SEQUENCE);
     read_register(ADDRESS_TOOLS);
     write_register(ADDRESS_ERROR, 32'h0);
     read_exact(ADDRESS_ERROR, 32'h1);
     write_register(ADDRESS_ERROR, 32'h1);
     read_exact(ADDRESS_ERROR, 32'h0);
+    read_exact(ADDRESS_ERROR_CTU, status_ctu_count);
 
     // accesses while rst_n is low
     @(negedge clk);
@@ -1456,6 +1583,7 @@
     read_register(ADDRESS_TU_COUNT);
     read_register(ADDRESS_CTU_COUNT);
     read_register(ADDRESS_ERROR);
+    read_register(ADDRESS_ERROR_CTU);
     write_register(ADDRESS_ERROR, 32'h7);
     read_register(ADDRESS_ERROR);
     write_register(ADDRESS_TOOLS, 32'h2);
@@ -1473,6 +1601,7 @@
     wait_cycles(24);
     read_exact(ADDRESS_CTU_COUNT, 32'd1);
     read_exact(ADDRESS_TU_COUNT, 32'd0);
+    read_exact(ADDRESS_ERROR_CTU, 32'd0);
 
     // configuration reset with the core running
     reset_configuration(3);
@@ -1482,6 +1611,411 @@
     read_exact(ADDRESS_SEQUENCE, SEQUENCE_RESET);
   endtask
 
+  // ECO 1 stimulus, run after the release's own from both resets
+  task automatic run_eco_case(string name);
+    op_type.delete();
+    op_value.delete();
+    beat_kind.delete();
+    beat_data.delete();
+    beat_x.delete();
+    beat_y.delete();
+    beat_last.delete();
+    write_sequence.delete();
+    write_tools.delete();
+    core_reset_lines = 0;
+    check_lines = 0;
+    tu_x.delete();
+    tu_y.delete();
+    tu_component.delete();
+    tu_log2.delete();
+    tu_close.delete();
+    tu_ctu_last.delete();
+    tu_segment.delete();
+    tu_beat_start.delete();
+    tu_beat_end.delete();
+    expect_data.delete();
+    expect_tu.delete();
+    expect_index.delete();
+    segment_start.delete();
+    check_error.delete();
+    check_error_ctu.delete();
+    status_seen = 1'b0;
+
+    void'(read_stimulus({case_folder, "/", name, ".in"}));
+    void'(read_expected({case_folder, "/", name, ".out"}));
+    if (failures > 0)
+      return;
+    if (check_lines == 0)
+      fail($sformatf("%s checks neither ERROR nor ERROR_CTU", name));
+    accept_edge = new[beat_kind.size()];
+    foreach (accept_edge[i])
+      accept_edge[i] = -1;
+    tu_last_edge = new[tu_x.size()];
+    foreach (tu_last_edge[i])
+      tu_last_edge[i] = -1;
+    cycle_limit = edge_count + 200000 + 64 * (beat_kind.size() + expect_data.size());
+    note($sformatf("bench: %s, %0d west beats, %0d TUs, %0d east beats, %0d checks", name, beat_kind.size(), tu_x.size(),
+                   expect_data.size(), check_lines));
+
+    reset_configuration(4);
+    @(negedge clk);
+    segment_base = reset_intervals;
+    rst_n = 1'b0;
+    wait_cycles(4);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(2);
+
+    eco_part = 1'b1;
+    op_index = 0;
+    beats_accepted = 0;
+    west_segment = 0;
+    beats_in_cfg_reset = 0;
+    stream_done = 1'b0;
+    run_stream();
+    final_checks();
+  endtask
+
+  // ERROR_CTU where a clear, an error, a read or a reset meet
+  int          meet_id = -1;
+  int          meet_follow_id = -1;
+  int          meet_beat_edge = -1;
+  int          ctus_taken = 0;
+  int          flagged_ctu = 0;
+  int          new_ctu = 0;
+
+  function automatic void expect_zero_tu(int x, int y, int log2_size);
+    tu_x.push_back(x);
+    tu_y.push_back(y);
+    tu_component.push_back(0);
+    tu_log2.push_back(log2_size);
+    tu_close.push_back(-1);
+    tu_ctu_last.push_back(0);
+    tu_segment.push_back(-1);
+    tu_beat_start.push_back(expect_data.size());
+    for (int i = 0; i < 1 << (2 * log2_size - 2); i++) begin
+      expect_index.push_back(i);
+      expect_tu.push_back(tu_x.size() - 1);
+      expect_data.push_back(64'd0);
+    end
+    tu_beat_end.push_back(expect_data.size());
+    tu_last_edge = new[tu_x.size()](tu_last_edge);
+    tu_last_edge[tu_x.size() - 1] = -1;
+    segment_end = expect_data.size();
+  endfunction
+
+  task automatic offer_ctu();
+    offer_beat(3'd1, 64'(ctus_taken % 64) << 6, 5'd0, 3'd0, 1'b0, -1);
+    ctus_taken++;
+  endtask
+
+  // an 8x8 intra CU whose luma block is opened by one zero quad, so it leaves as a zero TU
+  task automatic open_zero_block(logic [4:0] x, logic last);
+    offer_beat(3'd2, 64'h2100, 5'd0, 3'd0, 1'b0, -1);
+    offer_beat(3'd3, 64'h20, 5'd0, 3'd0, 1'b0, -1);
+    offer_beat(3'd4, 64'd0, 5'd0, 3'd0, 1'b0, -1);
+    offer_beat(3'd0, 64'd0, x, 3'd0, last, -1);
+    expect_zero_tu(((ctus_taken - 1) % 64) * 64, 0, 3);
+  endtask
+
+  // ERROR flagged with the given bits in one CTU (flagged_ctu), and the walk in the next (new_ctu)
+  task automatic flag_then_new_ctu(logic [2:0] bits);
+    write_register(ADDRESS_ERROR, 32'h7);
+    offer_ctu();
+    flagged_ctu = ctus_taken;
+    if (bits[2])
+      open_zero_block(5'd8, 1'b1);
+    else if (bits[1]) begin
+      open_zero_block(5'd0, 1'b0);
+      offer_beat(bits[0] ? 3'd3 : 3'd2, 64'd0, 5'd0, 3'd0, 1'b0, -1);
+    end else
+      offer_beat(3'd3, 64'd0, 5'd0, 3'd0, 1'b0, -1);
+    offer_ctu();
+    new_ctu = ctus_taken;
+    while (expect_pointer_seen < expect_data.size() && !finished)
+      @(negedge clk);
+    wait_cycles(SETTLE_CYCLES);
+  endtask
+
+  function automatic int read_result(logic [7:0] address);
+    return push_command(COMMAND_READ, address, 32'd0, 4'd0, 0, 0, READ_RECORD);
+  endfunction
+
+  task automatic read_error_pair(output logic [31:0] error_value, output logic [31:0] error_ctu_value);
+    int id_error = read_result(ADDRESS_ERROR);
+    int id_ctu = read_result(ADDRESS_ERROR_CTU);
+    wait_command(id_ctu);
+    error_value = command_result[id_error];
+    error_ctu_value = command_result[id_ctu];
+  endtask
+
+  // Trials start at a falling clk edge ahead of a cfg_clk edge at which the command's channel is
+  // ready. The ready of an idle channel may toggle, and a trial that started in the other phase
+  // would have its command taken one cfg_clk cycle later.
+  task automatic align_trial(int command);
+    @(negedge clk);
+    while (cfg_clk != 1'b0 || (command == COMMAND_WRITE ? s_axil_awready : s_axil_arready) !== 1'b1)
+      @(negedge clk);
+  endtask
+
+  // One beat offered at beat_cycle and one command pushed at command_cycle of a trial. A follow
+  // read, if asked for, is queued right behind the command. The walker must take the beat at once,
+  // or the edge at which it flags the error would move.
+  task automatic meet(logic [2:0] kind, logic [63:0] data, int beat_cycle, int command, logic [7:0] address,
+                      logic [31:0] value, int command_cycle, bit follow);
+    bit taken = 1'b0;
+    int id = -1;
+    meet_follow_id = -1;
+    align_trial(command);
+    for (int cycle = 0; !finished && (!taken || id < 0); cycle++) begin
+      if (cycle == command_cycle) begin
+        id = push_command(command, address, value, 4'hF, 0, 0, command == COMMAND_READ ? READ_RECORD : 0);
+        if (follow)
+          meet_follow_id = read_result(address);
+      end
+      coef_valid = 1'b0;
+      if (cycle >= beat_cycle && !taken) begin
+        coef_valid = 1'b1;
+        coef_kind = kind;
+        coef_data = data;
+        coef_x = 5'd0;
+        coef_y = 3'd0;
+        coef_last = 1'b0;
+        if (coef_ready === 1'b1) begin
+          taken = 1'b1;
+          meet_beat_edge = edge_count + 1;
+          progress();
+        end else if (cycle == beat_cycle)
+          fail($sformatf("coef_ready low when the beat of a timed trial was offered at edge %0d", edge_count + 1));
+      end
+      @(negedge clk);
+    end
+    coef_valid = 1'b0;
+    meet_id = id;
+    wait_command(follow ? meet_follow_id : id);
+  endtask
+
+  // The edge at which the core sets ERROR is not seen at the ports. The beat is swept across the
+  // W1C write, and offset is its acceptance edge less the write's bvalid edge. ERROR bit 0 left set
+  // means the error came at or after the clear, so the smallest such offset is the coincident edge.
+  localparam int SWEEP_CYCLES  = 24;
+  localparam int COMMAND_CYCLE = 12;
+
+  int          coincident_offset = NEVER;
+  int          coincident_cycle = -1;
+
+  task automatic sweep_clear_meeting(bit closing);
+    int          offset;
+    int          outcome[int];
+    int          cycle_at[int];
+    logic [31:0] error_value, error_ctu_value;
+    int          lowest_set = NEVER;
+    int          highest_clear = -NEVER;
+    int          first_offset = NEVER;
+    int          last_offset = -NEVER;
+
+    for (int beat_cycle = 0; beat_cycle <= SWEEP_CYCLES && !finished; beat_cycle++) begin
+      flag_then_new_ctu(3'b001);
+      if (closing) begin
+        open_zero_block(5'd0, 1'b0);
+        wait_cycles(SETTLE_CYCLES);
+      end
+
+      // a NODE where a CU is due sets bit 0; a CU that closes the block sets bit 1
+      meet(closing ? 3'd2 : 3'd3, 64'd0, beat_cycle, COMMAND_WRITE, ADDRESS_ERROR, 32'h1, COMMAND_CYCLE, 1'b0);
+      offset = meet_beat_edge - command_edge_response[meet_id];
+      cycle_at[offset] = beat_cycle;
+      wait_cycles(SETTLE_CYCLES);
+      read_error_pair(error_value, error_ctu_value);
+
+      if (!closing) begin
+        outcome[offset] = error_value[0];
+        if (error_value > 1 || error_ctu_value != (error_value[0] ? new_ctu : flagged_ctu))
+          fail($sformatf("clear of bit 0 and a bit 0 error %0d edges after it: ERROR %h, ERROR_CTU %0d, expected %0d",
+                         offset, error_value, error_ctu_value, error_value[0] ? new_ctu : flagged_ctu));
+      end else begin
+        outcome[offset] = error_ctu_value == new_ctu;
+        if (error_value != 2 || error_ctu_value != (offset >= coincident_offset ? new_ctu : flagged_ctu))
+          fail($sformatf("clear of bit 0 and a bit 1 error %0d edges after it: ERROR %h, ERROR_CTU %0d, expected 2 and %0d",
+                         offset, error_value, error_ctu_value, offset >= coincident_offset ? new_ctu : flagged_ctu));
+      end
+    end
+
+    // one step from clear to set, inside the window
+    foreach (outcome[offset]) begin
+      if (outcome[offset] && offset < lowest_set)
+        lowest_set = offset;
+      if (!outcome[offset] && offset > highest_clear)
+        highest_clear = offset;
+      if (offset < first_offset)
+        first_offset = offset;
+      if (offset > last_offset)
+        last_offset = offset;
+    end
+    if (lowest_set == NEVER || highest_clear == -NEVER || highest_clear != lowest_set - 1)
+      fail($sformatf("%s sweep: captured from offset %0d, held up to %0d, over %0d offsets", closing ? "bit 1" : "bit 0",
+                     lowest_set, highest_clear, outcome.num()));
+    note($sformatf("bench: clear of bit 0 and a bit %0d error, offsets %0d to %0d, ERROR_CTU captures from %0d on",
+                   closing ? 1 : 0, first_offset, last_offset, lowest_set));
+    if (!closing && lowest_set != NEVER) begin
+      coincident_offset = lowest_set;
+      coincident_cycle = cycle_at[lowest_set];
+    end else if (closing && lowest_set != coincident_offset)
+      fail($sformatf("bit 1 error captured from offset %0d, the coincident edge is at %0d", lowest_set, coincident_offset));
+  endtask
+
+  // ERROR and whether ERROR_CTU captures, for an error set and a W1C clear in the given order
+  // (less than 0: the error's edge first, 0: one edge)
+  function automatic logic [3:0] rule_outcome(logic [2:0] flagged, logic [2:0] cleared, logic [2:0] set, int order);
+    logic [2:0] error = flagged;
+    bit         capture;
+    if (order < 0) begin
+      capture = error == 0;
+      error = (error | set) & ~cleared;
+    end else if (order == 0) begin
+      capture = (error & ~cleared) == 0;
+      error = (error & ~cleared) | set;
+    end else begin
+      error = error & ~cleared;
+      capture = error == 0;
+      error = error | set;
+    end
+    return {capture, error};
+  endfunction
+
+  // W1C clears of bit 1 and of bit 2 that meet a bit 0 error, and a clear that leaves bit 1 set,
+  // swept around the coincident cycle since awready need not be high at the first cfg_clk edge
+  task automatic clear_meetings();
+    logic [2:0]  flagged[3] = '{3'b010, 3'b100, 3'b011};
+    logic [2:0]  cleared[3] = '{3'b010, 3'b100, 3'b001};
+    logic [31:0] error_value, error_ctu_value;
+    logic [3:0]  wanted;
+    int          offset;
+    int          seen_at;
+
+    foreach (flagged[i]) begin
+      seen_at = 0;
+      for (int beat_cycle = coincident_cycle - 3; beat_cycle <= coincident_cycle + 3 && !finished; beat_cycle++) begin
+        flag_then_new_ctu(flagged[i]);
+        meet(3'd3, 64'd0, beat_cycle, COMMAND_WRITE, ADDRESS_ERROR, 32'(cleared[i]), COMMAND_CYCLE, 1'b0);
+        offset = meet_beat_edge - command_edge_response[meet_id];
+        if (offset == coincident_offset)
+          seen_at++;
+        wait_cycles(SETTLE_CYCLES);
+        read_error_pair(error_value, error_ctu_value);
+        wanted = rule_outcome(flagged[i], cleared[i], 3'b001, offset - coincident_offset);
+        if (error_value != 32'(wanted[2:0]) || error_ctu_value != (wanted[3] ? new_ctu : flagged_ctu))
+          fail($sformatf("ERROR %b, clear of %b and a bit 0 error %0d edges after it: ERROR %h, ERROR_CTU %0d, expected %h and %0d",
+                         flagged[i], cleared[i], offset, error_value, error_ctu_value, wanted[2:0],
+                         wanted[3] ? new_ctu : flagged_ctu));
+      end
+      note($sformatf("bench: ERROR %b, clear of %b and a bit 0 error, %0d of 7 at the coincident edge", flagged[i],
+                     cleared[i], seen_at));
+      if (seen_at == 0)
+        fail($sformatf("no clear of %b met a bit 0 error at the coincident edge", cleared[i]));
+    end
+  endtask
+
+  // A read whose address is taken at the capture edge returns the value before it, and the read
+  // after it the new one. The capture edge follows from the coincident offset.
+  task automatic sweep_read_meeting();
+    int          old_ctu;
+    int          capture_edge;
+    int          distance, next_distance;
+    int          seen_at = 0;
+    int          seen_after = 0;
+    logic [31:0] first_value, next_value;
+
+    for (int beat_cycle = 0; beat_cycle <= SWEEP_CYCLES && !finished; beat_cycle++) begin
+      flag_then_new_ctu(3'b001);
+      old_ctu = flagged_ctu;
+      write_register(ADDRESS_ERROR, 32'h7);
+
+      meet(3'd3, 64'd0, beat_cycle, COMMAND_READ, ADDRESS_ERROR_CTU, 32'd0, COMMAND_CYCLE, 1'b1);
+      capture_edge = meet_beat_edge - coincident_offset;
+      distance = command_edge_address[meet_id] - capture_edge;
+      next_distance = command_edge_address[meet_follow_id] - capture_edge;
+      first_value = command_result[meet_id];
+      next_value = command_result[meet_follow_id];
+      if (distance == 0 && next_distance > 0)
+        seen_at++;
+      if (distance > 0)
+        seen_after++;
+      if (first_value != (distance <= 0 ? old_ctu : new_ctu))
+        fail($sformatf("ERROR_CTU read taken %0d edges after its capture edge: %0d, expected %0d", distance, first_value,
+                       distance <= 0 ? old_ctu : new_ctu));
+      if (next_value != (next_distance <= 0 ? old_ctu : new_ctu))
+        fail($sformatf("ERROR_CTU read after it, taken %0d edges after the capture edge: %0d, expected %0d", next_distance,
+                       next_value, next_distance <= 0 ? old_ctu : new_ctu));
+      wait_cycles(SETTLE_CYCLES);
+    end
+    note($sformatf("bench: %0d ERROR_CTU reads taken at the capture edge, %0d after it", seen_at, seen_after));
+    if (seen_at == 0 || seen_after == 0)
+      fail($sformatf("the sweep took %0d reads at the capture edge and %0d after it, at least one of each expected",
+                     seen_at, seen_after));
+  endtask
+
+  // rst_n falls at a swept cycle beside a read of ERROR_CTU; from the first edge at which rst_n is
+  // low the read returns 0
+  task automatic sweep_reset_read();
+    int          id;
+    int          distance;
+    int          seen_at = 0;
+
+    for (int reset_cycle = 0; reset_cycle <= 8 && !finished; reset_cycle++) begin
+      ctus_taken = 0;
+      offer_ctu();
+      offer_ctu();
+      offer_beat(3'd3, 64'd0, 5'd0, 3'd0, 1'b0, -1);
+      wait_cycles(SETTLE_CYCLES);
+
+      align_trial(COMMAND_READ);
+      for (int cycle = 0; cycle <= 8; cycle++) begin
+        if (cycle == 4)
+          id = read_result(ADDRESS_ERROR_CTU);
+        if (cycle == reset_cycle)
+          rst_n = 1'b0;
+        @(negedge clk);
+      end
+      wait_command(id);
+      distance = command_edge_address[id] - reset_start[reset_start.size() - 1];
+      if (distance == 0)
+        seen_at++;
+      if (command_result[id] != (distance >= 0 ? 0 : 2))
+        fail($sformatf("ERROR_CTU read taken %0d edges after rst_n fell: %0d, expected %0d", distance, command_result[id],
+                       distance >= 0 ? 0 : 2));
+      wait_cycles(4);
+      @(negedge clk);
+      rst_n = 1'b1;
+      wait_cycles(4);
+    end
+    note($sformatf("bench: %0d of 9 ERROR_CTU reads taken at the edge at which rst_n fell", seen_at));
+    if (seen_at == 0)
+      fail("no ERROR_CTU read was taken at the edge at which rst_n fell");
+  endtask
+
+  task automatic eco_meetings();
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(4);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(4);
+    ctus_taken = 0;
+    cycle_limit = edge_count + 200000;
+
+    sweep_clear_meeting(1'b0);
+    if (coincident_offset == NEVER)
+      return;
+    sweep_clear_meeting(1'b1);
+    clear_meetings();
+    sweep_read_meeting();
+    read_exact(ADDRESS_CTU_COUNT, ctus_taken);
+    sweep_reset_read();
+    if (expect_pointer != expect_data.size())
+      fail($sformatf("%0d of the closed blocks' east beats did not leave", expect_data.size() - expect_pointer));
+  endtask
+
   // closing reads
   task automatic final_checks();
     logic [31:0] error_left;
@@ -1716,10 +2250,18 @@
     report_measurements();
     if (axi_mode) begin
       configuration_epilogue();
+      eco_meetings();
       note($sformatf("bench: %0d register reads checked, %0d of the counters while running", reads_checked, counter_reads));
       if (sync_missed > 0)
         fail($sformatf("%0d collision tests could not bring the requests to one edge", sync_missed));
     end
+    if (test_name inside {"malformed", "reset_core", "reset_cfg"})
+      run_eco_case({"eco1_", test_name});
+    if (test_name == "reset_cfg") begin
+      note($sformatf("bench: %0d west beats taken while cfg_rst_n was low", beats_in_cfg_reset));
+      if (beats_in_cfg_reset == 0)
+        fail("no west beat was taken while cfg_rst_n was low");
+    end
     wait_cycles(32);
     note($sformatf("bench: %0d east beats taken in %0d cycles", beats_received, edge_count));
     finish_run();
