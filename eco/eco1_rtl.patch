diff -ruN a/rtl/context_assigner.sv b/rtl/context_assigner.sv
--- a/rtl/context_assigner.sv
+++ b/rtl/context_assigner.sv
@@ -20,7 +20,8 @@
   output logic [CTX_BITS-1:0]                   best_ctx,
   output logic [NUM_CTX-1:0]                    ctx_expired,
   output logic [NUM_CTX-1:0]                    ctx_stalled,
-  output logic [NUM_CTX-1:0]                    ctx_credit_ok
+  output logic [NUM_CTX-1:0]                    ctx_credit_ok,
+  output logic                                  credit_lost
 );
 
   localparam int LEAVES = 64;
@@ -34,6 +35,9 @@
   } candidate_t;
 
   logic [NUM_CTX-1:0]                  credit_returned;
+  logic [NUM_CTX-1:0]                  credit_spent;
+  logic [NUM_CTX-1:0]                  credit_held;
+  logic [NUM_CTX-1:0]                  credit_pending;
   logic [NUM_CTX-1:0][CREDIT_BITS-1:0] credits;
   logic [NUM_CTX-1:0][STALL_AGE_BITS-1:0] stall_age;
   candidate_t [LEAVES-1:0]             leaf;
@@ -55,21 +59,39 @@
     ctx_stalled <= stall;
   end
 
+  // Hold a return that meets a full count
+  // The count takes a return one cycle ahead of the flit of the same credit-rule cycle. A return
+  // that finds 255 credits therefore waits one cycle in credit_pending, where it pays for a flit
+  // selected then, and is lost otherwise.
+  always_comb begin
+    for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
+      credit_spent[ctx] = ctx_selected[ctx] && !credit_pending[ctx];
+      credit_held[ctx] = credit_returned[ctx] && !credit_spent[ctx] && credits[ctx] == '1;
+    end
+  end
+
   // Count credits
   always_ff @(posedge clk) begin
     for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
       if (core_rst) begin
         credits[ctx] <= cfg_init_credits;
-      end else if (credit_returned[ctx] && !ctx_selected[ctx]) begin
-        if (credits[ctx] != '1) begin
+        credit_pending[ctx] <= 1'b0;
+      end else begin
+        credit_pending[ctx] <= credit_held[ctx];
+        if (credit_returned[ctx] && !credit_spent[ctx] && !credit_held[ctx]) begin
           credits[ctx] <= credits[ctx] + 1'b1;
+        end else if (credit_spent[ctx] && !credit_returned[ctx]) begin
+          credits[ctx] <= credits[ctx] - 1'b1;
         end
-      end else if (ctx_selected[ctx] && !credit_returned[ctx]) begin
-        credits[ctx] <= credits[ctx] - 1'b1;
       end
     end
   end
 
+  // Flag a held return that no flit took
+  always_comb begin
+    credit_lost = |(credit_pending & ~ctx_selected);
+  end
+
   // Credit for the next selection
   // The selection register already holds a flit that the count has not yet taken, so one credit is reserved for it.
   always_comb begin
diff -ruN a/rtl/event_counters.sv b/rtl/event_counters.sv
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -10,7 +10,9 @@
   input  logic        ev_drop,
   input  logic [9:0]  ev_drop_pair,
   input  logic        ev_rebind,
+  input  logic        ev_credit_lost,
   input  logic        status_clear,
+  input  logic        status_clear_overflow,
 
   output logic [31:0] desc_count,
   output logic [31:0] flit_count,
@@ -18,10 +20,12 @@
   output logic [31:0] drop_count,
   output logic [31:0] rebind_count,
   output logic        seq_error,
+  output logic        credit_overflow,
   output logic [9:0]  error_pair
 );
 
   logic clear_now;
+  logic clear_overflow_now;
 
   // Count events
   always_ff @(posedge clk) begin
@@ -80,6 +84,20 @@
     end
   end
 
+  // Hold a lost credit return until software clears it
+  // A loss in the cycle of a clear wins, as a drop does over the seq_error clear.
+  assign clear_overflow_now = status_clear_overflow & reg_phase;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      credit_overflow <= 1'b0;
+    end else if (ev_credit_lost) begin
+      credit_overflow <= 1'b1;
+    end else if (clear_overflow_now) begin
+      credit_overflow <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       error_pair <= 10'd0;
diff -ruN a/rtl/kirkbean_pkg.sv b/rtl/kirkbean_pkg.sv
--- a/rtl/kirkbean_pkg.sv
+++ b/rtl/kirkbean_pkg.sv
@@ -46,6 +46,10 @@
   localparam int CREDIT_BITS = 8;
   localparam int STALL_AGE_BITS = 16;
 
