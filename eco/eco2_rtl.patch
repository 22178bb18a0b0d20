diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -43,13 +43,16 @@
 
   // Hold the core in reset until the register domain has reset once
   // core_rst is kept up to the core edge after the first reg_clk edge, because
-  // after a held divider the configuration that the core loads in reset is undefined.
+  // after a held divider the configuration that the core loads in reset comes from
+  // the register file's reset at that edge.
   assign reg_start_pending = (reg_start_count == REG_START_CYCLES) | ((reg_start_count == REG_START_CYCLES - 3'd1) & reg_phase);
 
   assign core_rst = ~core_rst_n_sync | reg_start_pending;
 
   // Divide by two
-  assign divider_hold = ~core_rst_n_sync & ~reg_rst_n_core_sync;
+  // The divider is held only once reg_rst is high, so reg_clk stops with the register
+  // domain in reset whatever the phase of the resets or the start state of the flops.
+  assign divider_hold = ~core_rst_n_sync & ~reg_rst_n_core_sync & reg_rst;
 
   always_ff @(posedge clk) begin
     if (divider_hold) begin
diff -ruN a/rtl/context_assigner.sv b/rtl/context_assigner.sv
--- a/rtl/context_assigner.sv
+++ b/rtl/context_assigner.sv
@@ -40,6 +40,7 @@
   logic [NUM_CTX-1:0]                  credit_pending;
   logic [NUM_CTX-1:0][CREDIT_BITS-1:0] credits;
   logic [NUM_CTX-1:0][STALL_AGE_BITS-1:0] stall_age;
+  logic [NUM_CTX-1:0]                  stall_age_carry;
   candidate_t [LEAVES-1:0]             leaf;
   candidate_t [GROUPS-1:0]             group_winner;
   candidate_t [GROUPS-1:0]             group_best;
@@ -102,19 +103,23 @@
   end
 
   // Age stalls
+  // The carry is the age's top bit, so an age can exceed the largest threshold.
   always_ff @(posedge clk) begin
     for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
       if (core_rst || !ctx_stalled[ctx]) begin
         stall_age[ctx] <= '0;
+        stall_age_carry[ctx] <= 1'b0;
       end else if (stall_age[ctx] != '1) begin
         stall_age[ctx] <= stall_age[ctx] + 1'b1;
+      end else begin
+        stall_age_carry[ctx] <= 1'b1;
       end
     end
   end
 
   always_ff @(posedge clk) begin
     for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
-      ctx_expired[ctx] <= stall_age[ctx] > cfg_stall_threshold;
+      ctx_expired[ctx] <= stall_age_carry[ctx] || stall_age[ctx] > cfg_stall_threshold;
     end
   end
 
diff -ruN a/rtl/kirkbean_pkg.sv b/rtl/kirkbean_pkg.sv
--- a/rtl/kirkbean_pkg.sv
+++ b/rtl/kirkbean_pkg.sv
@@ -47,8 +47,8 @@
   localparam int STALL_AGE_BITS = 16;
 
   // register file
-  // Revision 1 is ECO 1, which adds STATUS.credit_overflow.
-  localparam int REVISION = 1;
+  // Revision 1 is ECO 1, which adds STATUS.credit_overflow, and revision 2 is ECO 2.
+  localparam int REVISION = 2;
 
   // order unit
   localparam int BANKS = 4;
