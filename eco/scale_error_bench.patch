--- a/tb/kernite_rqt_tb.sv
+++ b/tb/kernite_rqt_tb.sv
@@ -467,7 +467,7 @@
         op_value.push_back(check_lines++);
       end else if (line[0] == "C") begin
         fields = $sscanf(line, "C %h", sequence_word);
-        if (fields != 1 || sequence_word == 0 || sequence_word > 7) begin
+        if (fields != 1 || sequence_word == 0 || sequence_word > 15) begin
           fail($sformatf("%s:%0d: bad clear line", path, line_number));
           continue;
         end
@@ -532,7 +532,7 @@
         segment_start.push_back(expect_data.size());
       end else if (line[0] == "E") begin
         fields = $sscanf(line, "E %h %d", error_value, error_ctu_value);
-        if (fields != 2 || error_value > 7) begin
+        if (fields != 2 || error_value > 15) begin
           fail($sformatf("%s:%0d: bad check line", path, line_number));
           continue;
         end
@@ -697,7 +697,7 @@
           if ($isunknown(data) || data[31:1] != 0)
             fail($sformatf("STATUS read %h", data));
         end else if (address == ADDRESS_ERROR) begin
-          if ($isunknown(data) || data[31:3] != 0)
+          if ($isunknown(data) || data[31:4] != 0)
             fail($sformatf("ERROR read %h", data));
         end else if (address == ADDRESS_ERROR_CTU) begin
           // a stream without errors leaves it at its reset value
@@ -1125,6 +1125,9 @@
   bit          eco_part = 1'b0;
   int          cfg_reset_waiting = -1;
   int          beats_in_cfg_reset = 0;
+  // in the ECO 2 cases an E line reads ERROR ahead of ERROR_CTU, so that ERROR is the read in the
+  // first cycle after a reset
+  bit          error_first = 1'b0;
 
   function automatic int drain_target();
     int target = segment_start.size() > west_segment ? segment_start[west_segment] : expect_data.size();
@@ -1313,6 +1316,11 @@
             if (phase == 3) begin
               if (op_type[op_index] == OP_CLEAR) begin
                 waiting = push_command(COMMAND_WRITE, ADDRESS_ERROR, 32'(op_value[op_index]), 4'hF, 0, 0, 0);
+              end else if (error_first) begin
+                first_read = push_command(COMMAND_READ, ADDRESS_ERROR, check_error[op_value[op_index]], 4'd0, 0, 0,
+                                          READ_EXACT);
+                waiting = push_command(COMMAND_READ, ADDRESS_ERROR_CTU, check_error_ctu[op_value[op_index]], 4'd0,
+                                       0, 0, READ_EXACT);
               end else begin
                 first_read = push_command(COMMAND_READ, ADDRESS_ERROR_CTU, check_error_ctu[op_value[op_index]], 4'd0,
                                           0, 0, READ_EXACT);
@@ -1323,11 +1331,11 @@
             end else if (phase == 5 && done_seen > waiting) begin
               if (release_kind == OP_CORE_RESET &&
                   (command_edge_address[first_read] <= core_release_edge || command_edge_address[first_read] > core_release_edge + 2))
-                fail($sformatf("ERROR_CTU read taken at edge %0d, not in the first cycle after rst_n rose at edge %0d",
-                               command_edge_address[first_read], core_release_edge));
+                fail($sformatf("%s read taken at edge %0d, not in the first cycle after rst_n rose at edge %0d",
+                               error_first ? "ERROR" : "ERROR_CTU", command_edge_address[first_read], core_release_edge));
               if (release_kind == OP_CFG_RESET && command_edge_address[first_read] != cfg_release_edge + 2)
-                fail($sformatf("ERROR_CTU read taken at edge %0d, not in the first cycle after cfg_rst_n rose at edge %0d",
-                               command_edge_address[first_read], cfg_release_edge));
+                fail($sformatf("%s read taken at edge %0d, not in the first cycle after cfg_rst_n rose at edge %0d",
+                               error_first ? "ERROR" : "ERROR_CTU", command_edge_address[first_read], cfg_release_edge));
               phase = 0;
               op_index++;
               again = 1'b1;
