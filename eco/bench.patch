--- a/design.json
+++ b/design.json
@@ -22,7 +22,7 @@
       "+test=ordering",
       "+test=corners",
       "+test=flag_heavy",
-      "+test=registers",
+      "+test=registers +then=hold",
       "+test=reset_core",
       "+test=reset_reg",
       "+test=reset_both",
--- a/tb/wou_tb_regs.svh
+++ b/tb/wou_tb_regs.svh
@@ -10,7 +10,7 @@
   localparam logic [5:0]  REG_ERROR_COUNTS   = 6'h08;
   localparam logic [5:0]  REG_OCCUPANCY      = 6'h09;
   localparam logic [5:0]  REG_OUTSTANDING    = 6'h0A;
-  localparam logic [31:0] ID_VALUE           = 32'h574F_5520;
+  localparam logic [31:0] ID_VALUE           = 32'h574F_5521;
 
   // REGISTER MASTER STATE
   bit           reg_command;                            // a transfer is asked for
--- a/tb/wou_tb_tests.svh
+++ b/tb/wou_tb_tests.svh
@@ -1593,9 +1593,10 @@
     for (int a = 4; a < 64; a++)
       reg_expect(6'(a), 32'h0, $sformatf("word 0x%02h after a write", a));
     reg_write(REG_CTRL, 32'hFFFF_FFFE);
-    reg_expect(REG_CTRL, 32'h0, "CTRL after writing 0xFFFFFFFE");
+    reg_expect(REG_CTRL, 32'h2, "CTRL after writing 0xFFFFFFFE");
     reg_write(REG_CTRL, 32'hFFFF_FFFF);
-    reg_expect(REG_CTRL, 32'h1, "CTRL after writing all ones");
+    reg_expect(REG_CTRL, 32'h3, "CTRL after writing all ones");
+    reg_write(REG_CTRL, 32'h1);
 
     // counters, OUTSTANDING and OCCUPANCY with answers held
     for (int i = 0; i < 12; i++) begin
@@ -1713,7 +1714,7 @@
     reg_write(REG_CTRL, 32'h1);
     drain(2000);
     check_final_registers();
-    finish_run();
+    run_then();
   endtask
 
   // CORE RESET ALONE
@@ -2067,6 +2068,739 @@
     end
   endtask
 
+  // FLAG RELEASE HOLD
+  // A CTRL write records the edge at which its reg_req was first seen high and the edge count
+  // when its reg_ack rose. A flag-class AWVALID first sampled at edge n rose after edge n - 1.
+  longint       ctrl_request_edge;
+  longint       ctrl_ack_edge;
+  longint       hold_set_ack [$];                       // one entry per hold, in order
+  longint       hold_clear_request [$];
+  bit [3:0]     hold_stalled_ports [$];                 // ports that may still raise flags dispatched before
+
+  // Each case starts from power-up with its own watchdog, so that the cases can follow one
+  // another in one run.
+  task automatic hold_start(string name, longint edges);
+    note($sformatf("hold case %s", name));
+    watchdog_edges = edge_count + edges;
+    aw_ready_hold = '0;
+    b_latency_min = 10;
+    b_latency_max = 60;
+    hold_set_ack.delete();
+    hold_clear_request.delete();
+    hold_stalled_ports.delete();
+    power_up();
+  endtask
+
+  task automatic hold_finish();
+    drain(3000);
+    check_final_registers();
+  endtask
+
+  task automatic ctrl_write(logic [31:0] value);
+    fork
+      reg_write(REG_CTRL, value);
+      begin
+        while (reg_phase != 1)
+          @(negedge clk);
+        ctrl_request_edge = edge_count;
+        @(posedge reg_ack);
+        ctrl_ack_edge = edge_count;
+      end
+    join
+  endtask
+
+  task automatic hold_set(bit [3:0] stalled);
+    ctrl_write(32'h3);
+    hold_set_ack.push_back(ctrl_ack_edge);
+    hold_stalled_ports.push_back(stalled);
+  endtask
+
+  task automatic hold_clear();
+    ctrl_write(32'h1);
+    hold_clear_request.push_back(ctrl_request_edge);
+  endtask
+
+  // No flag-class AWVALID may first rise after the setting write's reg_ack and before the
+  // clearing write's reg_req. A stalled port may still raise two flags dispatched before, and
+  // take the AW of a third that was on offer before reg_ack.
+  function automatic void check_hold_windows(host_write flags [$], string what);
+    foreach (hold_clear_request[h]) begin
+      int raised [4];
+      int taken [4];
+      raised = '{0, 0, 0, 0};
+      taken = '{0, 0, 0, 0};
+      foreach (flags[i]) begin
+        fabric_write f;
+        if (flags[i].fabric.size() == 0)
+          continue;
+        f = flags[i].fabric[0];
+        if (f.aw_edge > hold_set_ack[h] && f.aw_edge <= hold_clear_request[h])
+          taken[f.port]++;
+        if (f.first_valid_edge > hold_set_ack[h] + 1 && f.first_valid_edge <= hold_clear_request[h]) begin
+          raised[f.port]++;
+          if (!hold_stalled_ports[h][f.port])
+            fail($sformatf("%s: %s AWVALID from edge %0d, reg_ack of the hold rose at edge %0d and its clear came at edge %0d",
+                           what, f.describe(), f.first_valid_edge, hold_set_ack[h], hold_clear_request[h]));
+        end
+      end
+      foreach (raised[p]) begin
+        if (raised[p] > 2)
+          fail($sformatf("%s: %0d flag-class AWVALIDs rose on stalled port %0d under the hold from edge %0d, allowed 2",
+                         what, raised[p], p, hold_set_ack[h]));
+        if (hold_stalled_ports[h][p] && taken[p] > 3)
+          fail($sformatf("%s: %0d flag-class AW handshakes on stalled port %0d under the hold from edge %0d, allowed 3",
+                         what, taken[p], p, hold_set_ack[h]));
+      end
+    end
+  endfunction
+
+  function automatic int left_count(host_write flags [$]);
+    int count;
+    count = 0;
+    foreach (flags[i])
+      if (flags[i].fabric.size() != 0 && flags[i].fabric[0].aw_edge >= 0)
+        count++;
+    return count;
+  endfunction
+
+  task automatic wait_left(host_write flags [$], int limit, string what);
+    longint started;
+    started = edge_count;
+    while (left_count(flags) != flags.size()) begin
+      wait_edges(1);
+      if (edge_count - started > limit) begin
+        fail($sformatf("%s: %0d of %0d flags still parked after %0d cycles", what, flags.size() - left_count(flags), flags.size(), limit));
+        dump_pending();
+        finish_run();
+      end
+    end
+  endtask
+
+  // Every fabric write of the list answered by its B, and the host B taken
+  task automatic wait_answered(host_write writes [$], int limit, string what);
+    longint started;
+    bit answered;
+    started = edge_count;
+    answered = 1'b0;
+    while (!answered) begin
+      wait_edges(1);
+      answered = 1'b1;
+      foreach (writes[i]) begin
+        if (!writes[i].b_done)
+          answered = 1'b0;
+        foreach (writes[i].fabric[j])
+          if (writes[i].fabric[j].b_done_edge < 0)
+            answered = 1'b0;
+      end
+      if (edge_count - started > limit) begin
+        fail($sformatf("%s: bulk writes not answered within %0d cycles", what, limit));
+        dump_pending();
+        finish_run();
+      end
+    end
+  endtask
+
+  // Every port free. A flag's count completes from before the setting write to after it, so
+  // the flag either leaves before reg_ack or stays parked until the clear. A flag of a
+  // complete stream that arrives under the hold parks too, while bulk writes go on.
+  task automatic hold_idle();
+    host_write flags [$];
+    int parked;
+    hold_start("idle", 20000);
+    b_latency_min = 5;
+    b_latency_max = 40;
+    parked = 0;
+    for (int trial = 0; trial < 24; trial++) begin
+      int stream;
+      host_write bulk;
+      host_write flag;
+      host_write late;
+      host_write pair [$];
+      host_write others [$];
+      stream = int'(below(512));
+      bulk = held_bulk(stream, int'(below(4)));
+      flag = flag_write(stream, int'(below(4)), 1 + trial % 2);
+      send(bulk);
+      send(flag);
+      wait_until_sent(flag, 1000);
+      wait_on_fabric(bulk, 1000);
+      wait_edges(10);
+      fork
+        hold_set(4'h0);
+        begin
+          wait_edges(trial);
+          release_all(bulk, edge_count + 1);
+        end
+      join
+
+      // under the hold
+      late = flag_write((stream + 1) % 512, int'(below(4)), 2 - trial % 2);
+      send(late);
+      others.push_back(bulk);
+      for (int i = 0; i < 4; i++) begin
+        others.push_back(bulk_write(int'(below(512)), port_address(i), 1 + int'(below(4))));
+        send(others[$]);
+      end
+      wait_until_sent(late, 1000);
+      wait_answered(others, 1000, "hold with every port free");
+      wait_edges(40);
+      if (late.fabric[0].aw_edge >= 0)
+        fail($sformatf("hold with every port free: %s arrived under the hold and left at edge %0d", late.fabric[0].describe(), late.fabric[0].aw_edge));
+      if (flag.fabric[0].aw_edge < 0)
+        parked++;
+      reg_expect(REG_STATUS, 32'h1, "STATUS with flags parked under the hold");
+      reg_expect(REG_FLAGS_RELEASED, 32'(count_flags_released), "FLAGS_RELEASED under the hold");
+      hold_clear();
+      pair.push_back(flag);
+      pair.push_back(late);
+      wait_left(pair, 200, "hold with every port free");
+      flags.push_back(flag);
+      flags.push_back(late);
+      drain(2000);
+    end
+    note($sformatf("hold with every port free: %0d of 24 flags completed around the setting write stayed parked", parked));
+    check_hold_windows(flags, "hold with every port free");
+    hold_finish();
+  endtask
+
+  // One port holds awready low with flags dispatched to it and more parked. Under the hold it
+  // opens. Of the flags sent before the setting write, at most three take their AW handshakes
+  // until the clear, at most two of them with AWVALID raised after reg_ack. Flags sent under
+  // the hold leave only after the clear, on every port.
+  task automatic hold_stalled();
+    host_write flags [$];
+    int next;
+    hold_start("stalled", 8000);
+    b_latency_min = 5;
+    b_latency_max = 40;
+    next = int'(below(512));
+    for (int trial = 0; trial < 8; trial++) begin
+      int port;
+      int early;
+      int raised;
+      host_write earlier [$];
+      host_write later [$];
+      port = trial % 4;
+      aw_ready_hold[port] = 1'b1;
+      if (trial >= 4)
+        send(bulk_write(int'(below(512)), port_address(port), 1));
+      for (int i = 0; i < 6; i++) begin
+        earlier.push_back(flag_write(next++ % 512, port, 1 + i % 2));
+        send(earlier[$]);
+      end
+      foreach (earlier[i])
+        wait_until_sent(earlier[i], 1000);
+      wait_edges(20);
+      hold_set(4'(1 << port));
+
+      // flags of every port under the hold, then the port opens
+      for (int i = 0; i < 8; i++) begin
+        later.push_back(flag_write(next++ % 512, i % 4, 2 - i % 2));
+        send(later[$]);
+      end
+      foreach (later[i])
+        wait_until_sent(later[i], 1000);
+      wait_edges(20);
+      note($sformatf("hold with port %0d stalled: %0d W bursts taken ahead of their AW", port, port_bursts[port].size()));
+      aw_ready_hold[port] = 1'b0;
+      wait_edges(60);
+
+      early = 0;
+      raised = 0;
+      foreach (earlier[i]) begin
+        fabric_write f;
+        f = earlier[i].fabric[0];
+        if (f.aw_edge < 0)
+          continue;
+        early++;
+        if (f.first_valid_edge > hold_set_ack[$] + 1)
+          raised++;
+        note($sformatf("hold with port %0d stalled: %s AWVALID from edge %0d, handshake at edge %0d, reg_ack of the hold at edge %0d",
+                       port, f.describe(), f.first_valid_edge, f.aw_edge, hold_set_ack[$]));
+      end
+      if (early > 3)
+        fail($sformatf("hold with port %0d stalled: %0d of its flags sent before the hold left under it, allowed 3", port, early));
+      if (raised > 2)
+        fail($sformatf("hold with port %0d stalled: %0d of its flags raised AWVALID after reg_ack of the hold, allowed 2", port, raised));
+      if (left_count(later) != 0)
+        fail($sformatf("hold with port %0d stalled: %0d flags sent under the hold left before the clear", port, left_count(later)));
+      hold_clear();
+      wait_left(earlier, 400, "hold with a stalled port");
+      wait_left(later, 400, "hold with a stalled port");
+      drain(2000);
+      foreach (earlier[i])
+        flags.push_back(earlier[i]);
+      foreach (later[i])
+        flags.push_back(later[i]);
+    end
+    check_hold_windows(flags, "hold with a stalled port");
+    hold_finish();
+  endtask
+
+  // A lone flag completed under the hold leaves after the clear within the release bound,
+  // edge 10 counted from the first edge that samples reg_ack of the clearing write. From the
+  // ninth trial on, two chains of two flags wait on one port behind held bulk writes. They
+  // stay parked through the clear and leave in order once answered.
+  task automatic hold_lone();
+    host_write flags [$];
+    int worst;
+    hold_start("lone", 10000);
+    worst = -1000;
+    for (int trial = 0; trial < 16; trial++) begin
+      host_write bulk;
+      host_write flag;
+      host_write one [$];
+      int latency;
+      host_write chain_bulk [$];
+      host_write chains [$];
+      bulk = held_bulk(int'(below(512)), int'(below(4)));
+      flag = flag_write(int'(bulk.stream), trial % 4, 1 + trial % 2);
+      if (trial >= 8) begin
+        for (int c = 0; c < 2; c++) begin
+          chain_bulk.push_back(held_bulk((int'(bulk.stream) + 1 + c) % 512, int'(below(4))));
+          send(chain_bulk[$]);
+          for (int k = 0; k < 2; k++) begin
+            chains.push_back(flag_write((int'(bulk.stream) + 1 + c) % 512, (trial + 1) % 4, 1 + k));
+            send(chains[$]);
+          end
+        end
+        foreach (chains[i])
+          wait_until_sent(chains[i], 1000);
+        foreach (chain_bulk[i])
+          wait_on_fabric(chain_bulk[i], 1000);
+      end
+      send(bulk);
+      send(flag);
+      wait_until_sent(flag, 1000);
+      wait_on_fabric(bulk, 1000);
+      wait_edges(20);
+      hold_set(4'h0);
+      release_all(bulk, edge_count + 2);
+      one.push_back(bulk);
+      wait_answered(one, 1000, "hold with a lone flag");
+      wait_edges(between(20, 60));
+      if (!flag.fabric[0].complete_by_b)
+        fail($sformatf("lone flag under the hold: %s not completed by its B", flag.fabric[0].describe()));
+      if (flag.fabric[0].aw_edge >= 0)
+        fail($sformatf("lone flag under the hold: %s left at edge %0d, before the clear", flag.fabric[0].describe(), flag.fabric[0].aw_edge));
+      hold_clear();
+      one.delete();
+      one.push_back(flag);
+      wait_left(one, 400, "hold with a lone flag");
+      latency = int'(flag.fabric[0].first_valid_edge - (ctrl_ack_edge + 1));
+      if (latency > 10)
+        fail($sformatf("lone flag under the hold: %s AWVALID at edge %0d after reg_ack of the clearing write, the bound is edge 10",
+                       flag.fabric[0].describe(), latency));
+      if (latency > worst)
+        worst = latency;
+      flags.push_back(flag);
+      if (trial >= 8) begin
+        wait_edges(40);
+        if (left_count(chains) != 0)
+          fail($sformatf("lone flag under the hold: %0d flags of unanswered chains left", left_count(chains)));
+        foreach (chain_bulk[i])
+          release_all(chain_bulk[i], edge_count + 2 + 20 * i);
+        wait_left(chains, 400, "chains behind the lone flag");
+        foreach (chains[i])
+          flags.push_back(chains[i]);
+      end
+      drain(2000);
+    end
+    note($sformatf("lone flags after the clear: AWVALID at edge %0d from reg_ack at the latest", worst));
+    check_hold_windows(flags, "hold with a lone flag");
+    hold_finish();
+  endtask
+
+  // Under the hold, flags of 16 streams fill the store to the host's limit, those of half the
+  // streams completed by B responses under the hold. The clear releases them all, each
+  // stream's flags in arrival order as the model checks. The second round sends every flag to
+  // one port.
+  task automatic hold_store();
+    host_write flags [$];
+    hold_start("store", 8000);
+    b_latency_min = 5;
+    b_latency_max = 40;
+    for (int round = 0; round < 2; round++) begin
+      int base;
+      int port;
+      longint last;
+      host_write bulk [$];
+      host_write stored [$];
+      base = int'(below(512));
+      port = int'(below(4));
+      hold_set(4'h0);
+      for (int s = 0; s < 8; s++) begin
+        bulk.push_back(held_bulk((base + 2 * s) % 512, int'(below(4))));
+        send(bulk[$]);
+      end
+      foreach (bulk[i])
+        wait_on_fabric(bulk[i], 1000);
+      for (int i = 0; i < 61; i++) begin
+        stored.push_back(flag_write((base + int'(below(16))) % 512, round == 0 ? int'(below(4)) : port, 1 + int'(below(2))));
+        send(stored[$]);
+      end
+      foreach (stored[i])
+        wait_until_sent(stored[i], 2000);
+      foreach (bulk[i])
+        release_all(bulk[i], edge_count + 2 + i);
+      wait_answered(bulk, 1000, "full store under the hold");
+      wait_edges(40);
+      if (left_count(stored) != 0)
+        fail($sformatf("full store under the hold: %0d flags left before the clear", left_count(stored)));
+      reg_expect(REG_OCCUPANCY, {17'h0, 7'd61, 8'h0}, "OCCUPANCY with 61 flags parked under the hold");
+      reg_expect(REG_STATUS, 32'h1, "STATUS with a full store under the hold");
+      reg_expect(REG_FLAGS_RELEASED, 32'(count_flags_released), "FLAGS_RELEASED with a full store under the hold");
+      hold_clear();
+      wait_left(stored, 2000, "full store under the hold");
+      last = 0;
+      foreach (stored[i])
+        if (stored[i].fabric[0].aw_edge > last)
+          last = stored[i].fabric[0].aw_edge;
+      note($sformatf("full store under the hold, %s: 61 flags left by edge %0d after reg_ack of the clear",
+                     round == 0 ? "all ports" : $sformatf("port %0d", port), last - ctrl_ack_edge));
+      foreach (stored[i])
+        flags.push_back(stored[i]);
+      drain(2000);
+    end
+    check_hold_windows(flags, "full store under the hold");
+    hold_finish();
+  endtask
+
+  // Under the hold the flag store fills to 61 entries and bulk writes with no flag ahead of them
+  // still go on. A further flag then waits at the head of the host interface and holds the
+  // writes behind it, bulk writes included, until the clear. The W input buffer may take two
+  // beats there, but nothing behind the waiting flag is answered or reaches the fabric. In the
+  // second round the flags come back to back past the limit, which can fill the last three
+  // entries. After the clear everything completes, the flags in stream order as the model checks.
+  task automatic hold_limit();
+    host_write flags [$];
+    hold_start("limit", 8000);
+    b_latency_min = 5;
+    b_latency_max = 40;
+    for (int round = 0; round < 2; round++) begin
+      int base;
+      int answered;
+      int beats;
+      longint started;
+      logic [31:0] value;
+      host_write offered [$];
+      host_write free [$];
+      host_write behind [$];
+      base = int'(below(512));
+      hold_set(4'h0);
+
+      // up to the limit, then bulk writes with no flag waiting
+      if (round == 0) begin
+        for (int i = 0; i < 61; i++) begin
+          offered.push_back(flag_write((base + i % 16) % 512, int'(below(4)), 1 + i % 2));
+          send(offered[$]);
+        end
+        foreach (offered[i])
+          wait_until_sent(offered[i], 2000);
+        reg_expect(REG_OCCUPANCY, {17'h0, 7'd61, 8'h0}, "OCCUPANCY with 61 flags parked under the hold");
+        for (int i = 0; i < 8; i++) begin
+          free.push_back(bulk_write((base + i) % 512, port_address(i % 4), 1 + int'(below(4))));
+          send(free[$]);
+        end
+        wait_answered(free, 2000, "bulk writes with the store at its limit");
+        offered.push_back(flag_write(base, int'(below(4)), 1));
+        send(offered[$]);
+      end else begin
+        for (int i = 0; i < 70; i++) begin
+          offered.push_back(flag_write((base + i % 24) % 512, int'(below(4)), 1 + i % 2));
+          send(offered[$]);
+        end
+      end
+
+      // writes behind the waiting flag, the last a flag behind bulk writes of its stream
+      for (int i = 0; i < 8; i++) begin
+        behind.push_back(bulk_write((base + 100 + i % 2) % 512, port_address(i % 4), 1 + int'(below(4))));
+        send(behind[$]);
+      end
+      behind.push_back(flag_write((base + 100) % 512, int'(below(4)), 2));
+      send(behind[$]);
+      started = edge_count;
+      while (edge_count - last_progress_edge < 200 && edge_count - started < 4000)
+        wait_edges(1);
+
+      answered = 0;
+      beats = 0;
+      foreach (offered[i]) begin
+        if (offered[i].b_done)
+          answered++;
+        else if (offered[i].w_done)
+          beats++;
+      end
+      foreach (behind[i]) begin
+        if (behind[i].w_done)
+          beats += int'(behind[i].length) + 1;
+        else if (w_queue.size() != 0 && w_queue[0] == behind[i])
+          beats += w_beat;
+        if (behind[i].b_done)
+          fail($sformatf("store at its limit under the hold: %s answered behind a waiting flag", behind[i].describe()));
+        foreach (behind[i].fabric[j])
+          if (behind[i].fabric[j].tag >= 0)
+            fail($sformatf("store at its limit under the hold: %s reached the fabric behind a waiting flag", behind[i].fabric[j].describe()));
+      end
+      reg_read(REG_OCCUPANCY, value);
+      note($sformatf("store at its limit under the hold, round %0d: %0d of %0d flags answered, %0d entries in use, %0d beats taken behind them",
+                     round, answered, offered.size(), value[14:8], beats));
+      if (answered < 61 || answered > (round == 0 ? 61 : 64))
+        fail($sformatf("store at its limit under the hold: %0d of %0d flags answered, a flag must wait from 61 entries on", answered, offered.size()));
+      if (value[14:8] < 61 || value[14:8] > (round == 0 ? 61 : 64) || value[5:0] != 0)
+        fail($sformatf("OCCUPANCY 0x%08h with the store at its limit under the hold", value));
+      if (answered > value[14:8])
+        fail($sformatf("store at its limit under the hold: %0d flags answered with %0d entries in use", answered, value[14:8]));
+      if (beats > 2)
+        fail($sformatf("store at its limit under the hold: %0d beats taken behind the answered flags, the W input buffer holds 2", beats));
+      if (left_count(offered) != 0)
+        fail($sformatf("store at its limit under the hold: %0d flags left before the clear", left_count(offered)));
+      reg_expect(REG_STATUS, 32'h1, "STATUS with the store at its limit under the hold");
+
+      hold_clear();
+      drain(3000);
+      foreach (offered[i])
+        flags.push_back(offered[i]);
+      flags.push_back(behind[$]);
+    end
+    check_hold_windows(flags, "store at its limit under the hold");
+    hold_finish();
+  endtask
+
+  // A core reset with the hold set and flags parked. A register-port reset before it keeps
+  // the hold. After the core reset the hold reads 0 and flags flow again.
+  task automatic hold_reset();
+    hold_start("reset", 12000);
+    b_latency_min = 5;
+    b_latency_max = 40;
+    for (int round = 0; round < 3; round++) begin
+      int stream;
+      int latency;
+      host_write bulk;
+      host_write parked [$];
+      host_write one [$];
+      stream = int'(below(512));
+      hold_set(4'h0);
+      bulk = held_bulk(stream, int'(below(4)));
+      send(bulk);
+      parked.push_back(flag_write(stream, int'(below(4)), 1));
+      send(parked[$]);
+      for (int i = 0; i < 4; i++) begin
+        parked.push_back(flag_write((stream + 1 + i) % 512, i, 2));
+        send(parked[$]);
+      end
+      foreach (parked[i])
+        wait_until_sent(parked[i], 1000);
+      wait_on_fabric(bulk, 1000);
+      release_all(bulk, edge_count + 2);
+      one.push_back(bulk);
+      wait_answered(one, 1000, "core reset with the hold set");
+      wait_edges(30);
+      reg_expect(REG_CTRL, 32'h3, "CTRL with the hold set");
+      if (left_count(parked) != 0)
+        fail($sformatf("core reset with the hold set: %0d flags left under the hold", left_count(parked)));
+
+      reg_reset_pulse(8 + int'(below(4)));
+      reg_expect(REG_CTRL, 32'h3, "CTRL after a register-port reset with the hold set");
+      wait_edges(20);
+      if (left_count(parked) != 0)
+        fail($sformatf("core reset with the hold set: %0d flags left after a register-port reset", left_count(parked)));
+
+      core_reset_pulse(32 + int'(below(8)));
+      wait_init(300);
+      reg_expect(REG_CTRL, 32'h1, "CTRL after a core reset with the hold set");
+      reg_expect(REG_OCCUPANCY, 32'h0, "OCCUPANCY after a core reset with the hold set");
+
+      // a lone flag completed by its B meets the release bound again
+      bulk = held_bulk(stream, int'(below(4)));
+      one.delete();
+      one.push_back(flag_write(stream, int'(below(4)), 1 + round % 2));
+      send(bulk);
+      send(one[0]);
+      wait_until_sent(one[0], 1000);
+      wait_on_fabric(bulk, 1000);
+      wait_edges(20);
+      release_all(bulk, edge_count + 2);
+      wait_left(one, 400, "flags after a core reset with the hold set");
+      latency = int'(one[0].fabric[0].first_valid_edge - one[0].fabric[0].complete_edge);
+      if (latency > 10)
+        fail($sformatf("after a core reset with the hold set: %s AWVALID at edge %0d after its completing B, the bound is edge 10",
+                       one[0].fabric[0].describe(), latency));
+      for (int i = 0; i < 24; i++)
+        send(legal_write(int'(below(8))));
+      drain(2000);
+      check_final_registers();
+    end
+    hold_finish();
+  endtask
+
+  // CTRL reads back both bits as written, and each acts as described alone.
+  task automatic hold_ctrl();
+    logic [31:0] values [$];
+    host_write bulk;
+    host_write flag;
+    host_write one [$];
+    int stream;
+    hold_start("ctrl", 10000);
+    reg_expect(REG_CTRL, 32'h1, "CTRL after the reset");
+    values = {32'h2, 32'h3, 32'h0, 32'h1, 32'h2, 32'h0, 32'h3, 32'h1,
+              32'hFFFF_FFFE, 32'hFFFF_FFFD, 32'hFFFF_FFFC, 32'hFFFF_FFFF};
+    for (int i = 0; i < 8; i++)
+      values.push_back(random32());
+    foreach (values[i]) begin
+      reg_write(REG_CTRL, values[i]);
+      reg_expect(REG_CTRL, values[i] & 32'h3, $sformatf("CTRL after writing 0x%08h", values[i]));
+    end
+
+    // writes to other words leave CTRL alone
+    for (int value = 0; value < 4; value += 3) begin
+      logic [5:0] words [$];
+      words = {REG_ID, REG_STATUS, REG_ERROR, REG_LAST_ERROR, REG_FLAGS_RELEASED, REG_OUTSTANDING, 6'h3F};
+      reg_write(REG_CTRL, 32'(value));
+      foreach (words[i])
+        reg_write(words[i], (random32() & 32'hFFFF_FFFC) | 32'(2'(~value)));
+      reg_expect(REG_CTRL, 32'(value), $sformatf("CTRL 0x%01h after writes to other words", value));
+    end
+    reg_write(REG_CTRL, 32'h1);
+
+    // bit 0 cleared and bit 1 set: AWs held at the host, flags at the ports
+    stream = int'(below(512));
+    reg_write(REG_CTRL, 32'h2);
+    bulk = bulk_write(stream, port_address(int'(below(4))), 2);
+    flag = flag_write(stream, int'(below(4)), 1);
+    send(bulk);
+    send(flag);
+    wait_edges(100);
+    if (bulk.aw_done || flag.aw_done)
+      fail("an AW was accepted with CTRL 0x2");
+    reg_write(REG_CTRL, 32'h3);
+    wait_until_sent(flag, 1000);
+    one.push_back(bulk);
+    wait_answered(one, 1000, "CTRL 0x3");
+    wait_edges(40);
+    if (flag.fabric[0].aw_edge >= 0)
+      fail($sformatf("%s left with CTRL 0x3", flag.fabric[0].describe()));
+    reg_write(REG_CTRL, 32'h1);
+    drain(1000);
+
+    // set and cleared with no flag parked
+    reg_write(REG_CTRL, 32'h3);
+    reg_write(REG_CTRL, 32'h1);
+    for (int i = 0; i < 40; i++)
+      send(legal_write(int'(below(8))));
+    drain(2000);
+    hold_finish();
+  endtask
+
+  // Under the hold the store fills with three chains between a few flags of complete streams.
+  // Each chain is a head flag behind an unanswered bulk write of its stream and 14 more flags
+  // of that stream. At the clear only the complete flags leave. The chains follow once their
+  // bulk writes are answered, each stream's flags in arrival order as the model checks. Each
+  // round shifts the chains by one store entry.
+  task automatic hold_chains();
+    host_write flags [$];
+    hold_start("chains", 6000);
+    b_latency_min = 5;
+    b_latency_max = 40;
+    for (int round = 0; round < 3; round++) begin
+      int base;
+      logic [31:0] value;
+      host_write bulk [$];
+      host_write complete [$];
+      host_write chains [$];
+      base = int'(below(512));
+      hold_set(4'h0);
+      for (int i = 0; i < 2 - round; i++) begin
+        complete.push_back(flag_write((base + 3 + i) % 512, int'(below(4)), 1 + int'(below(2))));
+        send(complete[$]);
+      end
+      for (int chain = 0; chain < 3; chain++) begin
+        bulk.push_back(held_bulk((base + chain) % 512, int'(below(4))));
+        send(bulk[$]);
+        for (int k = 0; k < 15; k++) begin
+          chains.push_back(flag_write((base + chain) % 512, int'(below(4)), 1 + int'(below(2))));
+          send(chains[$]);
+        end
+      end
+      for (int i = 0; i < 8; i++) begin
+        complete.push_back(flag_write((base + 9 + i) % 512, i % 4, 1 + int'(below(2))));
+        send(complete[$]);
+      end
+      foreach (chains[i])
+        wait_until_sent(chains[i], 2000);
+      foreach (bulk[i])
+        wait_on_fabric(bulk[i], 1000);
+      wait_edges(20);
+      if (left_count(complete) != 0 || left_count(chains) != 0)
+        fail($sformatf("chains under the hold: %0d complete flags and %0d chain flags left before the clear",
+                       left_count(complete), left_count(chains)));
+      reg_read(REG_OCCUPANCY, value);
+      if (int'(value[14:8]) != complete.size() + chains.size())
+        fail($sformatf("chains under the hold: OCCUPANCY 0x%08h with %0d flags parked", value, complete.size() + chains.size()));
+
+      // the clear releases the complete flags alone
+      hold_clear();
+      wait_left(complete, 400, "complete flags ahead of chains");
+      wait_edges(40);
+      if (left_count(chains) != 0)
+        fail($sformatf("chains after the clear: %0d flags left with their heads' bulk writes unanswered", left_count(chains)));
+
+      foreach (bulk[i])
+        release_all(bulk[i], edge_count + 2);
+      wait_left(chains, 1000, "chains after their bulk writes");
+      drain(2000);
+      foreach (complete[i])
+        flags.push_back(complete[i]);
+      foreach (chains[i])
+        flags.push_back(chains[i]);
+    end
+    check_hold_windows(flags, "chains under the hold");
+    hold_finish();
+  endtask
+
+  // HOLD CASES IN SEQUENCE
+  // +case=NAME runs one case alone, otherwise all of them run one after another.
+  task automatic run_hold_cases();
+    string only;
+    string names [$];
+    bit found;
+    if (!$value$plusargs("case=%s", only))
+      only = "";
+    names = {"idle", "stalled", "lone", "store", "limit", "reset", "ctrl", "chains"};
+    found = 1'b0;
+    foreach (names[i]) begin
+      if (only != "" && only != names[i])
+        continue;
+      found = 1'b1;
+      case (names[i])
+        "idle":    hold_idle();
+        "stalled": hold_stalled();
+        "lone":    hold_lone();
+        "store":   hold_store();
+        "limit":   hold_limit();
+        "reset":   hold_reset();
+        "ctrl":    hold_ctrl();
+        "chains":  hold_chains();
+      endcase
+    end
+    if (!found)
+      fail($sformatf("unknown hold case %s", only));
+    finish_run();
+  endtask
+
+  // +then=hold runs the hold cases after a test's own checks
+  task automatic run_then();
+    string then;
+    if (!$value$plusargs("then=%s", then))
+      finish_run();
+    else if (then == "hold")
+      run_hold_cases();
+    else begin
+      fail($sformatf("unknown follow-on %s", then));
+      finish_run();
+    end
+  endtask
+
   // RUN SELECTION
   initial begin
     #(0.01);
@@ -2082,6 +2816,7 @@
       "reset_reg":    begin watchdog_edges = 60000;  run_reset_reg();    end
       "reset_both":   begin watchdog_edges = 40000;  run_reset_both();   end
       "idle_b":       begin watchdog_edges = 10000;  run_idle_b();       end
+      "hold":         begin watchdog_edges = 1000;   run_hold_cases();   end
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
