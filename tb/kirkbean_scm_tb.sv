// kirkbean_scm testbench
module kirkbean_scm_tb;
  import bench_pkg::*;
  import bench_random_pkg::*;
  import host_model_pkg::*;
  import transport_model_pkg::*;
  import scoreboard_pkg::*;
  import axi_master_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {CORE_UNKNOWN, CORE_RESET, CORE_WAKE, CORE_RUN} core_state_t;

  // block ports
  logic clk = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic desc_valid = 0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic pld_valid = 0;
  logic pld_ready;
  logic [511:0] pld_data = '0;
  logic flit_valid;
  logic [511:0] flit_data;
  logic [63:0] flit_hdr;
  logic [NUM_CTX-1:0] credit_return = '0;
  logic [NUM_CTX-1:0] stall = '0;
  logic reg_phase;
  logic axi_awvalid = 0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 0;
  logic test_mode = 0;

  kirkbean_scm dut (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .pld_valid(pld_valid),
    .pld_ready(pld_ready),
    .pld_data(pld_data),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .flit_hdr(flit_hdr),
    .credit_return(credit_return),
    .stall(stall),
    .reg_phase(reg_phase),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // bench parts
  bench_random rng;
  host_model host;
  transport_model engine;
  scoreboard board;
  axi_master master;

  // run settings
  real period_ns = 1.25;
  int seed = 1;
  string test = "workload";
  int max_cycles = 400000;
  bit trace = 0;

  // cycle state
  int cycle = 0;
  core_state_t core_state = CORE_UNKNOWN;
  bit core_pin = 0;
  bit reg_pin = 0;
  bit core_pin_last = 1;
  bit reg_pin_last = 0;
  int core_fall = 0;
  int core_rise = 0;
  int both_low_run = 0;
  int last_both_low = 0;
  bit reg_phase_last = 0;
  bit reg_phase_before = 0;
  axi_outputs_t axi_last = '0;
  bit reg_judge = 0;
  bit [4:0] ready_sample = '0;
  int core_resets = 0;
  int rebind_on_cycle = 0;
  int reg_resets = 0;
  bit flit_seen = 0;
  logic [511:0] held_data;
  logic [63:0] held_hdr;

  // traffic generator
  bit generate_on = 0;
  int generate_pairs[$];
  int generate_min = 64;
  int generate_max = 4096;
  int generate_error_rate = 0;
  int generate_depth = 4;
  int generated = 0;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // progress of the run
  function automatic void note(string text);
    $display("cycle %0d %s: %s", cycle, test, text);
  endfunction

  function automatic axi_outputs_t axi_outputs();
    axi_outputs_t value;
    value.awready = axi_awready;
    value.wready = axi_wready;
    value.bvalid = axi_bvalid;
    value.bresp = axi_bresp;
    value.arready = axi_arready;
    value.rvalid = axi_rvalid;
    value.rdata = axi_rdata;
    value.rresp = axi_rresp;
    return value;
  endfunction

  // random pair of a bank
  function automatic int pair_of_bank(int bank);
    return rng.range(0, 255) * 4 + bank;
  endfunction

  function automatic int generated_length();
    return rng.range(generate_min, generate_max);
  endfunction

  // keep the host queue topped up
  function automatic void generate_traffic();
    int pair;
    while (generate_on && host.pending.size() < generate_depth && generate_pairs.size() > 0) begin
      pair = generate_pairs[rng.range(0, generate_pairs.size() - 1)];
      void'(host.add(pair, generated_length(), rng.chance(generate_error_rate)));
      generated++;
    end
  endfunction

  // core reset state as seen at the ports
  function automatic void track_core(bit ready, bit payload_ready, bit flit);
    if (core_pin == 0 && core_pin_last == 1) core_fall = cycle;
    if (core_pin == 0 && cycle == core_fall + CORE_ENTRY_EDGES) begin
      core_state = CORE_RESET;
      host.flush();
      board.reset();
      engine.enter_reset();
      core_resets++;
    end
    if (core_pin == 1 && core_pin_last == 0 && core_state == CORE_RESET) begin
      core_rise = cycle;
      core_state = CORE_WAKE;
      engine.leave_reset(int'(master.init_credits));
    end

    case (core_state)
      CORE_RESET: begin
        if (ready || payload_ready || flit)
          fail($sformatf("desc_ready %0d, pld_ready %0d, flit_valid %0d during core reset", ready, payload_ready, flit));
      end
      CORE_WAKE: begin
        if (payload_ready || flit) fail("pld_ready or flit_valid high before desc_ready rose after a core reset");
        if (ready) begin
          if (cycle - core_rise < WAKE_MIN)
            fail($sformatf("desc_ready rose %0d cycles after rst_core_n, before %0d", cycle - core_rise, WAKE_MIN));
          core_state = CORE_RUN;
        end else if (cycle - core_rise > WAKE_MAX) begin
          fail($sformatf("desc_ready still low %0d cycles after rst_core_n rose", cycle - core_rise));
        end
      end
      CORE_RUN: begin
        if (payload_ready && host.owed_count() == 0) fail("pld_ready high while no accepted descriptor is owed payload");
        if (ready && host.owed_count() >= OWED_LIMIT) fail("desc_ready high while 32 descriptors are owed payload");
      end
      default: ;
    endcase
  endfunction

  // reg_phase, divider hold and AXI output timing
  function automatic void track_register(axi_outputs_t outputs);
    bit phase;
    bit held;
    phase = reg_phase;
    if (core_pin_last == 0 && reg_pin_last == 0) begin
      both_low_run++;
      last_both_low = cycle;
    end else begin
      both_low_run = 0;
    end
    if (cycle >= 8) reg_judge = 1;

    if (reg_judge) begin
      if (reg_phase_last && phase) fail("reg_phase high in two cycles in a row");
      if (!reg_phase_last && !phase && cycle - last_both_low > 8) fail("reg_phase stopped while a reset is released");
      if (both_low_run >= 5 && phase) fail("reg_phase high while both resets are low");
      if (!phase && outputs != axi_last)
        fail($sformatf("AXI4-Lite outputs changed without a reg_clk rising edge (awready %0d->%0d bvalid %0d->%0d arready %0d->%0d rvalid %0d->%0d)",
                       axi_last.awready, outputs.awready, axi_last.bvalid, outputs.bvalid, axi_last.arready, outputs.arready,
                       axi_last.rvalid, outputs.rvalid));
      if (phase) begin
        held = !reg_phase_last && !reg_phase_before;
        if (held) reg_resets++;
        master.reg_edge(cycle, axi_last, outputs, reg_pin_last, held);
      end
    end
    reg_phase_before = reg_phase_last;
    reg_phase_last = phase;
    axi_last = outputs;
  endfunction

  // register reads taken in mid-traffic, checked once the window has passed
  function automatic void check_counter_reads();
    int low;
    int high;
    counter_read_t entry;
    while (master.counter_reads.size() > 0 && master.counter_reads[0].response_cycle + 8 <= cycle) begin
      entry = master.counter_reads.pop_front();
      board.history_range(entry.address, entry.accept_cycle - 32, entry.response_cycle + 8, low, high);
      if (int'(entry.value) < low || int'(entry.value) > high)
        fail($sformatf("%s read %0d, outside the counts %0d to %0d seen around the read", register_name(entry.address),
                       entry.value, low, high));
    end
  endfunction

  // flit outputs keep the last flit while flit_valid is low, through resets too
  // A flit already on its way when a core reset begins is lost, and its values can reach the outputs in the
  // first two cycles of the reset, so those cycles take the new values as held ones.
  function automatic void check_flit_hold(bit flit);
    bit reset_entry;
    // Judge nothing before the first reset has acted, since the flops start in any state.
    if (core_state == CORE_UNKNOWN) return;
    reset_entry = core_state == CORE_RESET && cycle < core_fall + CORE_ENTRY_EDGES + 2;
    if (flit || (flit_seen && reset_entry)) begin
      flit_seen = 1;
      held_data = flit_data;
      held_hdr = flit_hdr;
    end else if (flit_seen && (flit_data !== held_data || flit_hdr !== held_hdr)) begin
      for (int word = 0; word < 16; word++) begin
        if (flit_data[word*32 +: 32] !== held_data[word*32 +: 32])
          fail($sformatf("flit_data word %0d changed from %08h to %08h while flit_valid was low", word,
                         held_data[word*32 +: 32], flit_data[word*32 +: 32]));
      end
      fail($sformatf("flit_hdr changed from %016h to %016h while flit_valid was low", held_hdr, flit_hdr));
    end
  endfunction

  // port transfers of one cycle
  function automatic void trace_cycle(bit ready, bit payload_ready, bit flit);
    string line;
    line = "";
    if (host.accepted_now != null)
      line = {line, $sformatf(" desc pair %0d seq %0d length %0d", host.accepted_now.pair, host.accepted_now.seq,
                              host.accepted_now.length)};
    else if (host.desc_valid) line = {line, " desc waiting"};
    if (host.pld_valid) line = {line, $sformatf(" pld %s", payload_ready ? "offered" : "waiting")};
    if (flit) line = {line, $sformatf(" flit tag %08h offset %06h context %0d last %0d", flit_hdr[31:0], flit_hdr[55:32],
                                      flit_hdr[61:56], flit_hdr[62])};
    if (|engine.stall) line = {line, $sformatf(" stall %08h", engine.stall)};
    if (|engine.credit_return) line = {line, $sformatf(" credit %08h", engine.credit_return)};
    if (reg_phase && master.events != "") line = {line, " axi", master.events};
    if (line != "" || core_state != CORE_RUN)
      $display("trace %0d: resets %0d%0d state %0d ready %0d%0d phase %0d%s", cycle, core_pin, reg_pin, core_state, ready, payload_ready, reg_phase, line);
  endfunction

  // one core cycle: check outputs, then drive inputs
  function automatic void run_cycle();
    axi_outputs_t outputs;
    bit ready;
    bit payload_ready;
    bit flit;
    cycle_now = cycle;
    ready = desc_ready;
    payload_ready = pld_ready;
    flit = flit_valid;
    outputs = axi_outputs();

    track_core(ready, payload_ready, flit);
    track_register(outputs);

    // south side
    check_flit_hold(flit);
    if (core_state == CORE_RUN && flit) board.flit(cycle, flit_hdr, flit_data);
    if (master.control[0]) rebind_on_cycle = cycle;
    board.rebind_enabled = cycle - rebind_on_cycle <= 16;
    engine.threshold = int'(master.threshold);
    engine.step(cycle, core_state == CORE_RUN && flit, int'(flit_hdr[61:56]));

    // north side
    if (core_state != CORE_UNKNOWN) begin
      generate_traffic();
      host.step(cycle, core_state == CORE_RUN && ready, core_state == CORE_RUN && payload_ready);
      if (host.accepted_now != null) board.accept(host.accepted_now);
    end

    if (trace) trace_cycle(ready, payload_ready, flit);
    board.record(cycle);
    check_counter_reads();
    if (cycle > max_cycles) fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    core_pin_last = core_pin;
    reg_pin_last = reg_pin;
    cycle++;
  endfunction

  // inputs change at the falling edge, half a cycle away from the block's sampling edge
  initial forever begin
    @(negedge clk);
    if (!failed) begin
      // Check that last cycle's drive reached the ports. An always block here let Verilator commit these
      // updates one falling edge late.
      if (cycle > 0 && (desc_valid !== host.desc_valid || pld_valid !== host.pld_valid
                        || stall !== engine.stall || credit_return !== engine.credit_return))
        fail("bench inputs did not reach the block in their cycle");
      run_cycle();
      rst_core_n <= core_pin_last;
      rst_reg_n <= reg_pin_last;
      credit_return <= engine.credit_return;
      stall <= engine.stall;
      desc_valid <= host.desc_valid;
      desc_data <= host.desc_data;
      pld_valid <= host.pld_valid;
      pld_data <= host.pld_data;
      axi_awvalid <= master.awvalid;
      axi_awaddr <= master.awaddr;
      axi_awprot <= master.awprot;
      axi_wvalid <= master.wvalid;
      axi_wdata <= master.wdata;
      axi_wstrb <= master.wstrb;
      axi_bready <= master.bready;
      axi_arvalid <= master.arvalid;
      axi_araddr <= master.araddr;
      axi_arprot <= master.arprot;
      axi_rready <= master.rready;
      scan_in <= 8'(rng.next());

      // readies come from registers, so the new valids must not move them
      ready_sample = {desc_ready, pld_ready, axi_awready, axi_wready, axi_arready};
      #(period_ns * 0.25 * 1ns);
      if (core_state == CORE_RUN && reg_judge && {desc_ready, pld_ready, axi_awready, axi_wready, axi_arready} !== ready_sample)
        fail("a ready output changed within the cycle, after the valids changed");
    end
  end

  // ---------------------------------------------------------------------------------------------
  // common steps

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int limit = 400);
    int start;
    start = cycle;
    while (core_state != CORE_RUN) begin
      if (cycle - start > limit) fail("desc_ready never rose after reset");
      tick();
    end
  endtask

  // hold both resets for their minimum length from the first cycle
  task automatic power_up();
    bit [31:0] value;
    core_pin = 0;
    reg_pin = 0;
    while (cycle < 8) tick();
    core_pin = 1;
    reg_pin = 1;
    wait_ready();
    note("reset released, desc_ready high");

    // the bench's NUM_CTX must match the block's, which CONFIG gives
    reg_read(REG_CONFIG, value);
    if (value[7:0] != 8'(NUM_CTX))
      fail($sformatf("CONFIG gives NUM_CTX %0d, the bench was built for %0d", value[7:0], NUM_CTX));
  endtask

  task automatic core_reset(int length, bit wait_for_ready = 1);
    core_pin = 0;
    tick(length);
    core_pin = 1;
    if (wait_for_ready) wait_ready();
  endtask

  task automatic reg_reset(int length);
    reg_pin = 0;
    tick(length);
    reg_pin = 1;
  endtask

  task automatic wait_quiet(int limit = 20000);
    int start;
    start = cycle;
    while (!(host.idle() && board.outstanding == 0)) begin
      if (cycle - start > limit) fail($sformatf("no progress for %0d cycles: %s", limit, board.describe_oldest()));
      tick();
    end
    tick(16);
  endtask

  task automatic wait_axi(int id);
    int start;
    start = cycle;
    while (!master.done(id)) begin
      if (cycle - start > 2000) fail("AXI4-Lite request not answered");
      tick();
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    wait_axi(master.write(address, data, strobe));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    int id;
    id = master.read(address);
    wait_axi(id);
    data = master.read_data.exists(id) ? master.read_data[id] : 0;
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] value);
    wait_axi(master.read(address, 1, value));
  endtask

  // counters against what the bench saw, with the block quiet
  task automatic check_counters();
    reg_expect(REG_DESC_COUNT, 32'(board.desc_count));
    reg_expect(REG_FLIT_COUNT, 32'(board.flit_count));
    reg_expect(REG_MSG_COUNT, 32'(board.msg_count));
    reg_expect(REG_DROP_COUNT, 32'(board.drop_count));
    reg_expect(REG_REBIND_COUNT, 32'(board.move_count));
    note($sformatf("counters match: %0d descriptors, %0d flits, %0d messages, %0d drops, %0d moves",
                   board.desc_count, board.flit_count, board.msg_count, board.drop_count, board.move_count));
  endtask

  task automatic check_status();
    reg_expect(REG_STATUS, 32'(board.seq_error));
    if (board.seq_error) reg_expect(REG_ERROR_PAIR, 32'(board.error_pair));
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h1, 4'h1);
    board.seq_error = 0;
  endtask

  // block credit returns and count what one pair's long messages send
  task automatic probe_credits(int pair, int expected, int messages = 1);
    int start_flits;
    engine.hold_returns = 1;
    start_flits = board.total_flits;
    repeat (messages) void'(host.add(pair, 4096));
    tick(400);
    if (board.total_flits - start_flits != expected)
      fail($sformatf("%0d flits left with returns held, expected exactly %0d credits", board.total_flits - start_flits,
                     expected));
    engine.hold_returns = 0;
    wait_quiet();
    note($sformatf("context held exactly %0d credits", expected));
  endtask

  function automatic int context_of(int pair);
    return board.pair_context[pair];
  endfunction

  // wait for the first flit of a message and give its context
  task automatic wait_first_flit(message item, int limit, output int context_id);
    int start;
    start = cycle;
    while (item.first_flit_cycle < 0) begin
      if (cycle - start > limit) begin
        context_id = -1;
        return;
      end
      tick();
    end
    context_id = item.context_id;
  endtask

  function automatic void pick_pairs(int count, int first_bank = 0);
    int pair;
    bit used[PAIRS];
    generate_pairs.delete();
    foreach (used[i]) used[i] = 0;
    for (int i = 0; i < count; i++) begin
      do pair = pair_of_bank((first_bank + i) % 4); while (used[pair]);
      used[pair] = 1;
      generate_pairs.push_back(pair);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // workload: mixed lengths on 64 pairs, throughput over a steady window

  task automatic test_workload();
    int window;
    int start_cycle;
    int start_flits;
    real gbps;
    bit [31:0] value;
    window = 32000;
    pick_pairs(64);
    engine.return_min = 8;
    engine.return_max = 24;
    engine.stall_rate = 10;
    engine.stall_min = 1;
    engine.stall_max = 3;
    generate_min = 64;
    generate_max = 4096;
    generate_depth = 4;
    generate_on = 1;
    tick(2000);

    // measure
    start_cycle = cycle;
    start_flits = board.total_flits;
    note("throughput window starts");
    $display("FIGURE workload_start_ns %0.1f", real'(cycle) * period_ns);
    for (int part = 1; part <= 4; part++) begin
      reg_read(REG_FLIT_COUNT, value);
      reg_read(REG_DESC_COUNT, value);
      reg_read(REG_MSG_COUNT, value);
      while (cycle < start_cycle + part * window / 4) tick();
    end
    gbps = real'(board.total_flits - start_flits) * 512.0 / (real'(cycle - start_cycle) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(cycle) * period_ns);
    note($sformatf("%0d flits in %0d cycles, %0d stall cycles", board.total_flits - start_flits, cycle - start_cycle,
                   engine.stall_cycles));

    // drain and compare the counters
    generate_on = 0;
    engine.stall_rate = 0;
    wait_quiet();
    check_counters();
    check_status();
    $display("FIGURE throughput_gbps %0.1f", gbps);
    if (gbps < 400.0) fail($sformatf("throughput %0.1f Gb/s, below 400", gbps));
  endtask

  // ---------------------------------------------------------------------------------------------
  // latency: single messages with nothing else in the block

  task automatic test_latency();
    message item;
    int pair;
    int pairs[$];
    engine.return_min = 1;
    engine.return_max = 2;
    for (int i = 0; i < 12; i++) pairs.push_back(pair_of_bank(i % 4));

    for (int i = 0; i < 80; i++) begin
      pair = i < 24 ? pair_of_bank(i % 4) : pairs[rng.range(0, pairs.size() - 1)];
      tick(rng.range(2, 12));
      item = host.add(pair, i % 5 == 0 ? rng.range(1, 4096) : rng.range(1, 512), 0, cycle + 1);
      item.timed = 1;
      item.measured = 1;

      // some messages see their payload late or in gaps, and are held to the bounds alone
      if (i % 7 == 3) begin
        item.payload_not_before = cycle + 1 + rng.range(1, 20);
        item.measured = 0;
      end
      host.pld_gap = i % 9 == 5 ? 300000 : 0;
      if (i % 9 == 5) item.measured = 0;
      wait_quiet(2000);
    end
    host.pld_gap = 0;
    note($sformatf("%0d timed messages, worst first-flit latency %0d cycles over %0d with payload at once",
                   board.timed_messages, board.worst_latency, board.measured_messages));
    check_counters();
    $display("FIGURE first_flit_latency_cycles %0d", board.worst_latency);
  endtask

  // ---------------------------------------------------------------------------------------------
  // ordering and protocol errors

  task automatic race_drop_and_clear(int offset, output int outcome);
    int first_pair;
    int second_pair;
    bit [31:0] status;
    bit [31:0] error_pair;
    int id;
    first_pair = pair_of_bank(1);
    do second_pair = pair_of_bank(2); while (second_pair == first_pair);

    // start from STATUS set by the first pair alone
    clear_status();
    void'(host.add(first_pair, 64, 1));
    wait_quiet();

    // line the drop of the second pair up against the clear, one core cycle further each time
    while (!reg_phase_last) tick();
    void'(host.add(second_pair, 64, 1, cycle + 8 + offset));
    id = master.write(REG_STATUS, 32'h1, 4'h1);
    wait_axi(id);
    wait_quiet();
    reg_read(REG_STATUS, status);
    reg_read(REG_ERROR_PAIR, error_pair);
    if (status == 1 && error_pair == 32'(second_pair)) outcome = 1;
    else if (status == 0 && error_pair == 32'(first_pair)) outcome = 0;
    else
      fail($sformatf("drop of pair %0d against a STATUS clear left STATUS %0d and ERROR_PAIR %0d (first pair %0d)",
                     second_pair, status, error_pair, first_pair));
    board.seq_error = status[0];
    board.error_pair = int'(error_pair);
  endtask

  task automatic test_ordering();
    int dropped_long;
    int outcome;
    int last_outcome;
    int changes;
    int first_pair;
    int pair;
    message item;
    pick_pairs(40);
    engine.return_min = 4;
    engine.return_max = 20;
    engine.stall_rate = 200;
    engine.stall_min = 1;
    engine.stall_max = 12;
    check_status();

    // random traffic with seq errors, long drops and long-then-short runs
    dropped_long = 0;
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < 16; i++) begin
        pair = generate_pairs[rng.range(0, generate_pairs.size() - 1)];
        case (rng.range(0, 9))
          0: void'(host.add(pair, rng.range(1, 4096), 1));
          1, 2, 3: void'(host.add(pair, rng.range(1, 128)));
          4, 5, 6: void'(host.add(pair, rng.range(129, 2048)));
          default: void'(host.add(pair, rng.range(2049, 4096)));
        endcase
      end
      if (round % 3 == 0) begin
        void'(host.add(generate_pairs[rng.range(0, 39)], 4096, 1));
        dropped_long++;
      end
      if (round % 4 == 1) begin
        void'(host.add(generate_pairs[rng.range(0, 39)], 4096));
        repeat (6) void'(host.add(generate_pairs[rng.range(0, 39)], rng.range(1, 64)));
      end
      while (host.pending.size() > 8) tick();
    end
    wait_quiet();
    note($sformatf("%0d messages, %0d dropped, %0d of them 4096 bytes long", board.msg_count, board.drop_count, dropped_long));
    check_counters();
    check_status();

    // STATUS is write-one-to-clear on byte 0 only
    reg_write(REG_STATUS, 32'h0);
    check_status();
    reg_write(REG_STATUS, 32'h1, 4'h0);
    check_status();
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    check_status();
    first_pair = board.error_pair;
    clear_status();
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_ERROR_PAIR, 32'(first_pair));

    // lengths outside the contract are taken as one and as 64 segments
    engine.stall_rate = 0;
    wait_quiet();
    void'(host.add(pair_of_bank(1), 0));
    void'(host.add(pair_of_bank(2), 4097));
    void'(host.add(pair_of_bank(3), 8191));
    wait_quiet();
    note("lengths 0, 4097 and 8191 left as 1, 64 and 64 segments");

    // the first drop after a clear is captured, the next is not
    engine.stall_rate = 0;
    pair = pair_of_bank(3);
    void'(host.add(pair, 200, 1));
    void'(host.add(pair_of_bank(0), 64, 1));
    item = host.add(pair, 100);
    wait_quiet();
    check_status();
    reg_expect(REG_ERROR_PAIR, 32'(pair));

    // drop against clear, swept over core cycles
    last_outcome = -1;
    changes = 0;
    for (int offset = -8; offset <= 16; offset++) begin
      race_drop_and_clear(offset, outcome);
      if (last_outcome >= 0 && outcome != last_outcome) changes++;
      last_outcome = outcome;
    end
    if (changes != 1) fail($sformatf("drop against STATUS clear changed outcome %0d times over the sweep", changes));
    note("drop against STATUS clear: one change of outcome over the sweep");
    check_counters();

    // every one of the 1024 pairs starts at seq 0 after a core reset and keeps its own sequence
    core_reset(8);
    engine.return_min = 1;
    engine.return_max = 4;
    for (int round = 0; round < 2; round++) begin
      for (int number = 0; number < PAIRS; number++) void'(host.add(number, 64));
      wait_quiet(6000);
      note($sformatf("all %0d pairs sent seq %0d", PAIRS, round));
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // credits and stalls

  task automatic test_credits();
    int pair;
    int context_id;
    message item;
    int start_flits;
    pick_pairs(24);

    // two credits per context, returned in the cycle of the flit or soon after
    reg_write(REG_INIT_CREDITS, 2);
    core_reset(8);
    engine.return_min = 0;
    engine.return_max = 2;
    engine.stall_rate = 3000;
    engine.stall_min = 1;
    engine.stall_max = 9;
    generate_min = 1;
    generate_max = 1024;
    generate_on = 1;
    tick(6000);
    generate_on = 0;
    wait_quiet();
    check_counters();

    // one credit, returned late
    reg_write(REG_INIT_CREDITS, 1);
    core_reset(8);
    engine.return_min = 30;
    engine.return_max = 90;
    engine.stall_rate = 0;
    generate_max = 512;
    generate_on = 1;
    tick(4000);
    generate_on = 0;
    wait_quiet();
    check_counters();

    // stall bits toggling every few cycles
    engine.return_min = 0;
    engine.return_max = 6;
    engine.stall_rate = 250000;
    engine.stall_min = 1;
    engine.stall_max = 3;
    generate_max = 4096;
    generate_on = 1;
    tick(4000);
    generate_on = 0;
    wait_quiet();
    engine.stall_rate = 0;

    // exact credit counts after core resets
    reg_write(REG_INIT_CREDITS, 16);
    core_reset(8);
    probe_credits(pair_of_bank(0), 16);
    reg_write(REG_INIT_CREDITS, 5);
    core_reset(8);
    probe_credits(pair_of_bank(1), 5);

    // returns beyond 255 are lost
    reg_write(REG_INIT_CREDITS, 16);
    core_reset(8);
    engine.return_min = 1;
    engine.return_max = 3;
    pair = pair_of_bank(2);
    item = host.add(pair, 64);
    wait_quiet();
    context_id = item.context_id;
    engine.extra_returns[context_id] = 300;
    tick(320);
    probe_credits(pair, 255, 5);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // binding and reassignment

  task automatic stall_all_but(bit [NUM_CTX-1:0] open);
    engine.forced_stall = ~open;
    tick(12);
  endtask

  task automatic expect_context(message item, int expected, int limit, string text);
    int context_id;
    wait_first_flit(item, limit, context_id);
    if (context_id != expected)
      fail($sformatf("%s: pair %0d seq %0d left on context %0d, expected %0d", text, item.pair, item.seq, context_id,
                     expected));
  endtask

  task automatic test_reassignment();
    message item;
    message first;
    int open_context;
    int second_context;
    int pair;
    int old_context;
    int context_id;
    int threshold;
    int moves;
    message movers[$];
    bit [NUM_CTX-1:0] stalled;
    engine.return_min = 2;
    engine.return_max = 10;

    // a new pair goes to the only unstalled context
    for (int i = 0; i < 3; i++) begin
      open_context = rng.range(0, NUM_CTX - 1);
      stall_all_but(1 << open_context);
      item = host.add(pair_of_bank(i), rng.range(64, 640));
      expect_context(item, open_context, 200, "binding to the only unstalled context");
      wait_quiet();
    end

    // and to the unstalled context with fewer queued messages, above and below the loaded one
    reg_write(REG_INIT_CREDITS, 1);
    for (int round = 0; round < 2; round++) begin
      core_reset(8);
      open_context = rng.range(1, NUM_CTX - 2);
      second_context = round == 0 ? rng.range(open_context + 1, NUM_CTX - 1) : rng.range(0, open_context - 1);
      stall_all_but(1 << open_context);
      engine.hold_returns = 1;
      pair = pair_of_bank(0);
      first = host.add(pair, 128);
      repeat (2) void'(host.add(pair, 128));
      expect_context(first, open_context, 200, "binding to the only unstalled context");
      tick(20);
      stall_all_but((1 << open_context) | (1 << second_context));
      item = host.add(pair_of_bank(1), 64);
      expect_context(item, second_context, 200, "binding to the context with fewer queued messages");
      engine.hold_returns = 0;
      engine.forced_stall = '0;
      wait_quiet();
    end
    reg_write(REG_INIT_CREDITS, 16);
    core_reset(8);

    // with every context stalled a new pair still binds, and leaves once the stall ends
    engine.forced_stall = '1;
    tick(12);
    item = host.add(pair_of_bank(3), 640);
    tick(100);
    if (item.first_flit_cycle >= 0) fail("flit left while every context was stalled");
    engine.forced_stall = '0;
    wait_quiet();

    // an idle pair moves once its context has been stalled past the threshold
    threshold = 40;
    reg_write(REG_STALL_THRESHOLD, threshold);
    pair = pair_of_bank(2);
    item = host.add(pair, 256);
    wait_quiet();
    old_context = context_of(pair);
    engine.forced_stall = 1 << old_context;
    tick(threshold + 20);
    item = host.add(pair, 256);
    wait_first_flit(item, 300, context_id);
    if (context_id < 0 || context_id == old_context)
      fail($sformatf("idle pair %0d did not move off context %0d stalled past STALL_THRESHOLD", pair, old_context));
    engine.forced_stall = '0;
    wait_quiet();
    note($sformatf("idle pair moved from context %0d to %0d", old_context, context_id));

    // a short stall keeps the pair, which then waits for its context
    pair = pair_of_bank(3);
    item = host.add(pair, 256);
    wait_quiet();
    old_context = context_of(pair);
    engine.forced_stall = 1 << old_context;
    tick(threshold / 2);
    item = host.add(pair, 256);
    tick(3 * threshold);
    if (item.first_flit_cycle >= 0) fail("message left although its pair's context was stalled");
    engine.forced_stall = '0;
    expect_context(item, old_context, 300, "pair issued before its stall expired");
    wait_quiet();

    // outstanding messages hold the pair on its stalled context
    pair = pair_of_bank(0);
    item = host.add(pair, 256);
    wait_quiet();
    old_context = context_of(pair);
    engine.forced_stall = 1 << old_context;
    first = host.add(pair, 256);
    tick(threshold * 3);
    item = host.add(pair, 256);
    tick(threshold * 2);
    engine.forced_stall = '0;
    expect_context(first, old_context, 300, "pair with a queued message");
    expect_context(item, old_context, 300, "pair with messages still to leave");
    wait_quiet();

    // rebind_en at 0 keeps every pair where it is
    reg_write(REG_CONTROL, 0);
    pair = pair_of_bank(1);
    item = host.add(pair, 256);
    wait_quiet();
    old_context = context_of(pair);
    engine.forced_stall = 1 << old_context;
    tick(threshold + 20);
    item = host.add(pair, 256);
    tick(200);
    engine.forced_stall = '0;
    expect_context(item, old_context, 300, "rebind_en at 0");
    wait_quiet();
    reg_write(REG_CONTROL, 1);
    check_counters();

    // long stalls with staging full of messages on stalled contexts
    threshold = 16;
    reg_write(REG_STALL_THRESHOLD, threshold);
    moves = board.move_count;
    pick_pairs(24);
    generate_min = 512;
    generate_max = 4096;
    generate_depth = 6;
    generate_on = 1;
    for (int round = 0; round < 40; round++) begin
      tick(300);

      // stall the contexts of two busy pairs for longer than the threshold
      repeat (2) begin
        context_id = context_of(generate_pairs[rng.range(0, generate_pairs.size() - 1)]);
        if (context_id >= 0) engine.stall_left[context_id] = rng.range(60, 400);
      end
    end
    generate_on = 0;
    wait_quiet(40000);
    note($sformatf("%0d moves under long stalls, %0d cycles with payload held back", board.move_count - moves,
                   host.payload_stalled));
    if (board.move_count == moves) fail("no pair moved under long stalls");
    check_counters();

    // idle pairs moved in rounds until REBIND_COUNT is past 128
    threshold = 8;
    reg_write(REG_STALL_THRESHOLD, threshold);
    pick_pairs(8);
    foreach (generate_pairs[i]) void'(host.add(generate_pairs[i], 64));
    wait_quiet();
    while (board.move_count < 136) begin
      stalled = '0;
      foreach (generate_pairs[i]) stalled[context_of(generate_pairs[i])] = 1'b1;
      engine.forced_stall = stalled;
      tick(threshold + 12);
      movers.delete();
      foreach (generate_pairs[i]) movers.push_back(host.add(generate_pairs[i], 64));
      foreach (movers[i]) begin
        wait_first_flit(movers[i], 300, context_id);
        if (context_id < 0 || stalled[context_id])
          fail($sformatf("idle pair %0d stayed on its context stalled past STALL_THRESHOLD", movers[i].pair));
      end
      engine.forced_stall = '0;
      wait_quiet();
    end
    note($sformatf("%0d moves since the last core reset", board.move_count));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // one context alone at full rate

  task automatic test_single_context();
    int pair;
    message items[$];
    int first_cycle;
    int last_cycle;
    int flits;
    real rate;
    engine.return_min = 1;
    engine.return_max = 1;
    pair = pair_of_bank(rng.range(0, 3));
    for (int i = 0; i < 24; i++) items.push_back(host.add(pair, 4096));
    wait_quiet(4000);

    // window from the first flit of message 4 to the last of message 19
    first_cycle = items[4].first_flit_cycle;
    last_cycle = items[19].last_flit_cycle;
    flits = 16 * 64;
    rate = real'(flits) / real'(last_cycle - first_cycle + 1);
    note($sformatf("one context sent %0d flits in %0d cycles (%0.1f Gb/s)", flits, last_cycle - first_cycle + 1,
                   rate * 512.0 / period_ns));
    for (int i = 5; i < 20; i++) begin
      if (items[i].first_flit_cycle - items[i - 1].last_flit_cycle > 2)
        fail($sformatf("one context rested %0d cycles between messages", items[i].first_flit_cycle - items[i - 1].last_flit_cycle - 1));
      if (items[i].last_flit_cycle - items[i].first_flit_cycle != 63) fail("one context did not send a flit every cycle within a message");
    end
    if (last_cycle - first_cycle + 1 > 16 * 65) fail("one context sent fewer than 64 flits in 65 cycles");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // alternating 64-byte messages

  task automatic alternate(int first_pair, int second_pair, int cycles, output int messages);
    int start_messages;
    int start;
    start_messages = board.total_messages;
    start = cycle;
    while (cycle - start < cycles) begin
      while (host.pending.size() < 4) begin
        void'(host.add(first_pair, 64));
        void'(host.add(second_pair, 64));
      end
      tick();
    end
    messages = board.total_messages - start_messages;
  endtask

  task automatic idle_move(int pair, int threshold);
    message item;
    int old_context;
    int context_id;
    old_context = context_of(pair);
    engine.forced_stall = 1 << old_context;
    tick(threshold + 20);
    item = host.add(pair, 64);
    wait_first_flit(item, 300, context_id);
    if (context_id < 0 || context_id == old_context)
      fail($sformatf("pair %0d kept context %0d after a burst: its outstanding count did not return to 0", pair,
                     old_context));
    engine.forced_stall = '0;
    wait_quiet();
  endtask

  // flits still to leave of a message, 0 once it has left
  function automatic int flits_left(message item);
    if (board.expected[item.pair].size() == 0 || board.expected[item.pair][0] != item) return 0;
    return item.segments - board.segment_index[item.pair];
  endfunction

  // a long message among held-back last flits
  // Only a last flit waits for a full completion queue, so the long message must take every cycle in which the
  // one-segment messages of its bank are held back. Payload takes the highest free segment, so a filler held on
  // a stalled context moves the long message down the staging range from round to round.
  task automatic long_among_last_flits(int pairs[$]);
    message item;
    int length;
    int count;
    int size;
    int flits;
    int checked;
    checked = 0;
    for (int filler = 0; filler <= 102; filler += 6) begin
      // stage the filler, the long message and the one-segment messages behind a stall
      length = filler > 88 ? (124 - filler) / 2 : 18;
      count = filler > 88 ? 124 - filler - length : 18;
      engine.forced_stall = '1;
      for (int left = filler; left > 0; left -= size) begin
        size = left > MAX_SEGMENTS ? MAX_SEGMENTS : left;
        void'(host.add(pairs[0], size * 64));
      end
      item = host.add(pairs[1], length * 64);
      for (int i = 0; i < count; i++) void'(host.add(pairs[2 + i % (NUM_CTX - 2)], 64));
      while (!host.idle()) tick();
      tick(40);

      // release all but the filler
      engine.forced_stall = 1 << context_of(pairs[0]);
      flits = board.total_flits;
      while (board.total_flits == flits) tick();
      while (flits_left(item) > 4) begin
        flits = board.total_flits;
        tick();
        checked++;
        if (board.total_flits == flits)
          fail($sformatf("no flit while pair %0d had %0d flits left with credits and no stall, behind %0d filler segments",
                         item.pair, flits_left(item), filler));
      end
      engine.forced_stall = '0;
      wait_quiet();
    end
    note($sformatf("long message among last flits: a flit in each of %0d cycles over 18 staging offsets", checked));
  endtask

  // completions of one bank queued up behind bursts of last flits
  task automatic completion_burst();
    int pairs[$];
    message items[$];
    message longs[$];
    int old_contexts[$];
    bit [NUM_CTX-1:0] half;
    int pair;
    int context_id;
    int busy;
    int flits;
    int gaps;
    int checked;

    // bind a new pair of bank 1 to every context
    reg_write(REG_STALL_THRESHOLD, 32'h1000);
    for (int i = 0; i < NUM_CTX; i++) begin
      do pair = pair_of_bank(1); while (context_of(pair) >= 0 || pair inside {pairs});
      stall_all_but(1 << i);
      expect_context(host.add(pair, 64), i, 200, "binding to the only unstalled context");
      pairs.push_back(pair);
    end
    engine.forced_stall = '0;
    wait_quiet();

    // fill staging behind a stall: two one-segment messages on ten pairs, 1536 bytes on three
    engine.forced_stall = '1;
    for (int i = 0; i < 10; i++) repeat (2) void'(host.add(pairs[i], 64));
    for (int i = 10; i < 13; i++) longs.push_back(host.add(pairs[i], 1536));
    while (!host.idle()) tick();
    tick(40);

    // Only a last flit needs its bank, so the long messages must keep one flit in every cycle while two
    // of them still have flits to send.
    engine.forced_stall = '0;
    flits = board.total_flits;
    while (board.total_flits == flits) tick();
    gaps = 0;
    checked = 0;
    busy = 0;
    foreach (longs[i]) if (flits_left(longs[i]) > 4) busy++;
    while (busy >= 2) begin
      flits = board.total_flits;
      tick();
      checked++;
      if (board.total_flits == flits) gaps++;
      busy = 0;
      foreach (longs[i]) if (flits_left(longs[i]) > 4) busy++;
    end
    note($sformatf("bank 1 burst: %0d cycles without a flit in %0d cycles with long messages under way", gaps, checked));
    if (gaps > 0) fail($sformatf("%0d cycles without a flit while two long messages had written segments, credits and no stall", gaps));
    wait_quiet();

    // release a two-segment message on every context at once, so that the last flits come together
    engine.forced_stall = '1;
    foreach (pairs[i]) void'(host.add(pairs[i], 128));
    while (!host.idle()) tick();
    tick(40);
    engine.forced_stall = '0;
    wait_quiet();
    note($sformatf("bank 1 burst: %0d two-segment messages released together", pairs.size()));
    long_among_last_flits(pairs);

    // Every pair is idle, so each must move off its stalled context, half of the contexts at a time. Payload
    // is held until every descriptor has issued, so that no new completion reaches bank 1 before the decisions.
    reg_write(REG_STALL_THRESHOLD, 8);
    host.payload_hold_until = cycle + 100000;
    for (int part = 0; part < 2; part++) begin
      half = '0;
      for (int i = part * NUM_CTX / 2; i < (part + 1) * NUM_CTX / 2; i++) half[context_of(pairs[i])] = 1'b1;
      engine.forced_stall = half;
      tick(8 + 20);
      for (int i = part * NUM_CTX / 2; i < (part + 1) * NUM_CTX / 2; i++) begin
        old_contexts.push_back(context_of(pairs[i]));
        items.push_back(host.add(pairs[i], 64));
      end
      while (host.pending.size() > 0) tick();
      tick(40);
    end
    host.payload_hold_until = cycle;
    engine.forced_stall = '0;
    foreach (items[i]) begin
      wait_first_flit(items[i], 300, context_id);
      if (context_id < 0 || context_id == old_contexts[i])
        fail($sformatf("idle pair %0d kept context %0d stalled past STALL_THRESHOLD after a burst of completions",
                       items[i].pair, old_contexts[i]));
    end
    wait_quiet();
    note("every pair of the bursts moved once idle");
  endtask

  task automatic test_short_alternating();
    int first_pair;
    int second_pair;
    int messages;
    int stall_cycles;
    engine.return_min = 1;
    engine.return_max = 2;
    first_pair = pair_of_bank(0);
    second_pair = pair_of_bank(1);

    // banks 0 and 1: at least one message every two cycles
    alternate(first_pair, second_pair, 400, messages);
    alternate(first_pair, second_pair, 3000, messages);
    note($sformatf("banks 0 and 1: %0d messages in 3000 cycles", messages));
    if (messages < 1500 - 4) fail($sformatf("%0d messages of 64 bytes in 3000 cycles on two banks, below one every two cycles", messages));
    wait_quiet();

    // one bank: at least one message every four cycles
    do second_pair = pair_of_bank(0); while (second_pair == first_pair);
    alternate(first_pair, second_pair, 200, messages);
    alternate(first_pair, second_pair, 2000, messages);
    note($sformatf("bank 0 alone: %0d messages in 2000 cycles", messages));
    if (messages < 500 - 4) fail($sformatf("%0d messages of 64 bytes in 2000 cycles on one bank, below one every four cycles", messages));
    wait_quiet();

    // long stalls in the middle of the burst must not move a pair with messages in flight
    reg_write(REG_STALL_THRESHOLD, 8);
    second_pair = pair_of_bank(1);
    for (int round = 0; round < 8; round++) begin
      alternate(first_pair, second_pair, 150, messages);
      engine.forced_stall = (1 << context_of(first_pair)) | (1 << context_of(second_pair));
      stall_cycles = rng.range(20, 80);
      alternate(first_pair, second_pair, stall_cycles, messages);
      engine.forced_stall = '0;
    end
    wait_quiet();

    // once idle, both pairs must be free to move
    idle_move(first_pair, 8);
    idle_move(second_pair, 8);
    check_counters();

    completion_burst();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // owed limit: 128 descriptors before any payload

  task automatic test_owed_limit();
    int start;
    pick_pairs(32);
    engine.return_min = 8;
    engine.return_max = 24;
    start = cycle;
    host.payload_hold_until = cycle + 150;
    for (int i = 0; i < 128; i++) void'(host.add(generate_pairs[rng.range(0, 31)], 128));
    while (cycle < start + 149) tick();
    if (board.desc_count != OWED_LIMIT)
      fail($sformatf("%0d descriptors accepted before any payload, expected the owed limit of 32", board.desc_count));
    note("desc_ready dropped at 32 descriptors owed payload");
    wait_quiet(8000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // registers

  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] address;
    int write_id;
    int read_id;
    bit [11:0] rw_registers[3];
    rw_registers[0] = REG_CONTROL;
    rw_registers[1] = REG_STALL_THRESHOLD;
    rw_registers[2] = REG_INIT_CREDITS;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONFIG, CONFIG_VALUE);
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_STALL_THRESHOLD, STALL_THRESHOLD_RESET);
    reg_expect(REG_INIT_CREDITS, INIT_CREDITS_RESET);
    for (int i = 0; i < 5; i++) reg_expect(REG_DESC_COUNT + 12'(4 * i), 0);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_ERROR_PAIR, 0);
    note("reset values read back");

    // every offset: SLVERR and 0 where nothing is listed
    for (int word = 0; word < 1024; word++) begin
      address = 12'(word * 4);
      void'(master.read(address));
      if (!listed_offset(address)) void'(master.write(address, rng.next(), 4'(rng.next())));
    end
    while (master.busy()) tick();
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_STALL_THRESHOLD, STALL_THRESHOLD_RESET);
    reg_expect(REG_INIT_CREDITS, INIT_CREDITS_RESET);
    note("all 1024 offsets read, unlisted ones written");

    // writes to read-only registers change nothing
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_write(REG_DESC_COUNT, 32'h1234);
    reg_write(REG_ERROR_PAIR, 32'h3FF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONFIG, CONFIG_VALUE);
    reg_expect(REG_DESC_COUNT, 0);
    reg_expect(REG_ERROR_PAIR, 0);

    // strobes, spread handshakes, held responses and same-cycle write and read
    master.spread = 2;
    master.ready_gap = 400000;
    for (int i = 0; i < 300; i++) begin
      address = rw_registers[rng.range(0, 2)];
      write_id = master.write(address, rng.next(), 4'(rng.next()));
      if (rng.chance(600000)) read_id = master.read(address);
      else read_id = master.read(rw_registers[rng.range(0, 2)]);
      wait_axi(write_id);
      wait_axi(read_id);
    end
    master.spread = 0;
    for (int i = 0; i < 200; i++) begin
      address = rw_registers[rng.range(0, 2)];
      write_id = master.write(address, rng.next(), 4'(rng.next()));
      read_id = master.read(address);
      wait_axi(write_id);
      wait_axi(read_id);
    end
    note($sformatf("%0d writes and reads of one register accepted in the same reg_clk cycle", master.same_edge_pairs));

    // a new request offered while a response is held
    master.overlap = 1;
    master.ready_gap = 700000;
    for (int i = 0; i < 100; i++) begin
      void'(master.write(rw_registers[rng.range(0, 2)], rng.next(), 4'(rng.next())));
      void'(master.read(rw_registers[rng.range(0, 2)]));
    end
    while (master.busy()) tick();
    master.overlap = 0;
    master.ready_gap = 0;

    // STATUS set by a drop, cleared by a write of one
    reg_write(REG_CONTROL, 1);
    reg_write(REG_STALL_THRESHOLD, 32'h100);
    reg_write(REG_INIT_CREDITS, 32'h10);
    void'(host.add(pair_of_bank(2), 64, 1));
    wait_quiet();
    check_status();
    clear_status();
    check_status();

    // counters read in mid-traffic and at rest
    pick_pairs(16);
    generate_min = 1;
    generate_max = 2048;
    generate_error_rate = 50000;
    generate_on = 1;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_DESC_COUNT + 12'(4 * (i % 3)), value);
      tick(rng.range(0, 40));
    end
    generate_on = 0;
    wait_quiet();
    check_counters();
    check_status();
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets in mid-traffic

  task automatic start_traffic();
    pick_pairs(32);
    engine.return_min = 8;
    engine.return_max = 24;
    engine.stall_rate = 50;
    generate_min = 1;
    generate_max = 4096;
    generate_error_rate = 20000;
    generate_depth = 4;
    generate_on = 1;
  endtask

  // after a core reset no stale credit may send more than INIT_CREDITS flits
  task automatic after_core_reset();
    int first;
    engine.hold_returns = 1;
    first = cycle;
    while (board.desc_count == 0 || cycle - first < 200) begin
      if (cycle - first > 2000) fail("no descriptor accepted after a core reset");
      tick();
    end
    engine.hold_returns = 0;
  endtask

  task automatic test_resets();
    int id;
    int accepted;
    int flits;
    int length;
    bit [31:0] value;
    reg_write(REG_STALL_THRESHOLD, 32'h0345);
    reg_write(REG_INIT_CREDITS, 32'h0C);
    reg_write(REG_CONTROL, 32'h0);
    start_traffic();
    tick(3000);

    // core reset alone: host and engine restart, the register file runs on
    core_pin = 0;
    tick(4);
    reg_expect(REG_DESC_COUNT, 0);
    reg_expect(REG_STALL_THRESHOLD, 32'h0345);
    reg_expect(REG_CONTROL, 0);
    reg_expect(REG_FLIT_COUNT, 0);
    if (core_state != CORE_RESET) fail("register accesses outlasted the core reset");
    core_pin = 1;
    wait_ready();
    after_core_reset();
    note("core reset alone: register file ran on, traffic restarted");
    tick(2000);

    // register reset alone: traffic runs on, registers return to reset values
    accepted = board.total_messages;
    flits = board.total_flits;
    id = master.write(REG_STALL_THRESHOLD, 32'h77);
    reg_reset(8);
    wait_axi(id);
    tick(200);
    if (board.total_flits == flits) fail("no flit during a register reset");
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_INIT_CREDITS, INIT_CREDITS_RESET);
    id = master.read(REG_STALL_THRESHOLD);
    wait_axi(id);
    generate_on = 0;
    wait_quiet();
    check_counters();
    note("register reset alone: traffic ran on, registers at reset values");

    // the reset value of INIT_CREDITS applies at the next core reset
    core_reset(8);
    probe_credits(pair_of_bank(0), 16);

    // resets at random points of traffic, for random lengths
    start_traffic();
    for (int i = 0; i < 15; i++) begin
      tick(rng.range(200, 1500));
      length = rng.chance(400000) ? 8 : rng.range(8, 40);
      case (i % 3)
        0: begin
          void'(master.read(REG_MSG_COUNT));
          core_reset(length, 0);
          wait_ready();
          after_core_reset();
        end
        1: begin
          void'(master.write(REG_CONTROL, rng.next()));
          void'(master.read(REG_CONTROL));
          reg_reset(length);
        end
        default: begin
          core_pin = 0;
          reg_pin = 0;
          tick(length);
          core_pin = 1;
          reg_pin = 1;
          wait_ready();
          after_core_reset();
        end
      endcase
      while (master.busy()) tick();
      reg_read(REG_CONTROL, value);
    end
    generate_on = 0;
    wait_quiet();
    check_counters();
    note($sformatf("%0d core resets and %0d register-domain restarts seen", core_resets, reg_resets));
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets in each cycle of a register transfer, alone and together

  task automatic phase_case(int kind, int offset, int core_ahead, int reg_ahead);
    int write_id;
    int read_id;
    bit [31:0] value;
    value = rng.next();

    // start a write and a read at a reg_clk edge, then reset offset core cycles later
    while (!reg_phase_last) tick();
    write_id = master.write(kind == 1 ? REG_INIT_CREDITS : REG_STALL_THRESHOLD, {value[31:8], 8'(rng.range(4, 40))});
    read_id = master.read(kind == 0 ? REG_DESC_COUNT : REG_CONTROL);
    tick(offset);
    case (kind)
      0: core_reset(8, 0);
      1: reg_reset(8);
      default: begin
        core_pin = 0;
        reg_pin = 0;
        tick(8);
        if (core_ahead > 0) begin
          core_pin = 1;
          tick(core_ahead);
        end
        if (reg_ahead > 0) begin
          reg_pin = 1;
          tick(reg_ahead);
        end
        core_pin = 1;
        reg_pin = 1;
      end
    endcase
    wait_axi(write_id);
    wait_axi(read_id);

    // the access in the first cycle after the reset, then the register values against the model
    reg_read(REG_STALL_THRESHOLD, value);
    reg_read(REG_INIT_CREDITS, value);
    reg_read(REG_CONTROL, value);
    if (kind != 1) wait_ready();
  endtask

  task automatic test_reset_phases();
    pick_pairs(16);
    engine.return_min = 4;
    engine.return_max = 12;
    generate_min = 1;
    generate_max = 1024;
    generate_depth = 3;
    generate_on = 1;
    for (int kind = 0; kind < 3; kind++) begin
      // both resets together must not leave the old or the reset INIT_CREDITS in doubt
      if (kind == 2) reg_write(REG_INIT_CREDITS, INIT_CREDITS_RESET);
      for (int offset = 0; offset < 10; offset++) begin
        phase_case(kind, offset, kind == 2 && offset % 3 == 1 ? rng.range(1, 9) : 0,
                   kind == 2 && offset % 3 == 2 ? rng.range(1, 9) : 0);
        tick(rng.range(20, 200));
      end
      note($sformatf("reset kind %0d applied at 10 core-cycle offsets of a register transfer", kind));
    end
    generate_on = 0;
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    test_name = test;
    rng = new(64'(seed));
    host = new(rng);
    engine = new(rng);
    board = new(engine);
    master = new(rng);
    $display("cycle 0 %s: seed %0d, clock period %0.3f ns", test, seed, period_ns);
    power_up();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "credits": test_credits();
      "reassignment": test_reassignment();
      "single_context": test_single_context();
      "short_alternating": test_short_alternating();
      "owed_limit": test_owed_limit();
      "registers": test_registers();
      "resets": test_resets();
      "reset_phases": test_reset_phases();
      default: fail($sformatf("unknown test %s", test));
    endcase
    while (master.busy()) tick();
    tick(20);
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d flits, %0d messages, %0d drops, %0d moves checked", board.total_flits, board.total_messages,
                   board.total_drops, board.total_moves));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
