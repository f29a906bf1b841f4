--- a/design.json
+++ b/design.json
@@ -23,11 +23,11 @@
       "+test=corners",
       "+test=flag_heavy",
       "+test=registers +then=hold",
-      "+test=reset_core",
+      "+test=reset_core +then=held_request",
       "+test=reset_reg",
       "+test=reset_both",
       "+test=idle_b",
-      "+test=registers +period_ns=1.176"
+      "+test=registers +period_ns=1.176 +then=held_request"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/wou_tb_regs.svh
+++ b/tb/wou_tb_regs.svh
@@ -10,7 +10,7 @@
   localparam logic [5:0]  REG_ERROR_COUNTS   = 6'h08;
   localparam logic [5:0]  REG_OCCUPANCY      = 6'h09;
   localparam logic [5:0]  REG_OUTSTANDING    = 6'h0A;
-  localparam logic [31:0] ID_VALUE           = 32'h574F_5521;
+  localparam logic [31:0] ID_VALUE           = 32'h574F_5522;
 
   // REGISTER MASTER STATE
   bit           reg_command;                            // a transfer is asked for
@@ -20,15 +20,20 @@
   bit           reg_done;
   bit           reg_aborted;
   logic [31:0]  reg_result;
-  int           reg_phase;                              // 0 idle, 1 request high, 2 request low
+  int           reg_phase;                              // 0 idle, 1 request high, 2 request low, 3 request held
   real          reg_phase_start;                        // time of the edge that first samples the new request level
-  bit           reg_core_reset_seen;                    // a core reset met the current phase
+  bit           reg_core_reset_seen;                    // a core reset met the request phase
   bit           reg_rdata_known;
   logic [31:0]  reg_rdata_last;
   int           reg_reset_edges;
   real          reg_ack_time;                           // last rising reg_ack, as sampled
   int           reg_transfers;
   bit           reg_cut_read;                           // a read cut by the reset may still load reg_rdata
+  int           reg_hold_edges;                         // reg_clk edges that reg_req stays high after reg_ack
+  int           reg_held;                               // edges since the acknowledge
+  bit           reg_ack_lost;                           // reg_ack seen low while reg_req was still high
+  bit           reg_release_first;                      // the next edge first samples reg_req low
+  event         reg_acknowledged;                       // at the edge that first samples reg_ack high
 
   initial begin
     reg_command = 1'b0;
@@ -40,6 +45,7 @@
     reg_ack_time = 0.0;
     reg_transfers = 0;
     reg_cut_read = 1'b0;
+    reg_hold_edges = 0;
     reg_req_q = 1'b0;
     reg_we = 1'b0;
     reg_addr = '0;
@@ -50,14 +56,22 @@
     if (!rst_n && reg_phase != 0)
       reg_core_reset_seen = 1'b1;
 
-  // One phase may take 6 reg_clk plus 6 clk cycles, longer only when a core reset meets it.
-  function automatic void check_phase_time(string what);
+  // One phase may take 6 reg_clk plus 6 clk cycles. A request that meets a core reset is served
+  // after the reset and may take longer, but the release of an acknowledged transfer may not.
+  function automatic void check_phase_time(string what, bit excused);
     real limit;
     limit = 6.0 * reg_period + 6.0 * clk_period + 0.01;
-    if (!reg_core_reset_seen && $realtime - reg_phase_start > limit)
+    if (!excused && $realtime - reg_phase_start > limit)
       fail($sformatf("register %s phase took %0.3f ns, limit %0.3f ns", what, $realtime - reg_phase_start, limit));
   endfunction
 
+  task automatic release_request();
+    reg_req_q <= 1'b0;
+    reg_phase = 2;
+    reg_phase_start = $realtime + reg_period;
+    reg_release_first = 1'b1;
+  endtask
+
   always @(posedge reg_clk) begin
     if (!reg_rst_n) begin
       reg_reset_edges++;
@@ -77,8 +91,10 @@
       if (reg_rdata_known && reg_rdata !== reg_rdata_last && !(reg_phase == 1 && !reg_command_write)) begin
         if (reg_cut_read)
           reg_rdata_last = reg_rdata;
-        else
+        else begin
           fail($sformatf("reg_rdata changed to 0x%08h outside a read (held 0x%08h)", reg_rdata, reg_rdata_last));
+          reg_rdata_last = reg_rdata;
+        end
       end
       case (reg_phase)
         0: begin
