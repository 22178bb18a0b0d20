diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -62,12 +62,12 @@
       "+test=ordering +seed=3",
       "+test=credits +seed=4",
       "+test=reassignment +seed=5",
-      "+test=single_context +seed=6",
+      "+test=single_context +seed=6 +power_up=122 +verilator+rand+reset+2 +verilator+seed+122",
       "+test=short_alternating +seed=7",
-      "+test=owed_limit +seed=8",
-      "+test=registers +seed=9",
-      "+test=resets +seed=10",
-      "+test=reset_phases +seed=11",
+      "+test=owed_limit +seed=8 +power_up=128 +verilator+rand+reset+2 +verilator+seed+128",
+      "+test=registers +seed=9 +power_up=140 +verilator+rand+reset+2 +verilator+seed+140",
+      "+test=resets +seed=10 +power_up=243 +verilator+rand+reset+2 +verilator+seed+243",
+      "+test=reset_phases +seed=11 +power_up=11 +verilator+rand+reset+2 +verilator+seed+11",
       "+test=credit_overflow +seed=12"
     ],
     "seconds": 40
diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -25,8 +25,9 @@
 
   // register values
   localparam bit [31:0] ID_VALUE = 32'h4B42534D;
-  // revision 1 reads 1 in CONFIG 31:24
-  localparam bit [31:0] CONFIG_VALUE = {8'd1, 8'd32, 8'd128, 8'(NUM_CTX)};
+  // revision in CONFIG 31:24
+  localparam bit [7:0] REVISION = 8'd2;
+  localparam bit [31:0] CONFIG_VALUE = {REVISION, 8'd32, 8'd128, 8'(NUM_CTX)};
   localparam bit [31:0] CONTROL_RESET = 32'h1;
   localparam bit [31:0] STALL_THRESHOLD_RESET = 32'h100;
   localparam bit [31:0] INIT_CREDITS_RESET = 32'h10;
@@ -42,6 +43,8 @@
   localparam int CORE_ENTRY_EDGES = 2;
   localparam int WAKE_MIN = 258;
   localparam int WAKE_MAX = 262;
+  // cycle of a power-up from which the port and the RTL's assertions are judged
+  localparam int POWER_UP_JUDGED = 3;
   localparam int LATENCY_BOUND = 9;
   localparam int PAYLOAD_TO_FLIT_BOUND = 8;
 
diff -ruN a/tb/fourstate/four_state_tb.sv b/tb/fourstate/four_state_tb.sv
--- a/tb/fourstate/four_state_tb.sv
+++ b/tb/fourstate/four_state_tb.sv
@@ -308,8 +308,8 @@
 
     // Read the register file
     register_read(12'h000, 32'h4B42534D, 2'b00);
-    // revision 1 reads 1 in CONFIG 31:24
-    register_read(12'h004, {8'd1, 8'd32, 8'd128, CONTEXT_COUNT}, 2'b00);
+    // revision 2 reads 2 in CONFIG 31:24
+    register_read(12'h004, {8'd2, 8'd32, 8'd128, CONTEXT_COUNT}, 2'b00);
     register_read(12'h008, 32'h1, 2'b00);
     register_read(12'h00C, 32'h100, 2'b00);
     register_read(12'h010, 32'h10, 2'b00);
diff -ruN a/tb/kirkbean_scm_tb.sv b/tb/kirkbean_scm_tb.sv
--- a/tb/kirkbean_scm_tb.sv
+++ b/tb/kirkbean_scm_tb.sv
@@ -127,6 +127,7 @@
   int rebind_on_cycle = 0;
   int reg_resets = 0;
   bit flit_seen = 0;
+  bit port_closed = 0;
   logic [511:0] held_data;
   logic [63:0] held_hdr;
 
@@ -324,6 +325,9 @@
 
     track_core(ready, payload_ready, flit);
     track_register(outputs);
+    if (port_closed && (outputs.awready || outputs.wready || outputs.arready || outputs.bvalid || outputs.rvalid))
+      fail($sformatf("AXI4-Lite port active during power-up (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
+                     outputs.awready, outputs.wready, outputs.arready, outputs.bvalid, outputs.rvalid));
 
     // south side
     check_flit_hold(flit);
@@ -407,11 +411,41 @@
   endtask
 
   // hold both resets for their minimum length from the first cycle
+  // With +power_up=N the length and the order of the releases follow N, and the port and the credits are checked,
+  // for runs that start from random flop values.
   task automatic power_up();
     bit [31:0] value;
+    int variant;
+    bit checked;
+    int length;
+    int order;
+    int gap;
+    checked = $value$plusargs("power_up=%d", variant);
+    length = checked ? 8 + variant % 5 : 8;
+    order = checked ? variant / 5 % 3 : 0;
+    gap = 1 + variant / 15 % 3;
     core_pin = 0;
     reg_pin = 0;
-    while (cycle < 8) tick();
+
+    // judge nothing before the reset has acted, since the flops start in any state
+    if (checked) $assertoff;
+    while (cycle < length) begin
+      if (checked && cycle == POWER_UP_JUDGED) $asserton;
+      port_closed = checked && cycle >= POWER_UP_JUDGED;
+      tick();
+    end
+    port_closed = 0;
+    case (order)
+      1: begin
+        core_pin = 1;
+        tick(gap);
+      end
+      2: begin
+        reg_pin = 1;
+        tick(gap);
+      end
+      default: ;
+    endcase
     core_pin = 1;
     reg_pin = 1;
     wait_ready();
@@ -421,6 +455,17 @@
     reg_read(REG_CONFIG, value);
     if (value[7:0] != 8'(NUM_CTX))
       fail($sformatf("CONFIG gives NUM_CTX %0d, the bench was built for %0d", value[7:0], NUM_CTX));
+
+    // check the reset values and the credits, then start the test from a core reset
+    if (checked) begin
+      note($sformatf("power-up of %0d cycles, %s", length, order == 0 ? "both released together"
+                     : $sformatf("%s released %0d cycles ahead", order == 1 ? "rst_core_n" : "rst_reg_n", gap)));
+      reg_expect(REG_CONTROL, CONTROL_RESET);
+      reg_expect(REG_STALL_THRESHOLD, STALL_THRESHOLD_RESET);
+      reg_expect(REG_INIT_CREDITS, INIT_CREDITS_RESET);
+      check_context_credits("power-up");
+      core_reset(8);
+    end
   endtask
 
   task automatic core_reset(int length, bit wait_for_ready = 1);
@@ -507,6 +552,48 @@
     note($sformatf("context held exactly %0d credits", expected));
   endtask
 
+  // hold every return and give each context one message a flit longer than its credits
+  // Each new pair binds to a context that holds no queued message, so every context takes one message and sends
+  // exactly the credits that INIT_CREDITS gave it.
+  task automatic check_context_credits(string when);
+    bit [31:0] expected;
+    int start_flits[NUM_CTX];
+    int sent;
+    int last_total;
+    int quiet;
+    int start;
+    reg_read(REG_INIT_CREDITS, expected);
+    if (int'(expected) >= MAX_SEGMENTS) fail($sformatf("INIT_CREDITS %0d too large for the credit check", expected));
+    pick_pairs(NUM_CTX);
+    engine.hold_returns = 1;
+    for (int c = 0; c < NUM_CTX; c++) start_flits[c] = engine.flits[c];
+    foreach (generate_pairs[i]) begin
+      void'(host.add(generate_pairs[i], (int'(expected) + 1) * 64));
+      tick(24);
+    end
+
+    // wait until no flit has left for 100 cycles
+    start = cycle;
+    quiet = 0;
+    last_total = -1;
+    while (quiet < 100) begin
+      tick();
+      sent = 0;
+      for (int c = 0; c < NUM_CTX; c++) sent += engine.flits[c];
+      quiet = sent == last_total ? quiet + 1 : 0;
+      last_total = sent;
+      if (cycle - start > 20000) fail("flits still leaving 20000 cycles into the credit check");
+    end
+    for (int c = 0; c < NUM_CTX; c++) begin
+      if (engine.flits[c] - start_flits[c] != int'(expected))
+        fail($sformatf("after %s context %0d sent %0d flits with every return held, expected INIT_CREDITS %0d", when, c,
+                       engine.flits[c] - start_flits[c], expected));
+    end
+    engine.hold_returns = 0;
+    wait_quiet();
+    note($sformatf("after %s every context held exactly INIT_CREDITS %0d credits", when, expected));
+  endtask
+
   function automatic int context_of(int pair);
     return board.pair_context[pair];
   endfunction
@@ -1010,6 +1097,25 @@
     end
     note($sformatf("%0d moves since the last core reset", board.move_count));
     check_counters();
+
+    // an idle pair moves at the largest threshold too
+    threshold = 16'hFFFF;
+    reg_write(REG_STALL_THRESHOLD, threshold);
+    pair = pair_of_bank(1);
+    item = host.add(pair, 64);
+    wait_quiet();
+    old_context = context_of(pair);
+    engine.forced_stall = 1 << old_context;
+    tick(threshold + 10);
+    item = host.add(pair, 64);
+    wait_first_flit(item, 300, context_id);
+    if (context_id < 0 || context_id == old_context)
+      fail($sformatf("idle pair %0d did not move off context %0d stalled past STALL_THRESHOLD %0d", pair, old_context,
+                     threshold));
+    engine.forced_stall = '0;
+    wait_quiet();
+    note($sformatf("idle pair moved from context %0d to %0d at STALL_THRESHOLD %0d", old_context, context_id, threshold));
+    check_counters();
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -1541,6 +1647,50 @@
     if (kind != 1) wait_ready();
   endtask
 
+  // both resets with INIT_CREDITS away from its reset value
+  // The second reset falls 1 to 6 cycles after the first, so in either phase of reg_clk, and the releases come
+  // together or 3 cycles apart in either order.
+  task automatic joint_reset_credits();
+    bit [31:0] value;
+    bit core_first;
+    string order;
+    for (int first = 0; first < 2; first++) begin
+      for (int gap = 1; gap <= 6; gap++) begin
+        for (int release_order = 0; release_order < 3; release_order++) begin
+          value = (gap + release_order) % 2 == 1 ? 32'd5 : 32'd40;
+          reg_write(REG_INIT_CREDITS, value);
+          reg_expect(REG_INIT_CREDITS, value);
+          while (!reg_phase_last) tick();
+          core_first = first == 0;
+          if (core_first) core_pin = 0;
+          else reg_pin = 0;
+          tick(gap);
+          core_pin = 0;
+          reg_pin = 0;
+          tick(9);
+          case (release_order)
+            1: begin
+              core_pin = 1;
+              tick(3);
+            end
+            2: begin
+              reg_pin = 1;
+              tick(3);
+            end
+            default: ;
+          endcase
+          core_pin = 1;
+          reg_pin = 1;
+          wait_ready();
+          reg_expect(REG_INIT_CREDITS, INIT_CREDITS_RESET);
+          order = release_order == 0 ? "together" : release_order == 1 ? "rst_core_n first" : "rst_reg_n first";
+          check_context_credits($sformatf("INIT_CREDITS %0d, %s falling %0d cycles ahead, released %s", value,
+                                          core_first ? "rst_core_n" : "rst_reg_n", gap, order));
+        end
+      end
+    end
+  endtask
+
   task automatic test_reset_phases();
     pick_pairs(16);
     engine.return_min = 4;
@@ -1562,6 +1712,7 @@
     generate_on = 0;
     wait_quiet();
     check_counters();
+    joint_reset_credits();
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -1803,8 +1954,8 @@
 
     // revision field
     reg_read(REG_CONFIG, value);
-    if (value[31:24] != 8'd1) fail($sformatf("CONFIG revision %0d, expected 1", value[31:24]));
-    else note("CONFIG revision 1");
+    if (value[31:24] != REVISION) fail($sformatf("CONFIG revision %0d, expected %0d", value[31:24], REVISION));
+    else note($sformatf("CONFIG revision %0d", REVISION));
     status_is(0, "after power-up");
 
     // every context brought up to exactly 255 loses nothing
