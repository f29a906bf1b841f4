--- a/design.json
+++ b/design.json
@@ -25,7 +25,8 @@
       "+test=registers",
       "+test=reset_core",
       "+test=reset_reg",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=idle_b"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/wou_tb_tests.svh
+++ b/tb/wou_tb_tests.svh
@@ -1823,6 +1823,128 @@
     finish_test();
   endtask
 
+  // HOST B RESPONSES AND STATUS.IDLE
+  // Offers bready for exactly one cycle once a B is on offer, so that one handshake
+  // completes, after checking the B against the write it answers.
+  task automatic take_host_b(host_write w, logic [1:0] response);
+    int waited;
+    longint taken_before;
+    wait_edges(1);
+    waited = 0;
+    while (s_axi_bvalid !== 1'b1) begin
+      wait_edges(1);
+      waited++;
+      if (waited > 200) begin
+        fail($sformatf("no host B on offer for %s", w.describe()));
+        finish_run();
+      end
+    end
+    if (s_axi_bid !== w.id || s_axi_bresp !== response)
+      fail($sformatf("host B on offer id 0x%02h resp %0d, expected id 0x%02h resp %0d", s_axi_bid, s_axi_bresp, w.id, response));
+    if (w.response !== response)
+      fail($sformatf("the model answers %s with %0d, the test expects %0d", w.describe(), w.response, response));
+    taken_before = count_host_b;
+    host_bready_percent = 100;
+    wait_edges(1);
+    host_bready_percent = 0;
+    wait_edges(2);
+    if (!w.b_done || count_host_b != taken_before + 1)
+      fail($sformatf("one cycle of bready took %0d host B responses, expected one for %s", count_host_b - taken_before, w.describe()));
+  endtask
+
+  task automatic run_idle_b();
+    int stream;
+    host_write held;
+    host_write writes [$];
+    logic [1:0] responses [$];
+    int waited;
+    bit answered;
+
+    power_up();
+    host_bready_percent = 0;
+    stream = int'(below(512));
+
+    // bulk on ports 0 and 2, a flag and an interrupt parked behind them, a reserved write
+    held = bulk_write(stream, port_address(0), 2);
+    held.hold_b = 1'b1;
+    writes.push_back(held);
+    writes.push_back(bulk_write(stream, port_address(2), 1));
+    writes.push_back(flag_write(stream, 1, 1));
+    writes.push_back(flag_write(stream, 3, 2));
+    writes.push_back(make_write((stream + 1) % 512, 3, port_address(0), 1, 6, BURST_INCR, 1'b0));
+    responses = {2'd0, 2'd0, 2'd0, 2'd0, 2'd2};
+    foreach (writes[i]) begin
+      writes[i].id = 8'(8'h31 + 8'(17 * i));
+      send(writes[i]);
+    end
+
+    // B responses held with a tag outstanding and two flags parked
+    foreach (writes[i]) begin
+      waited = 0;
+      while (!(writes[i].aw_done && writes[i].w_done)) begin
+        wait_edges(1);
+        waited++;
+        if (waited > 1000) begin
+          fail($sformatf("%s not accepted while host B responses are held", writes[i].describe()));
+          finish_run();
+        end
+      end
+    end
+    wait_on_fabric(held, 1000);
+    while (writes[1].fabric[0].b_done_edge < 0)
+      wait_edges(1);
+    wait_edges(40);
+    if (s_axi_bvalid !== 1'b1)
+      fail("no host B on offer with bready held low");
+    reg_expect(REG_STATUS, 32'h1, "STATUS with a tag outstanding and host B responses held");
+    reg_expect(REG_OCCUPANCY, {17'h0, 7'd2, 8'h0}, "OCCUPANCY with two parked flags");
+
+    // every fabric write answered, only host B responses left
+    release_all(held, edge_count + 2);
+    waited = 0;
+    answered = 1'b0;
+    while (!answered) begin
+      wait_edges(1);
+      waited++;
+      answered = 1'b1;
+      foreach (writes[i])
+        foreach (writes[i].fabric[j])
+          if (writes[i].fabric[j].b_done_edge < 0)
+            answered = 1'b0;
+      if (waited > 1000) begin
+        fail("fabric writes not answered within 1000 cycles");
+        dump_pending();
+        finish_run();
+      end
+    end
+    wait_edges(40);
+    if (expected_left != 0 || outstanding_writes != 0 || count_host_b != 0 || b_queue.size() != writes.size())
+      fail($sformatf("fabric not drained or host B taken early: %0d fabric writes unseen, %0d outstanding, %0d host B taken",
+                     expected_left, outstanding_writes, count_host_b));
+    reg_expect(REG_STATUS, 32'h1, "STATUS with five host B responses held");
+    reg_expect(REG_OUTSTANDING, 32'h0, "OUTSTANDING with only host B responses held");
+    reg_expect(REG_OCCUPANCY, 32'h0, "OCCUPANCY with only host B responses held");
+    reg_expect(REG_STATUS, 32'h1, "STATUS again with five host B responses held");
+
+    // one B at a time
+    foreach (writes[i]) begin
+      take_host_b(writes[i], responses[i]);
+      if (i + 1 < writes.size()) begin
+        wait_edges(4);
+        reg_expect(REG_STATUS, 32'h1, $sformatf("STATUS with %0d of %0d host B responses still held", writes.size() - i - 1, writes.size()));
+      end
+    end
+
+    // STATUS.idle needs two cycles after the last B handshake; the test waits the 40
+    // cycles that the final register check also allows.
+    wait_edges(40);
+    if (s_axi_bvalid !== 1'b0)
+      fail("host B on offer after every write was answered");
+    reg_expect(REG_STATUS, 32'h3, "STATUS after the last host B");
+    host_bready_percent = 100;
+    finish_test();
+  endtask
+
   // RUN SELECTION
   initial begin
     #(0.01);
@@ -1837,6 +1959,7 @@
       "reset_core":   begin watchdog_edges = 40000;  run_reset_core();   end
       "reset_reg":    begin watchdog_edges = 60000;  run_reset_reg();    end
       "reset_both":   begin watchdog_edges = 40000;  run_reset_both();   end
+      "idle_b":       begin watchdog_edges = 10000;  run_idle_b();       end
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
