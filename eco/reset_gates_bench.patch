diff --git a/tb/kernite_rqt_tb.sv b/tb/kernite_rqt_tb.sv
index 029861a..9e82a38 100644
--- a/tb/kernite_rqt_tb.sv
+++ b/tb/kernite_rqt_tb.sv
@@ -898,6 +898,9 @@ module kernite_rqt_tb;
   endtask
 
+  // the reset_entry test drives the configuration port itself while this is set
+  bit          entry_axi = 1'b0;
+
   always @(negedge clk)
-    if (cfg_clk == 1'b0 && !finished)
+    if (cfg_clk == 1'b0 && !finished && !entry_axi)
       configuration_slot();
 
@@ -1643,4 +1646,531 @@ module kernite_rqt_tb;
   endfunction
 
+  // reset entry trials
+  localparam int ENTRY_SEARCH_CYCLES = 32;
+  localparam int ENTRY_WATCH_CYCLES  = 100;
+  localparam int ENTRY_EAST_IDLE     = 2000;
+  localparam int ENTRY_HOLD_FIRST    = 2;
+  localparam int ENTRY_HOLD_LAST     = 5;
+
+  localparam int ENTRY_WRITE_READ = 0;
+  localparam int ENTRY_WRITE      = 1;
+  localparam int ENTRY_READ       = 2;
+
+  string       entry_kind_name[3] = '{"write and read", "write", "read"};
+  string       entry_cases[2] = '{"axi", "random"};
+  int          entry_axi_counted[3] = '{0, 0, 0};
+  int          entry_axi_passed[3] = '{0, 0, 0};
+  int          entry_position[3] = '{0, 1, 1};
+  bit          entry_busy[3] = '{1'b0, 1'b0, 1'b1};
+  string       entry_position_name[3] = '{"CTU 0", "CTU 1", "CTU 1 with CTU 0 leaving"};
+  int          entry_west_counted[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
+  int          entry_west_passed[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
+  int          entry_busy_trials = 0;
+  int          entry_busy_leaving = 0;
+  int          entry_not_counted = 0;
+  int          entry_taken = 0;
+  int          entry_taken_first = 0;
+
+  // This test changes the resets and the requests 100 ps after a clock edge, inside the window in
+  // which a reset reaches the block, and samples the ports at the falling clk edge ahead of the
+  // next edge as the rest of the bench does.
+  task automatic after_cfg_edge();
+    @(posedge cfg_clk);
+    #100ps;
+  endtask
+
+  task automatic before_cfg_edge();
+    @(negedge clk);
+    while (cfg_clk != 1'b0)
+      @(negedge clk);
+  endtask
+
+  task automatic after_core_edge();
+    @(posedge clk);
+    #100ps;
+  endtask
+
+  function automatic void count_entry_taken(int taken_edge, int release_edge);
+    if (taken_edge >= 0 && taken_edge >= release_edge) begin
+      entry_taken++;
+      if (taken_edge == release_edge)
+        entry_taken_first++;
+    end
+  endfunction
+
+  function automatic void entry_ready_low(string signal, logic ready, logic valid, string reset_name,
+                                          int at_edge, int index, int hold);
+    if (ready !== 1'b0)
+      fail($sformatf("%s is %b at edge %0d, edge %0d of %0d that sample %s low, with its valid %s", signal, ready,
+                     at_edge, index + 1, hold, reset_name, valid ? "high, so the request was taken" : "low"));
+  endfunction
+
+  function automatic void entry_response_low(string signal, logic valid, string reset_name, int at_edge,
+                                             int fall_edge);
+    if (valid !== 1'b0)
+      fail($sformatf("%s is %b at edge %0d, after edge %0d sampled %s low and before its release", signal, valid,
+                     at_edge, fall_edge, reset_name));
+  endfunction
+
+  // one register read
+  task automatic entry_read(logic [7:0] address, output logic [31:0] data, output bit answered);
+    int at_edge;
+    int taken_edge = -1;
+
+    answered = 1'b0;
+    data = 32'd0;
+    s_axil_araddr = address;
+    s_axil_arvalid = 1'b1;
+    for (int cycle = 0; cycle < ENTRY_WATCH_CYCLES && !answered && !finished; cycle++) begin
+      before_cfg_edge();
+      at_edge = edge_count + 1;
+      if (s_axil_bvalid !== 1'b0)
+        fail($sformatf("s_axil_bvalid is %b at edge %0d with no write outstanding", s_axil_bvalid, at_edge));
+      if (s_axil_rvalid === 1'b1 && taken_edge >= 0) begin
+        answered = 1'b1;
+        data = s_axil_rdata;
+        if (s_axil_rresp !== RESPONSE_OKAY)
+          fail($sformatf("read of 0x%02h: response %b at edge %0d, expected %b", address, s_axil_rresp, at_edge,
+                         RESPONSE_OKAY));
+      end else if (s_axil_rvalid !== 1'b0)
+        fail($sformatf("s_axil_rvalid is %b at edge %0d with no read outstanding", s_axil_rvalid, at_edge));
+      if (s_axil_arvalid && s_axil_arready === 1'b1)
+        taken_edge = at_edge;
+      after_cfg_edge();
+      if (taken_edge == edge_count)
+        s_axil_arvalid = 1'b0;
+      progress();
+    end
+    s_axil_arvalid = 1'b0;
+    if (!answered)
+      fail($sformatf("read of 0x%02h %s in %0d cfg_clk cycles", address,
+                     taken_edge < 0 ? "not taken" : "taken but not answered", ENTRY_WATCH_CYCLES));
+  endtask
+
+  // The write of TOOLS and the read of ID are presented in the cycle in which cfg_rst_n falls, and
+  // each valid is held until its handshake.
+  task automatic entry_axi_trial(int kind, int hold);
+    bit          do_write = kind != ENTRY_READ;
+    bit          do_read = kind != ENTRY_WRITE;
+    int          start_failures = failures;
+    int          found = -1;
+    int          fall_edge = -1;
+    int          release_edge = -1;
+    int          at_edge;
+    int          aw_edge = -1;
+    int          w_edge = -1;
+    int          ar_edge = -1;
+    int          b_count = 0;
+    int          r_count = 0;
+    logic [31:0] tools;
+    bit          answered;
+
+    // an edge after which all three readys are high
+    for (int cycle = 0; cycle < ENTRY_SEARCH_CYCLES && found < 0 && !finished; cycle++) begin
+      after_cfg_edge();
+      if (cfg_rst_n === 1'b1 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1)
+        found = edge_count;
+    end
+    if (found < 0) begin
+      entry_not_counted++;
+      note($sformatf("bench: reset entry, %s with a hold of %0d not counted: the readys were never all high",
+                     entry_kind_name[kind], hold));
+      return;
+    end
+
+    // requests and the reset in one cycle
+    s_axil_awaddr = ADDRESS_TOOLS;
+    s_axil_wdata = 32'd5;
+    s_axil_wstrb = 4'hF;
+    s_axil_araddr = ADDRESS_ID;
+    s_axil_awvalid = do_write;
+    s_axil_wvalid = do_write;
+    s_axil_arvalid = do_read;
+    s_axil_bready = 1'b1;
+    s_axil_rready = 1'b1;
+    cfg_rst_n = 1'b0;
+    entry_axi_counted[kind]++;
+
+    for (int index = 0; index <= hold + ENTRY_WATCH_CYCLES && !finished; index++) begin
+      before_cfg_edge();
+      at_edge = edge_count + 1;
+      if (index == 0)
+        fall_edge = at_edge;
+
+      // readys while the reset is sampled low
+      if (index < hold) begin
+        entry_ready_low("s_axil_awready", s_axil_awready, s_axil_awvalid, "cfg_rst_n", at_edge, index, hold);
+        entry_ready_low("s_axil_wready", s_axil_wready, s_axil_wvalid, "cfg_rst_n", at_edge, index, hold);
+        entry_ready_low("s_axil_arready", s_axil_arready, s_axil_arvalid, "cfg_rst_n", at_edge, index, hold);
+      end else if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready}))
+        fail($sformatf("unknown ready at edge %0d: awready %b wready %b arready %b", at_edge, s_axil_awready,
+                       s_axil_wready, s_axil_arready));
+
+      // responses during the reset
+      if (index >= 1 && index <= hold) begin
+        entry_response_low("s_axil_bvalid", s_axil_bvalid, "cfg_rst_n", at_edge, fall_edge);
+        entry_response_low("s_axil_rvalid", s_axil_rvalid, "cfg_rst_n", at_edge, fall_edge);
+      end else if (index > hold) begin
+        if (s_axil_bvalid === 1'b1) begin
+          b_count++;
+          if (!do_write || aw_edge < 0 || w_edge < 0 || b_count > 1)
+            fail($sformatf("write response %0d at edge %0d, with %s", b_count, at_edge,
+                           do_write && aw_edge >= 0 && w_edge >= 0 ? "one write taken" : "no write taken"));
+          else if (s_axil_bresp !== RESPONSE_OKAY)
+            fail($sformatf("write to TOOLS: response %b at edge %0d, expected %b", s_axil_bresp, at_edge,
+                           RESPONSE_OKAY));
+        end else if (s_axil_bvalid !== 1'b0)
+          fail($sformatf("s_axil_bvalid is %b at edge %0d", s_axil_bvalid, at_edge));
+        if (s_axil_rvalid === 1'b1) begin
+          r_count++;
+          if (!do_read || ar_edge < 0 || r_count > 1)
+            fail($sformatf("read response %0d at edge %0d, with %s", r_count, at_edge,
+                           do_read && ar_edge >= 0 ? "one read taken" : "no read taken"));
+          else if (s_axil_rdata !== ID_VALUE || s_axil_rresp !== RESPONSE_OKAY)
+            fail($sformatf("ID read %h, response %b at edge %0d, expected %h and %b", s_axil_rdata, s_axil_rresp,
+                           at_edge, ID_VALUE, RESPONSE_OKAY));
+        end else if (s_axil_rvalid !== 1'b0)
+          fail($sformatf("s_axil_rvalid is %b at edge %0d", s_axil_rvalid, at_edge));
+      end
+
+      // handshakes at this edge
+      if (s_axil_awvalid && s_axil_awready === 1'b1)
+        aw_edge = at_edge;
+      if (s_axil_wvalid && s_axil_wready === 1'b1)
+        w_edge = at_edge;
+      if (s_axil_arvalid && s_axil_arready === 1'b1)
+        ar_edge = at_edge;
+
+      after_cfg_edge();
+      if (aw_edge == edge_count)
+        s_axil_awvalid = 1'b0;
+      if (w_edge == edge_count)
+        s_axil_wvalid = 1'b0;
+      if (ar_edge == edge_count)
+        s_axil_arvalid = 1'b0;
+      if (index == hold - 1) begin
+        cfg_rst_n = 1'b1;
+        release_edge = edge_count + 2;
+      end
+      progress();
+    end
+
+    // one response a request
+    if (do_write) begin
+      count_entry_taken(aw_edge, release_edge);
+      count_entry_taken(w_edge, release_edge);
+    end
+    if (do_read)
+      count_entry_taken(ar_edge, release_edge);
+    if (do_write) begin
+      if (aw_edge < 0 || w_edge < 0)
+        fail($sformatf("write to TOOLS not taken in %0d cfg_clk cycles after cfg_rst_n rose at edge %0d (address %0d, data %0d)",
+                       ENTRY_WATCH_CYCLES, release_edge, aw_edge, w_edge));
+      else if (b_count != 1)
+        fail($sformatf("write to TOOLS, address taken at edge %0d and data at %0d: %0d responses by edge %0d, expected 1",
+                       aw_edge, w_edge, b_count, edge_count));
+    end
+    if (do_read) begin
+      if (ar_edge < 0)
+        fail($sformatf("read of ID not taken in %0d cfg_clk cycles after cfg_rst_n rose at edge %0d",
+                       ENTRY_WATCH_CYCLES, release_edge));
+      else if (r_count != 1)
+        fail($sformatf("read of ID taken at edge %0d: %0d responses by edge %0d, expected 1", ar_edge, r_count,
+                       edge_count));
+    end
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_arvalid = 1'b0;
+
+    // TOOLS after the trial
+    entry_read(ADDRESS_TOOLS, tools, answered);
+    if (answered && (tools & TOOLS_MASK) !== (do_write ? 32'd5 : 32'd0))
+      fail($sformatf("TOOLS read %h after the %s trial with a hold of %0d, expected %0d", tools, entry_kind_name[kind],
+                     hold, do_write ? 5 : 0));
+
+    if (failures == start_failures)
+      entry_axi_passed[kind]++;
+  endtask
+
+  function automatic void entry_clear_case();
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
+    tu_done_edges.delete();
+    ctu_accept_edges.delete();
+    status_seen = 1'b0;
+  endfunction
+
+  task automatic entry_offer(int beat);
+    coef_valid = 1'b1;
+    coef_kind = beat_kind[beat];
+    coef_data = beat_data[beat];
+    coef_x = beat_x[beat];
+    coef_y = beat_y[beat];
+    coef_last = beat_last[beat];
+  endtask
+
+  // west lines first_op to last_op
+  task automatic entry_send(int first_op, int last_op);
+    int op = first_op;
+    int beat;
+    int id;
+
+    while (op <= last_op && !finished) begin
+      @(negedge clk);
+      coef_valid = 1'b0;
+      if (op_type[op] == OP_WRITE) begin
+        void'(push_command(COMMAND_WRITE, ADDRESS_SEQUENCE, write_sequence[op_value[op]], 4'hF, 0, 0, 0));
+        id = push_command(COMMAND_WRITE, ADDRESS_TOOLS, {28'd0, write_tools[op_value[op]]}, 4'hF, 0, 0, 0);
+        wait_command(id);
+        op++;
+      end else if (op_type[op] == OP_BEAT) begin
+        beat = op_value[op];
+        entry_offer(beat);
+        if (coef_ready === 1'b1) begin
+          accept_edge[beat] = edge_count + 1;
+          beats_accepted++;
+          progress();
+          op++;
+        end else if (edge_count - last_progress > ENTRY_EAST_IDLE) begin
+          fail($sformatf("west beat %0d not taken in %0d cycles", beat, ENTRY_EAST_IDLE));
+          break;
+        end
+      end else begin
+        fail($sformatf("west line %0d has kind %0d, which the reset_entry test does not send", op, op_type[op]));
+        op++;
+      end
+    end
+    @(negedge clk);
+    coef_valid = 1'b0;
+  endtask
+
+  task automatic entry_wait_east(int target);
+    while (expect_pointer_seen < target && !finished) begin
+      @(negedge clk);
+      if (edge_count - last_progress > ENTRY_EAST_IDLE) begin
+        fail($sformatf("east port stopped at beat %0d, %0d expected", expect_pointer, target));
+        break;
+      end
+    end
+  endtask
+
+  // The CTU record of one CTU of a case is presented in the cycle in which rst_n falls and held until
+  // taken. The CTUs ahead of it are sent first, and drained unless busy is set, in which case their
+  // output is cut short by the reset. The east output from the held CTU on must match the case's.
+  task automatic entry_west_trial(int case_index, int variant, int hold);
+    string name = entry_cases[case_index];
+    int    position = entry_position[variant];
+    bit    busy = entry_busy[variant];
+    int    start_failures = failures;
+    int    held = -1;
+    int    ctus = 0;
+    int    first_tu = 0;
+    int    first_beat;
+    int    found = -1;
+    int    fall_edge = -1;
+    int    release_edge = -1;
+    int    taken_edge = -1;
+    int    at_edge;
+    int    beat;
+
+    entry_clear_case();
+    void'(read_stimulus({case_folder, "/", name, ".in"}));
+    void'(read_expected({case_folder, "/", name, ".out"}));
+    if (failures > start_failures)
+      return;
+    accept_edge = new[beat_kind.size()];
+    foreach (accept_edge[i])
+      accept_edge[i] = -1;
+    tu_last_edge = new[tu_x.size()];
+    foreach (tu_last_edge[i])
+      tu_last_edge[i] = -1;
+    for (int op = 0; op < op_type.size() && held < 0; op++)
+      if (op_type[op] == OP_BEAT && beat_kind[op_value[op]] == 3'd1) begin
+        if (ctus == position)
+          held = op;
+        ctus++;
+      end
+    for (int ctu = 0; ctu < position && first_tu < tu_x.size(); first_tu++)
+      if (tu_ctu_last[first_tu] == 1)
+        ctu++;
+    if (held < 0 || first_tu >= tu_x.size()) begin
+      fail($sformatf("%s has no CTU %0d with output", name, position));
+      return;
+    end
+    first_beat = tu_beat_start[first_tu];
+
+    // the CTUs ahead of it
+    expect_pointer = 0;
+    segment_end = expect_data.size();
+    entry_send(0, held - 1);
+    if (!busy) begin
+      entry_wait_east(first_beat);
+      wait_cycles(4);
+    end
+
+    // an edge after which coef_ready is high, and with busy set an east beat is offered
+    for (int cycle = 0; cycle < ENTRY_SEARCH_CYCLES && found < 0 && !finished; cycle++) begin
+      after_core_edge();
+      if (rst_n === 1'b1 && coef_ready === 1'b1 && (!busy || res_valid === 1'b1))
+        found = edge_count;
+    end
+    if (found < 0) begin
+      entry_not_counted++;
+      note($sformatf("bench: reset entry, %s %s with a hold of %0d not counted: coef_ready was never high%s", name,
+                     entry_position_name[variant], hold, busy ? " with an east beat offered" : ""));
+      return;
+    end
+
+    // the CTU record and the reset in one cycle
+    beat = op_value[held];
+    entry_offer(beat);
+    rst_n = 1'b0;
+    entry_west_counted[case_index][variant]++;
+    if (busy)
+      entry_busy_trials++;
+
+    for (int index = 0; (taken_edge < 0 || index <= hold) && !finished; index++) begin
+      @(negedge clk);
+      at_edge = edge_count + 1;
+      if (index == 0) begin
+        fall_edge = at_edge;
+        if (busy && res_valid === 1'b1)
+          entry_busy_leaving++;
+      end
+      if (index < hold)
+        entry_ready_low("coef_ready", coef_ready, coef_valid, "rst_n", at_edge, index, hold);
+      if (index >= 1 && index <= hold)
+        entry_response_low("res_valid", res_valid, "rst_n", at_edge, fall_edge);
+      if (coef_valid && coef_ready === 1'b1 && taken_edge < 0) begin
+        taken_edge = at_edge;
+        accept_edge[beat] = at_edge;
+        beats_accepted++;
+      end
+
+      after_core_edge();
+      if (taken_edge == edge_count)
+        coef_valid = 1'b0;
+      if (index == hold - 1) begin
+        rst_n = 1'b1;
+        release_edge = edge_count + 1;
+        expect_pointer = first_beat;
+        segment_end = expect_data.size();
+      end
+      progress();
+      if (index >= hold + ENTRY_WATCH_CYCLES) begin
+        fail($sformatf("%s CTU %0d record not taken in %0d cycles after rst_n rose at edge %0d", name, position,
+                       ENTRY_WATCH_CYCLES, release_edge));
+        break;
+      end
+    end
+
+    count_entry_taken(taken_edge, release_edge);
+
+    // rest of the case
+    entry_send(held + 1, op_type.size() - 1);
+    entry_wait_east(expect_data.size());
+    wait_cycles(32);
+    if (status_error == 0)
+      read_exact(ADDRESS_ERROR, 32'd0);
+
+    if (failures == start_failures)
+      entry_west_passed[case_index][variant]++;
+  endtask
+
+  task automatic reset_entry_test();
+    int    counted = 0;
+    int    passed = 0;
+    int    planned = 0;
+    string part = "";
+
+    // +entry_port=configuration or +entry_port=west runs one part alone, whose failures the report
+    // limit would otherwise hide behind the other's
+    void'($value$plusargs("entry_port=%s", part));
+    cycle_limit = 400000;
+    note($sformatf("bench: test=%s seed=%0d period %0.3f ns", test_name, seed, period_ns));
+    if (part != "")
+      note($sformatf("bench: reset entry, the %s port part alone", part));
+
+    // both resets at start
+    begin_segment(0);
+    east_started = 1'b1;
+    wait_cycles(8);
+    while (cfg_clk != 1'b0)
+      @(negedge clk);
+    cfg_rst_n = 1'b1;
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(8);
+
+    // configuration port
+    after_cfg_edge();
+    entry_axi = 1'b1;
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_arvalid = 1'b0;
+    for (int kind = ENTRY_WRITE_READ; kind <= ENTRY_READ && part != "west"; kind++)
+      for (int hold = ENTRY_HOLD_FIRST; hold <= ENTRY_HOLD_LAST && !finished; hold++) begin
+        entry_axi_trial(kind, hold);
+        planned++;
+      end
+    entry_axi = 1'b0;
+
+    // west port
+    for (int case_index = 0; case_index < 2 && part != "configuration"; case_index++)
+      for (int variant = 0; variant < 3; variant++)
+        for (int hold = ENTRY_HOLD_FIRST; hold <= ENTRY_HOLD_LAST && !finished; hold++) begin
+          entry_west_trial(case_index, variant, hold);
+          planned++;
+        end
+
+    for (int kind = ENTRY_WRITE_READ; kind <= ENTRY_READ; kind++) begin
+      note($sformatf("bench: reset entry, configuration port, %s: %0d of %0d trials passed", entry_kind_name[kind],
+                     entry_axi_passed[kind], entry_axi_counted[kind]));
+      counted += entry_axi_counted[kind];
+      passed += entry_axi_passed[kind];
+    end
+    for (int case_index = 0; case_index < 2; case_index++)
+      for (int variant = 0; variant < 3; variant++) begin
+        note($sformatf("bench: reset entry, west port, %s %s: %0d of %0d trials passed", entry_cases[case_index],
+                       entry_position_name[variant], entry_west_passed[case_index][variant],
+                       entry_west_counted[case_index][variant]));
+        counted += entry_west_counted[case_index][variant];
+        passed += entry_west_passed[case_index][variant];
+      end
+    note($sformatf("bench: reset entry, res_valid high at the first edge with rst_n low in %0d of %0d trials with CTU 0 leaving",
+                   entry_busy_leaving, entry_busy_trials));
+    note($sformatf("bench: reset entry, %0d of %0d requests taken after a release were taken at the first edge after it",
+                   entry_taken_first, entry_taken));
+    note($sformatf("bench: reset entry, %0d of %0d trials passed, %0d of %0d planned not counted", passed, counted,
+                   entry_not_counted, planned));
+    if (entry_busy_trials > 0 && entry_busy_leaving == 0)
+      fail("no trial with CTU 0 leaving had res_valid high when rst_n fell");
+    if (counted != planned)
+      fail($sformatf("%0d of %0d reset entry trials did not meet their case", planned - counted, planned));
+    if (passed != counted)
+      fail($sformatf("%0d of %0d reset entry trials failed", counted - passed, counted));
+  endtask
+
   // register traffic beside the stream, in its own process
   logic stream_started = 1'b0;
@@ -1676,4 +2206,10 @@ module kernite_rqt_tb;
     random_state[RANDOM_MAIN] = 32'h3C6EF372 ^ (32'(seed) * 32'h27D4EB2F);
 
+    if (test_name == "reset_entry") begin
+      reset_entry_test();
+      finish_run();
+      wait (0);
+    end
+
     if (test_name == "")
       fail("no +test=NAME given");
@@ -1723,4 +2259,13 @@ module kernite_rqt_tb;
     wait_cycles(32);
     note($sformatf("bench: %0d east beats taken in %0d cycles", beats_received, edge_count));
+
+    // +reset_entry adds the reset entry trials behind the run's own, from both resets asserted
+    if ($test$plusargs("reset_entry")) begin
+      @(negedge clk);
+      rst_n = 1'b0;
+      cfg_rst_n = 1'b0;
+      reset_entry_test();
+      wait_cycles(32);
+    end
     finish_run();
   end
