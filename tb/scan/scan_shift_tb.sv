// Scan shift testbench
`timescale 1ps/1ps

module scan_shift_tb;
  parameter int CONTEXTS = 20;
  parameter int CHAINS = 8;
  parameter int PERIOD = 10000;
  parameter int MARGIN = 128;
  parameter int MAX_BITS = 8192;
  parameter int REPORT_LIMIT = 5;

  // Ports
  logic                clk = 1'b0;
  logic                rst_core_n = 1'b1;
  logic                rst_reg_n = 1'b1;
  logic                desc_valid = 1'b0;
  wire                 desc_ready;
  logic [127:0]        desc_data = '0;
  logic                pld_valid = 1'b0;
  wire                 pld_ready;
  logic [511:0]        pld_data = '0;
  wire                 flit_valid;
  wire [511:0]         flit_data;
  wire [63:0]          flit_hdr;
  logic [CONTEXTS-1:0] credit_return = '0;
  logic [CONTEXTS-1:0] stall = '0;
  wire                 reg_phase;
  logic                axi_awvalid = 1'b0;
  wire                 axi_awready;
  logic [11:0]         axi_awaddr = '0;
  logic [2:0]          axi_awprot = '0;
  logic                axi_wvalid = 1'b0;
  wire                 axi_wready;
  logic [31:0]         axi_wdata = '0;
  logic [3:0]          axi_wstrb = '0;
  wire                 axi_bvalid;
  logic                axi_bready = 1'b0;
  wire [1:0]           axi_bresp;
  logic                axi_arvalid = 1'b0;
  wire                 axi_arready;
  logic [11:0]         axi_araddr = '0;
  logic [2:0]          axi_arprot = '0;
  wire                 axi_rvalid;
  logic                axi_rready = 1'b0;
  wire [31:0]          axi_rdata;
  wire [1:0]           axi_rresp;
  logic [CHAINS-1:0]   scan_in = '0;
  wire [CHAINS-1:0]    scan_out;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;

  kirkbean_scm dut (.*);

  // Shift clock
  always #(PERIOD / 2) clk = ~clk;

  // Chain description
  // The run script writes depth (flops, as the lockup latch adds no cycle) and inversion parity.
  int depth [CHAINS];
  bit invert [CHAINS];
  initial begin
`include "chains.svh"
  end

  logic [CHAINS-1:0] pattern [0:MAX_BITS-1];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];
  int pattern_length;
  int max_depth;
  int seed;
  int failed;
  logic expected;
  logic observed;

  initial begin
    #1;

    // Size the pattern
    max_depth = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (depth[chain] > max_depth) max_depth = depth[chain];
      if (depth[chain] < 1) failed = 1;
    end
    pattern_length = max_depth + MARGIN;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (failed || pattern_length > MAX_BITS) begin
      $display("scan_shift_tb: a chain depth is missing, or the longest exceeds %0d bits", MAX_BITS - MARGIN);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d pattern bits, seed %0d",
             CHAINS, max_depth, pattern_length, seed);

    // Draw the pattern
    void'($urandom(seed));
    for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
      pattern[bit_index] = $urandom;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
    end

    // Shift and compare
    // Each chain is compared from the cycle in which the first pattern bit reaches its output. Inputs change
    // and outputs are read at the falling edge, half a period away from every capture.
    scan_in = pattern[0];
    for (int cycle = 0; cycle < pattern_length; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle - depth[chain] + 1 >= 0) begin
          expected = pattern[cycle - depth[chain] + 1][chain] ^ invert[chain];
          observed = scan_out[chain];
          compared[chain]++;
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknowns[chain]++;
            if (errors[chain] + unknowns[chain] <= REPORT_LIMIT) begin
              $display("scan_shift_tb: chain %0d cycle %0d scan_out is %b, expected %b", chain, cycle, observed, expected);
            end
          end else if (observed !== expected) begin
            errors[chain]++;
            if (errors[chain] + unknowns[chain] <= REPORT_LIMIT) begin
              $display("scan_shift_tb: chain %0d cycle %0d scan_out is %b, expected %b", chain, cycle, observed, expected);
            end
          end
        end
      end
      if (cycle + 1 < pattern_length) scan_in = pattern[cycle + 1];
      if (cycle % 200 == 0) begin
        $display("scan_shift_tb: shift cycle %0d of %0d", cycle, pattern_length);
        $fflush;
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d depth %0d inverting %0d, %0d bits compared, %0d mismatches, %0d unknown",
               chain, depth[chain], invert[chain], compared[chain], errors[chain], unknowns[chain]);
      if (errors[chain] != 0 || unknowns[chain] != 0 || compared[chain] != pattern_length - depth[chain] + 1) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