+  // register file
+  // Revision 1 is ECO 1, which adds STATUS.credit_overflow.
+  localparam int REVISION = 1;
+
   // order unit
   localparam int BANKS = 4;
   localparam int BANK_ROWS = 256;
diff -ruN a/rtl/kirkbean_scm.sv b/rtl/kirkbean_scm.sv
--- a/rtl/kirkbean_scm.sv
+++ b/rtl/kirkbean_scm.sv
@@ -62,6 +62,7 @@
   logic [15:0] cfg_stall_threshold;
   logic [7:0]  cfg_init_credits;
   logic        status_clear;
+  logic        status_clear_overflow;
 
   // Counters to register file
   logic [31:0] desc_count;
@@ -70,6 +71,8 @@
   logic [31:0] drop_count;
   logic [31:0] rebind_count;
   logic        seq_error;
+  logic        credit_overflow;
+  logic        credit_lost;
   logic [9:0]  error_pair;
 
   // Ingest to descriptor queue
@@ -193,12 +196,14 @@
     .cfg_stall_threshold (cfg_stall_threshold),
     .cfg_init_credits    (cfg_init_credits),
     .status_clear        (status_clear),
+    .status_clear_overflow (status_clear_overflow),
     .desc_count          (desc_count),
     .flit_count          (flit_count),
     .msg_count           (msg_count),
     .drop_count          (drop_count),
     .rebind_count        (rebind_count),
     .seq_error           (seq_error),
+    .credit_overflow     (credit_overflow),
     .error_pair          (error_pair)
   );
 
@@ -212,13 +217,16 @@
     .ev_drop      (iss_valid & iss_drop),
     .ev_drop_pair (iss_pair),
     .ev_rebind    (iss_rebind),
+    .ev_credit_lost (credit_lost),
     .status_clear (status_clear),
+    .status_clear_overflow (status_clear_overflow),
     .desc_count   (desc_count),
     .flit_count   (flit_count),
     .msg_count    (msg_count),
     .drop_count   (drop_count),
     .rebind_count (rebind_count),
     .seq_error    (seq_error),
+    .credit_overflow (credit_overflow),
     .error_pair   (error_pair)
   );
 
@@ -314,7 +322,8 @@
     .best_ctx            (best_ctx),
     .ctx_expired         (ctx_expired),
     .ctx_stalled         (ctx_stalled),
-    .ctx_credit_ok       (ctx_credit_ok)
+    .ctx_credit_ok       (ctx_credit_ok),
+    .credit_lost         (credit_lost)
   );
 
   message_lists #(
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -29,6 +29,7 @@
   output logic [15:0] cfg_stall_threshold,
   output logic [7:0]  cfg_init_credits,
   output logic        status_clear,
+  output logic        status_clear_overflow,
 
   input  logic [31:0] desc_count,
   input  logic [31:0] flit_count,
@@ -36,6 +37,7 @@
   input  logic [31:0] drop_count,
   input  logic [31:0] rebind_count,
   input  logic        seq_error,
+  input  logic        credit_overflow,
   input  logic [9:0]  error_pair
 );
 
@@ -55,7 +57,7 @@
 
   // Fixed values and reset values
   localparam logic [31:0] ID_VALUE = 32'h4B42534D;
-  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(OWED_MAX), 8'(SEGMENTS), 8'(NUM_CTX)};
+  localparam logic [31:0] CONFIG_VALUE = {8'(REVISION), 8'(OWED_MAX), 8'(SEGMENTS), 8'(NUM_CTX)};
   localparam logic [15:0] STALL_THRESHOLD_RESET = 16'h0100;
   localparam logic [7:0]  INIT_CREDITS_RESET = 8'h10;
 
@@ -155,6 +157,15 @@
     end
   end
 
+  // Each STATUS bit has a clear of its own, so a write of 1 to one bit clears that bit alone
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_clear_overflow <= 1'b0;
+    end else begin
+      status_clear_overflow <= write_accept & (axi_awaddr == ADDR_STATUS) & axi_wstrb[0] & axi_wdata[1];
+    end
+  end
+
   // Hold the write response
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -186,7 +197,7 @@
       ADDR_MSG_COUNT: read_value = msg_count;
       ADDR_DROP_COUNT: read_value = drop_count;
       ADDR_REBIND_COUNT: read_value = rebind_count;
-      ADDR_STATUS: read_value = {31'd0, seq_error};
+      ADDR_STATUS: read_value = {30'd0, credit_overflow, seq_error};
       ADDR_ERROR_PAIR: read_value = {22'd0, error_pair};
       default: begin
         read_value = 32'd0;