@@ -96,7 +112,7 @@
         end
         1: begin
           if (reg_ack === 1'b1) begin
-            check_phase_time("request");
+            check_phase_time("request", reg_core_reset_seen);
             reg_cut_read = 1'b0;
             reg_result = reg_rdata;
             reg_ack_time = $realtime;
@@ -104,15 +120,40 @@
               reg_rdata_known = 1'b1;
               reg_rdata_last = reg_rdata;
             end
-            reg_req_q <= 1'b0;
-            reg_phase = 2;
-            reg_phase_start = $realtime + reg_period;
-            reg_core_reset_seen = !rst_n;
+            reg_ack_lost = 1'b0;
+            reg_held = 0;
+            -> reg_acknowledged;
+            if (reg_hold_edges == 0)
+              release_request();
+            else
+              reg_phase = 3;
           end
         end
+        3: begin
+          reg_held++;
+          if (reg_ack !== 1'b1 && !reg_ack_lost) begin
+            fail($sformatf("reg_ack fell while reg_req was high, %0d reg_clk edges after the acknowledge", reg_held));
+            reg_ack_lost = 1'b1;
+          end else if (reg_ack === 1'b1 && reg_ack_lost) begin
+            fail($sformatf("reg_ack rose again with no new request, %0d reg_clk edges after the acknowledge", reg_held));
+            reg_ack_lost = 1'b0;
+          end
+          if (reg_held >= reg_hold_edges)
+            release_request();
+        end
         default: begin
+          reg_held++;
+
+          // At the first edge after reg_req falls, reg_ack still answers a high reg_req.
+          if (reg_release_first && reg_ack !== 1'b1 && !reg_ack_lost) begin
+            fail($sformatf("reg_ack fell while reg_req was high, %0d reg_clk edges after the acknowledge", reg_held));
+          end else if (reg_ack === 1'b1 && reg_ack_lost) begin
+            fail($sformatf("reg_ack rose again with no new request, %0d reg_clk edges after the acknowledge", reg_held));
+            reg_ack_lost = 1'b0;
+          end
+          reg_release_first = 1'b0;
           if (reg_ack === 1'b0) begin
-            check_phase_time("release");
+            check_phase_time("release", 1'b0);
             reg_phase = 0;
             reg_done = 1'b1;
             reg_command = 1'b0;
--- a/tb/wou_tb_tests.svh
+++ b/tb/wou_tb_tests.svh
@@ -1783,7 +1783,9 @@
       reg_expect(REG_CTRL, 32'h1, "CTRL after the core reset");
       check_final_registers();
     end
-    finish_test();
+    drain(3000);
+    check_final_registers();
+    run_then();
   endtask
 
   // REGISTER-PORT RESET ALONE
@@ -2788,13 +2790,82 @@
     finish_run();
   endtask
 
-  // +then=hold runs the hold cases after a test's own checks
+  // REGISTER REQUEST HELD ACROSS A CORE RESET
+  // The master holds reg_req for a number of reg_clk edges after reg_ack, and rst_n falls just
+  // after the acknowledge for its minimum length. An ERROR write repeated after the reset would
+  // show only as a second rise of reg_ack, because the unit takes no B before the table clear
+  // ends and so logs no event that the repeat could clear.
+  task automatic held_request(string kind, int held);
+    bit write;
+    bit aborted;
+    logic [5:0] address;
+    logic [31:0] data;
+    logic [31:0] result;
+    string what;
+    what = $sformatf("%s with reg_req held %0d edges", kind, held);
+    write = kind != "read";
+    address = kind == "error" ? REG_ERROR : REG_CTRL;
+    data = kind == "error" ? 32'hFFFF_FFFF : 32'h3;
+    if (kind == "read")
+      reg_write(REG_CTRL, 32'h3);
+
+    reg_hold_edges = held;
+    fork
+      reg_access(write, address, data, result, aborted);
+      begin
+        @(reg_acknowledged);
+        core_reset_pulse(32);
+      end
+    join
+    reg_hold_edges = 0;
+    if (kind == "read" && result !== 32'h3)
+      fail($sformatf("CTRL read 0x%08h before the core reset, %s", result, what));
+
+    // reset values once the table clear is over
+    wait_init(300);
+    reg_expect(REG_CTRL, 32'h1, $sformatf("CTRL after the core reset, %s", what));
+    if (kind == "error") begin
+      inject_unexpected_b(int'(below(4)), int'(below(128)));
+      wait_edges(20);
+      reg_expect(REG_ERROR, 32'(error_expected), $sformatf("ERROR after the core reset, %s", what));
+      reg_write(REG_ERROR, 32'hFFFF_FFFF);
+      error_expected = '0;
+    end
+  endtask
+
+  // +case=KIND runs one kind of access alone
+  task automatic run_held_requests();
+    string only;
+    string kinds [$];
+    bit found;
+    if (!$value$plusargs("case=%s", only))
+      only = "";
+    note("register requests held across a core reset");
+    watchdog_edges = edge_count + 25000;
+    power_up();
+    kinds = {"write", "read", "error"};
+    found = 1'b0;
+    for (int held = 0; held <= 12; held++)
+      foreach (kinds[k])
+        if (only == "" || only == kinds[k]) begin
+          found = 1'b1;
+          held_request(kinds[k], held);
+        end
+    if (!found)
+      fail($sformatf("unknown held request case %s", only));
+    check_final_registers();
+    finish_run();
+  endtask
+
+  // +then=NAME runs the hold cases or the held requests after a test's own checks
   task automatic run_then();
     string then;
     if (!$value$plusargs("then=%s", then))
       finish_run();
     else if (then == "hold")
       run_hold_cases();
+    else if (then == "held_request")
+      run_held_requests();
     else begin
       fail($sformatf("unknown follow-on %s", then));
       finish_run();
@@ -2817,6 +2888,7 @@
       "reset_both":   begin watchdog_edges = 40000;  run_reset_both();   end
       "idle_b":       begin watchdog_edges = 10000;  run_idle_b();       end
       "hold":         begin watchdog_edges = 1000;   run_hold_cases();   end
+      "held_request": begin watchdog_edges = 1000;   run_held_requests(); end
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
