// Four-state reset testbench
`timescale 1ps/1ps

module four_state_tb;
  parameter int CONTEXTS = 20;
  parameter int PERIOD = 1250;
  parameter int RESET_CYCLES = 8;
  parameter int RUN_CYCLES = 600;
  parameter int CONTROLS = 9;
  localparam logic [7:0] CONTEXT_COUNT = CONTEXTS;

  // Ports
  logic                clk = 1'b0;
  logic                rst_core_n = 1'b0;
  logic                rst_reg_n = 1'b0;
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
  logic                axi_bready = 1'b1;
  wire [1:0]           axi_bresp;
  logic                axi_arvalid = 1'b0;
  wire                 axi_arready;
  logic [11:0]         axi_araddr = '0;
  logic [2:0]          axi_arprot = '0;
  wire                 axi_rvalid;
  logic                axi_rready = 1'b1;
  wire [31:0]          axi_rdata;
  wire [1:0]           axi_rresp;
  logic [7:0]          scan_in = '0;
  wire [7:0]           scan_out;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;

  kirkbean_scm dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Control outputs
  wire [CONTROLS-1:0] control = {desc_ready, pld_ready, flit_valid, reg_phase, axi_awready, axi_wready,
                                 axi_bvalid, axi_arready, axi_rvalid};

  function automatic string control_name(int index);
    case (index)
      8: return "desc_ready";
      7: return "pld_ready";
      6: return "flit_valid";
      5: return "reg_phase";
      4: return "axi_awready";
      3: return "axi_wready";
      2: return "axi_bvalid";
      1: return "axi_arready";
      default: return "axi_rvalid";
    endcase
  endfunction

  // Sampled state
  // Every output is sampled at the falling edge of clk, half a cycle from any flop update.
  int cycle = 0;
  bit released = 0;
  int sampled = 0;
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int known_from [CONTROLS];
  int flit_index = 0;
  int unknown_data [6];
  int unknown_idle [6];
  int failures = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
      known_from[index] = 0;
    end
    for (int index = 0; index < 6; index++) begin
      unknown_data[index] = 0;
      unknown_idle[index] = 0;
    end
  end

  // Check the outputs each cycle
  // A data bus must be known only where the interface defines it: a flit bus from the first flit on,
  // since it holds the last flit, and a response bus while its valid is high. scan_out is reported and
  // not checked, because after stitching it follows the last flop of each chain.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        if (released) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = sampled;
            $display("four_state_tb: %s is %b in cycle %0d after reset", control_name(index), control[index], sampled);
          end
        end else begin
          known_from[index] = cycle + 1;
        end
      end
    end
    if (released) begin
      sampled++;
      if ($isunknown(flit_data)) begin
        if (flit_valid === 1'b1 || flit_index > 0) unknown_data[0]++; else unknown_idle[0]++;
      end
      if ($isunknown(flit_hdr)) begin
        if (flit_valid === 1'b1 || flit_index > 0) unknown_data[1]++; else unknown_idle[1]++;
      end
      if ($isunknown(axi_rdata)) begin
        if (axi_rvalid === 1'b1) unknown_data[2]++; else unknown_idle[2]++;
      end
      if ($isunknown(axi_rresp)) begin
        if (axi_rvalid === 1'b1) unknown_data[3]++; else unknown_idle[3]++;
      end
      if ($isunknown(axi_bresp)) begin
        if (axi_bvalid === 1'b1) unknown_data[4]++; else unknown_idle[4]++;
      end
      if ($isunknown(scan_out)) unknown_idle[5]++;
    end
  end

  // Register cycle points
  // reg_phase marks the first core cycle of each reg_clk cycle, so inputs driven there are sampled at
  // the next reg_clk edge, and outputs read in the second core cycle are what that edge sees.
  task automatic reg_cycle_start(output bit found);
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_phase !== 1'b1 && waited < 8);
    found = reg_phase === 1'b1;
  endtask

  task automatic reg_cycle_end(output bit found);
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_phase !== 1'b0 && waited < 8);
    found = reg_phase === 1'b0;
  endtask

  // Read one register
  task automatic register_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response);
    bit found;
    bit accepted;
    bit answered;
    logic [31:0] data;
    logic [1:0] status;

    accepted = 0;
    answered = 0;
    reg_cycle_start(found);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    for (int edge_count = 0; edge_count < 16 && found && !accepted; edge_count++) begin
      reg_cycle_end(found);
      accepted = axi_arready === 1'b1;
      reg_cycle_start(found);
    end
    axi_arvalid = 1'b0;
    for (int edge_count = 0; edge_count < 16 && found && accepted && !answered; edge_count++) begin
      reg_cycle_end(found);
      answered = axi_rvalid === 1'b1;
      data = axi_rdata;
      status = axi_rresp;
      reg_cycle_start(found);
    end
    if (!answered) begin
      $display("four_state_tb: read of 0x%03h got no response (reg_phase %s)", address, found ? "seen" : "lost");
      failures++;
    end else if (data !== expected || status !== response) begin
      $display("four_state_tb: read of 0x%03h returned 0x%08h resp %b, expected 0x%08h resp %b",
               address, data, status, expected, response);
      failures++;
    end else begin
      $display("four_state_tb: read of 0x%03h returned 0x%08h resp %b", address, data, status);
    end
  endtask

  // Write one register
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    bit found;
    bit accepted;
    bit answered;
    logic [1:0] status;

    accepted = 0;
    answered = 0;
    reg_cycle_start(found);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    for (int edge_count = 0; edge_count < 16 && found && !accepted; edge_count++) begin
      reg_cycle_end(found);
      accepted = axi_awready === 1'b1 && axi_wready === 1'b1;
      reg_cycle_start(found);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    for (int edge_count = 0; edge_count < 16 && found && accepted && !answered; edge_count++) begin
      reg_cycle_end(found);
      answered = axi_bvalid === 1'b1;
      status = axi_bresp;
      reg_cycle_start(found);
    end
    if (!answered) begin
      $display("four_state_tb: write of 0x%08h to 0x%03h got no response", data, address);
      failures++;
    end else if (status !== 2'b00) begin
      $display("four_state_tb: write of 0x%08h to 0x%03h answered resp %b", data, address, status);
      failures++;
    end else begin
      $display("four_state_tb: write of 0x%08h to 0x%03h answered resp %b", data, address, status);
    end
  endtask

  // Send one message
  localparam logic [9:0] PAIR = 10'd5;
  localparam logic [31:0] TAG = 32'hC0DE_0A11;
  localparam logic [23:0] STAGE_POINTER = 24'h000100;
  localparam int SEGMENTS = 2;
  logic [511:0] segment [SEGMENTS];

  task automatic send_message;
    int waited;
    waited = 0;
    while (desc_ready !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (desc_ready !== 1'b1) begin
      $display("four_state_tb: desc_ready did not rise within %0d cycles", waited);
      failures++;
      return;
    end
    $display("four_state_tb: desc_ready high in cycle %0d after reset", sampled);

    // Offer the descriptor
    desc_data = {33'd0, STAGE_POINTER, 13'd128, TAG, 16'd0, PAIR};
    desc_valid = 1'b1;
    @(negedge clk);
    desc_valid = 1'b0;

    // Offer the payload
    for (int index = 0; index < SEGMENTS; index++) begin
      for (int word = 0; word < 16; word++) segment[index][word * 32 +: 32] = $urandom;
      pld_data = segment[index];
      pld_valid = 1'b1;
      waited = 0;
      while (pld_ready !== 1'b1 && waited < 64) begin
        @(negedge clk);
        waited++;
      end
      @(negedge clk);
      pld_valid = 1'b0;
      if (waited == 64) begin
        $display("four_state_tb: payload segment %0d not taken", index);
        failures++;
        return;
      end
    end
  endtask

  // Check the flits
  always @(negedge clk) begin
    if (released && flit_valid === 1'b1) begin
      $display("four_state_tb: flit %0d tag 0x%08h offset 0x%06h context %0d last %b", flit_index,
               flit_hdr[31:0], flit_hdr[55:32], flit_hdr[61:56], flit_hdr[62]);
      if (flit_index >= SEGMENTS || flit_hdr[31:0] !== TAG || flit_hdr[55:32] !== STAGE_POINTER + flit_index
          || flit_hdr[61:56] >= CONTEXTS || flit_hdr[62] !== (flit_index == SEGMENTS - 1) || flit_hdr[63] !== 1'b0
          || flit_data !== segment[flit_index]) begin
        $display("four_state_tb: flit %0d does not match the message", flit_index);
        failures++;
      end
      flit_index++;
    end
  end

  initial begin
    // Hold both resets for the minimum length
    $display("four_state_tb: both resets low for %0d cycles, scan_en 0, test_mode 0, every input known", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    released = 1;
    $display("four_state_tb: resets released");

    // Read the register file
    register_read(12'h000, 32'h4B42534D, 2'b00);
    register_read(12'h004, {8'd0, 8'd32, 8'd128, CONTEXT_COUNT}, 2'b00);
    register_read(12'h008, 32'h1, 2'b00);
    register_read(12'h00C, 32'h100, 2'b00);
    register_read(12'h010, 32'h10, 2'b00);
    register_read(12'h050, 32'h0, 2'b10);
    register_write(12'h00C, 32'h200);
    register_read(12'h00C, 32'h200, 2'b00);
    $fflush;

    // Send a message of two segments
    send_message();
    repeat (24) @(negedge clk);
    if (flit_index != SEGMENTS) begin
      $display("four_state_tb: %0d of %0d flits left", flit_index, SEGMENTS);
      failures++;
    end
    register_read(12'h020, 32'd1, 2'b00);
    register_read(12'h024, SEGMENTS, 2'b00);
    register_read(12'h028, 32'd1, 2'b00);
    $fflush;

    // Run out the cycles
    while (sampled < RUN_CYCLES) @(negedge clk);
    #1;

    // Report every port
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_cycles[index] == 0) begin
        $display("four_state_tb: control %s known in all %0d cycles after reset (known from cycle %0d of reset)",
                 control_name(index), sampled, known_from[index]);
      end else begin
        $display("four_state_tb: control %s UNKNOWN in %0d of %0d cycles, first in cycle %0d",
                 control_name(index), unknown_cycles[index], sampled, first_unknown[index]);
        failures++;
      end
    end
    $display("four_state_tb: data flit_data unknown in %0d cycles after the first flit, %0d before it",
             unknown_data[0], unknown_idle[0]);
    $display("four_state_tb: data flit_hdr unknown in %0d cycles after the first flit, %0d before it",
             unknown_data[1], unknown_idle[1]);
    $display("four_state_tb: data axi_rdata unknown in %0d cycles with axi_rvalid, %0d without",
             unknown_data[2], unknown_idle[2]);
    $display("four_state_tb: data axi_rresp unknown in %0d cycles with axi_rvalid, %0d without",
             unknown_data[3], unknown_idle[3]);
    $display("four_state_tb: data axi_bresp unknown in %0d cycles with axi_bvalid, %0d without",
             unknown_data[4], unknown_idle[4]);
    $display("four_state_tb: test scan_out unknown in %0d cycles, last value %b", unknown_idle[5], scan_out);
    for (int index = 0; index < 5; index++) failures += unknown_data[index];
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
