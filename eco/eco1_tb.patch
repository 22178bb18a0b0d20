diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=owed_limit +seed=8",
       "+test=registers +seed=9",
       "+test=resets +seed=10",
-      "+test=reset_phases +seed=11"
+      "+test=reset_phases +seed=11",
+      "+test=credit_overflow +seed=12"
     ],
     "seconds": 40
   },
diff -ruN a/tb/axi_master.sv b/tb/axi_master.sv
--- a/tb/axi_master.sv
+++ b/tb/axi_master.sv
@@ -143,14 +143,15 @@
       return item.id;
     endfunction
 
-    function int read(bit [11:0] address, bit check = 0, bit [31:0] expect_value = 0);
+    // delay holds arvalid back by that many reg_clk edges when handshakes are not spread
+    function int read(bit [11:0] address, bit check = 0, bit [31:0] expect_value = 0, int delay = 0);
       request_t item;
       item.id = next_id++;
       item.write = 0;
       item.address = address;
       item.data = 0;
       item.strobe = 0;
-      item.address_delay = spread > 0 ? rng.range(0, spread) : 0;
+      item.address_delay = spread > 0 ? rng.range(0, spread) : delay;
       item.data_delay = 0;
       item.check = check;
       item.expect_value = expect_value;
diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -25,10 +25,13 @@
 
   // register values
   localparam bit [31:0] ID_VALUE = 32'h4B42534D;
-  localparam bit [31:0] CONFIG_VALUE = {8'd0, 8'd32, 8'd128, 8'(NUM_CTX)};
+  // revision 1 reads 1 in CONFIG 31:24
+  localparam bit [31:0] CONFIG_VALUE = {8'd1, 8'd32, 8'd128, 8'(NUM_CTX)};
   localparam bit [31:0] CONTROL_RESET = 32'h1;
   localparam bit [31:0] STALL_THRESHOLD_RESET = 32'h100;
   localparam bit [31:0] INIT_CREDITS_RESET = 32'h10;
+  localparam bit [31:0] STATUS_SEQ_ERROR = 32'h1;
+  localparam bit [31:0] STATUS_CREDIT_OVERFLOW = 32'h2;
 
   // AXI responses
   localparam bit [1:0] RESP_OKAY = 2'b00;