@@ -1611,7 +1619,9 @@
     read_exact(ADDRESS_SEQUENCE, SEQUENCE_RESET);
   endtask
 
-  // ECO 1 stimulus, run after the release's own from both resets
+  // ECO 1 and ECO 2 stimulus, each run after the release's own from both resets
+  string       eco_prefix[2] = '{"eco1_", "eco2_"};
+
   task automatic run_eco_case(string name);
     op_type.delete();
     op_value.delete();
@@ -1667,6 +1677,7 @@
     wait_cycles(2);
 
     eco_part = 1'b1;
+    error_first = name.substr(0, 4) == "eco2_";
     op_index = 0;
     beats_accepted = 0;
     west_segment = 0;
@@ -1710,9 +1721,9 @@
   endtask
 
   // an 8x8 intra CU whose luma block is opened by one zero quad, so it leaves as a zero TU
-  task automatic open_zero_block(logic [4:0] x, logic last);
+  task automatic open_zero_block(logic [4:0] x, logic last, logic [63:0] node = 64'h20);
     offer_beat(3'd2, 64'h2100, 5'd0, 3'd0, 1'b0, -1);
-    offer_beat(3'd3, 64'h20, 5'd0, 3'd0, 1'b0, -1);
+    offer_beat(3'd3, node, 5'd0, 3'd0, 1'b0, -1);
     offer_beat(3'd4, 64'd0, 5'd0, 3'd0, 1'b0, -1);
     offer_beat(3'd0, 64'd0, x, 3'd0, last, -1);
     expect_zero_tu(((ctus_taken - 1) % 64) * 64, 0, 3);
@@ -1866,8 +1877,8 @@
 
   // ERROR and whether ERROR_CTU captures, for an error set and a W1C clear in the given order
   // (less than 0: the error's edge first, 0: one edge)
-  function automatic logic [3:0] rule_outcome(logic [2:0] flagged, logic [2:0] cleared, logic [2:0] set, int order);
-    logic [2:0] error = flagged;
+  function automatic logic [4:0] rule_outcome(logic [3:0] flagged, logic [3:0] cleared, logic [3:0] set, int order);
+    logic [3:0] error = flagged;
     bit         capture;
     if (order < 0) begin
       capture = error == 0;
@@ -1889,7 +1900,7 @@
     logic [2:0]  flagged[3] = '{3'b010, 3'b100, 3'b011};
     logic [2:0]  cleared[3] = '{3'b010, 3'b100, 3'b001};
     logic [31:0] error_value, error_ctu_value;
-    logic [3:0]  wanted;
+    logic [4:0]  wanted;
     int          offset;
     int          seen_at;
 
@@ -1904,10 +1915,10 @@
         wait_cycles(SETTLE_CYCLES);
         read_error_pair(error_value, error_ctu_value);
         wanted = rule_outcome(flagged[i], cleared[i], 3'b001, offset - coincident_offset);
-        if (error_value != 32'(wanted[2:0]) || error_ctu_value != (wanted[3] ? new_ctu : flagged_ctu))
+        if (error_value != 32'(wanted[3:0]) || error_ctu_value != (wanted[4] ? new_ctu : flagged_ctu))
           fail($sformatf("ERROR %b, clear of %b and a bit 0 error %0d edges after it: ERROR %h, ERROR_CTU %0d, expected %h and %0d",
-                         flagged[i], cleared[i], offset, error_value, error_ctu_value, wanted[2:0],
-                         wanted[3] ? new_ctu : flagged_ctu));
+                         flagged[i], cleared[i], offset, error_value, error_ctu_value, wanted[3:0],
+                         wanted[4] ? new_ctu : flagged_ctu));
       end
       note($sformatf("bench: ERROR %b, clear of %b and a bit 0 error, %0d of 7 at the coincident edge", flagged[i],
                      cleared[i], seen_at));
@@ -2016,6 +2027,135 @@
       fail($sformatf("%0d of the closed blocks' east beats did not leave", expect_data.size() - expect_pointer));
   endtask
 
+  // ERROR bit 3 where a clear, another error or a reset meets it
+  localparam logic [31:0] SEQUENCE_SCALED = 32'h11526883;
+  localparam logic [31:0] TOOLS_SCALED    = 32'h8;
+
+  // ERROR flagged with the given bits in one CTU (flagged_ctu), and in the next (new_ctu) an 8x8 leaf
+  // with luma and Cb whose luma block has closed, so the walker waits for the Cb SCALE record
+  task automatic flag_then_scale_leaf(logic [3:0] bits);
+    write_register(ADDRESS_ERROR, 32'hF);
+    offer_ctu();
+    flagged_ctu = ctus_taken;
+    if (bits[3]) begin
+      open_zero_block(5'd0, 1'b1, 64'h22);
+      offer_beat(3'd5, 64'h6, 5'd0, 3'd0, 1'b0, -1);
+    end
+    if (bits[0])
+      offer_beat(3'd3, 64'd0, 5'd0, 3'd0, 1'b0, -1);
+    offer_ctu();
+    new_ctu = ctus_taken;
+    open_zero_block(5'd0, 1'b1, 64'h22);
+    while (expect_pointer_seen < expect_data.size() && !finished)
+      @(negedge clk);
+    wait_cycles(SETTLE_CYCLES);
+  endtask
+
+  // A SCALE record with field 5, 6 or 7 (a bit 3 error), or a NODE where it is due (bit 0), is swept
+  // across a W1C write of ERROR as in the ECO 1 sweeps. Every trial must give the outcome of the rule
+  // at the coincident edge that the bit 0 sweep found.
+  task automatic scale_meeting(logic [3:0] flagged, logic [3:0] cleared, bit scale_error, int first_cycle,
+                               int last_cycle);
+    logic [31:0] error_value, error_ctu_value;
+    logic [4:0]  wanted;
+    int          offset;
+    int          seen_at = 0;
+    int          first_offset = NEVER;
+    int          last_offset = -NEVER;
+
+    for (int beat_cycle = first_cycle; beat_cycle <= last_cycle && !finished; beat_cycle++) begin
+      flag_then_scale_leaf(flagged);
+      if (scale_error)
+        meet(3'd5, 64'(5 + beat_cycle % 3), beat_cycle, COMMAND_WRITE, ADDRESS_ERROR, 32'(cleared), COMMAND_CYCLE, 1'b0);
+      else
+        meet(3'd3, 64'd0, beat_cycle, COMMAND_WRITE, ADDRESS_ERROR, 32'(cleared), COMMAND_CYCLE, 1'b0);
+      offset = meet_beat_edge - command_edge_response[meet_id];
+      if (offset == coincident_offset)
+        seen_at++;
+      if (offset < first_offset)
+        first_offset = offset;
+      if (offset > last_offset)
+        last_offset = offset;
+      wait_cycles(SETTLE_CYCLES);
+      read_error_pair(error_value, error_ctu_value);
+
+      wanted = rule_outcome(flagged, cleared, scale_error ? 4'b1000 : 4'b0001, offset - coincident_offset);
+      if (error_value != 32'(wanted[3:0]) || error_ctu_value != (wanted[4] ? new_ctu : flagged_ctu))
+        fail($sformatf("ERROR %b, clear of %b and a bit %0d error %0d edges after it: ERROR %h, ERROR_CTU %0d, expected %h and %0d",
+                       flagged, cleared, scale_error ? 3 : 0, offset, error_value, error_ctu_value, wanted[3:0],
+                       wanted[4] ? new_ctu : flagged_ctu));
+    end
+    note($sformatf("bench: ERROR %b, clear of %b and a bit %0d error, offsets %0d to %0d, %0d at the coincident edge",
+                   flagged, cleared, scale_error ? 3 : 0, first_offset, last_offset, seen_at));
+    if (seen_at == 0)
+      fail($sformatf("no clear of %b met a bit %0d error at the coincident edge", cleared, scale_error ? 3 : 0));
+  endtask
+
+  // rst_n falls at a swept cycle beside a read of ERROR with bit 3 set; from the first edge at which
+  // rst_n is low the read returns 0
+  task automatic sweep_reset_error_read();
+    int          id;
+    int          distance;
+    int          seen_at = 0;
+
+    for (int reset_cycle = 0; reset_cycle <= 8 && !finished; reset_cycle++) begin
+      ctus_taken = 0;
+      offer_ctu();
+      open_zero_block(5'd0, 1'b1, 64'h22);
+      offer_beat(3'd5, 64'h7, 5'd0, 3'd0, 1'b0, -1);
+      while (expect_pointer_seen < expect_data.size() && !finished)
+        @(negedge clk);
+      wait_cycles(SETTLE_CYCLES);
+
+      align_trial(COMMAND_READ);
+      for (int cycle = 0; cycle <= 8; cycle++) begin
+        if (cycle == 4)
+          id = read_result(ADDRESS_ERROR);
+        if (cycle == reset_cycle)
+          rst_n = 1'b0;
+        @(negedge clk);
+      end
+      wait_command(id);
+      distance = command_edge_address[id] - reset_start[reset_start.size() - 1];
+      if (distance == 0)
+        seen_at++;
+      if (command_result[id] != (distance >= 0 ? 0 : 8))
+        fail($sformatf("ERROR read taken %0d edges after rst_n fell: %h, expected %h", distance, command_result[id],
+                       distance >= 0 ? 0 : 8));
+      wait_cycles(4);
+      @(negedge clk);
+      rst_n = 1'b1;
+      wait_cycles(4);
+    end
+    note($sformatf("bench: %0d of 9 ERROR reads with bit 3 set taken at the edge at which rst_n fell", seen_at));
+    if (seen_at == 0)
+      fail("no ERROR read was taken at the edge at which rst_n fell");
+  endtask
+
+  task automatic scale_meetings();
+    if (coincident_offset == NEVER)
+      return;
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(4);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(4);
+    ctus_taken = 0;
+    cycle_limit = edge_count + 200000;
+    write_register(ADDRESS_SEQUENCE, SEQUENCE_SCALED);
+    write_register(ADDRESS_TOOLS, TOOLS_SCALED);
+
+    scale_meeting(4'b0001, 4'b0001, 1'b1, 0, SWEEP_CYCLES);
+    scale_meeting(4'b1000, 4'b1000, 1'b1, 0, SWEEP_CYCLES);
+    scale_meeting(4'b1001, 4'b1000, 1'b1, coincident_cycle - 3, coincident_cycle + 3);
+    scale_meeting(4'b1000, 4'b1000, 1'b0, coincident_cycle - 3, coincident_cycle + 3);
+    scale_meeting(4'b1001, 4'b0001, 1'b0, coincident_cycle - 3, coincident_cycle + 3);
+    sweep_reset_error_read();
+    if (expect_pointer != expect_data.size())
+      fail($sformatf("%0d of the scaled leaves' east beats did not leave", expect_data.size() - expect_pointer));
+  endtask
+
   // closing reads
   task automatic final_checks();
     logic [31:0] error_left;
@@ -2251,17 +2391,21 @@
     if (axi_mode) begin
       configuration_epilogue();
       eco_meetings();
+      scale_meetings();
       note($sformatf("bench: %0d register reads checked, %0d of the counters while running", reads_checked, counter_reads));
       if (sync_missed > 0)
         fail($sformatf("%0d collision tests could not bring the requests to one edge", sync_missed));
     end
     if (test_name inside {"malformed", "reset_core", "reset_cfg"})
-      run_eco_case({"eco1_", test_name});
-    if (test_name == "reset_cfg") begin
-      note($sformatf("bench: %0d west beats taken while cfg_rst_n was low", beats_in_cfg_reset));
-      if (beats_in_cfg_reset == 0)
-        fail("no west beat was taken while cfg_rst_n was low");
-    end
+      foreach (eco_prefix[i]) begin
+        run_eco_case({eco_prefix[i], test_name});
+        if (test_name == "reset_cfg") begin
+          note($sformatf("bench: %0d west beats taken while cfg_rst_n was low in %s%s", beats_in_cfg_reset, eco_prefix[i],
+                         test_name));
+          if (beats_in_cfg_reset == 0)
+            fail($sformatf("no west beat was taken while cfg_rst_n was low in %s%s", eco_prefix[i], test_name));
+        end
+      end
     wait_cycles(32);
     note($sformatf("bench: %0d east beats taken in %0d cycles", beats_received, edge_count));
     finish_run();