diff -ruN a/tb/fourstate/four_state_tb.sv b/tb/fourstate/four_state_tb.sv
--- a/tb/fourstate/four_state_tb.sv
+++ b/tb/fourstate/four_state_tb.sv
@@ -308,10 +308,13 @@
 
     // Read the register file
     register_read(12'h000, 32'h4B42534D, 2'b00);
-    register_read(12'h004, {8'd0, 8'd32, 8'd128, CONTEXT_COUNT}, 2'b00);
+    // revision 1 reads 1 in CONFIG 31:24
+    register_read(12'h004, {8'd1, 8'd32, 8'd128, CONTEXT_COUNT}, 2'b00);
     register_read(12'h008, 32'h1, 2'b00);
     register_read(12'h00C, 32'h100, 2'b00);
     register_read(12'h010, 32'h10, 2'b00);
+    // STATUS from revision 1 has credit_overflow in bit 1, which must read a known 0 after reset
+    register_read(12'h040, 32'h0, 2'b00);
     register_read(12'h050, 32'h0, 2'b10);
     register_write(12'h00C, 32'h200);
     register_read(12'h00C, 32'h200, 2'b00);
diff -ruN a/tb/kirkbean_scm_tb.sv b/tb/kirkbean_scm_tb.sv
--- a/tb/kirkbean_scm_tb.sv
+++ b/tb/kirkbean_scm_tb.sv
@@ -332,6 +332,8 @@
     board.rebind_enabled = cycle - rebind_on_cycle <= 16;
     engine.threshold = int'(master.threshold);
     engine.step(cycle, core_state == CORE_RUN && flit, int'(flit_hdr[61:56]));
+    // a return lost at 255 sets credit_overflow, STATUS bit 1 from revision 1
+    if (engine.lost != '0) board.credit_overflow = 1;
 
     // north side
     if (core_state != CORE_UNKNOWN) begin
@@ -479,8 +481,9 @@
                    board.desc_count, board.flit_count, board.msg_count, board.drop_count, board.move_count));
   endtask
 
+  // revision 1 adds credit_overflow as STATUS bit 1
   task automatic check_status();
-    reg_expect(REG_STATUS, 32'(board.seq_error));
+    reg_expect(REG_STATUS, {30'd0, board.credit_overflow, board.seq_error});
     if (board.seq_error) reg_expect(REG_ERROR_PAIR, 32'(board.error_pair));
   endtask
 
@@ -699,6 +702,8 @@
     reg_write(REG_STATUS, 32'h1, 4'h0);
     check_status();
     reg_write(REG_STATUS, 32'hFFFF_FFFE);
+    // the write of 0xFFFF_FFFE clears credit_overflow, STATUS bit 1, from revision 1
+    board.credit_overflow = 0;
     check_status();
     first_pair = board.error_pair;
     clear_status();
@@ -1560,6 +1565,342 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // credit returns lost at 255 and STATUS.credit_overflow
+
+  // write STATUS and apply write-one-to-clear to the model
+  task automatic write_status(bit [31:0] data, bit [3:0] strobe = 4'h1);
+    reg_write(REG_STATUS, data, strobe);
+    if (strobe[0] && data[0]) board.seq_error = 0;
+    if (strobe[0] && data[1]) board.credit_overflow = 0;
+  endtask
+
+  task automatic status_is(bit [31:0] value, string text);
+    if ({board.credit_overflow, board.seq_error} != value[1:0])
+      fail($sformatf("bench model holds STATUS %0d before the check '%s', expected %0d", {board.credit_overflow,
+                     board.seq_error}, text, value));
+    check_status();
+    note($sformatf("STATUS %0d: %s", value, text));
+  endtask
+
+  // one return on each context of the mask in one cycle, on contexts idle at 255
+  task automatic lose_returns(bit [NUM_CTX-1:0] mask);
+    int lost;
+    lost = engine.lost_returns;
+    engine.pulse_mask = mask;
+    engine.pulse_cycle = cycle + 1;
+    tick(FLIT_RULE_DELAY + 16);
+    if (engine.lost_returns - lost != $countones(mask))
+      fail($sformatf("%0d of %0d returns lost in the bench's count, expected every one at 255 credits",
+                     engine.lost_returns - lost, $countones(mask)));
+  endtask
+
+  // wait for the block to go quiet and for every owed return to arrive
+  task automatic settle();
+    wait_quiet();
+    while (engine.returns_owed() > 0) tick();
+    tick(FLIT_RULE_DELAY + 16);
+  endtask
+
+  task automatic set_seq_error();
+    void'(host.add(pair_of_bank(rng.range(0, 3)), 64, 1));
+    wait_quiet();
+  endtask
+
+  // a return that reaches a context at 255 before, with and after its first flit
+  task automatic return_against_flit();
+    bit [31:0] status;
+    message item;
+    int after;
+    int pair;
+    int context_id;
+    int start;
+    int lost;
+    int meets;
+    int met;
+    int outcome;
+    int last_outcome;
+    int changes;
+    pair = pair_of_bank(rng.range(0, 3));
+    void'(host.add(pair, 64));
+    wait_quiet();
+    context_id = context_of(pair);
+
+    last_outcome = -1;
+    changes = 0;
+    met = 0;
+    for (int offset = 0; offset < 10; offset++) begin
+      lost = engine.lost_returns;
+      meets = engine.full_meets;
+      start = cycle + 8;
+      item = host.add(pair, 4096, 0, start);
+      engine.pulse_mask = 1 << context_id;
+      engine.pulse_cycle = start + offset;
+      settle();
+      reg_read(REG_STATUS, status);
+      outcome = engine.lost_returns != lost;
+      after = start + offset + FLIT_RULE_DELAY - item.first_flit_cycle;
+      if (status != {30'd0, board.credit_overflow, board.seq_error})
+        fail($sformatf("return reaching context %0d at 255 credits %0d cycles after its first flit left STATUS %0d, %s",
+                       context_id, after, status, outcome ? "expected 2 for a lost return"
+                       : after == 0 ? "expected 0 since the flit of its cycle takes it" : "expected 0 for a counted return"));
+      else
+        note($sformatf("return reached context %0d at 255 credits %0d cycles after its first flit: %s, STATUS matches",
+                       context_id, after, outcome ? "lost" : "kept"));
+      if (engine.full_meets != meets) met++;
+      if (last_outcome >= 0 && outcome != last_outcome) changes++;
+      last_outcome = outcome;
+      if (board.credit_overflow) write_status(STATUS_CREDIT_OVERFLOW);
+    end
+    if (met == 0) fail("no return met a flit of its context at 255 credits over the sweep");
+    else if (changes != 1) fail($sformatf("return against the first flit changed outcome %0d times over the sweep", changes));
+    else note("return and flit of one context in one cycle at 255: no loss");
+  endtask
+
+  // A read accepted one reg_clk cycle after the clear must already see an overflow of the clear's own cycle,
+  // so the first offset whose overflow survives the clear is also seen by that read.
+  task automatic race_overflow_and_clear(int offset, int context_id, output int outcome, output int early);
+    int write_id;
+    int read_id;
+    int lost;
+    bit [31:0] status;
+    bit [31:0] early_status;
+    if (!board.credit_overflow) lose_returns(1 << context_id);
+
+    // line the lost return up against the clear, one core cycle further each time
+    while (!reg_phase_last) tick();
+    lost = engine.lost_returns;
+    engine.pulse_mask = 1 << context_id;
+    engine.pulse_cycle = cycle + 8 + offset;
+    write_id = master.write(REG_STATUS, STATUS_CREDIT_OVERFLOW, 4'h1);
+    read_id = master.read(REG_STATUS, 0, 0, 1);
+    wait_axi(write_id);
+    wait_axi(read_id);
+    tick(FLIT_RULE_DELAY + 16);
+    reg_read(REG_STATUS, status);
+    if (engine.lost_returns != lost + 1) fail("the swept return was not lost in the bench's count");
+    if (master.accept_edge_cycle[read_id] != master.accept_edge_cycle[write_id] + 2)
+      fail($sformatf("STATUS read accepted in cycle %0d, expected one reg_clk cycle after the clear in cycle %0d",
+                     master.accept_edge_cycle[read_id], master.accept_edge_cycle[write_id]));
+    early_status = master.read_data[read_id];
+    if (status[0] != 1'b1) fail("a write of 0x2 to STATUS cleared seq_error, expected bit 0 to stay 1");
+    if (early_status[1] && !status[1])
+      fail("STATUS.credit_overflow read 1 after the clear and 0 later with no clear between, expected it to stay 1");
+    outcome = status[1];
+    early = early_status[1];
+    board.credit_overflow = status[1];
+    note($sformatf("return lost %0d cycles after the clear was accepted: STATUS %0d, %0d in the read right after",
+                   engine.last_loss_cycle - master.accept_edge_cycle[write_id], status, early_status));
+  endtask
+
+  // set both bits in traffic and wait until every extra return has been lost, so that none is lost later
+  // An extra return counted below 255 is lost once the context is back at 255, which can be well after it.
+  task automatic set_both_in_traffic();
+    int context_id;
+    int extra;
+    int lost;
+    int start;
+    generate_on = 0;
+    wait_quiet();
+    set_seq_error();
+    generate_on = 1;
+    tick(rng.range(100, 300));
+    lost = engine.lost_returns;
+    extra = 0;
+    for (int i = 0; i < 3; i++) begin
+      context_id = rng.range(0, NUM_CTX - 1);
+      engine.extra_returns[context_id] += rng.range(1, 3);
+    end
+    foreach (engine.extra_returns[c]) extra += engine.extra_returns[c];
+    start = cycle;
+    while (engine.lost_returns < lost + extra) begin
+      if (cycle - start > 20000) fail($sformatf("%0d of %0d extra returns lost after 20000 cycles of traffic",
+                                                engine.lost_returns - lost, extra));
+      tick();
+    end
+    tick(FLIT_RULE_DELAY + 16);
+    status_is(STATUS_CREDIT_OVERFLOW | STATUS_SEQ_ERROR, "both bits set in mid-traffic");
+  endtask
+
+  // core reset alone in traffic, with a STATUS read queued at one cycle of a sweep across its end
+  task automatic core_reset_against_read(int offset, output int accepted_after);
+    int read_id;
+    int rise;
+    set_both_in_traffic();
+    while (!reg_phase_last) tick();
+    tick(offset % 2);
+    core_pin = 0;
+    tick(2);
+    for (int step = 0; step < 10; step++) begin
+      if (step == 6) begin
+        core_pin = 1;
+        rise = cycle;
+      end
+      if (step == offset) read_id = master.read(REG_STATUS, 1, 0);
+      tick();
+    end
+    wait_axi(read_id);
+    accepted_after = master.accept_edge_cycle[read_id] - rise;
+    note($sformatf("core reset alone in traffic: STATUS %0d in a read accepted %0d cycles after rst_core_n rose",
+                   master.read_data[read_id], accepted_after));
+    wait_ready();
+    tick(FLIT_RULE_DELAY + 16);
+    status_is(0, "core reset alone cleared both bits");
+  endtask
+
+  // register reset, alone or with the core reset, with a STATUS read offered through it
+  task automatic reg_reset_with_read(bit with_core, int length);
+    int read_id;
+    int release_cycle;
+    bit [31:0] expected;
+    string kind;
+    kind = with_core ? "both resets" : "register reset alone";
+    expected = with_core ? 0 : STATUS_CREDIT_OVERFLOW | STATUS_SEQ_ERROR;
+
+    // Both resets together leave it open whether the core takes the old or the reset INIT_CREDITS, so the two
+    // are made equal first, after a core reset has brought every context to 255.
+    if (with_core) begin
+      reg_write(REG_INIT_CREDITS, MAX_CREDITS);
+      core_reset(8);
+      reg_write(REG_INIT_CREDITS, INIT_CREDITS_RESET);
+    end
+    set_both_in_traffic();
+
+    // offer the read once the register domain is in reset, so that the first edge with arready takes it
+    reg_pin = 0;
+    if (with_core) core_pin = 0;
+    tick(6);
+    read_id = master.read(REG_STATUS, 1, expected);
+    tick(length - 6);
+    reg_pin = 1;
+    if (with_core) core_pin = 1;
+    release_cycle = cycle;
+    wait_axi(read_id);
+    if (master.lost.exists(read_id)) fail("STATUS read offered through the reset was accepted and lost");
+    note($sformatf("%s: STATUS %0d in the first read accepted, %0d cycles after the release", kind,
+                   master.read_data[read_id], master.accept_edge_cycle[read_id] - release_cycle));
+    if (with_core) wait_ready();
+    tick(FLIT_RULE_DELAY + 16);
+    status_is(expected, with_core ? "both resets cleared both bits" : "register reset alone kept both bits");
+
+    // a register reset returns INIT_CREDITS to 16, so put 255 back for the next case
+    reg_write(REG_INIT_CREDITS, MAX_CREDITS);
+  endtask
+
+  task automatic test_credit_overflow();
+    bit [31:0] value;
+    bit [NUM_CTX-1:0] mask;
+    int context_id;
+    int outcome;
+    int early;
+    int last_outcome;
+    int changes;
+    int first_kept;
+    int accepted_after;
+    bit first_edge;
+    pick_pairs(16);
+    engine.return_min = 2;
+    engine.return_max = 8;
+
+    // revision field
+    reg_read(REG_CONFIG, value);
+    if (value[31:24] != 8'd1) fail($sformatf("CONFIG revision %0d, expected 1", value[31:24]));
+    else note("CONFIG revision 1");
+    status_is(0, "after power-up");
+
+    // every context brought up to exactly 255 loses nothing
+    reg_write(REG_INIT_CREDITS, 250);
+    core_reset(8);
+    for (int c = 0; c < NUM_CTX; c++) engine.extra_returns[c] = 5;
+    tick(40);
+    status_is(0, "every context returned from 250 to exactly 255, none lost");
+    probe_credits(pair_of_bank(0), 255, 5);
+    settle();
+    status_is(0, "255 flits on one context and their returns, none lost");
+
+    // one context
+    context_id = rng.range(0, NUM_CTX - 1);
+    lose_returns(1 << context_id);
+    status_is(STATUS_CREDIT_OVERFLOW, $sformatf("return lost on context %0d", context_id));
+
+    // write-one-to-clear on byte 0
+    write_status(32'h0, 4'hF);
+    status_is(STATUS_CREDIT_OVERFLOW, "write of 0 left it");
+    write_status(STATUS_CREDIT_OVERFLOW, 4'hE);
+    status_is(STATUS_CREDIT_OVERFLOW, "write of 0x2 without axi_wstrb[0] left it");
+    write_status(32'hFFFF_FFFD, 4'hF);
+    status_is(STATUS_CREDIT_OVERFLOW, "write of 0xFFFF_FFFD left it");
+    write_status(STATUS_CREDIT_OVERFLOW);
+    status_is(0, "write of 0x2 cleared it");
+
+    // several contexts in one cycle, then all of them
+    do mask = NUM_CTX'(rng.next()); while ($countones(mask) < 3);
+    lose_returns(mask);
+    status_is(STATUS_CREDIT_OVERFLOW, $sformatf("returns lost on %0d contexts in one cycle", $countones(mask)));
+    write_status(STATUS_CREDIT_OVERFLOW);
+    status_is(0, "one write of 0x2 cleared it");
+    lose_returns('1);
+    status_is(STATUS_CREDIT_OVERFLOW, $sformatf("returns lost on all %0d contexts in one cycle", NUM_CTX));
+
+    // both bits, cleared one at a time and together
+    set_seq_error();
+    status_is(STATUS_CREDIT_OVERFLOW | STATUS_SEQ_ERROR, "drop and lost return, both bits set");
+    write_status(STATUS_CREDIT_OVERFLOW);
+    status_is(STATUS_SEQ_ERROR, "write of 0x2 cleared bit 1 alone");
+    lose_returns(1 << rng.range(0, NUM_CTX - 1));
+    status_is(STATUS_CREDIT_OVERFLOW | STATUS_SEQ_ERROR, "both bits set again");
+    write_status(STATUS_SEQ_ERROR);
+    status_is(STATUS_CREDIT_OVERFLOW, "write of 0x1 cleared bit 0 alone");
+    set_seq_error();
+    write_status(STATUS_CREDIT_OVERFLOW | STATUS_SEQ_ERROR);
+    status_is(0, "write of 0x3 cleared both bits");
+
+    // a return and a flit of one context in one cycle at 255
+    return_against_flit();
+
+    // lost return against the clear, swept over core cycles, with seq_error set throughout
+    set_seq_error();
+    context_id = rng.range(0, NUM_CTX - 1);
+    last_outcome = -1;
+    changes = 0;
+    first_kept = 0;
+    for (int offset = -8; offset <= 6; offset++) begin
+      race_overflow_and_clear(offset, context_id, outcome, early);
+      if (last_outcome >= 0 && outcome != last_outcome) begin
+        changes++;
+        if (outcome == 1 && early == 1) first_kept = 1;
+      end
+      last_outcome = outcome;
+    end
+    if (changes != 1)
+      fail($sformatf("lost return against the STATUS clear changed outcome %0d times over the sweep, expected once",
+                     changes));
+    else if (!first_kept)
+      fail("at the first offset whose overflow outlived the clear, the read right after the clear saw 0, expected 1");
+    else note("lost return against the STATUS clear: one change of outcome, the overflow of the clear's cycle kept");
+    write_status(STATUS_CREDIT_OVERFLOW | STATUS_SEQ_ERROR);
+
+    // resets in traffic, with STATUS read in the first cycle that the port accepts
+    reg_write(REG_INIT_CREDITS, MAX_CREDITS);
+    core_reset(8);
+    reg_expect(REG_INIT_CREDITS, MAX_CREDITS);
+    start_traffic();
+    generate_error_rate = 0;
+    engine.stall_rate = 0;
+    first_edge = 0;
+    for (int offset = 0; offset < 10; offset++) begin
+      core_reset_against_read(offset, accepted_after);
+      if (accepted_after >= 1 && accepted_after <= 2) first_edge = 1;
+    end
+    if (!first_edge) fail("no STATUS read of the sweep was accepted at the first reg_clk edge after rst_core_n rose");
+    for (int length = 8; length < 12; length++) reg_reset_with_read(0, length);
+    for (int length = 8; length < 10; length++) reg_reset_with_read(1, length);
+    generate_on = 0;
+    wait_quiet();
+    check_counters();
+    check_status();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
 
   initial begin
     void'($value$plusargs("test=%s", test));
@@ -1585,6 +1926,7 @@
       "registers": test_registers();
       "resets": test_resets();
       "reset_phases": test_reset_phases();
+      "credit_overflow": test_credit_overflow();
       default: fail($sformatf("unknown test %s", test));
     endcase
     while (master.busy()) tick();
diff -ruN a/tb/scoreboard.sv b/tb/scoreboard.sv
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -20,6 +20,7 @@
     int drop_count;
     int move_count;
     bit seq_error;
+    bit credit_overflow;
     int error_pair;
 
     // counts over the whole run
@@ -52,6 +53,7 @@
       timed_messages = 0;
       measured_messages = 0;
       seq_error = 0;
+      credit_overflow = 0;
       error_pair = 0;
       foreach (desc_history[i]) begin
         desc_history[i] = 0;
@@ -76,6 +78,7 @@
       drop_count = 0;
       move_count = 0;
       seq_error = 0;
+      credit_overflow = 0;
       error_pair = 0;
     endfunction
 
diff -ruN a/tb/transport_model.sv b/tb/transport_model.sv
--- a/tb/transport_model.sv
+++ b/tb/transport_model.sv
@@ -24,6 +24,8 @@
     int stall_min;
     int stall_max;
     int threshold;
+    int pulse_cycle;
+    bit [NUM_CTX-1:0] pulse_mask;
 
     // stall ages for the move rule
     int stall_left[NUM_CTX];
@@ -36,6 +38,13 @@
     int flits[NUM_CTX];
     int stall_cycles;
 
+    // returns lost at the 255 ceiling, and returns met by a flit there
+    bit [NUM_CTX-1:0] lost;
+    int lost_returns;
+    int last_loss_cycle;
+    int full_meets;
+    int skip_returns[NUM_CTX];
+
     function new(bench_random rng);
       this.rng = rng;
       return_min = 8;
@@ -47,6 +56,12 @@
       stall_max = 4;
       threshold = int'(STALL_THRESHOLD_RESET);
       stall_cycles = 0;
+      pulse_cycle = -1;
+      pulse_mask = '0;
+      lost = '0;
+      lost_returns = 0;
+      last_loss_cycle = -1000000;
+      full_meets = 0;
       credit_return = '0;
       stall = '0;
       foreach (stall_log[i]) stall_log[i] = '0;
@@ -67,6 +82,7 @@
         credits[c] = 0;
         backlog[c] = 0;
         extra_returns[c] = 0;
+        skip_returns[c] = 0;
         for (int slot = 0; slot < 64; slot++) due[slot][c] = 0;
       end
     endfunction
@@ -94,13 +110,26 @@
 
       // credits after this cycle: a return of five cycles back, less this cycle's flit, at most 255
       usable = return_log[(cycle - FLIT_RULE_DELAY) & 7];
+      lost = '0;
       for (int c = 0; c < NUM_CTX; c++) begin
         used = flit_valid && flit_context == c;
         if (used && credits[c] + int'(usable[c]) == 0)
           fail($sformatf("flit on context %0d without a credit returned by cycle %0d", c, cycle - FLIT_RULE_DELAY));
+        if (usable[c] && credits[c] == MAX_CREDITS) begin
+          if (used) full_meets++;
+          else lost[c] = 1;
+        end
+
+        // A pulse that was counted is paid back by holding one later return, so that the context ends at its
+        // old count and no later return is lost.
+        if (usable[c] && !lost[c] && pulse_mask[c] && cycle - FLIT_RULE_DELAY == pulse_cycle) skip_returns[c]++;
         credits[c] = credits[c] + int'(usable[c]) - int'(used);
         if (credits[c] > MAX_CREDITS) credits[c] = MAX_CREDITS;
       end
+      if (lost != '0) begin
+        lost_returns += $countones(lost);
+        last_loss_cycle = cycle;
+      end
 
       // stall rule, and the flit's own credit comes back later
       if (flit_valid && flit_context < NUM_CTX) begin
@@ -130,13 +159,16 @@
       end
       stall_log[cycle & 7] = stall;
 
-      // credit returns, one per context and cycle
+      // credit returns, one per context and cycle, and pulses at a chosen cycle
       for (int c = 0; c < NUM_CTX; c++) begin
         backlog[c] += due[cycle & 63][c];
         due[cycle & 63][c] = 0;
         credit_return[c] = 0;
-        if (returns_enabled && !hold_returns && backlog[c] > 0) begin
+        if (returns_enabled && cycle == pulse_cycle && pulse_mask[c]) begin
           credit_return[c] = 1;
+        end else if (returns_enabled && !hold_returns && backlog[c] > 0) begin
+          credit_return[c] = skip_returns[c] == 0;
+          if (skip_returns[c] > 0) skip_returns[c]--;
           backlog[c]--;
         end else if (returns_enabled && extra_returns[c] > 0) begin
           credit_return[c] = 1;
