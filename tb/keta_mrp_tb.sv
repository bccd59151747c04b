// Keta-MRP top-level testbench
`timescale 1ns/1ps
module keta_mrp_tb;
  import mrp_pkg::*;
  import mrp_tb_model::*;
  import mrp_tb_engine::*;

  // reset lengths and release
  localparam real CORE_RESET_NS = 20.0;
  localparam real APB_RESET_NS = 20.0;
  localparam int READY_EDGES = 6;

  // Acceptance of the head search, in cycles after the search behind the
  // head. On this RTL a move read that does not wait meets it in flight for
  // gaps of 23 to 26 cycles.
  localparam int HEAD_SEARCH_GAP = 24;

  // Cycles for 160 moves, ten in each of sixteen full rings, with one move in
  // flight at a time. They take about 850 cycles on this RTL.
  localparam int TURNOVER_CYCLES = 1100;

  localparam real APB_HALF_NS = 5.0;
  localparam real APB_FAST_HALF_NS = 1.1;
  localparam real APB_PHASE_NS = 3.7;
  localparam real APB_TIMEOUT_NS = 400.0;
  // A disable is held until the tenant's granted work has drained.
  localparam real APB_DISABLE_TIMEOUT_NS = 100000.0;

  string test_name = "workload";
  real period_ns = 1.25;
  int seed = 1;

  tb_engine bench = new();

  // clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // transport, spill and APB ports
  logic req_valid = 1'b0;
  logic req_ready;
  logic [REQ_W-1:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [RSP_W-1:0] rsp_data;
  logic spill_valid;
  logic spill_ready = 1'b1;
  logic [SPILL_W-1:0] spill_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  keta_mrp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .spill_valid (spill_valid),
    .spill_ready (spill_ready),
    .spill_data  (spill_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Every delay in the bench is a constant, and other lengths are built from
  // constant steps here. A single delay that depends on a variable makes the
  // simulator evaluate the flops behind every clock gate in its active region,
  // which adds about 15% to the compile of the whole bench.
  task automatic wait_ns(real length);
    longint ps = longint'(length * 1000.0);
    repeat (ps / 1000000) #1000.0;
    repeat (ps / 100000 % 10) #100.0;
    repeat (ps / 10000 % 10) #10.0;
    repeat (ps / 1000 % 10) #1.0;
    repeat (ps / 100 % 10) #0.1;
    repeat (ps / 10 % 10) #0.01;
    repeat (ps % 10) #0.001;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns == 1.25)
      forever #0.625 clk = ~clk;
    forever begin
      wait_ns(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // apb_clk runs at an odd phase against clk
  // It keeps its specified 10 ns only in the resets run, whose checks count its
  // cycles. The other runs use register accesses only to set up and inspect
  // traffic, and at 2.2 ns an access takes about 15 clk cycles instead of 45.
  // +apb_half_ns=5 gives any run the specified clock, as the power run needs.
  // A case that depends on the crossing's length sets apb_specified to run
  // at 10 ns for a while.
  real apb_half_ns = APB_HALF_NS;
  int apb_timeout;
  int apb_disable_timeout;
  bit apb_specified = 0;

  initial begin
    string name = "workload";
    void'($value$plusargs("test=%s", name));
    if (name != "resets")
      apb_half_ns = APB_FAST_HALF_NS;
    void'($value$plusargs("apb_half_ns=%f", apb_half_ns));
    apb_timeout = int'(APB_TIMEOUT_NS / (2.0 * apb_half_ns));
    apb_disable_timeout = int'(APB_DISABLE_TIMEOUT_NS / (2.0 * apb_half_ns));
    $display("keta_mrp_tb: apb_clk period %.3f ns", 2.0 * apb_half_ns);
    #(APB_PHASE_NS);
    if (apb_half_ns == APB_FAST_HALF_NS)
      forever begin
        if (apb_specified)
          #(APB_HALF_NS);
        else
          #(APB_FAST_HALF_NS);
        apb_clk = ~apb_clk;
      end
    if (apb_half_ns == APB_HALF_NS)
      forever #(APB_HALF_NS) apb_clk = ~apb_clk;
    forever begin
      wait_ns(apb_half_ns);
      apb_clk = ~apb_clk;
    end
  end

  task automatic finish_run();
    if (bench.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at: %s", bench.error_count, bench.first_error);
    $finish;
  endtask

  // port engine
  always @(posedge clk) begin
    bit valid;
    logic [REQ_W-1:0] data;
    bit result_ready;
    bit word_ready;
    bench.clock_edge(!rst_n, req_valid, req_ready, rsp_valid, rsp_data, rsp_ready, spill_valid,
                     spill_data, spill_ready, valid, data, result_ready, word_ready);
    req_valid <= valid;
    req_data <= data;
    rsp_ready <= result_ready;
    spill_ready <= word_ready;
    if (bench.cycle > bench.cycle_limit) begin
      bench.fail($sformatf("watchdog: run still going after %0d cycles", bench.cycle_limit));
      finish_run();
    end
  end

  // ready must be low while the logic behind the port is in reset
  always @(negedge rst_n) begin
    #0.02;
    if (req_ready !== 1'b0)
      bench.fail("req_ready is not low just after rst_n fell");
  end

  always @(posedge clk)
    if (!rst_n && req_ready !== 1'b0)
      bench.fail("req_ready high at a clk edge while rst_n is low");

  always @(negedge apb_rst_n) begin
    #0.02;
    if (apb_pready !== 1'b0)
      bench.fail("apb_pready is not low just after apb_rst_n fell");
  end

  always @(posedge apb_clk)
    if (!apb_rst_n && apb_pready !== 1'b0)
      bench.fail("apb_pready high at an apb_clk edge while apb_rst_n is low");

  // release of rst_n, and apb_irq in an APB reset
  int release_edges;
  int apb_reset_edges = 0;
  bit apb_powered = 0;

  always @(posedge rst_n) begin
    release_edges = 0;
    while (rst_n && req_ready !== 1'b1 && release_edges <= READY_EDGES) begin
      @(posedge clk);
      #0.1;
      release_edges++;
    end
    if (rst_n && req_ready !== 1'b1)
      bench.fail($sformatf("req_ready still low %0d clk edges after rst_n rose", READY_EDGES));
  end

  // the power-on reset is left out, because it has no falling edge to start from
  always @(posedge apb_clk) begin
    apb_reset_edges = apb_rst_n ? 0 : apb_reset_edges + 1;
    if (apb_rst_n)
      apb_powered = 1;
    if (apb_powered && apb_reset_edges >= 2 && apb_irq !== 1'b0)
      bench.fail("apb_irq high during the APB reset");
  end

  // a core reset drops every request in flight and returns the registers to their reset values
  always @(negedge rst_n)
    bench.flush_core();

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(string what, int timeout = 20000);
    int waited = 0;
    bench.generator_on = 0;
    while (!bench.drained() && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    bench.drain_report(what, timeout);
  endtask

  task automatic wait_results(tb_request request, int timeout = 2000);
    int waited = 0;
    while (!request.arrived && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (!request.arrived)
      bench.fail($sformatf("no result for %s within %0d cycles", request.text(), timeout));
  endtask

  // APB side's view of the core reset
  // The slave learns of the release through a two-stage synchronizer, so it
  // still answers apb_pslverr at the first two apb_clk edges after rst_n rises.
  int core_release_edges = 0;

  always @(negedge rst_n)
    core_release_edges = 0;

  function automatic bit core_reset_on_apb();
    return !rst_n || core_release_edges < 2;
  endfunction

  function automatic bit is_disable(tb_apb_op op);
    int offset;
    offset = int'(op.address) - TENANT_BASE;
    return op.write && !op.data[0] && offset >= 0 && offset < TENANTS * TENANT_STRIDE &&
           (offset % TENANT_STRIDE) == CONTROL;
  endfunction

  // APB master, one access at a time from a queue
  // This is a plain clocked block rather than a loop of event waits, so that it
  // samples apb_pready as it was before the edge in every simulator build.
  tb_apb_op apb_op = null;
  bit apb_access = 0;
  int apb_waited = 0;

  always @(posedge apb_clk) begin
    bit ended;
    ended = 0;
    if (apb_op != null && apb_access) begin
      if (!apb_rst_n && apb_op.abort_on_reset) begin
        ended = 1;
      end else if (apb_pready) begin
        apb_op.completed = 1;
        apb_op.done_time = $realtime;
        apb_op.read_data = apb_prdata;
        apb_op.slverr = apb_pslverr;
        ended = 1;
      end else begin
        int limit;
        limit = is_disable(apb_op) ? apb_disable_timeout : apb_timeout;
        apb_waited++;
        if (apb_waited > limit) begin
          bench.fail($sformatf("APB %s of %h did not complete within %0d apb_clk cycles",
                               apb_op.write ? "write" : "read", apb_op.address, limit));
          ended = 1;
        end
      end
      if (ended) begin
        apb_op.wait_states = apb_waited;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
        bench.apb_finished(apb_op);
        apb_op.done = 1;
        apb_op = null;
        apb_access = 0;
        bench.apb_busy = 0;
      end
    end else if (apb_op != null) begin
      apb_op.core_in_reset = core_reset_on_apb();
      apb_penable <= 1'b1;
      apb_access = 1;
    end

    // a queued access starts at the edge that ends the previous one
    if (apb_op == null && bench.apb_queue.size() != 0 && apb_rst_n) begin
      apb_op = bench.apb_queue.pop_front();
      apb_waited = 0;
      bench.apb_busy = 1;
      apb_op.setup_time = $realtime;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_op.write;
      apb_paddr <= apb_op.address;
      apb_pwdata <= apb_op.data;
    end

    if (rst_n && core_release_edges < 2)
      core_release_edges++;
  end

  task automatic apb_wait(tb_apb_op op);
    while (!op.done)
      @(negedge clk);
  endtask

  task automatic fw_sync();
    while (bench.apb_queue.size() != 0 || bench.apb_busy)
      @(negedge clk);
  endtask

  task automatic fw_write(logic [11:0] address, logic [31:0] data, bit in_flight = 0);
    bench.fw_post_write(address, data, in_flight);
    fw_sync();
  endtask

  task automatic fw_check(logic [11:0] address, logic [31:0] mask = 32'hFFFF_FFFF);
    bench.fw_post_check(address, mask);
    fw_sync();
  endtask

  task automatic configure(int tenant, int posted_base, int posted_rows, int unexpected_base,
                           int unexpected_rows, int quota = QUOTA_RESET);
    bench.post_configure(tenant, posted_base, posted_rows, unexpected_base, unexpected_rows, quota);
    fw_sync();
  endtask

  // power-on: both resets, then wait for the ports
  task automatic power_on();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(CORE_RESET_NS + APB_RESET_NS);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("power-on");
    wait_core_on_apb();
  endtask

  // register accesses from here on find the core out of reset
  task automatic wait_core_on_apb();
    while (core_reset_on_apb())
      @(negedge apb_clk);
  endtask

  task automatic wait_ready(string what);
    int waited = 0;
    while (req_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1)
      bench.fail($sformatf("%s: req_ready did not rise within 200 cycles of the reset release",
                           what));
  endtask

  // figures
  task automatic measure_window(int cycles, output real per_kcycle);
    bench.window_results = 0;
    bench.window_refused = 0;
    bench.window_idle = 0;
    bench.window_on = 1;
    wait_cycles(cycles);
    bench.window_on = 0;
    per_kcycle = 1000.0 * real'(bench.window_results) / real'(cycles);
  endtask

  task automatic wait_tenant(int tenant, string what, int timeout = 5000);
    int waited = 0;
    while ((bench.outstanding[tenant] != 0 || bench.order[tenant].size() != 0 ||
            bench.resend_waiting[tenant] != 0) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (bench.outstanding[tenant] != 0)
      bench.fail($sformatf("%s: tenant %0d still has %0d requests without a result", what, tenant,
                     bench.outstanding[tenant]));
  endtask

  // directed requests offered and answered while the generator keeps running
  task automatic wait_offered(int tenant, string what, int timeout = 5000);
    int waited = 0;
    while ((bench.offer_queue.size() != 0 || bench.outstanding[tenant] != 0) &&
           waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (bench.offer_queue.size() != 0 || bench.outstanding[tenant] != 0)
      bench.fail($sformatf("%s: directed requests of tenant %0d not done within %0d cycles", what,
                           tenant, timeout));
  endtask

  // sustained load
  task automatic test_workload();
    real rate;
    bench.cycle_limit = 30000;
    power_on();
    for (int t = 0; t < 8; t++)
      configure(t, t * 16, 8, t * 16 + 8, 8);

    bench.engine_limit = 4;
    bench.set_profile(0, 7, PROFILE_MIXED);
    bench.window_for(0, 7);
    bench.generator_on = 1;
    wait_cycles(500);
    measure_window(4000, rate);
    drain("workload");

    for (int t = 0; t < 8; t++) begin
      fw_check(tenant_address(t, STATUS));
      fw_check(tenant_address(t, SPILL));
    end
    $display("workload: %0d requests, %0d results", bench.accepted_total, bench.results_total);
    $display("workload: in the window req_ready was low in %0d cycles with a request offered",
             bench.window_refused);
    $display("workload: in the window no request was offered in %0d cycles", bench.window_idle);
    $display("FIGURE requests_per_kcycle %.1f", rate);
  endtask

  // The wide-gap case needs the ninth retire in slice 1 to find a gap of
  // eight, so the walker must not have passed a retired position before it.
  // It passes one only after ten moves have carried heads 0 to 9 to the tail.
  // Moves are due from the fourth retire on, and one can run only while no
  // search of the list holds a context. Every search reads 19 positions a
  // slice in five slots, at least 10 cycles apart, and its result comes 10
  // cycles after its last grant, which frees its context. The next search's
  // first slot then comes at most 50 cycles before its result, and a move
  // read follows the release at the earliest, its write at least 2 cycles
  // later, and the next read at least 9 cycles after that write. The gaps
  // after the fourth to eighth searches must therefore hold fewer than ten
  // moves in all.
  localparam int MOVE_CYCLES = 11;

  function automatic void check_wide_gap(tb_request behind[$]);
    int moves = 0;
    for (int k = 3; k < 8; k++) begin
      longint released = behind[k].present_cycle;
      longint next_first = behind[k + 1].present_cycle - bench.base_latency + 1 - 4 * bench.slot_cycles();
      longint room = next_first - 3 - released;
      if (room >= 0)
        moves += int'(room / MOVE_CYCLES) + 1;
    end
    $display("wide gap: at most %0d moves before the ninth retire, results at %0d to %0d", moves,
             behind[0].present_cycle, behind[8].present_cycle);
    if (moves >= 10)
      bench.fail($sformatf("wide gap: the searches left room for %0d moves before the ninth retire, so the walker may have passed the gap and the case tests nothing",
                           moves));
  endfunction

  // one request at a time
  task automatic test_latency();
    int in_order[$] = '{0, 1, 2, 4, 5, 6, 7, 8, 10, 11, 12, 13, 14, 15};
    int gap_tenants[$] = '{2, 6, 10, 14};
    int gap_tags[$] = '{9, 17, 1};
    tb_request behind[$];
    bench.cycle_limit = 30000;
    power_on();
    configure(0, 0, 8, 8, 8);
    configure(1, 16, 8, 24, 8);
    configure(2, 32, 8, 40, 8, 6);
    configure(3, 48, 8, 0, 0);
    for (int t = 4; t < TENANTS; t++)
      if (t != 9)
        configure(t, 16 * t, 8, 16 * t + 8, 8);
    bench.engine_limit = 1;
    bench.set_profile(0, TENANTS - 1, PROFILE_IN_ORDER);
    bench.profile[3] = PROFILE_ERRORS;
    bench.profile[9] = PROFILE_ERRORS;
    bench.latency_on = 1;

    // Every enabled tenant takes part, because a move asked for by mistake
    // holds its lists and shows only as a longer latency.
    for (int i = 0; i < 160; i++) begin
      int tenant = i % 5 == 4 ? (i % 2 ? 3 : 9) : in_order[i % in_order.size()];
      tb_request request = bench.plan_request(tenant);
      bench.offer_queue.push_back(request);
      wait_results(request);
      wait_cycles(bench.random_range(1, 4));
    end
    drain("latency");
    bench.latency_on = 0;
    $display("latency: %0d requests, largest %0d cycles", bench.results_total, bench.max_latency);
    $display("FIGURE latency_cycles %0d", bench.max_latency);

    // A burst of each tenant alone runs at one request per cycle.
    bench.engine_limit = 0;
    foreach (in_order[i]) begin
      tb_request group[$];
      for (int k = 0; k < 24; k++)
        group.push_back(bench.send(OP_APPEND_POSTED, in_order[i], make_key('h4B, 0, k), 2'b00));
      drain("tenant burst");
      bench.check_burst(group, $sformatf("burst of tenant %0d", in_order[i]));
    end

    // A ring of 128 rows filled to 512 positions in every slice, and beside it
    // a short list whose searches still take one slot.
    power_on();
    configure(10, 128, 128, 0, 0);
    configure(11, 0, 1, 1, 1);
    for (int seq = 0; seq < 512 * SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 10, make_key('h4D, 0, seq), 2'b00));
    drain("large ring");
    for (int seq = 0; seq < SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 11, make_key('h4E, 0, seq), 2'b00));
    drain("beside the large ring");
    bench.latency_on = 1;
    for (int seq = 0; seq < SLICES; seq++) begin
      tb_request request = bench.send(OP_SEARCH_POSTED, 11, make_key('h4E, 0, seq), 2'b00);
      wait_results(request);
    end
    bench.latency_on = 0;

    // Slice 1 of the posted rings 4, 12, 20 and 28 holds sequences 1, 9 and
    // 17. Matching 9 and 17 behind the live head and then 1 leaves the ring
    // empty there with no retired position, so no move is due. A miscounted
    // gap asks for moves, which hold the list and break the burst of misses.
    power_on();
    foreach (gap_tenants[i])
      configure(gap_tenants[i], 2 * i, 1, 2 * i + 1, 1);
    foreach (gap_tenants[i])
      for (int seq = 0; seq < 3 * SLICES; seq++)
        void'(bench.send(OP_APPEND_POSTED, gap_tenants[i], make_key('h4F, 0, seq), 2'b00));
    drain("gap setup");
    foreach (gap_tenants[i])
      foreach (gap_tags[k]) begin
        tb_request request = bench.send(OP_SEARCH_POSTED, gap_tenants[i],
                                        make_key('h4F, 0, gap_tags[k]), 2'b00);
        wait_results(request);
      end
    wait_cycles(50);
    foreach (gap_tenants[i]) begin
      tb_request group[$];
      for (int k = 0; k < 24; k++)
        group.push_back(bench.send(OP_SEARCH_POSTED, gap_tenants[i], make_key('h4F, 0, 1000 + k),
                                   2'b00));
      drain("gap misses");
      bench.check_burst(group, $sformatf("misses of tenant %0d", gap_tenants[i]));
    end

    // Slice 1 of ring 20 holds positions 0 to 18. Positions 10 to 18 are
    // matched behind the live heads, one five-slot search at a time, and the
    // moves asked for after the fourth carry heads to the tail, so the ninth
    // retire finds a gap of eight. Matching the ten live entries then lets the
    // walker pass all nine, after which no move is due, and single misses
    // must take exactly their five slots.
    fw_write(tenant_address(10, CONTROL), 0);
    configure(10, 32, 8, 40, 1);
    for (int seq = 0; seq < 19 * SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 10, make_key('h4A, 0, seq), 2'b00));
    drain("wide gap setup");
    for (int position = 10; position < 19; position++)
      behind.push_back(bench.send(OP_SEARCH_POSTED, 10, make_key('h4A, 0, 1 + SLICES * position),
                                  2'b00));
    drain("wide gap");
    check_wide_gap(behind);
    for (int position = 0; position < 10; position++)
      void'(bench.send(OP_SEARCH_POSTED, 10, make_key('h4A, 0, 1 + SLICES * position), 2'b00));
    drain("wide gap, live entries");
    wait_cycles(100);
    for (int k = 0; k < 4; k++) begin
      tb_request request = bench.send(OP_SEARCH_POSTED, 10, make_key('h4A, 0, 1000 + k), 2'b00);
      wait_results(request);
      if (request.present_cycle - request.accept_cycle - 1 != bench.base_latency + 4 * bench.slot_cycles())
        bench.fail($sformatf("wide gap: miss %0d answered after %0d cycles, five slots take %0d", k,
                             request.present_cycle - request.accept_cycle - 1,
                             bench.base_latency + 4 * bench.slot_cycles()));
    end
  endtask

  // bursts against the same receives
  // matches at appends 0, 1, 8, 9 and 10, then three searches back to back
  task automatic pair_bound_searches(int tenant, int context_id, string what, ref tb_request group[$]);
    for (int seq = 0; seq < 11; seq++)
      void'(bench.send(OP_APPEND_POSTED, tenant,
                       make_key(context_id, 0, seq % 8 < 2 || seq == 10 ? 0 : 100 + seq), 2'b00));
    drain({what, " setup"});
    group.delete();
    for (int i = 0; i < 3; i++)
      group.push_back(bench.send(OP_SEARCH_POSTED, tenant, make_key(context_id, 0, 0), 2'b00));
  endtask

  // one list of tenants 14 and 15 with its winner in one slice and wildcard fill elsewhere
  task automatic strip_skip_list(int pair, int side, int positions);
    for (int position = 0; position < positions; position++)
      if (position % SLICES == 2 * pair + side)
        void'(bench.send(OP_APPEND_POSTED + pair % 2, 14 + pair / 2, make_key('h1E, 0, 0), 2'b00));
      else
        void'(bench.send(OP_APPEND_POSTED + pair % 2, 14 + pair / 2, make_key('h1F, 0, position), 2'b11));
  endtask

  task automatic test_burst();
    tb_request group[$];
    int late_slots;
    bench.cycle_limit = 30000;
    power_on();
    configure(1, 0, 2, 2, 2);
    for (int t = 2; t < 6; t++)
      configure(t, 8 * t, 2, 8 * t + 2, 2);
    for (int t = 8; t < 12; t++)
      configure(t, 8 * t, 4, 8 * t + 4, 4);
    bench.engine_limit = 0;

    // 32 messages against 32 wildcard receives
    for (int round = 0; round < 2; round++) begin
      bench.append_run(1, OP_APPEND_POSTED, 5, 100 * round, 32, 2'b11);
      drain("burst receives");
      group.delete();
      for (int i = 0; i < 32; i++)
        group.push_back(bench.send(OP_SEARCH_POSTED, 1,
                                   make_key(5, bench.random_range(0, 255), $urandom),
                                   2'($urandom)));
      drain("burst messages");
      bench.check_burst(group, "posted burst");
    end

    // 32 wildcard receives against 32 unexpected messages
    for (int i = 0; i < 32; i++)
      void'(bench.send(OP_APPEND_UNEXPECTED, 1, make_key(6, i % 4, i), 2'($urandom)));
    drain("burst messages");
    group.delete();
    for (int i = 0; i < 32; i++)
      group.push_back(bench.send(OP_SEARCH_UNEXPECTED, 1, make_key(6, 0, 0), 2'b11));
    drain("burst receives");
    bench.check_burst(group, "unexpected burst");

    // seven and eight slots after the winner
    for (int fillers = 6; fillers <= 7; fillers++) begin
      tb_request winner;
      tb_request later;
      bench.append_run(1, OP_APPEND_POSTED, 7, 0, 8, 2'b11);
      drain("window setup");
      winner = bench.send(OP_SEARCH_POSTED, 1, make_key(7, 1, 1), 2'b00);
      for (int i = 0; i < fillers; i++)
        void'(bench.send(OP_APPEND_UNEXPECTED, 2 + i % 4, make_key(8, 0, i), 2'b00));
      later = bench.send(OP_SEARCH_POSTED, 1, make_key(7, 2, 2), 2'b00);
      drain("window");
      if (later.accept_cycle - winner.accept_cycle != fillers + 1 ||
          winner.present_cycle - winner.accept_cycle - 1 != bench.base_latency ||
          later.present_cycle - later.accept_cycle - 1 != bench.base_latency)
        bench.fail($sformatf("window: searches accepted %0d cycles apart with latencies %0d and %0d, so the later one was not granted %0d slots after the winner and the case tests nothing",
                             later.accept_cycle - winner.accept_cycle,
                             winner.present_cycle - winner.accept_cycle - 1,
                             later.present_cycle - later.accept_cycle - 1, fillers + 1));
      for (int i = 0; i < 6; i++)
        void'(bench.send(OP_SEARCH_POSTED, 1, make_key(7, 3, 3), 2'b00));
      for (int t = 2; t < 6; t++)
        for (int i = 0; i < 2; i++)
          void'(bench.send(OP_SEARCH_UNEXPECTED, t, make_key(8, 0, 0), 2'b11));
      drain("window rest");
    end

    // three matches in slice 0, conflict and squash
    for (int i = 0; i < 24; i++)
      void'(bench.send(OP_APPEND_POSTED, 1, make_key(10, 0, i % 8 == 0 ? 500 : i), 2'b00));
    drain("conflict setup");
    for (int i = 0; i < 4; i++)
      void'(bench.send(OP_SEARCH_POSTED, 1, make_key(10, 0, 500), 2'b00));
    for (int i = 0; i < 8; i++)
      void'(bench.send(OP_SEARCH_POSTED, 2 + i % 4, make_key(10, 0, i), 2'b00));
    drain("conflict");
    for (int i = 0; i < 24; i++)
      if (i % 8 != 0)
        void'(bench.send(OP_SEARCH_POSTED, 1, make_key(10, 0, i), 2'b00));
    drain("conflict rest");

    // an append between two searches gives the younger one a second slot
    for (int round = 0; round < 4; round++) begin
      int list = round % 2;
      int search_op = list ? OP_SEARCH_UNEXPECTED : OP_SEARCH_POSTED;
      int append_op = list ? OP_APPEND_UNEXPECTED : OP_APPEND_POSTED;
      logic [1:0] search_wild = list ? 2'b11 : 2'b00;
      logic [1:0] append_wild = list ? 2'b00 : 2'b11;
      bench.append_run(1, append_op, 9, 0, 32, append_wild);
      drain("second slot setup");
      void'(bench.send(search_op, 1, make_key(9, 1, 1), search_wild));
      void'(bench.send(append_op, 1, make_key(9, 0, 77), append_wild));
      void'(bench.send(search_op, 1, make_key(9, 2, 2), search_wild));
      for (int i = 0; i < 24; i++) begin
        int tenant = 2 + i % 4;
        if (i < 12)
          void'(bench.send(OP_APPEND_POSTED, tenant, make_key(3, 0, i), 2'b00));
        else
          void'(bench.send(OP_SEARCH_POSTED, tenant, make_key(3, 0, i - 12), 2'b00));
      end
      drain("second slot");
      for (int i = 0; i < 31; i++)
        void'(bench.send(search_op, 1, make_key(9, 3, 3), search_wild));
      drain("second slot rest");
    end

    // The younger of two matches in one slice is still older than the only
    // match in the other slice of its pair. Of two back-to-back searches the
    // second skips the first one's winner and must take that younger match.
    for (int pair = 0; pair < SLICES / 2; pair++)
      for (int side = 0; side < 2; side++) begin
        int tenant = 8 + pair;
        int two = 2 * pair + side;
        int one = 2 * pair + 1 - side;
        int append_op = side ? OP_APPEND_UNEXPECTED : OP_APPEND_POSTED;
        int search_op = side ? OP_SEARCH_UNEXPECTED : OP_SEARCH_POSTED;
        for (int seq = 0; seq < 3 * SLICES; seq++)
          void'(bench.send(append_op, tenant,
                           make_key(11, 0, seq == two || seq == two + SLICES ||
                                           seq == one + 2 * SLICES ? 0 : 100 + seq), 2'b00));
        drain("pair order setup");
        for (int i = 0; i < 2; i++)
          void'(bench.send(search_op, tenant, make_key(11, 0, 0), 2'b00));
        drain("pair order");
      end

    // The pair's bound. Matches at appends 0, 1, 8, 9 and 10 leave the third
    // of three back-to-back searches with slices 0 and 1 both skipped in the
    // final merge and 8 held back as their bound behind 10 of slice 2, so it
    // must squash and take 8 on its reissue.
    configure(12, 96, 4, 100, 4);
    pair_bound_searches(12, 'h1B, "pair bound", group);
    drain("pair bound");
    if (!hit_of(group[2], 8))
      bench.fail($sformatf("pair bound: third search answered %s, not a hit of 8",
                           result_text(group[2].result)));

    // The same squash on ring 0, whose number has bit 1 clear, with a fourth
    // search granted nine slots after the third, in the cycle of its verdict.
    // The scheduler sees the squash only in the next cycle, so the slot
    // pipeline must kill that slot, and the fourth search is reissued after
    // the third and takes 9. A slot that escapes takes 8 ahead of it.
    configure(0, 128, 4, 132, 4);
    pair_bound_searches(0, 'h1A, "late squash", group);
    // the gap counts from the edge after an acceptance
    late_slots = bench.base_latency - 2;
    group.push_back(bench.send(OP_SEARCH_POSTED, 0, make_key('h1A, 0, 0), 2'b00, late_slots - 1));
    drain("late squash");
    if (group[1].accept_cycle - group[0].accept_cycle != 1 ||
        group[2].accept_cycle - group[1].accept_cycle != 1 ||
        group[3].accept_cycle - group[2].accept_cycle != late_slots ||
        group[0].present_cycle - group[0].accept_cycle - 1 != bench.base_latency ||
        group[1].present_cycle - group[1].accept_cycle - 1 != bench.base_latency ||
        group[2].present_cycle - group[2].accept_cycle - 1 == bench.base_latency)
      bench.fail($sformatf("late squash: searches accepted %0d, %0d and %0d cycles apart, third answered after %0d cycles, so they were not granted as planned and the case tests nothing",
                           group[1].accept_cycle - group[0].accept_cycle,
                           group[2].accept_cycle - group[1].accept_cycle,
                           group[3].accept_cycle - group[2].accept_cycle,
                           group[2].present_cycle - group[2].accept_cycle - 1));
    if (!hit_of(group[2], 8) || !hit_of(group[3], 9))
      bench.fail($sformatf("late squash: third and fourth searches answered %s and %s, not hits of 8 and 9",
                           result_text(group[2].result), result_text(group[3].result)));

    // Matches at appends 0, 8, 16 and 20, and a third search granted five to
    // seven slots after the second of two back-to-back searches. At five slots
    // the strip skips 0 and the final merge skips 8 as it lands, but 8 is
    // flagged by slice 0's third match and older than 20 of slice 4, so the
    // search must squash and take 16. At six the strip skips both, and 8 is
    // passed on as the bound behind 20, with the same outcome. At seven the
    // first retire has landed and 16 is reported directly.
    for (int gap = 5; gap <= 7; gap++) begin
      // each gap on a list of its own
      int tenant = gap == 6 ? 12 : 13;
      int append_op = gap == 5 ? OP_APPEND_POSTED : OP_APPEND_UNEXPECTED;
      int search_op = gap == 5 ? OP_SEARCH_POSTED : OP_SEARCH_UNEXPECTED;
      if (gap == 5)
        configure(13, 104, 4, 108, 4);
      for (int seq = 0; seq <= 20; seq++)
        void'(bench.send(append_op, tenant,
                         make_key('h1C, 0, seq % 8 == 0 || seq == 20 ? 0 : 100 + seq), 2'b00));
      drain("slice bound setup");
      group.delete();
      for (int i = 0; i < 2; i++)
        group.push_back(bench.send(search_op, tenant, make_key('h1C, 0, 0), 2'b00));
      for (int i = 0; i < gap - 1; i++)
        void'(bench.send(OP_SEARCH_POSTED, 2 + i % 4, make_key('h1D, 0, i), 2'b00));
      group.push_back(bench.send(search_op, tenant, make_key('h1C, 0, 0), 2'b00));
      drain("slice bound");
      if (group[2].accept_cycle - group[1].accept_cycle != gap ||
          group[1].accept_cycle - group[0].accept_cycle != 1 ||
          group[0].present_cycle - group[0].accept_cycle - 1 != bench.base_latency ||
          group[1].present_cycle - group[1].accept_cycle - 1 != bench.base_latency)
        bench.fail($sformatf("slice bound, %0d slots: searches accepted %0d and %0d cycles apart, so they were not granted as planned and the case tests nothing",
                             gap, group[1].accept_cycle - group[0].accept_cycle,
                             group[2].accept_cycle - group[1].accept_cycle));
      if (!hit_of(group[2], 16))
        bench.fail($sformatf("slice bound, %0d slots: third search answered %s, not a hit of 16", gap,
                             result_text(group[2].result)));
    end

    // An older winner that the slice still reports. Each of four lists holds
    // its only two matches in one slice, eight appends apart, the even or the
    // odd slice of every pair. A search granted five to seven slots after the
    // one that won the older match still reads it as valid and must take the
    // younger one. At five slots the final merge skips the winner as it
    // lands, at six and seven the strip skips it before the pairwise merge.
    configure(14, 112, 4, 116, 4);
    configure(15, 120, 4, 124, 4);
    for (int side = 0; side < 2; side++)
      for (int gap = 5; gap <= 7; gap++) begin
        int first = 2 * SLICES * (3 * side + gap - 5);
        tb_request winners[$];
        tb_request later[$];
        for (int pair = 0; pair < SLICES / 2; pair++)
          strip_skip_list(pair, side, 2 * SLICES);
        drain("strip skip setup");
        for (int pair = 0; pair < SLICES / 2; pair++)
          winners.push_back(bench.send(OP_SEARCH_POSTED + pair % 2, 14 + pair / 2,
                                       make_key('h1E, 0, 0), 2'b00));
        for (int i = 0; i < gap - SLICES / 2; i++)
          void'(bench.send(OP_SEARCH_POSTED, 2 + i, make_key('h1D, 0, i), 2'b00));
        for (int pair = 0; pair < SLICES / 2; pair++)
          later.push_back(bench.send(OP_SEARCH_POSTED + pair % 2, 14 + pair / 2,
                                     make_key('h1E, 0, 0), 2'b00));
        drain("strip skip");
        for (int pair = 0; pair < SLICES / 2; pair++) begin
          int slice = 2 * pair + side;
          if (later[pair].accept_cycle - winners[pair].accept_cycle != gap ||
              winners[pair].present_cycle - winners[pair].accept_cycle - 1 != bench.base_latency ||
              later[pair].present_cycle - later[pair].accept_cycle - 1 != bench.base_latency)
            bench.fail($sformatf("strip skip, slice %0d, %0d slots: searches accepted %0d cycles apart with latencies %0d and %0d, so they were not granted as planned and the case tests nothing",
                                 slice, gap, later[pair].accept_cycle - winners[pair].accept_cycle,
                                 winners[pair].present_cycle - winners[pair].accept_cycle - 1,
                                 later[pair].present_cycle - later[pair].accept_cycle - 1));
          if (!hit_of(later[pair], first + SLICES + slice))
            bench.fail($sformatf("strip skip, slice %0d, %0d slots: later search answered %s, not a hit of %0d",
                                 slice, gap, result_text(later[pair].result),
                                 first + SLICES + slice));
        end

        // The other entries, taken in turn from the four lists, so that the
        // searches of one list are four slots apart and none is skipped in the strip.
        for (int i = 0; i < 2 * SLICES - 2; i++)
          for (int pair = 0; pair < SLICES / 2; pair++)
            void'(bench.send(OP_SEARCH_POSTED + pair % 2, 14 + pair / 2, make_key('h1F, 0, 0),
                             2'b11));
        drain("strip skip rest");
      end

    // The strip's two claims of one winner, at the end of the window. Each of
    // four lists holds three matches in one slice. The search granted six
    // slots after the one that won the oldest must take the second. The one
    // granted seven slots after it reads all three, meets the strip's claim
    // and the winner one slot back together, and is left with no candidate
    // but the flag of the third, so it must squash and take the third.
    for (int side = 0; side < 2; side++) begin
      int first[SLICES / 2];
      tb_request winners[$];
      tb_request six[$];
      tb_request seven[$];
      for (int pair = 0; pair < SLICES / 2; pair++) begin
        first[pair] = bench.model.tenants[14 + pair / 2].lists[pair % 2].append_count;
        if (first[pair] % SLICES != 0)
          bench.fail($sformatf("window end: list %0d starts at append %0d, not in slice 0, so the case tests nothing",
                               pair, first[pair]));
        strip_skip_list(pair, side, 3 * SLICES);
      end
      drain("window end setup");

      // Two lists at a time, winners in slots 0 and 2 and later searches in 6
      // to 9. The reissues of one tenant's squashed searches would take the
      // grants of the other tenant's later searches, so the two drain apart.
      for (int pair = 0; pair < SLICES / 2; pair += 2) begin
        winners.push_back(bench.send(OP_SEARCH_POSTED + pair % 2, 14 + pair / 2,
                                     make_key('h1E, 0, 0), 2'b00));
        void'(bench.send(OP_SEARCH_POSTED, 2, make_key('h1D, 0, 0), 2'b00));
        winners.push_back(bench.send(OP_SEARCH_POSTED + (pair + 1) % 2, 14 + (pair + 1) / 2,
                                     make_key('h1E, 0, 0), 2'b00));
        for (int i = 0; i < 3; i++)
          void'(bench.send(OP_SEARCH_POSTED, 3 + i, make_key('h1D, 0, i), 2'b00));
        for (int k = 0; k < 2; k++) begin
          six.push_back(bench.send(OP_SEARCH_POSTED + (pair + k) % 2, 14 + (pair + k) / 2,
                                   make_key('h1E, 0, 0), 2'b00));
          seven.push_back(bench.send(OP_SEARCH_POSTED + (pair + k) % 2, 14 + (pair + k) / 2,
                                     make_key('h1E, 0, 0), 2'b00));
        end
        drain("window end");
      end
      for (int pair = 0; pair < SLICES / 2; pair++) begin
        int slice = 2 * pair + side;
        if (six[pair].accept_cycle - winners[pair].accept_cycle != 6 ||
            seven[pair].accept_cycle - winners[pair].accept_cycle != 7 ||
            winners[pair].present_cycle - winners[pair].accept_cycle - 1 != bench.base_latency ||
            six[pair].present_cycle - six[pair].accept_cycle - 1 != bench.base_latency ||
            seven[pair].present_cycle - seven[pair].accept_cycle - 1 <= bench.base_latency + 1)
          bench.fail($sformatf("window end, slice %0d: searches accepted %0d and %0d cycles after the winner with latencies %0d and %0d, and the later one answered after %0d cycles without a squash, so they were not granted as planned and the case tests nothing",
                               slice, six[pair].accept_cycle - winners[pair].accept_cycle,
                               seven[pair].accept_cycle - winners[pair].accept_cycle,
                               winners[pair].present_cycle - winners[pair].accept_cycle - 1,
                               six[pair].present_cycle - six[pair].accept_cycle - 1,
                               seven[pair].present_cycle - seven[pair].accept_cycle - 1));
        if (!hit_of(six[pair], first[pair] + SLICES + slice) ||
            !hit_of(seven[pair], first[pair] + 2 * SLICES + slice))
          bench.fail($sformatf("window end, slice %0d: searches six and seven slots after the winner answered %s and %s, not hits of %0d and %0d",
                               slice, result_text(six[pair].result), result_text(seven[pair].result),
                               first[pair] + SLICES + slice, first[pair] + 2 * SLICES + slice));
      end
      for (int i = 0; i < 3 * SLICES - 3; i++)
        for (int pair = 0; pair < SLICES / 2; pair++)
          void'(bench.send(OP_SEARCH_POSTED + pair % 2, 14 + pair / 2, make_key('h1F, 0, 0),
                           2'b11));
      drain("window end rest");
    end

    // Fourteen matches searched back to back, none of them in slice 0. For
    // pairs 1 to 3 the odd slice reads its older match as valid seven slots
    // after it was won, and the even slice's first candidate was won one
    // slot before, so the pair's second candidate is the one taken.
    group.delete();
    for (int position = 0; position < 2 * SLICES; position++)
      if (position % SLICES != 0)
        void'(bench.send(OP_APPEND_POSTED, 14, make_key('h1F, 0, position), 2'b11));
      else
        void'(bench.send(OP_APPEND_POSTED, 14, make_key('h1C, 0, position), 2'b00));
    drain("slice 0 without match setup");
    for (int i = 0; i < 2 * SLICES - 2; i++)
      group.push_back(bench.send(OP_SEARCH_POSTED, 14, make_key('h1F, 0, 0), 2'b00));
    drain("slice 0 without match");
    bench.check_burst(group, "slice 0 without match");
    for (int i = 0; i < 2; i++)
      void'(bench.send(OP_SEARCH_POSTED, 14, make_key('h1C, 0, 8 * i), 2'b00));
    drain("slice 0 without match rest");

    // Keys with every upper bit set, in every context. Back-to-back searches
    // take the lowest free context and hold it for eleven cycles, so search j
    // of a burst runs in context j mod 11, and each round puts the four
    // entries of slice 0 under the next four contexts.
    configure(6, 48, 1, 49, 1);
    for (int round = 0; round < 3; round++) begin
      int order[$];
      for (int seq = 0; seq < 4 * SLICES; seq++)
        if (seq % SLICES != 0)
          order.push_back(seq);
      for (int k = 0; k < 4; k++)
        order.insert(4 * round + k, k * SLICES);
      for (int seq = 0; seq < 4 * SLICES; seq++)
        void'(bench.send(OP_APPEND_POSTED, 6, upper_key(seq), 2'b00));
      drain("upper keys setup");
      group.delete();
      foreach (order[j])
        group.push_back(bench.send(OP_SEARCH_POSTED, 6, upper_key(order[j]), 2'b00));
      drain("upper keys");
      bench.check_burst(group, "upper keys");
    end

    // The ninth search of a burst runs in context 8, and its match is the
    // fifth position of slice 1, which only its second slot reads after the
    // slots of four more searches.
    configure(7, 56, 2, 58, 1);
    for (int seq = 0; seq < 5 * SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 7, make_key('h7C, 0, seq), 2'b00));
    for (int seq = 0; seq < 12; seq++)
      void'(bench.send(OP_APPEND_POSTED, 6, upper_key(seq), 2'b00));
    drain("ninth context setup");
    for (int seq = 0; seq < 12; seq++) begin
      void'(bench.send(OP_SEARCH_POSTED, 6, upper_key(seq), 2'b00));
      if (seq == SLICES - 1)
        void'(bench.send(OP_SEARCH_POSTED, 7, make_key('h7C, 0, 4 * SLICES + 1), 2'b00));
    end
    drain("ninth context");

    // The bound of a slice whose two candidates are both claimed in the
    // strip. Each of four lists holds three matches in one slice, eight
    // appends apart, and two appends after the first an entry in the next
    // pair that only the third search matches. The first two searches are
    // back to back and win the slice's first two, and the third, granted
    // seven slots after the first, sees both claimed in the strip. The pair
    // then passes the slice's second match as its bound, which is younger
    // than the next pair's entry, so the third must complete in its own slot
    // and take that entry.
    for (int side = 0; side < 2; side++) begin
      int first[SLICES / 2];
      for (int pair = 0; pair < SLICES / 2; pair++) begin
        int slice = 2 * pair + side;
        int tenant = 14 + pair / 2;
        first[pair] = bench.model.tenants[tenant].lists[pair % 2].append_count;
        if (first[pair] % SLICES != 0)
          bench.fail($sformatf("claimed bound: list %0d starts at append %0d, not in slice 0, so the case tests nothing",
                               pair, first[pair]));
        for (int position = 0; position < 3 * SLICES; position++)
          if (position % SLICES == slice)
            void'(bench.send(OP_APPEND_POSTED + pair % 2, tenant, make_key('h1E, 1, 0), 2'b10));
          else if (position == slice + 2)
            void'(bench.send(OP_APPEND_POSTED + pair % 2, tenant, make_key('h1E, 2, 0), 2'b00));
          else
            void'(bench.send(OP_APPEND_POSTED + pair % 2, tenant, make_key('h1F, 0, position), 2'b11));
      end
      drain("claimed bound setup");

      for (int pair = 0; pair < SLICES / 2; pair++) begin
        int slice = 2 * pair + side;
        int tenant = 14 + pair / 2;
        int latency;
        group.delete();
        for (int i = 0; i < 2; i++)
          group.push_back(bench.send(OP_SEARCH_POSTED + pair % 2, tenant, make_key('h1E, 1, 0), 2'b00));
        for (int i = 0; i < 5; i++)
          void'(bench.send(OP_SEARCH_POSTED, 2 + i % 4, make_key('h1D, 0, i), 2'b00));
        group.push_back(bench.send(OP_SEARCH_POSTED + pair % 2, tenant, make_key('h1E, 2, 0), 2'b10));
        drain("claimed bound");
        latency = int'(group[2].present_cycle - group[2].accept_cycle) - 1;
        if (group[1].accept_cycle - group[0].accept_cycle != 1 ||
            group[2].accept_cycle - group[0].accept_cycle != 7 ||
            group[0].present_cycle - group[0].accept_cycle - 1 != bench.base_latency ||
            group[1].present_cycle - group[1].accept_cycle - 1 != bench.base_latency ||
            !hit_of(group[0], first[pair] + slice) || !hit_of(group[1], first[pair] + SLICES + slice))
          bench.fail($sformatf("claimed bound, slice %0d: searches accepted %0d and %0d cycles after the first, which answered %s and %s, so they were not granted as planned and the case tests nothing",
                               slice, group[1].accept_cycle - group[0].accept_cycle,
                               group[2].accept_cycle - group[0].accept_cycle,
                               result_text(group[0].result), result_text(group[1].result)));
        if (!hit_of(group[2], first[pair] + slice + 2) || latency != bench.base_latency)
          bench.fail($sformatf("claimed bound, slice %0d: third search answered %s after %0d cycles, not a hit of %0d after %0d, so the slice's second match was not its pair's bound",
                               slice, result_text(group[2].result), latency, first[pair] + slice + 2,
                               bench.base_latency));
      end

      // the slice's third match and the fill, the four lists in turn
      for (int pair = 0; pair < SLICES / 2; pair++)
        void'(bench.send(OP_SEARCH_POSTED + pair % 2, 14 + pair / 2, make_key('h1E, 1, 0), 2'b00));
      for (int i = 0; i < 3 * SLICES - 4; i++)
        for (int pair = 0; pair < SLICES / 2; pair++)
          void'(bench.send(OP_SEARCH_POSTED + pair % 2, 14 + pair / 2, make_key('h1F, 0, 0), 2'b11));
      drain("claimed bound rest");
    end
  endtask

  function automatic bit hit_of(tb_request request, int seq);
    return request.arrived && request.result[RSP_STATUS_LSB +: 3] == 0 &&
           request.result[RSP_HANDLE_LSB-1:RSP_SEQ_LSB] == 15'(seq);
  endfunction

  function automatic logic [63:0] upper_key(int seq);
    return {16'hFFFF, 16'hFFFF, 16'hFFFF, 16'(seq)};
  endfunction

  // multi-slot lists, head walker and moves
  task automatic test_long_list();
    tb_request group[$];
    tb_request appends[$];
    tb_request late;
    int order_list[$];
    int two_slots[3];
    bench.cycle_limit = 40000;
    power_on();
    configure(0, 100, 8, 108, 8);
    configure(1, 116, 8, 124, 8);
    configure(2, 0, 2, 2, 1);
    configure(3, 8, 1, 9, 1);
    configure(4, 10, 2, 12, 1);
    configure(5, 14, 2, 16, 1);
    configure(6, 18, 2, 20, 1);
    configure(7, 22, 2, 24, 1);
    bench.engine_limit = 4;
    bench.allow_busy(3, 5);
    bench.allow_busy(7, 7);

    // three searches of a 40-entry list while four other tenants fill the buffer
    bench.append_run(0, OP_APPEND_POSTED, 'h01, 0, 40);
    drain("squashed searches setup");
    bench.engine_limit = 0;
    bench.allow_busy(0, 7);
    for (int i = 0; i < 3; i++)
      void'(bench.send(OP_SEARCH_POSTED, 0, make_key('h01, 0, 37 - 9 * i), 2'b00));
    for (int i = 0; i < 16; i++)
      void'(bench.send(OP_APPEND_UNEXPECTED, 1 + i % 4, make_key('h02, 0, i), 2'b00));
    drain("squashed searches");

    // The same with results held back, so the squashed searches take the
    // last places of the buffer. Errors of disabled tenants fill the places
    // below, and two of them wait in the result port.
    two_slots = '{36, 38, 39};
    for (int round = 0; round < 3; round++) begin
      bench.rsp_mode = READY_LOW;
      for (int i = 0; i < 27 - round; i++)
        void'(bench.send(OP_APPEND_POSTED, 8 + i % 8, make_key('h03, 0, i), 2'b00));
      wait_driver_idle();
      wait_cycles(20);
      void'(bench.send(OP_SEARCH_POSTED, 0, make_key('h01, 0, two_slots[round]), 2'b00));
      void'(bench.send(OP_SEARCH_POSTED, 0, make_key('h01, 0, 2 * round), 2'b00));
      void'(bench.send(OP_SEARCH_POSTED, 0, make_key('h01, 0, 2 * round + 1), 2'b00));
      wait_cycles(100);
      bench.rsp_mode = READY_HIGH;
      drain("squashed searches in the last places");
    end
    bench.allow_busy(0, 2, 0);
    bench.allow_busy(6, 6, 0);
    bench.engine_limit = 4;

    // eight out-of-order matches leave four slices with five positions
    bench.append_run(2, OP_APPEND_POSTED, 'h21, 0, 40);
    drain("spread setup");
    for (int i = 0; i < 8; i++) begin
      int seq = i < 4 ? 8 + i : i;
      void'(bench.send(OP_SEARCH_POSTED, 2, make_key('h21, 0, seq), 2'b00));
      drain("spread retire");
    end
    wait_cycles(200);
    bench.engine_limit = 0;
    group.delete();
    for (int seq = 0; seq < 40; seq++)
      if (!(seq >= 4 && seq < 12))
        group.push_back(bench.send(OP_SEARCH_POSTED, 2, make_key('h21, 0, seq), 2'b00));
    drain("spread burst");
    bench.check_burst(group, "32 left of 40 after out-of-order matches");
    bench.engine_limit = 4;

    // one receive held at the head of a one-row ring while its list turns over
    void'(bench.send(OP_APPEND_POSTED, 3, make_key('h31, 0, 999), 2'b00));
    for (int i = 0; i < 40; i++) begin
      void'(bench.send(OP_APPEND_POSTED, 3, make_key('h31, 0, i), 2'b00));
      drain("held head append");
      void'(bench.send(OP_SEARCH_POSTED, 3, make_key('h31, 0, i), 2'b00));
      drain("held head search");
      wait_cycles(16);
    end
    void'(bench.send(OP_SEARCH_POSTED, 3, make_key('h31, 0, 999), 2'b00));
    drain("held head");
    fw_check(tenant_address(3, SPILL));

    // the same back to back on a two-row ring
    void'(bench.send(OP_APPEND_POSTED, 4, make_key('h41, 0, 999), 2'b00));
    for (int i = 0; i < 60; i++) begin
      void'(bench.send(OP_APPEND_POSTED, 4, make_key('h41, 0, i), 2'b00));
      void'(bench.send(OP_SEARCH_POSTED, 4, make_key('h41, 0, i), 2'b00));
    end
    drain("held head back to back");
    void'(bench.send(OP_SEARCH_POSTED, 4, make_key('h41, 0, 999), 2'b00));
    drain("held head back to back");
    fw_check(tenant_address(4, SPILL));

    // a retire at the head between the two slots of a younger search
    bench.append_run(5, OP_APPEND_POSTED, 'h51, 0, 40);
    drain("skipped position setup");
    for (int s = 0; s < 8; s++) begin
      void'(bench.send(OP_SEARCH_POSTED, 5, make_key('h51, 0, s), 2'b00));
      void'(bench.send(OP_SEARCH_POSTED, 5, make_key('h51, 0, 32 + s), 2'b00));
      drain("skipped position");
    end

    // positions 1 to 3 of every slice matched
    bench.append_run(6, OP_APPEND_POSTED, 'h61, 0, 40);
    drain("short list setup");
    order_list.delete();
    for (int seq = 8; seq < 32; seq++)
      order_list.push_back(seq);
    order_list.shuffle();
    foreach (order_list[i]) begin
      void'(bench.send(OP_SEARCH_POSTED, 6, make_key('h61, 0, order_list[i]), 2'b00));
      drain("short list retire");
    end
    wait_cycles(300);
    bench.engine_limit = 0;
    group.delete();
    for (int seq = 0; seq < 40; seq++)
      if (seq < 8 || seq >= 32)
        group.push_back(bench.send(OP_SEARCH_POSTED, 6, make_key('h61, 0, seq), 2'b00));
    drain("short list burst");
    bench.check_burst(group, "16 left of 40 after positions 1 to 3 matched");
    bench.engine_limit = 4;

    // moves while other tenants use every slot
    bench.set_profile(0, 1, PROFILE_MIXED);
    bench.generator_on = 1;
    bench.append_run(7, OP_APPEND_POSTED, 'h71, 0, 40);
    order_list.shuffle();
    foreach (order_list[i])
      void'(bench.send(OP_SEARCH_POSTED, 7, make_key('h71, 0, order_list[i]), 2'b00));
    wait_offered(7, "moves under load");
    wait_cycles(300);
    for (int seq = 0; seq < 40; seq++)
      if (seq < 8 || seq >= 32)
        void'(bench.send(OP_SEARCH_POSTED, 7, make_key('h71, 0, seq), 2'b00));
    wait_offered(7, "moves under load");
    drain("moves under load");
    for (int t = 2; t < 8; t++)
      fw_check(tenant_address(t, STATUS));

    // Every context busy: a three-slot search in context 0 and eleven
    // two-slot misses of other lists behind it. Appends granted meanwhile
    // carry context 0, so a slice that takes them for search slots moves that
    // context's cursor, and the third slot misses position 8 of slice 0. A
    // search of tenant 7 accepted behind the appends must wait for the first
    // context to be released.
    power_on();
    for (int t = 0; t < 6; t++)
      configure(t, 8 * t, 4, 8 * t + 4, 4);
    configure(6, 48, 1, 49, 1);
    configure(7, 50, 1, 51, 1);
    bench.engine_limit = 0;
    for (int ring = 0; ring < 12; ring++)
      for (int seq = 0; seq < (ring == 0 ? 9 : 5) * SLICES; seq++)
        void'(bench.send(OP_APPEND_POSTED + ring % 2, ring / 2, make_key('hE0 + ring, 0, seq),
                         2'b00));
    void'(bench.send(OP_APPEND_POSTED, 7, make_key('hE7, 0, 0), 2'b00));
    drain("busy contexts setup");
    group.delete();
    appends.delete();
    for (int ring = 0; ring < 12; ring++)
      group.push_back(bench.send(OP_SEARCH_POSTED + ring % 2, ring / 2,
                                 make_key('hE0 + ring, 0, ring == 0 ? 8 * SLICES : 1000), 2'b00));
    for (int seq = 0; seq < 4; seq++)
      appends.push_back(bench.send(OP_APPEND_POSTED, 6, make_key('hE6, 0, seq), 2'b00));
    late = bench.send(OP_SEARCH_POSTED, 7, make_key('hE7, 0, 0), 2'b00, 1);
    drain("busy contexts");
    check_busy_contexts(group, appends, late);
  endtask

  // A context is held from its search's first grant to cycle 12 of the last
  // slot. A slot is granted one cycle less than the pipeline latency before
  // its result is presented, and the slots of one search are at least that
  // far apart, so every context held at a grant can be proved from the result
  // times alone.
  function automatic bit all_held(tb_request group[$], longint grant);
    foreach (group[s]) begin
      int slots = s == 0 ? 3 : 2;
      if (group[s].present_cycle - bench.slot_cycles() * slots > grant || group[s].present_cycle <= grant)
        return 0;
    end
    return 1;
  endfunction

  task automatic check_busy_contexts(tb_request group[$], tb_request appends[$],
                                     tb_request late);
    longint first_release = group[0].present_cycle;
    int held = 0;
    foreach (group[s])
      if (group[s].present_cycle < first_release)
        first_release = group[s].present_cycle;
    foreach (appends[a])
      if (all_held(group, appends[a].present_cycle - bench.slot_cycles()))
        held++;
    if (held == 0)
      bench.fail("busy contexts: no append was granted while every context was held, so the case tests nothing");
    if (!all_held(group, late.accept_cycle + 2))
      bench.fail("busy contexts: a context was free when the late search could first be granted, so the case tests nothing");
    if (late.present_cycle - bench.slot_cycles() <= first_release)
      bench.fail($sformatf("busy contexts: the late search was granted in cycle %0d, while every context was held until cycle %0d",
                           late.present_cycle - bench.slot_cycles(), first_release));
    if (!hit_of(late, 0))
      bench.fail($sformatf("busy contexts: the late search answered %s, not a hit of 0",
                           result_text(late.result)));
  endtask

  // two-position walk in slice 0 of tenant 1's posted ring
  task automatic wide_walk(int head, int first, int newest, string what);
    void'(bench.send(OP_SEARCH_POSTED, 1, make_key('hE0, 0, (head + 1) * SLICES), 2'b00));
    drain({what, ", behind the head"});
    for (int seq = first; seq <= newest * SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 1, make_key('hE0, 0, seq), 2'b00));
    drain({what, ", fill"});
    void'(bench.send(OP_SEARCH_POSTED, 1, make_key('hE0, 0, head * SLICES), 2'b00));
    drain({what, ", head"});
    // the first slot of the next search reads the span after the walker's pass
    wait_cycles(20);
    void'(bench.send(OP_SEARCH_POSTED, 1, make_key('hE0, 0, newest * SLICES), 2'b00));
    drain({what, ", newest entry"});
  endtask

  // a ring with one free position
  task automatic test_room();
    int enabled[$] = '{0, 7, 8, 9, 10, 11, 12, 13};
    tb_request retires[$];
    tb_request holders[$];
    tb_request behind;
    tb_request head;
    bench.cycle_limit = 30000;
    power_on();
    configure(7, 0, 1, 1, 1);
    configure(8, 2, 1, 3, 1);
    configure(9, 4, 1, 5, 1, 10);
    configure(10, 6, 1, 7, 1);
    bench.engine_limit = 0;
    bench.allow_busy(7, 10);

    for (int i = 0; i < 40; i++) begin
      void'(bench.send(OP_APPEND_POSTED, 7, make_key('h70, 0, i), 2'b00));
      void'(bench.send(OP_SEARCH_POSTED, 7, make_key('h70, 0, 5000 + i), 2'b00));
    end
    drain("room");
    fw_check(tenant_address(7, SPILL));
    fw_check(tenant_address(7, STATUS));

    void'(bench.send(OP_SEARCH_POSTED, 7, make_key('h70, 0, 5), 2'b00));
    void'(bench.send(OP_SEARCH_POSTED, 7, make_key('h70, 0, 13), 2'b00));
    drain("room hits");
    fw_write(tenant_address(7, SPILL_CLEAR), bench.spill_delivered[7]);
    fw_check(tenant_address(7, SPILL));

    // a match at the head of slice 0 makes room there, and only there
    void'(bench.send(OP_SEARCH_POSTED, 7, make_key('h70, 0, 0), 2'b00));
    drain("room head");
    wait_cycles(100);
    void'(bench.send(OP_APPEND_POSTED, 7, make_key('h70, 0, 100), 2'b00));
    void'(bench.send(OP_APPEND_POSTED, 7, make_key('h70, 0, 101), 2'b00));
    void'(bench.send(OP_SEARCH_POSTED, 7, make_key('h70, 0, 100), 2'b00));
    drain("room after head");
    fw_check(tenant_address(7, SPILL));

    // a full ring with a live head and a retired position behind it is moved
    for (int i = 0; i < 32; i++)
      void'(bench.send(OP_APPEND_POSTED, 10, make_key('hA0, 0, i == 0 ? 999 : i), 2'b00));
    drain("full ring setup");
    void'(bench.send(OP_SEARCH_POSTED, 10, make_key('hA0, 0, 8), 2'b00));
    drain("full ring retire");
    wait_cycles(100);
    void'(bench.send(OP_APPEND_POSTED, 10, make_key('hA0, 0, 32), 2'b00));
    drain("full ring append");
    void'(bench.send(OP_SEARCH_POSTED, 10, make_key('hA0, 0, 999), 2'b00));
    void'(bench.send(OP_SEARCH_POSTED, 10, make_key('hA0, 0, 16), 2'b00));
    void'(bench.send(OP_SEARCH_POSTED, 10, make_key('hA0, 0, 32), 2'b00));
    drain("full ring after the move");
    fw_check(tenant_address(10, SPILL));

    // Slice 0 of a two-row ring holds sequences 0 to 32 in steps of 8, so
    // every search of the list takes two slots. The match of 8 behind the
    // live head asks for a move, and the search of 0 is granted after that
    // match completes and before the top sees room_move. The move read must
    // wait for that search's context, or the move write copies the matched
    // head entry to the tail and a later search finds it again. Three misses
    // of other lists, granted just before, hold contexts 0 to 2, so the
    // search of 0 runs in context 3.
    configure(11, 20, 2, 22, 2);
    configure(12, 24, 2, 26, 2);
    configure(13, 28, 2, 30, 2);
    for (int seq = 0; seq < 5 * SLICES; seq++) begin
      void'(bench.send(OP_APPEND_POSTED, 11, make_key('hB1, 0, seq), 2'b00));
      void'(bench.send(OP_APPEND_UNEXPECTED, 11, make_key('hB2, 0, seq), 2'b00));
      void'(bench.send(OP_APPEND_POSTED, 12, make_key('hB3, 0, seq), 2'b00));
    end
    for (int seq = 0; seq <= 4 * SLICES; seq++)
      void'(bench.send(OP_APPEND_UNEXPECTED, 13, make_key('hB4, 0, seq == 0 ? 999 : seq), 2'b00));
    drain("head search setup");
    behind = bench.send(OP_SEARCH_UNEXPECTED, 13, make_key('hB4, 0, SLICES), 2'b00);
    holders.push_back(bench.send(OP_SEARCH_POSTED, 11, make_key('hB1, 0, 999), 2'b00,
                                 HEAD_SEARCH_GAP - 3));
    holders.push_back(bench.send(OP_SEARCH_UNEXPECTED, 11, make_key('hB2, 0, 999), 2'b00));
    holders.push_back(bench.send(OP_SEARCH_POSTED, 12, make_key('hB3, 0, 999), 2'b00));
    head = bench.send(OP_SEARCH_UNEXPECTED, 13, make_key('hB4, 0, 999), 2'b00);
    drain("head search");
    if (behind.present_cycle - behind.accept_cycle - 1 != bench.base_latency + bench.slot_cycles() ||
        head.present_cycle - head.accept_cycle - 1 != bench.base_latency + bench.slot_cycles())
      bench.fail($sformatf("head search: latencies %0d and %0d, so the searches were not granted on time and the case tests nothing",
                           behind.present_cycle - behind.accept_cycle - 1,
                           head.present_cycle - head.accept_cycle - 1));
    holders.push_back(head);
    bench.check_granted_in_row(holders, "head search and the misses before it",
                               bench.base_latency + bench.slot_cycles());
    wait_cycles(100);
    void'(bench.send(OP_SEARCH_UNEXPECTED, 13, make_key('hB4, 0, 999), 2'b00));
    void'(bench.send(OP_SEARCH_UNEXPECTED, 13, make_key('hB4, 0, 2 * SLICES), 2'b00));
    drain("head search, after the move");

    // the unexpected list, and a quota of ten
    for (int i = 0; i < 40; i++) begin
      void'(bench.send(OP_APPEND_UNEXPECTED, 8, make_key('h80, i, i), 2'b00));
      void'(bench.send(OP_SEARCH_UNEXPECTED, 8, make_key('h80, 99, 7000 + i), 2'b01));
    end
    for (int i = 0; i < 12; i++)
      void'(bench.send(OP_APPEND_POSTED, 9, make_key('h90, 0, i), 2'b00));
    drain("room unexpected and quota");
    for (int t = 7; t < 10; t++) begin
      fw_check(tenant_address(t, SPILL));
      fw_check(tenant_address(t, STATUS));
    end
    fw_check(REG_IRQ_STATUS);

    // The head walker crosses a row. Each slice of a three-row ring holds
    // positions 2 to 10, and 3 to 5 are matched behind the live head at 2.
    // Matching 2 lets the walker pass 2 and 3, then go on into the next row up
    // to 6, so seven more appends a slice must fit exactly.
    configure(0, 8, 3, 11, 3);
    bench.allow_busy(0, 0);
    walk_lists(OP_APPEND_POSTED, 0, 16);
    walk_lists(OP_SEARCH_POSTED, 0, 16);
    walk_lists(OP_APPEND_POSTED, 16, 88);
    walk_lists(OP_SEARCH_POSTED, 24, 48);
    walk_lists(OP_SEARCH_POSTED, 16, 24);
    wait_cycles(50);
    walk_lists(OP_APPEND_POSTED, 88, 144);
    fw_check(tenant_address(0, STATUS));
    fw_check(tenant_address(0, SPILL));

    // Position 7 and then the head at 6 are matched in the full rings. The
    // match of 7 asks for a move, which carries the head entry to the tail, so
    // the search of 6 can retire it at the newest end of the span, and then
    // only one append a slice fits. The ring is then full with a retired
    // position, and ten moves a ring carry that position to the head before
    // the walker frees it. The second append a slice waits for those moves,
    // because an append that comes earlier spills, and the third must spill.
    walk_lists(OP_SEARCH_POSTED, 56, 64);
    walk_lists(OP_SEARCH_POSTED, 48, 56);
    walk_lists(OP_APPEND_POSTED, 144, 152);
    wait_cycles(TURNOVER_CYCLES);
    walk_lists(OP_APPEND_POSTED, 152, 168);
    fw_check(tenant_address(0, STATUS));
    fw_check(tenant_address(0, SPILL));
    fw_write(tenant_address(0, SPILL_CLEAR), bench.spill_delivered[0]);
    fw_check(tenant_address(0, SPILL));

    // Every ring of every slice is filled, and one append more must spill.
    // The posted lists go first, so spill state does not hide a full ring of
    // the unexpected list.
    foreach (enabled[i])
      bench.fw_post_write(tenant_address(enabled[i], CONTROL), 0);
    for (int t = 0; t < TENANTS; t++)
      bench.post_configure(t, 95 - 2 * t, 1, 94 - 2 * t, 1);
    fw_sync();
    bench.allow_busy(0, 15);
    for (int seq = 0; seq < 4 * SLICES; seq++)
      for (int t = 0; t < TENANTS; t++)
        for (int list = 0; list < 2; list++)
          void'(bench.send(list ? OP_APPEND_UNEXPECTED : OP_APPEND_POSTED, t,
                           make_key('hC0, list, seq), 2'b00));
    drain("every ring full");
    for (int t = 0; t < TENANTS; t++)
      void'(bench.send(OP_APPEND_POSTED, t, make_key('hC0, 0, 4 * SLICES), 2'b00));
    drain("posted ring full");
    for (int t = 0; t < TENANTS; t++)
      bench.fw_post_write(tenant_address(t, SPILL_CLEAR), bench.model.tenants[t].spill_count);
    fw_sync();
    for (int t = 0; t < TENANTS; t++)
      void'(bench.send(OP_APPEND_UNEXPECTED, t, make_key('hC0, 1, 4 * SLICES), 2'b00));
    drain("unexpected ring full");
    for (int t = 0; t < TENANTS; t += 5)
      fw_check(tenant_address(t, STATUS));

    // Matching every entry in order lets the walker pass the whole row and
    // wrap each head to its ring's base, where one more entry a slice must be
    // found. Ring r sits at row 95 - r here and at row 160 + r in the second
    // round, so every bit of every base is 1 in one round. In the second round
    // each retire in rings 0 to 15 also has a live entry 16 rows up, which
    // differs from it only in the top four bits of the valid index.
    for (int t = 0; t < TENANTS; t++)
      bench.fw_post_write(tenant_address(t, SPILL_CLEAR), bench.model.tenants[t].spill_count);
    fw_sync();
    every_ring(OP_SEARCH_POSTED, 'hC0, 0, 4 * SLICES);
    every_ring(OP_APPEND_POSTED, 'hC1, 0, SLICES);
    every_ring(OP_SEARCH_POSTED, 'hC1, 0, SLICES);

    for (int t = 0; t < TENANTS; t++) begin
      bench.fw_post_write(tenant_address(t, CONTROL), 0);
      bench.fw_post_write(tenant_address(t, RING_POSTED), ring_value(160 + 2 * t, 1));
      bench.fw_post_write(tenant_address(t, RING_UNEXPECTED), ring_value(161 + 2 * t, 1));
      bench.fw_post_write(tenant_address(t, CONTROL), 1);
    end
    fw_sync();
    every_ring(OP_APPEND_POSTED, 'hC2, 0, 4 * SLICES);
    every_ring(OP_SEARCH_POSTED, 'hC2, 0, 4 * SLICES);
    every_ring(OP_APPEND_POSTED, 'hC3, 0, SLICES);
    every_ring(OP_SEARCH_POSTED, 'hC3, 0, SLICES);

    // Retires in slice 0 on consecutive cycles at the heads of rings 28 and
    // 30, the next position of ring 28 and the head of the full ring 29. The
    // walker then serves ring 28 first, so ring 29 must keep its mark until
    // its turn, and its room then takes one more append in slice 0. The
    // latency of the four searches shows whether they were granted in a row.
    for (int t = 14; t < 16; t++) begin
      bench.fw_post_write(tenant_address(t, CONTROL), 0);
      bench.fw_post_write(tenant_address(t, CONTROL), 1);
    end
    fw_sync();
    for (int seq = 0; seq < 4 * SLICES; seq++)
      void'(bench.send(OP_APPEND_UNEXPECTED, 14, make_key('hD0, 1, seq), 2'b00));
    for (int seq = 0; seq < 2 * SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 14, make_key('hD0, 0, seq), 2'b00));
    for (int seq = 0; seq < SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 15, make_key('hD1, 0, seq), 2'b00));
    drain("walker marks setup");
    retires.push_back(bench.send(OP_SEARCH_POSTED, 14, make_key('hD0, 0, 0), 2'b00));
    retires.push_back(bench.send(OP_SEARCH_POSTED, 15, make_key('hD1, 0, 0), 2'b00));
    retires.push_back(bench.send(OP_SEARCH_POSTED, 14, make_key('hD0, 0, SLICES), 2'b00));
    retires.push_back(bench.send(OP_SEARCH_UNEXPECTED, 14, make_key('hD0, 1, 0), 2'b00));
    drain("walker marks");
    bench.check_granted_in_row(retires, "walker marks");
    wait_cycles(50);
    void'(bench.send(OP_APPEND_UNEXPECTED, 14, make_key('hD0, 1, 4 * SLICES), 2'b00));
    drain("walker marks, room");
    fw_check(tenant_address(14, SPILL));

    // The same in slice 3, where the full ring 20 loses the pick to ring 18
    // after the pointer passed ring 22. The heads of ring 20 in slices 0 to 2
    // are matched first, so the four appends after the retires must all fit.
    for (int t = 9; t < 12; t++) begin
      bench.fw_post_write(tenant_address(t, CONTROL), 0);
      bench.fw_post_write(tenant_address(t, CONTROL), 1);
    end
    fw_sync();
    for (int seq = 0; seq < 4 * SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 10, make_key('hD2, 0, seq), 2'b00));
    for (int seq = 0; seq < 2 * SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 9, make_key('hD3, 0, seq), 2'b00));
    for (int seq = 0; seq < SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 11, make_key('hD4, 0, seq), 2'b00));
    for (int seq = 0; seq < 3; seq++)
      void'(bench.send(OP_SEARCH_POSTED, 10, make_key('hD2, 0, seq), 2'b00));
    drain("walker marks in slice 3, setup");
    retires.delete();
    retires.push_back(bench.send(OP_SEARCH_POSTED, 9, make_key('hD3, 0, 3), 2'b00));
    retires.push_back(bench.send(OP_SEARCH_POSTED, 11, make_key('hD4, 0, 3), 2'b00));
    retires.push_back(bench.send(OP_SEARCH_POSTED, 9, make_key('hD3, 0, SLICES + 3), 2'b00));
    retires.push_back(bench.send(OP_SEARCH_POSTED, 10, make_key('hD2, 0, 3), 2'b00));
    drain("walker marks in slice 3");
    bench.check_granted_in_row(retires, "walker marks in slice 3");
    wait_cycles(50);
    for (int seq = 4 * SLICES; seq < 4 * SLICES + 4; seq++)
      void'(bench.send(OP_APPEND_POSTED, 10, make_key('hD2, 0, seq), 2'b00));
    drain("walker marks in slice 3, room");
    fw_check(tenant_address(10, SPILL));

    // The walker passes two positions at once on a wide span. Slice 0 of a
    // 130-row ring holds positions 0 to 256, and position 1 was matched behind
    // the live head while the span was nine, so no move is due. Matching the
    // head then lets the walker pass 0 and 1 together, which leaves a span of
    // 255 with every low bit set, and the newest entry at position 256 must
    // still be read.
    fw_write(tenant_address(1, CONTROL), 0);
    fw_write(tenant_address(1, RING_POSTED), ring_value(0, 130));
    fw_write(tenant_address(1, CONTROL), 1);
    for (int seq = 0; seq < 9 * SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 1, make_key('hE0, 0, seq), 2'b00));
    drain("wide walk setup");
    wide_walk(0, 9 * SLICES, 256, "wide walk");

    // The same two-position pass on spans of 258 and 514, which leave 256 and
    // 512 and so set bits 8 and 9 of the new span alone. The span of 514 behind
    // a head at 4 needs the 130 rows. Each newest entry found is retired at the
    // tail end, and the ring keeps fewer than four retired positions, so no move
    // is asked for.
    wide_walk(2, 256 * SLICES + 1, 259, "wide walk to 256");
    wide_walk(4, 259 * SLICES + 1, 517, "wide walk to 512");
  endtask

  // one request a list of every tenant for each sequence in [first, last)
  task automatic every_ring(int opcode, int context_id, int first, int last);
    for (int seq = first; seq < last; seq++)
      for (int t = 0; t < TENANTS; t++)
        for (int list = 0; list < 2; list++)
          void'(bench.send(opcode + list, t, make_key(context_id, list, seq), 2'b00));
    drain($sformatf("every ring, op %0d from %0d", opcode, first));
  endtask

  // one request a list of tenant 0 for each sequence in [first, last)
  task automatic walk_lists(int opcode, int first, int last);
    for (int seq = first; seq < last; seq++)
      for (int list = 0; list < 2; list++)
        void'(bench.send(opcode + list, 0, make_key('hB0, list, seq), 2'b00));
    drain($sformatf("walker, op %0d from %0d", opcode, first));
  endtask

  // results held back for 1,000 cycles
  task automatic test_results_stall();
    bit ready_fell = 0;
    bench.cycle_limit = 30000;
    power_on();
    configure(0, 0, 8, 8, 2);
    for (int t = 1; t < 5; t++)
      configure(t, 16 * t, 8, 16 * t + 8, 8);
    configure(5, 96, 4, 100, 4, 0);
    configure(8, 104, 4, 0, 0);
    configure(10, 112, 2, 114, 2, 0);
    bench.engine_limit = 0;
    bench.allow_busy(0, 15);

    bench.append_run(0, OP_APPEND_POSTED, 'h40, 0, 40);
    drain("stall setup");

    // the spilling tenant stops on the spill port and piles up requests
    bench.rsp_mode = READY_LOW;
    bench.spill_mode = READY_LOW;
    for (int i = 0; i < 80; i++)
      void'(bench.send(OP_APPEND_POSTED, 10, make_key('hA0, 0, i), 2'b00, 2));
    wait_cycles(150);

    bench.profile[0] = PROFILE_LONG;
    bench.set_profile(1, 5, PROFILE_MIXED);
    bench.profile[8] = PROFILE_ERRORS;
    bench.profile[9] = PROFILE_ERRORS;
    bench.generator_on = 1;
    for (int i = 0; i < 1000; i++) begin
      @(negedge clk);
      if (!req_ready)
        ready_fell = 1;
    end
    if (!ready_fell)
      bench.fail("req_ready never fell while rsp_ready was held low for 1000 cycles");

    bench.rsp_mode = READY_RANDOM;
    bench.rsp_percent = 50;
    wait_cycles(300);
    bench.spill_mode = READY_HIGH;
    wait_cycles(700);
    bench.rsp_mode = READY_HIGH;
    drain("results stall");

    $display("results_stall: %0d results, busy answers %0d for tenant 10", bench.results_total,
             bench.busy_count[10]);
    if (bench.busy_count[10] == 0)
      bench.fail("tenant 10 sent 80 spilling appends to a stopped spill port and got no busy");
    for (int t = 0; t < 11; t++)
      fw_check(tenant_address(t, STATUS));
  endtask

  // spill port held for one tenant, counted clears
  task automatic test_spill();
    real rate;
    int waited;
    int waiting;
    int delivered;
    bench.cycle_limit = 30000;
    power_on();
    for (int t = 0; t < 4; t++)
      configure(t, 16 * t, 8, 16 * t + 8, 8);
    configure(6, 200, 4, 204, 4, 4);
    bench.engine_limit = 4;
    bench.set_profile(0, 3, PROFILE_MIXED);
    bench.window_for(0, 3);
    bench.allow_busy(6, 6);
    fw_write(REG_IRQ_ENABLE, 32'h1_0040);

    // four on chip, then spills that stay in the streamer
    bench.spill_mode = READY_LOW;
    bench.generator_on = 1;
    for (int i = 0; i < 4; i++)
      void'(bench.send(OP_APPEND_POSTED, 6, make_key('h60, 0, i), 2'b00));
    for (int i = 0; i < 6; i++)
      void'(bench.send(OP_APPEND_POSTED, 6, make_key('h60, 0, 100 + i), 2'b00, 2));
    void'(bench.send(OP_SEARCH_POSTED, 6, make_key('h60, 0, 1), 2'b00));
    void'(bench.send(OP_SEARCH_POSTED, 6, make_key('h60, 0, 100), 2'b00));
    waited = 0;
    while (bench.model.tenants[6].spill_count == 0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (bench.model.tenants[6].spill_count == 0)
      bench.fail("no spilled result for tenant 6 within 1000 cycles of its appends");

    // a clear for what firmware has drained so far is refused and holds tenant 6
    fw_write(tenant_address(6, SPILL_CLEAR), bench.spill_delivered[6], 1);
    fw_check(tenant_address(6, SPILL), SPILL_STATE);
    fw_check(tenant_address(6, STATUS), CLEAR_REFUSED);
    wait_cycles(4);
    if (apb_irq !== 1'b1)
      bench.fail("apb_irq low with tenant 6 in spill state and its interrupt enabled");

    // the other tenants keep their rate while tenant 6 waits
    for (int i = 0; i < 8; i++)
      void'(bench.send(OP_APPEND_POSTED, 6, make_key('h60, 0, 200 + i), 2'b00, 10));
    wait_cycles(300);
    measure_window(1000, rate);
    $display("spill: tenants 0 to 3 at %.1f results per 1000 cycles with tenant 6 stopped", rate);
    if (rate < 900.0)
      bench.fail($sformatf("tenants 0 to 3 fell to %.1f results per 1000 cycles while tenant 6 waited", rate));

    // Tenant 6 stays held with the stream running again, so its spill count
    // stays at what firmware reads.
    bench.generator_on = 0;
    bench.spill_mode = READY_HIGH;
    wait_cycles(400);
    delivered = bench.spill_delivered[6];
    fw_check(tenant_address(6, SPILL));
    wait_cycles(200);
    if (bench.spill_delivered[6] != delivered)
      bench.fail($sformatf("tenant 6 spilled %0d more words while held by a refused clear",
                           bench.spill_delivered[6] - delivered));

    // A stale count is refused and keeps the hold, and the drained count is
    // applied. Results are held back across the applied clear, because the
    // reference takes the clear when the write completes.
    fw_write(tenant_address(6, SPILL_CLEAR), delivered - 1, 1);
    fw_check(tenant_address(6, SPILL));
    fw_write(tenant_address(6, QUOTA), 64, 1);
    bench.rsp_mode = READY_LOW;
    fw_write(tenant_address(6, SPILL_CLEAR), delivered, 1);
    bench.rsp_mode = READY_HIGH;
    drain("spill release");
    fw_check(tenant_address(6, SPILL));
    fw_check(tenant_address(6, STATUS));
    fw_write(tenant_address(6, STATUS), CLEAR_REFUSED);
    fw_check(tenant_address(6, STATUS));
    fw_check(REG_IRQ_STATUS);
    fw_write(REG_IRQ_STATUS, 32'h1_0040);
    fw_check(REG_IRQ_STATUS);
    wait_cycles(30);
    if (apb_irq !== 1'b0)
      bench.fail("apb_irq still high after IRQ_STATUS was cleared");

    // after the clear appends go on chip again, behind the old entries
    bench.generator_on = 1;
    for (int i = 0; i < 6; i++)
      void'(bench.send(OP_APPEND_POSTED, 6, make_key('h60, 0, 100 + i), 2'b00));
    for (int i = 0; i < 10; i++)
      void'(bench.send(OP_SEARCH_POSTED, 6, make_key('h60, 0, i < 4 ? i : 100 + i - 4), 2'b00));
    wait_offered(6, "after clear");
    drain("after clear");
    fw_check(tenant_address(6, SPILL));
    fw_check(tenant_address(6, STATUS));

    // Every tenant but 15 spills into a held spill port. Tenant 0 fills the
    // spill streamer, tenants 0 to 3 then hold four appends each, which puts
    // 12 behind their first ones, and every later tenant holds one. That
    // leaves tenant 15 the last of the 28 places, and it must still be
    // accepted and answered within the latency bound. With one place free
    // req_ready is high every other cycle, so the offer may wait one cycle.
    bench.generator_on = 0;
    for (int t = 0; t < 15; t++)
      if (t < 4 || t == 6)
        fw_write(tenant_address(t, QUOTA), 0);
      else
        configure(t, 72 + 8 * t, 4, 76 + 8 * t, 4, 0);
    configure(15, 192, 4, 196, 4);
    bench.engine_limit = 0;
    bench.allow_busy(0, 14);
    bench.spill_mode = READY_LOW;
    for (int t = 0; t < 15; t++)
      for (int i = 0; i < (t == 0 ? 10 : 6); i++) begin
        tb_request request = bench.send(OP_APPEND_POSTED, t, make_key('h61, t, i), 2'b00);
        request.resend_on_busy = 0;
      end
    while (bench.offer_queue.size() != 0)
      @(negedge clk);
    wait_cycles(100);
    waiting = 0;
    for (int t = 0; t < 15; t++)
      waiting += bench.outstanding[t];
    $display("spill: %0d appends waiting for the held spill port", waiting);
    if (waiting != BUFFER_PLACES + SEARCH_CONTEXTS - 1)
      bench.fail($sformatf("%0d appends waiting, expected %0d", waiting,
                           BUFFER_PLACES + SEARCH_CONTEXTS - 1));
    begin
      longint offered = bench.cycle;
      tb_request late = bench.send(OP_APPEND_POSTED, 15, make_key('h61, 15, 0), 2'b00);
      wait_results(late, 100);
      if (late.arrived) begin
        int latency = int'(late.present_cycle - late.accept_cycle) - 1;
        $display("spill: tenant 15 accepted %0d cycles after its offer, answered in %0d",
                 late.accept_cycle - offered, latency);
        if (late.accept_cycle - offered > 3 || latency > 12)
          bench.fail($sformatf("tenant 15 accepted %0d cycles after its offer and answered in %0d beside the held tenants",
                               late.accept_cycle - offered, latency));
      end
    end
    bench.spill_mode = READY_HIGH;
    drain("full buffer");

    spill_stall_other_tenant();
    spill_clear_under_appends(16);
    spill_clear_under_appends(5);
    spill_read_race();
  endtask

  // A core reset between cases, so that each starts from reset values.
  task automatic restart_core(string what);
    pulse_core_reset(CORE_RESET_NS);
    wait_ready(what);
    wait_core_on_apb();
  endtask

  // Four tenants at QUOTA 0 fill the held spill streamer and then have four
  // appends waiting each. An append of tenant 10, which does not spill, must
  // still be accepted and answered at the pipeline latency.
  localparam int STALL_TENANTS = 4;
  localparam int STALL_GAP = 5;
  localparam int STALL_SETTLE = 100;
  localparam int STALL_PATIENCE = 400;

  function automatic int stall_waiting();
    int waiting = 0;
    for (int t = 0; t < STALL_TENANTS; t++)
      waiting += bench.outstanding[t];
    return waiting;
  endfunction

  task automatic spill_stall_other_tenant();
    string what = "appends of tenant 10 behind four spilling tenants";
    tb_request late;
    longint offered_cycle;
    int waited = 0;

    restart_core(what);
    for (int t = 0; t < STALL_TENANTS; t++)
      bench.post_configure(t, 8 * t, 4, 8 * t + 4, 4, 0);
    bench.post_configure(10, 100, 4, 104, 4);
    fw_sync();
    bench.engine_limit = WAITING_PER_TENANT;
    bench.allow_busy(0, STALL_TENANTS - 1);
    bench.spill_mode = READY_LOW;

    // tenants in turn, one append every five cycles
    for (int step = 0; step < 10 * STALL_TENANTS; step++) begin
      int t = step % STALL_TENANTS;
      if (stall_waiting() == STALL_TENANTS * WAITING_PER_TENANT)
        break;
      if (bench.outstanding[t] < WAITING_PER_TENANT && bench.offered == null &&
          bench.offer_queue.size() == 0)
        void'(bench.send(OP_APPEND_POSTED, t, make_key('h43, t, step), 2'b00));
      wait_cycles(STALL_GAP);
    end
    wait_cycles(STALL_SETTLE);
    $display("%s: %0d appends of tenants 0 to 3 wait for the held spill port, req_ready %b", what,
             stall_waiting(), req_ready);
    if (stall_waiting() != STALL_TENANTS * WAITING_PER_TENANT)
      bench.fail($sformatf("%s: only %0d appends of tenants 0 to 3 wait, so the case tests nothing",
                           what, stall_waiting()));

    late = bench.send(OP_APPEND_POSTED, 10, make_key('h43, 10, 0), 2'b00);
    offered_cycle = bench.cycle;
    while (!late.arrived && waited < STALL_PATIENCE) begin
      @(negedge clk);
      waited++;
    end
    if (!late.arrived)
      bench.fail($sformatf("%s: no result %0d cycles after the offer (%s), req_ready %b", what,
                           STALL_PATIENCE, late.accept_cycle < 0 ? "not accepted" : "accepted",
                           req_ready));
    else if (late.accept_cycle - offered_cycle > LATENCY_BOUND ||
             late.present_cycle - late.accept_cycle - 1 > LATENCY_BOUND)
      bench.fail($sformatf("%s: accepted %0d cycles after the offer and answered %0d cycles later",
                           what, late.accept_cycle - offered_cycle,
                           late.present_cycle - late.accept_cycle - 1));

    bench.spill_mode = READY_HIGH;
    drain(what);
    bench.allow_busy(0, STALL_TENANTS - 1, 0);
  endtask

  // A tenant in spill state under a steady append rate, and firmware that
  // clears with the words received so far, then after a refusal reads SPILL,
  // waits for that many words and clears with that count. The second clear
  // must end spill state. The case checks the tenant's results and spill
  // words itself, because the reference cannot tell which grant a clear
  // lands between.
  localparam int CLEAR_TENANT = 0;
  localparam int CLEAR_LIMIT = 2;
  localparam int CLEAR_LEAD = 60;
  localparam int CLEAR_TAIL = 100;

  bit feeding = 0;

  task automatic feed_appends(int tenant, int context_id, int gap);
    int count = 0;
    while (feeding) begin
      if (bench.offer_queue.size() == 0) begin
        void'(bench.send(count % 2 ? OP_APPEND_UNEXPECTED : OP_APPEND_POSTED, tenant,
                         make_key(context_id, 0, count), 2'b00, gap));
        count++;
      end
      @(negedge clk);
    end
  endtask

  task automatic spill_clear_under_appends(int gap);
    string what = $sformatf("spill clear with an append every %0d cycles", gap);
    logic [11:0] spill = tenant_address(CLEAR_TENANT, SPILL);
    logic [11:0] clear = tenant_address(CLEAR_TENANT, SPILL_CLEAR);
    tb_request first;
    tb_request entries[$];
    tb_apb_op op;
    logic [ENTRY_W-1:0] words[$];
    int clears = 0;
    int written;
    bit ended = 0;
    int spilled = 0;
    int appended[2] = '{0, 0};
    int waited;

    restart_core(what);
    configure(CLEAR_TENANT, 0, 4, 4, 4, 0);
    bench.spill_delivered[CLEAR_TENANT] = 0;
    bench.engine_limit = 0;
    bench.allow_busy(CLEAR_TENANT, CLEAR_TENANT);
    bench.case_checked[CLEAR_TENANT] = 1;
    bench.watched.delete();
    bench.watch_tenant = CLEAR_TENANT;

    // spill state from one append at QUOTA 0
    first = bench.send(OP_APPEND_POSTED, CLEAR_TENANT, make_key('h44, 1, gap), 2'b00);
    wait_results(first);
    fw_write(tenant_address(CLEAR_TENANT, QUOTA), QUOTA_RESET);

    // firmware at 100 MHz, where a write takes about 20 clk cycles to cross
    apb_specified = 1;
    feeding = 1;
    fork
      feed_appends(CLEAR_TENANT, 'h44, gap);
    join_none
    wait_cycles(CLEAR_LEAD);

    written = bench.spill_delivered[CLEAR_TENANT];
    while (clears < CLEAR_LIMIT) begin
      op = bench.apb_post(1, clear, written);
      apb_wait(op);
      clears++;
      op = bench.apb_post(0, spill, 0);
      apb_wait(op);
      $display("%s: clear %0d with count %0d, SPILL then reads %h", what, clears, written,
               op.read_data);
      if (op.slverr)
        bench.fail($sformatf("%s: SPILL read with apb_pslverr", what));
      if (!op.read_data[31]) begin
        ended = 1;
        break;
      end
      if (clears == CLEAR_LIMIT)
        break;
      written = int'(op.read_data[SEQ_W-1:0]);
      waited = 0;
      while (bench.spill_delivered[CLEAR_TENANT] < written && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
    end
    apb_specified = 0;
    if (ended)
      wait_cycles(CLEAR_TAIL);
    else
      bench.fail($sformatf("%s: SPILL still shows spill state after %0d clears, each refused",
                           what, clears));
    feeding = 0;
    while (bench.offer_queue.size() != 0 || bench.offered != null)
      @(negedge clk);
    wait_tenant(CLEAR_TENANT, what);
    bench.watch_tenant = -1;

    // every spilled append ahead of every on-chip one, and its word on the port
    words = bench.spill_seen[CLEAR_TENANT];
    bench.spill_seen[CLEAR_TENANT].delete();
    foreach (bench.watched[i]) begin
      tb_request request = bench.watched[i];
      int status = int'(request.result[RSP_STATUS_LSB +: 3]);
      int list = request.opcode & 1;
      logic [ENTRY_W-1:0] expected;
      if (status == ST_BUSY)
        continue;
      if (status == ST_SPILLED) begin
        expected = entry_word(request.key, 2'b00, list, CLEAR_TENANT, spilled, request.handle);
        if (entries.size() != 0)
          bench.fail($sformatf("%s: %s spilled after %0d appends went on chip", what,
                               request.text(), entries.size()));
        else if (int'(request.result[RSP_SEQ_LSB +: RESULT_SEQ_W]) != (spilled & 'h7FFF))
          bench.fail($sformatf("%s: spilled result %s, expected spill count %0d", what,
                               result_text(request.result), spilled));
        else if (spilled < words.size() && words[spilled] !== expected)
          bench.fail($sformatf("%s: spill word %0d is %h, expected %h", what, spilled,
                               words[spilled], expected));
        spilled++;
      end else if (status == ST_APPENDED) begin
        if (int'(request.result[RSP_SEQ_LSB +: RESULT_SEQ_W]) != appended[list])
          bench.fail($sformatf("%s: appended result %s, expected sequence %0d", what,
                               result_text(request.result), appended[list]));
        appended[list]++;
        entries.push_back(request);
      end else begin
        bench.fail($sformatf("%s: append %s answered %s", what, request.text(),
                             result_text(request.result)));
      end
    end
    $display("%s: %0d clears, %0d appends spilled, %0d spill words, %0d on chip", what, clears,
             spilled, words.size(), entries.size());
    if (words.size() != spilled)
      bench.fail($sformatf("%s: %0d spill words for %0d spilled appends", what, words.size(),
                           spilled));
    if (ended && written != spilled)
      bench.fail($sformatf("%s: the accepted clear had count %0d with %0d appends spilled", what,
                           written, spilled));
    if (ended && entries.size() == 0)
      bench.fail($sformatf("%s: no append went on chip after the clear", what));

    // every entry on chip found in append order, checked by the reference
    bench.case_checked[CLEAR_TENANT] = 0;
    bench.engine_limit = WAITING_PER_TENANT;
    foreach (entries[i])
      void'(bench.model.submit(entries[i]));
    foreach (entries[i])
      void'(bench.send(entries[i].opcode - 2, CLEAR_TENANT, entries[i].key, 2'b00));
    drain(what);
    bench.allow_busy(CLEAR_TENANT, CLEAR_TENANT, 0);
    bench.engine_limit = 4;
  endtask

  // SPILL read while one append of a QUOTA 0 tenant enters spill state. The
  // append is offered 0 to 31 cycles into the read, twice over. The offsets
  // count from two clk edges before the first one after the access edge,
  // where the slave launches the request. Counted from the setup edge they
  // would meet the core's read one cycle apart from one read to the next,
  // as the phase of the two clocks moves, and a sweep could miss it.
  localparam int RACE_OFFSETS = 32;

  task automatic spill_read_race();
    string what = "SPILL read racing a spill";
    logic [11:0] spill = tenant_address(0, SPILL);
    int torn = 0;

    restart_core(what);
    configure(0, 0, 4, 4, 4, 0);
    bench.engine_limit = 4;
    for (int k = 0; k < 2 * RACE_OFFSETS; k++) begin
      int offset = k % RACE_OFFSETS;
      int count = bench.model.tenants[0].spill_count;
      tb_apb_op read;
      tb_request append;
      real launch;
      real origin;

      // setup at the next apb_clk edge, access one cycle later
      @(negedge apb_clk);
      read = bench.apb_post(0, spill, 0);
      launch = $realtime + 3.0 * apb_half_ns;
      origin = period_ns * ($ceil((launch - period_ns / 2.0) / period_ns) - 1.5);
      while ($realtime < origin + (offset - 0.5) * period_ns - 0.1)
        @(negedge clk);
      append = bench.send(OP_APPEND_POSTED, 0, make_key('h46, 0, k), 2'b00);
      apb_wait(read);
      wait_results(append, 400);
      if (read.slverr || (read.read_data != count && read.read_data != (SPILL_STATE | (count + 1)))) begin
        torn++;
        bench.fail($sformatf("%s: append offered at offset %0d, SPILL reads %h, expected %h or %h",
                             what, offset, read.read_data, count, SPILL_STATE | (count + 1)));
      end
      fw_write(tenant_address(0, SPILL_CLEAR), count + 1);
    end
    $display("%s: %0d of %0d reads torn", what, torn, 2 * RACE_OFFSETS);
    fw_check(tenant_address(0, SPILL));
    fw_check(tenant_address(0, STATUS));
  endtask

  // busy answers, quantum refusal and a full buffer
  task automatic test_busy();
    real rate;
    int refused;
    int sent;
    tb_request resend;
    int ready_edges;
    logic ready_before;
    bench.cycle_limit = 30000;
    power_on();
    for (int t = 0; t < 8; t++)
      configure(t, 16 * t, 8, 16 * t + 8, 8);
    configure(9, 200, 2, 204, 2);
    bench.engine_limit = 4;
    bench.set_profile(0, 3, PROFILE_MIXED);
    bench.window_for(0, 3);
    bench.allow_busy(0, 3);
    bench.allow_busy(9, 9);

    // two-slot searches hold their list, so later ones wait
    bench.append_run(9, OP_APPEND_POSTED, 'h90, 0, 48);
    drain("busy setup");
    bench.engine_limit = 0;
    for (sent = 0; sent < 32 && bench.busy_seen[9] == 0; sent++) begin
      int waited = 0;
      tb_request request = bench.send(OP_SEARCH_POSTED, 9, make_key('h90, 0, (sent * 7) % 48),
                                      2'b00);
      request.resend_on_busy = 0;
      while (request.accept_cycle < 0 && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (request.accept_cycle < 0) begin
        bench.fail($sformatf("search %0d of tenant 9 not accepted within 100 cycles", sent));
        break;
      end
    end
    wait_cycles(20);
    if (bench.busy_seen[9] == 0)
      bench.fail($sformatf("tenant 9 got no busy answer from %0d back-to-back searches of a 48-entry list",
                           sent));
    $display("busy: first refusal after %0d requests of tenant 9", sent);

    // refused until the resend, others at full rate
    bench.engine_limit = 4;
    bench.generator_on = 1;
    for (int i = 0; i < 3; i++) begin
      tb_request request = bench.send(i == 1 ? OP_SEARCH_POSTED : OP_APPEND_POSTED, 9,
                                make_key('h90, 1, i), 2'b00, 5);
      request.resend_on_busy = 0;
    end
    measure_window(1000, rate);
    $display("busy: tenants 0 to 3 at %.1f results per 1000 cycles with tenant 9 refused", rate);
    if (rate < 900.0)
      bench.fail($sformatf("tenants 0 to 3 fell to %.1f results per 1000 cycles while tenant 9 was stopped", rate));

    wait_tenant(9, "busy release");
    refused = bench.model.tenants[9].refused_id;
    if (bench.refused_request[9] != null) begin
      while (bench.id_reserved[refused])
        @(negedge clk);
      bench.id_reserved[refused] = 1;
      resend = new(bench.refused_request[9].word);
    end else begin
      resend = bench.new_request(OP_APPEND_POSTED, 9, make_key('h90, 2, 0), 2'b00, 32'h9999);
    end
    bench.offer(resend);
    wait_results(resend);
    for (int i = 0; i < 3; i++)
      void'(bench.send(OP_APPEND_POSTED, 9, make_key('h90, 3, i), 2'b00));
    wait_tenant(9, "busy resend");
    if (resend.result[55:53] == ST_BUSY)
      bench.fail("the resent request was refused again");

    // a quantum of 0 is refused under traffic
    fw_write(tenant_address(2, QUANTUM), 0);
    fw_check(tenant_address(2, QUANTUM));
    fw_check(tenant_address(2, STATUS), QUANTUM_REFUSED);
    fw_write(tenant_address(1, QUANTUM), 5);
    fw_check(tenant_address(1, QUANTUM));
    fw_write(tenant_address(2, STATUS), QUANTUM_REFUSED);
    wait_cycles(200);
    drain("quantum");

    // the buffer filled to its limit while rsp_ready toggles
    bench.engine_limit = 0;
    bench.allow_busy(0, 15);
    bench.set_profile(0, 7, PROFILE_MIXED);
    bench.rsp_mode = READY_LOW;
    bench.generator_on = 1;
    wait_cycles(300);
    if (req_ready)
      bench.fail("req_ready still high after 300 cycles of requests with rsp_ready low");
    bench.rsp_mode = READY_PATTERN;
    ready_edges = 0;
    ready_before = req_ready;
    for (int i = 0; i < 1000; i++) begin
      @(negedge clk);
      if (req_ready != ready_before)
        ready_edges++;
      ready_before = req_ready;
    end
    $display("busy: req_ready changed %0d times while rsp_ready was high one cycle in five",
             ready_edges);
    bench.rsp_mode = READY_HIGH;
    drain("full buffer");
    for (int t = 0; t < 10; t++)
      fw_check(tenant_address(t, STATUS));
  endtask

  // Appends of one tenant are offered in every cycle while its enable is
  // written and for ENABLE_TAIL cycles after the write completes. Those granted
  // before the enable takes effect return error. The four that wait in the
  // tenant's places through the enable's hold are the tenant's first grants,
  // and the appends behind them are answered busy and resent. Every append
  // that is neither error nor busy must go on chip, because the enable empties
  // both rings and the quota is far off.
  localparam int ENABLE_TENANT = 11;
  localparam int ENABLE_TAIL = 24;
  localparam int ENABLE_QUOTA = 100;

  task automatic top_up_appends(int tenant, int context_id, ref tb_request group[$]);
    while (bench.offer_queue.size() < 2) begin
      int tag = group.size();
      group.push_back(bench.send(tag % 2 ? OP_APPEND_UNEXPECTED : OP_APPEND_POSTED, tenant,
                                 make_key(context_id, 0, tag), 2'b00));
    end
  endtask

  task automatic enable_under_appends(int tenant, int context_id, string what);
    tb_request group[$];
    tb_request searches[$];
    tb_request first_missed;
    tb_apb_op enable;
    longint done_cycle;
    int count[8];
    int after = 0;

    bench.engine_limit = 0;
    bench.allow_busy(tenant, tenant);
    bench.enable_stage[tenant] = 1;
    bench.enable_seen[tenant] = 0;
    bench.watched.delete();
    bench.watch_tenant = tenant;
    void'(bench.planner.write(tenant_address(tenant, CONTROL), 1));
    top_up_appends(tenant, context_id, group);
    wait_cycles(2);

    // write open
    enable = bench.apb_post(1, tenant_address(tenant, CONTROL), 1);
    while (!enable.done) begin
      top_up_appends(tenant, context_id, group);
      @(negedge clk);
    end
    done_cycle = bench.cycle;
    bench.enable_stage[tenant] = 0;
    if (!enable.completed || enable.slverr)
      bench.fail($sformatf("%s: the enable of tenant %0d completed %0d with apb_pslverr %0d", what,
                           tenant, enable.completed, enable.slverr));
    if (!bench.model.tenants[tenant].enabled)
      void'(bench.model.write(tenant_address(tenant, CONTROL), 1));

    // write completed
    while (bench.cycle < done_cycle + ENABLE_TAIL) begin
      top_up_appends(tenant, context_id, group);
      @(negedge clk);
    end
    drain(what);
    bench.watch_tenant = -1;

    // outcome of every acceptance, resends included
    foreach (bench.watched[i]) begin
      tb_request request = bench.watched[i];
      int status = int'(request.result[RSP_STATUS_LSB +: 3]);
      count[status]++;
      if (request.accept_cycle > done_cycle)
        after++;
      if (!(status inside {ST_ERROR, ST_BUSY, ST_APPENDED})) begin
        if (first_missed == null)
          first_missed = request;
      end else if (status == ST_APPENDED) begin
        searches.push_back(request);
      end
    end
    $display("%s: write completed at cycle %0d, %0d acceptances (%0d after it): %0d error, %0d busy, %0d appended, %0d spilled",
             what, done_cycle, bench.watched.size(), after, count[ST_ERROR], count[ST_BUSY],
             count[ST_APPENDED], count[ST_SPILLED]);
    if (after < ENABLE_TAIL / 2)
      bench.fail($sformatf("%s: only %0d appends were accepted after the write completed, so the case tests nothing",
                           what, after));
    if (count[ST_APPENDED] < WAITING_PER_TENANT)
      bench.fail($sformatf("%s: %0d appends went on chip, fewer than the %0d that wait through the hold",
                           what, count[ST_APPENDED], WAITING_PER_TENANT));
    if (first_missed != null)
      bench.fail($sformatf("%s: the first append not on chip was accepted at cycle %0d (%0d from the write's completion), granted about cycle %0d (%0d), and returned %s",
                           what, first_missed.accept_cycle, first_missed.accept_cycle - done_cycle,
                           first_missed.present_cycle - bench.base_latency,
                           first_missed.present_cycle - bench.base_latency - done_cycle,
                           result_text(first_missed.result)));

    // every entry on chip is found
    foreach (searches[i])
      searches[i] = bench.send(searches[i].opcode - 2, tenant, searches[i].key, 2'b00);
    drain(what);
    foreach (searches[i])
      if (int'(searches[i].result[RSP_STATUS_LSB +: 3]) != ST_HIT) begin
        bench.fail($sformatf("%s: search for %s answered %s", what, searches[i].text(),
                             result_text(searches[i].result)));
        break;
      end
    fw_check(tenant_address(tenant, SPILL));
    fw_check(tenant_address(tenant, STATUS));
    bench.allow_busy(tenant, tenant, 0);
    bench.engine_limit = 4;
  endtask

  // Retire of a search granted before a disable (T47). Every slice of the
  // tenant's posted list holds 30 entries, so a search of the oldest needs
  // eight slots, and the disable and enable are written while it runs. The
  // writes go out raw and reach the reference only after that search has
  // hit, since a search granted before a disable completes on the old list.
  localparam int STALE_TENANT = 13;
  localparam int STALE_APPENDS = 30 * SLICES;

  // CONTROL is written 0 and then 1 this many cycles after the search's
  // acceptance, before the grant of its last slot, so its retire comes
  // close to the enable unless the disable waits for it.
  int stale_delays[$] = '{20, 21, 22};

  task automatic stale_retire(int delay, string what);
    logic [11:0] control = tenant_address(STALE_TENANT, CONTROL);
    tb_request long_search;
    tb_request group[$];
    tb_apb_op disable_write;
    tb_apb_op enable_write;

    bench.engine_limit = 0;
    fw_write(control, 0);
    fw_write(control, 1);
    bench.append_run(STALE_TENANT, OP_APPEND_POSTED, 'hF1, 0, STALE_APPENDS);
    drain(what);

    // disable and enable while the long search runs
    long_search = bench.send(OP_SEARCH_POSTED, STALE_TENANT, make_key('hF1, 0, 0), 2'b00);
    while (long_search.accept_cycle < 0)
      @(negedge clk);
    wait_cycles(delay);
    disable_write = bench.apb_post(1, control, 0);
    enable_write = bench.apb_post(1, control, 1);
    apb_wait(enable_write);
    wait_results(long_search);
    if (disable_write.slverr || enable_write.slverr)
      bench.fail($sformatf("%s: CONTROL writes answered apb_pslverr", what));
    void'(bench.model.write(control, 0));
    void'(bench.model.write(control, 1));
    void'(bench.planner.write(control, 0));
    void'(bench.planner.write(control, 1));

    // Slice 0 now holds appends 0, 8, 16 and 24. Matching the last three
    // behind the live head leaves three retired positions, so no move is due,
    // and the searches and misses behind them run at one per cycle. A retire
    // of the long search counted in the emptied ring makes that four, and the
    // move it asks for holds the list in the middle of the burst.
    bench.append_run(STALE_TENANT, OP_APPEND_POSTED, 'hF2, 0, 4 * SLICES);
    drain(what);
    for (int k = 1; k < 4; k++)
      group.push_back(bench.send(OP_SEARCH_POSTED, STALE_TENANT, make_key('hF2, 0, k * SLICES),
                                 2'b00));
    for (int k = 0; k < 24; k++)
      group.push_back(bench.send(OP_SEARCH_POSTED, STALE_TENANT, make_key('hF2, 0, 1000 + k),
                                 2'b00));
    drain(what);
    bench.check_burst(group, what);
    fw_check(tenant_address(STALE_TENANT, STATUS));
    bench.engine_limit = 4;
  endtask

  // every register, refusals, errors and isolation
  task automatic test_registers();
    logic [11:0] unlisted[$] = '{12'h004, 12'h010, 12'h0FC, 12'h300, 12'h7FC, 12'hFFC, 12'h101,
                                 12'h11E, 12'h002};
    int offsets[$] = '{CONTROL, QUOTA, QUANTUM, RING_POSTED, RING_UNEXPECTED, SPILL, SPILL_CLEAR,
                       STATUS};
    bench.cycle_limit = 60000;
    power_on();

    // reset values
    fw_check(REG_ID);
    fw_check(REG_IRQ_STATUS);
    fw_check(REG_IRQ_ENABLE);
    for (int t = 0; t < TENANTS; t++)
      foreach (offsets[i])
        if (t inside {0, 1, 7, 14, 15} || offsets[i] inside {CONTROL, STATUS})
          bench.fw_post_check(tenant_address(t, offsets[i]));
    fw_sync();

    // unlisted addresses
    foreach (unlisted[i]) begin
      fw_check(unlisted[i]);
      fw_write(unlisted[i], 32'hFFFF_FFFF);
    end
    fw_check(REG_IRQ_ENABLE);
    fw_check(tenant_address(0, CONTROL));

    // field widths and read-only registers
    fw_write(tenant_address(3, QUOTA), 32'hFFFF_FFFF);
    fw_check(tenant_address(3, QUOTA));
    fw_write(tenant_address(3, QUANTUM), 32'hFFFF_FFFF);
    fw_check(tenant_address(3, QUANTUM));
    fw_write(tenant_address(3, RING_POSTED), 32'hFFFF_FFFF);
    fw_check(tenant_address(3, RING_POSTED));
    fw_write(tenant_address(3, RING_UNEXPECTED), 32'h5A5A_5A5A);
    fw_check(tenant_address(3, RING_UNEXPECTED));
    fw_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    fw_check(REG_IRQ_ENABLE);
    fw_write(REG_ID, 32'h0);
    fw_check(REG_ID);
    fw_write(tenant_address(3, SPILL), 32'hFFFF_FFFF);
    fw_check(tenant_address(3, SPILL));
    fw_check(tenant_address(3, SPILL_CLEAR));
    fw_write(tenant_address(3, CONTROL), 32'hFFFF_FFFE);
    fw_check(tenant_address(3, CONTROL));
    fw_write(tenant_address(3, STATUS), 32'h0000_3FFF);
    fw_check(tenant_address(3, STATUS));
    if (apb_irq !== 1'b0)
      bench.fail("apb_irq high with IRQ_STATUS clear");

    // enable refused: ring beyond row 256, own rings overlapping, another tenant's ring
    fw_write(tenant_address(3, CONTROL), 1);
    fw_check(tenant_address(3, CONTROL));
    fw_check(tenant_address(3, STATUS));
    fw_check(REG_IRQ_STATUS);
    wait_cycles(40);
    if (apb_irq !== 1'b1)
      bench.fail("apb_irq low after a refused write with every interrupt enabled");
    fw_write(REG_IRQ_ENABLE, 32'h0000_FFFF);
    wait_cycles(40);
    if (apb_irq !== 1'b0)
      bench.fail("apb_irq high with the refusal interrupt disabled");
    fw_write(REG_IRQ_STATUS, WRITE_REFUSED);
    fw_check(REG_IRQ_STATUS);
    fw_write(tenant_address(3, STATUS), ENABLE_REFUSED);
    fw_check(tenant_address(3, STATUS));

    fw_write(tenant_address(3, RING_POSTED), ring_value(0, 8));
    fw_write(tenant_address(3, RING_UNEXPECTED), ring_value(4, 8));
    fw_write(tenant_address(3, CONTROL), 1);
    fw_check(tenant_address(3, STATUS));
    configure(2, 0, 4, 4, 4);
    fw_write(tenant_address(3, RING_POSTED), ring_value(8, 4));
    fw_write(tenant_address(3, RING_UNEXPECTED), ring_value(2, 1));
    fw_write(tenant_address(3, CONTROL), 1);
    fw_check(tenant_address(3, CONTROL));
    fw_write(tenant_address(4, RING_POSTED), ring_value(0, 256));
    fw_write(tenant_address(4, CONTROL), 1);
    fw_check(tenant_address(4, CONTROL));
    fw_write(tenant_address(4, RING_POSTED), ring_value(16, 240));
    fw_write(tenant_address(4, CONTROL), 1);
    fw_check(tenant_address(4, CONTROL));
    fw_write(tenant_address(4, RING_POSTED), ring_value(16, 8));
    fw_check(tenant_address(4, RING_POSTED));
    fw_check(tenant_address(4, STATUS));
    fw_write(tenant_address(4, CONTROL), 0);
    fw_write(tenant_address(4, RING_POSTED), ring_value(16, 8));
    fw_check(tenant_address(4, RING_POSTED));
    fw_write(tenant_address(3, RING_UNEXPECTED), ring_value(12, 0));
    fw_write(tenant_address(3, CONTROL), 1);
    fw_check(tenant_address(3, CONTROL));

    // quantum and spill clear refusals
    fw_write(tenant_address(2, QUANTUM), 32'h0000_0100);
    fw_check(tenant_address(2, QUANTUM));
    fw_write(tenant_address(2, SPILL_CLEAR), 5);
    fw_write(tenant_address(2, SPILL_CLEAR), 0);
    fw_check(tenant_address(2, SPILL));
    fw_check(tenant_address(2, STATUS));
    fw_write(tenant_address(2, STATUS), 32'hFFFF_FFFF);
    fw_check(tenant_address(2, STATUS));
    fw_check(REG_IRQ_STATUS);
    fw_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);

    // error results: disabled tenant, list without a ring
    bench.engine_limit = 4;
    for (int op = 0; op < 4; op++)
      void'(bench.send(op, 9, make_key(1, 2, 3), 2'b00));
    for (int op = 0; op < 4; op++)
      void'(bench.send(op, 3, make_key(1, 2, 3), 2'b11));
    for (int op = 0; op < 4; op++)
      void'(bench.send(op, 3, make_key(1, 2, 3), 2'b00));
    drain("errors");

    // equal keys in two tenants and both lists
    configure(5, 40, 4, 44, 4);
    configure(6, 48, 4, 52, 4);
    for (int i = 0; i < 6; i++) begin
      void'(bench.send(OP_APPEND_POSTED, 5, make_key('h55, i, i), i == 3 ? 2'b11 : 2'b00));
      void'(bench.send(OP_APPEND_UNEXPECTED, 5, make_key('h55, i, i), 2'b11));
      void'(bench.send(OP_APPEND_POSTED, 6, make_key('h55, i, i), 2'b00));
    end
    drain("isolation setup");
    for (int i = 5; i >= 0; i--) begin
      void'(bench.send(OP_SEARCH_POSTED, 6, make_key('h55, i, i), 2'b11));
      void'(bench.send(OP_SEARCH_UNEXPECTED, 5, make_key('h55, i, 9), 2'b01));
      void'(bench.send(OP_SEARCH_POSTED, 5, make_key('h55, 7, 7), 2'b00));
      void'(bench.send(OP_SEARCH_UNEXPECTED, 6, make_key('h55, i, i), 2'b00));
    end
    drain("isolation");
    for (int t = 2; t < 7; t++)
      fw_check(tenant_address(t, STATUS));

    // enable empties the lists and clears counts and spill state
    fw_write(tenant_address(5, QUOTA), 4);
    for (int i = 0; i < 4; i++)
      void'(bench.send(OP_APPEND_POSTED, 5, make_key('h56, 0, i), 2'b00));
    drain("enable setup");
    fw_check(tenant_address(5, SPILL));
    fw_check(tenant_address(5, STATUS));
    fw_write(tenant_address(5, CONTROL), 0);
    void'(bench.send(OP_SEARCH_POSTED, 5, make_key('h56, 0, 0), 2'b00));
    drain("disabled");
    fw_write(tenant_address(5, QUOTA), 100);
    fw_write(tenant_address(5, CONTROL), 1);
    fw_check(tenant_address(5, SPILL));
    fw_check(tenant_address(5, STATUS));
    void'(bench.send(OP_SEARCH_POSTED, 5, make_key('h56, 0, 0), 2'b00));
    void'(bench.send(OP_SEARCH_UNEXPECTED, 5, make_key('h55, 0, 0), 2'b11));
    void'(bench.send(OP_APPEND_POSTED, 5, make_key('h56, 0, 9), 2'b00));
    drain("enabled again");

    // The enable also clears each ring's span. Tenant 12 leaves two entries
    // in every slice, and after the enable a search must read only the one
    // new entry there, or it meets the old second one, whose sequence lies
    // beyond its bound, and marks the list full.
    configure(12, 100, 1, 101, 1);
    for (int seq = 0; seq < 2 * SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 12, make_key('h5C, 0, seq), 2'b00));
    drain("span setup");
    fw_write(tenant_address(12, CONTROL), 0);
    fw_write(tenant_address(12, CONTROL), 1);
    for (int seq = 0; seq < SLICES; seq++)
      void'(bench.send(OP_APPEND_POSTED, 12, make_key('h5D, 0, seq), 2'b00));
    void'(bench.send(OP_SEARCH_POSTED, 12, make_key('h5C, 0, SLICES + 1), 2'b00));
    void'(bench.send(OP_SEARCH_POSTED, 12, make_key('h5D, 0, 1), 2'b00));
    void'(bench.send(OP_APPEND_POSTED, 12, make_key('h5D, 0, SLICES), 2'b00));
    drain("span after the enable");
    fw_check(tenant_address(12, STATUS));

    // disable while the tenant has traffic
    configure(7, 56, 4, 60, 4);
    bench.profile[7] = PROFILE_MIXED;
    bench.generator_on = 1;
    wait_cycles(200);
    bench.disable_stage[7] = 1;
    begin
      tb_apb_op op = bench.apb_post(1, tenant_address(7, CONTROL), 0);
      apb_wait(op);
      if (op.slverr)
        bench.fail("disable of tenant 7: apb_pslverr");
    end
    bench.disable_stage[7] = 2;
    wait_cycles(200);
    drain("disable under traffic");
    bench.model.tenants[7].enabled = 0;
    bench.planner.tenants[7].enabled = 0;
    bench.disable_stage[7] = 0;
    bench.profile[7] = PROFILE_OFF;
    fw_check(tenant_address(7, CONTROL));

    // quota written while another tenant runs
    configure(8, 64, 8, 72, 8);
    bench.profile[8] = PROFILE_MIXED;
    bench.generator_on = 1;
    fw_write(tenant_address(6, QUOTA), 7);
    fw_check(tenant_address(6, QUOTA));
    fw_write(tenant_address(9, QUANTUM), 9);
    drain("quota elsewhere");
    bench.profile[8] = PROFILE_OFF;

    // a receive held while 300 others pass
    configure(10, 80, 8, 88, 8);
    void'(bench.send(OP_APPEND_POSTED, 10, make_key('hA1, 0, 32'hFFFF), 2'b00));
    for (int i = 0; i < 300; i++) begin
      void'(bench.send(OP_APPEND_POSTED, 10, make_key('hA1, 0, i), 2'b00));
      void'(bench.send(OP_SEARCH_POSTED, 10, make_key('hA1, 0, i), 2'b00));
    end
    drain("held receive", 40000);
    void'(bench.send(OP_SEARCH_POSTED, 10, make_key('hA1, 0, 32'hFFFF), 2'b00));
    drain("held receive");
    fw_check(tenant_address(10, STATUS));
    fw_write(tenant_address(10, STATUS), POSTED_FULL | UNEXPECTED_FULL);
    fw_check(tenant_address(10, STATUS));
    fw_check(REG_IRQ_STATUS);

    // enable under appends, first after power-on, then after a disable with both rings full
    fw_write(tenant_address(ENABLE_TENANT, RING_POSTED), ring_value(104, 1));
    fw_write(tenant_address(ENABLE_TENANT, RING_UNEXPECTED), ring_value(105, 1));
    fw_write(tenant_address(ENABLE_TENANT, QUOTA), ENABLE_QUOTA);
    enable_under_appends(ENABLE_TENANT, 'hE1, "enable after power-on");
    fw_write(tenant_address(ENABLE_TENANT, CONTROL), 0);
    fw_write(tenant_address(ENABLE_TENANT, CONTROL), 1);
    for (int tag = 0; tag < 4 * SLICES; tag++) begin
      void'(bench.send(OP_APPEND_POSTED, ENABLE_TENANT, make_key('hE2, 0, tag), 2'b00));
      void'(bench.send(OP_APPEND_UNEXPECTED, ENABLE_TENANT, make_key('hE2, 0, tag), 2'b00));
    end
    drain("full rings before the disable");
    fw_write(tenant_address(ENABLE_TENANT, CONTROL), 0);
    enable_under_appends(ENABLE_TENANT, 'hE3, "enable after a disable");

    search_across_enable();

    // retire of a search granted before an enable
    configure(STALE_TENANT, 160, 8, 168, 1);
    foreach (stale_delays[i])
      stale_retire(stale_delays[i], $sformatf("stale retire, CONTROL written %0d cycles after the search",
                                              stale_delays[i]));

    // retire after a row handover
    handover_retire();
  endtask

  // A search A that reads 32 slots of a 1,001-entry list, and a search B
  // accepted in the next cycle, squashed behind A and still waiting for its
  // reissue when the tenant's disable is written. The disable must end only
  // after both are answered, and entries with B's key appended after the
  // enable that follows must never match B, which may miss or take the old
  // entry. The case checks the tenant's results itself from A on.
  localparam int WIDE_ENTRIES = 1000;
  localparam int WIDE_WRITE_AT = 31;
  localparam int WIDE_NEW = 40;
  localparam logic [31:0] WIDE_OLD_HANDLE = 32'h3333;
  localparam logic [31:0] WIDE_NEW_HANDLE = 32'h5000;

  task automatic search_across_enable();
    string what = "search across a disable and enable";
    tb_request wide;
    tb_request behind;
    tb_request appends[$];
    tb_apb_op disable_write;
    longint disabled_cycle;
    longint enabled_cycle;
    logic [31:0] handle;

    restart_core(what);
    configure(0, 0, 64, 0, 0);
    bench.engine_limit = 0;
    for (int tag = 0; tag < WIDE_ENTRIES; tag++)
      void'(bench.send(OP_APPEND_POSTED, 0, make_key(1, 1, tag), 2'b00));
    bench.offer(bench.new_request(OP_APPEND_POSTED, 0, make_key(3, 3, 3), 2'b00, WIDE_OLD_HANDLE));
    drain(what);

    // A, then B in the next cycle, and the two writes from A's cycle 31
    bench.case_checked[0] = 1;
    wide = bench.send(OP_SEARCH_POSTED, 0, make_key(9, 9, 9), 2'b00);
    behind = bench.send(OP_SEARCH_POSTED, 0, make_key(3, 3, 3), 2'b00);
    while (wide.accept_cycle < 0)
      @(negedge clk);
    while (bench.cycle < wide.accept_cycle + WIDE_WRITE_AT)
      @(negedge clk);
    disable_write = bench.apb_post(1, tenant_address(0, CONTROL), 0, APB_MIRROR);
    disable_write.in_flight = 1;
    bench.fw_post_write(tenant_address(0, CONTROL), 1, 1);
    while (!disable_write.done)
      @(negedge clk);
    disabled_cycle = bench.cycle;
    fw_sync();
    enabled_cycle = bench.cycle;

    bench.engine_limit = WAITING_PER_TENANT;
    for (int i = 0; i < WIDE_NEW; i++) begin
      appends.push_back(bench.new_request(OP_APPEND_POSTED, 0, make_key(3, 3, 3), 2'b00,
                                          WIDE_NEW_HANDLE + i));
      bench.offer(appends[i]);
    end
    drain(what);
    bench.case_checked[0] = 0;

    $display("%s: A accepted at cycle %0d and answered %0d cycles later, B accepted %0d cycles after A and answered at cycle %0d, disable done at cycle %0d, enable at %0d",
             what, wide.accept_cycle, wide.present_cycle - wide.accept_cycle,
             behind.accept_cycle - wide.accept_cycle, behind.present_cycle, disabled_cycle,
             enabled_cycle);
    if (!wide.arrived || !behind.arrived || wide.present_cycle > disabled_cycle ||
        behind.present_cycle > disabled_cycle)
      bench.fail($sformatf("%s: the disable completed at cycle %0d before A and B were answered",
                           what, disabled_cycle));
    if (wide.result[RSP_STATUS_LSB +: 3] != ST_MISS)
      bench.fail($sformatf("%s: A answered %s", what, result_text(wide.result)));
    handle = behind.result[RSP_HANDLE_LSB +: 32];
    if (!(behind.result[RSP_STATUS_LSB +: 3] == ST_MISS ||
          (hit_of(behind, WIDE_ENTRIES) && handle == WIDE_OLD_HANDLE)))
      bench.fail($sformatf("%s: B answered %s, %s", what, result_text(behind.result),
                           behind.result[RSP_STATUS_LSB +: 3] == ST_HIT && handle >= WIDE_NEW_HANDLE ?
                           "an entry appended after B was accepted" : "expected a miss"));
    foreach (appends[i])
      if (appends[i].result[RSP_STATUS_LSB +: 3] != ST_APPENDED ||
          appends[i].result[RSP_SEQ_LSB +: RESULT_SEQ_W] != RESULT_SEQ_W'(i)) begin
        bench.fail($sformatf("%s: append %0d after the enable answered %s", what, i,
                             result_text(appends[i].result)));
        break;
      end
    bench.engine_limit = 4;
  endtask

  // Retire of a disabled tenant's search on rows given to another tenant
  // (T49). Search S of tenant 0 reads one row of the posted list a slot and
  // finds K, alone in its last row, in slice 0 at row HANDOVER_ROW, SRAM 0.
  // Tenant 0 is disabled while S runs and tenant 1 is enabled on a one-row
  // ring at that row, so tenant 1's first append takes K's position. S may
  // hit on K or miss, but every append of tenant 1 must stay on chip. The
  // case checks both tenants' results itself and gives them to the reference
  // afterwards.
  localparam int HANDOVER_ROW = 7;
  localparam logic [31:0] HANDOVER_OLD_HANDLE = 32'h3333;
  localparam logic [31:0] HANDOVER_NEW_HANDLE = 32'h500;

  // Tenant 1's first append is granted this many cycles after the slot of S
  // that reads K, unless the enable completes later. Without the drain at a
  // disable, every lag from 1 to 7 had the retire of K clear the new entry's
  // valid bit, since the enable completed about 60 cycles after S was
  // accepted, ten before the append was offered.
  localparam int HANDOVER_LAG = 4;

  task automatic handover_retire();
    string what = "retire after a handover";
    logic [11:0] old_control = tenant_address(0, CONTROL);
    logic [11:0] new_control = tenant_address(1, CONTROL);
    logic [63:0] old_key = make_key(3, 3, 3);
    int entries = BANKS * SLICES * HANDOVER_ROW;
    tb_request long_search;
    tb_request appends[$];
    tb_request searches[$];
    tb_apb_op disable_write;
    tb_apb_op enable_write;
    longint first_accept;
    bit old_hit;

    // tenant 0's list, K last
    fw_write(tenant_address(1, RING_POSTED), ring_value(HANDOVER_ROW, 1));
    fw_write(old_control, 0);
    fw_write(old_control, 1);
    bench.engine_limit = 0;
    for (int tag = 0; tag < entries; tag++)
      void'(bench.send(OP_APPEND_POSTED, 0, make_key(1, 1, tag), 2'b00));
    bench.offer(bench.new_request(OP_APPEND_POSTED, 0, old_key, 2'b00, HANDOVER_OLD_HANDLE));
    drain(what);

    // handover while S runs
    bench.case_checked[0] = 1;
    bench.case_checked[1] = 1;
    long_search = bench.send(OP_SEARCH_POSTED, 0, old_key, 2'b00);
    while (long_search.accept_cycle < 0)
      @(negedge clk);
    disable_write = bench.apb_post(1, old_control, 0);
    enable_write = bench.apb_post(1, new_control, 1);
    apb_wait(enable_write);
    void'(bench.planner.write(old_control, 0));
    void'(bench.planner.write(new_control, 1));

    // tenant 1's appends
    // S's first slot and each append are granted two cycles after their
    // acceptance, and S's later slots follow at the slot spacing. A request
    // offered at a falling edge is accepted two rising edges later.
    first_accept = long_search.accept_cycle + HANDOVER_ROW * bench.slot_cycles() + HANDOVER_LAG;
    while (bench.cycle < first_accept - 2)
      @(negedge clk);
    bench.engine_limit = WAITING_PER_TENANT;
    for (int m = 0; m < SLICES; m++) begin
      appends.push_back(bench.new_request(OP_APPEND_POSTED, 1, make_key(5, 5, m), 2'b00,
                                          HANDOVER_NEW_HANDLE + m));
      bench.offer(appends[m]);
    end
    drain(what);

    // tenant 1's entries found
    bench.engine_limit = 0;
    foreach (appends[m])
      searches.push_back(bench.send(OP_SEARCH_POSTED, 1, appends[m].key, 2'b00));
    drain(what);
    bench.case_checked[0] = 0;
    bench.case_checked[1] = 0;

    $display("%s: S accepted at cycle %0d and answered %0d cycles later, tenant 1's first append accepted %0d cycles after S",
             what, long_search.accept_cycle, long_search.present_cycle - long_search.accept_cycle,
             appends[0].accept_cycle - long_search.accept_cycle);
    if (disable_write.slverr || enable_write.slverr)
      bench.fail($sformatf("%s: CONTROL writes answered apb_pslverr", what));
    old_hit = hit_of(long_search, entries) &&
              long_search.result[RSP_HANDLE_LSB +: 32] == HANDOVER_OLD_HANDLE;
    if (!old_hit && long_search.result[RSP_STATUS_LSB +: 3] != ST_MISS)
      bench.fail($sformatf("%s: S answered %s, expected a hit on K or a miss", what,
                           result_text(long_search.result)));
    foreach (appends[m])
      if (appends[m].result[RSP_STATUS_LSB +: 3] != ST_APPENDED ||
          appends[m].result[RSP_SEQ_LSB +: RESULT_SEQ_W] != RESULT_SEQ_W'(m)) begin
        bench.fail($sformatf("%s: append %0d of tenant 1 answered %s", what, m,
                             result_text(appends[m].result)));
        break;
      end else if (!hit_of(searches[m], m) ||
                   searches[m].result[RSP_HANDLE_LSB +: 32] != HANDOVER_NEW_HANDLE + m) begin
        bench.fail($sformatf("%s: append %0d of tenant 1 answered appended, but its search answered %s",
                             what, m, result_text(searches[m].result)));
        break;
      end

    // reference, in acceptance order
    if (old_hit)
      void'(bench.model.submit(long_search));
    void'(bench.model.write(old_control, 0));
    void'(bench.model.write(new_control, 1));
    foreach (appends[m])
      void'(bench.model.submit(appends[m]));
    foreach (searches[m])
      void'(bench.model.submit(searches[m]));
    bench.engine_limit = 4;
  endtask

  // vector files of the reference model
  logic [255:0] vector_memory[0:16383];

  task automatic run_vector_file(string name);
    string path = {"tests/cases/", name, ".vec"};
    int file = $fopen(path, "r");
    int records = 0;
    int requests = 0;
    if (file == 0) begin
      bench.fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    foreach (vector_memory[i])
      vector_memory[i] = '0;
    $readmemh(path, vector_memory);

    for (int index = 0; index < 16384; index++) begin
      logic [255:0] record = vector_memory[index];
      int kind = int'(record[255:248]);
      records++;
      case (kind)
        'h01: begin
          tb_request request = new(record[REQ_W-1:0]);
          vector_registers(name);
          request.resend_on_busy = 0;
          bench.offer_queue.push_back(request);
          requests++;
        end
        'h02: begin
          wait_driver_idle();
          register_ops.push_back(bench.apb_post(1, record[43:32], record[31:0]));
          register_records.push_back(record);
          register_indices.push_back(index);
        end
        'h03: begin
          wait_driver_idle();
          register_ops.push_back(bench.apb_post(0, record[43:32], 0));
          register_records.push_back(record);
          register_indices.push_back(index);
        end
        'h04: begin
          vector_registers(name);
          wait_driver_idle();
          wait_cycles(int'(record[31:0]));
        end
        'h05: begin
          int id = int'(record[63:56]);
          if (bench.vector_actual.exists(id)) begin
            if (bench.vector_actual[id] !== record[63:0])
              bench.fail($sformatf("%s record %0d: got %s, expected %s", name, index + 1,
                             result_text(bench.vector_actual[id]), result_text(record[63:0])));
            bench.vector_actual.delete(id);
          end else begin
            bench.vector_expected[id] = record[63:0];
          end
        end
        'h06: begin
          vector_registers(name);
          vector_drain(name, index + 1);
        end
        'hFF: begin
          vector_registers(name);
          vector_drain(name, index + 1);
          $display("vectors: %s, %0d records, %0d requests, done at cycle %0d", name, records, requests,
                   bench.cycle);
          return;
        end
        default: begin
          bench.fail($sformatf("%s record %0d: unknown kind %h", name, index + 1, kind));
          return;
        end
      endcase
    end
    bench.fail($sformatf("%s: no end record", name));
  endtask

  // Register records in a row go to the APB master together, which saves
  // the idle apb_clk cycle between accesses, and are checked before the next
  // record of another kind.
  tb_apb_op register_ops[$];
  logic [255:0] register_records[$];
  int register_indices[$];

  task automatic vector_registers(string name);
    while (register_ops.size() != 0) begin
      tb_apb_op op = register_ops.pop_front();
      logic [255:0] record = register_records.pop_front();
      int index = register_indices.pop_front();
      apb_wait(op);
      if (!op.write && ((op.read_data ^ record[31:0]) & record[95:64]))
        bench.fail($sformatf("%s record %0d: read of %h gave %h, expected %h under mask %h", name,
                       index + 1, record[43:32], op.read_data, record[31:0], record[95:64]));
    end
  endtask

  task automatic wait_driver_idle();
    while (bench.offer_queue.size() != 0 || bench.offered != null)
      @(negedge clk);
  endtask

  task automatic vector_drain(string name, int record);
    drain($sformatf("%s record %0d", name, record));
    foreach (bench.vector_expected[id])
      bench.fail($sformatf("%s record %0d: no result for id %0d, expected %s", name, record, id,
                     result_text(bench.vector_expected[id])));
    foreach (bench.vector_actual[id])
      bench.fail($sformatf("%s record %0d: result %s has no expected record", name, record,
                     result_text(bench.vector_actual[id])));
    bench.vector_expected.delete();
    bench.vector_actual.delete();
  endtask

  task automatic test_vectors();
    string names[$] = '{"config", "basic", "fifo_burst", "long_list", "isolation", "spill"};
    string list;
    bench.cycle_limit = 60000;
    if ($value$plusargs("cases=%s", list)) begin
      names.delete();
      while (list.len() > 0) begin
        int comma = -1;
        for (int i = 0; i < list.len(); i++)
          if (list[i] == ",") begin
            comma = i;
            break;
          end
        if (comma < 0) begin
          names.push_back(list);
          list = "";
        end else begin
          names.push_back(list.substr(0, comma - 1));
          list = list.substr(comma + 1, list.len() - 1);
        end
      end
    end

    bench.vector_mode = 1;
    bench.engine_limit = 0;
    bench.allow_busy(0, 15);
    foreach (names[i]) begin
      power_on();
      run_vector_file(names[i]);
    end
  endtask

  // random traffic with back-pressure everywhere and firmware between phases
  localparam int RING_TURNOVER_CYCLES = 2500;
  // Searches while half of the tenants move, 16 lists of eight slices with
  // four moves each
  localparam int MOVE_PROBES = 400;

  task automatic fifth_searches(int first, int last);
    for (int i = 4 * SLICES; i < 5 * SLICES; i++)
      for (int t = first; t <= last; t++)
        for (int list = 0; list < 2; list++)
          repeat (2)
            void'(bench.send(list ? OP_SEARCH_UNEXPECTED : OP_SEARCH_POSTED, t,
                             make_key('h5A, list, i), 2'b00));
  endtask

  // Missing searches of tenants first to last, five to seven cycles apart,
  // while the other tenants move. A search here can lose the grant to one move
  // write and then to another tenant's move read, never more, because the read
  // opens the move register. So the bound is one cycle above that of T2.
  task automatic probe_during_moves(int first, int last);
    int tenants = last - first + 1;
    bench.latency_bound = LATENCY_BOUND + 1;
    bench.latency_on = 1;
    for (int i = 0; i < MOVE_PROBES; i++)
      void'(bench.send(i % 2 ? OP_SEARCH_UNEXPECTED : OP_SEARCH_POSTED, first + (i / 2) % tenants,
                       make_key('h5A, i % 2, 9000 + i), 2'b00, bench.random_range(5, 7)));
    drain("searches during moves");
    bench.latency_on = 0;
    bench.latency_bound = LATENCY_BOUND;
  endtask

  task automatic test_mixed();
    bench.cycle_limit = 40000;
    power_on();
    for (int t = 0; t < 10; t++)
      configure(t, 24 * t, 4 + t % 5, 24 * t + 12, t == 9 ? 0 : 4 + (t + 2) % 5,
                t % 4 == 3 ? 6 + t : QUOTA_RESET);
    bench.engine_limit = 0;
    bench.allow_busy(0, 15);
    fw_write(REG_IRQ_ENABLE, 32'h1_FFFF);
    bench.set_profile(0, 8, PROFILE_MIXED);
    bench.profile[9] = PROFILE_ERRORS;
    bench.profile[12] = PROFILE_ERRORS;

    for (int phase = 0; phase < 3; phase++) begin
      bench.rsp_mode = READY_RANDOM;
      bench.rsp_percent = 40 + 20 * phase;
      bench.spill_mode = READY_RANDOM;
      bench.spill_percent = 30 + 20 * phase;
      bench.generator_on = 1;
      wait_cycles(800);
      bench.rsp_mode = READY_HIGH;
      bench.spill_mode = READY_HIGH;
      drain($sformatf("mixed phase %0d", phase));

      for (int t = 0; t < 10; t++) begin
        fw_check(tenant_address(t, STATUS));
        fw_check(tenant_address(t, SPILL));
        if (bench.model.tenants[t].spilling) begin
          fw_write(tenant_address(t, QUOTA), 8 + 8 * phase);
          fw_write(tenant_address(t, SPILL_CLEAR), bench.model.tenants[t].spill_count + phase % 2);
          fw_write(tenant_address(t, SPILL_CLEAR), bench.model.tenants[t].spill_count);
        end
      end
      fw_check(REG_IRQ_STATUS);
      fw_write(REG_IRQ_STATUS, 32'h1_FFFF);
      fw_check(REG_IRQ_STATUS);
    end

    // Every ring of every slice turns over. Rings of two rows make the
    // heads and tails cross rows and wrap many times, and the tenants that match
    // out of order add holes, moves, squashes and searches of several slots.
    for (int t = 0; t < 10; t++)
      bench.fw_post_write(tenant_address(t, CONTROL), 0);
    for (int t = 0; t < TENANTS; t++)
      bench.post_configure(t, 253 - 4 * t, 2, 251 - 4 * t, 2);
    fw_sync();

    // Five entries in each slice before any match, so the first search of the
    // fifth one crosses from the first row to the second in its second slot.
    // Each such search is sent twice. The copy is squashed when the first needs
    // its second slot, waits for it to complete and then misses. Tenants 0 to 7
    // get their fifth entries first and tenants 8 to 15 after them, so that
    // each half moves while the other half is searched.
    bench.engine_limit = 4;
    for (int i = 0; i < 5 * SLICES; i++)
      for (int t = 0; t < TENANTS; t++)
        for (int list = 0; list < 2; list++)
          if (i < 4 * SLICES || t < TENANTS / 2)
            void'(bench.send(list ? OP_APPEND_UNEXPECTED : OP_APPEND_POSTED, t,
                             make_key('h5A, list, i), 2'b00));
    fifth_searches(0, TENANTS / 2 - 1);
    drain("every ring, second row");

    // Each slice of the first half now holds five positions of every list with
    // the last one matched, so it asks for moves (S5) until its span is four.
    // Meanwhile the other half must keep its latency.
    probe_during_moves(TENANTS / 2, TENANTS - 1);
    for (int i = 4 * SLICES; i < 5 * SLICES; i++)
      for (int t = TENANTS / 2; t < TENANTS; t++)
        for (int list = 0; list < 2; list++)
          void'(bench.send(list ? OP_APPEND_UNEXPECTED : OP_APPEND_POSTED, t,
                           make_key('h5A, list, i), 2'b00));
    fifth_searches(TENANTS / 2, TENANTS - 1);
    drain("every ring, second row");
    probe_during_moves(0, TENANTS / 2 - 1);

    // After the moves a search of any list takes one slot, and a missing
    // search, which reads every position, keeps the latency bound.
    bench.latency_on = 1;
    for (int t = 0; t < TENANTS; t++)
      for (int list = 0; list < 2; list++) begin
        tb_request probe = bench.send(list ? OP_SEARCH_UNEXPECTED : OP_SEARCH_POSTED, t,
                                      make_key('h5A, list, 9999), 2'b00);
        wait_results(probe);
        wait_cycles(2);
      end
    bench.latency_on = 0;
    for (int t = 0; t < TENANTS; t++)
      bench.profile[t] = t % 2 ? PROFILE_MIXED : PROFILE_IN_ORDER;
    bench.generator_on = 1;
    wait_cycles(RING_TURNOVER_CYCLES);
    drain("every ring");
    for (int t = 0; t < TENANTS; t++)
      bench.fw_post_check(tenant_address(t, STATUS));
    fw_sync();
    $display("mixed: %0d requests, %0d results", bench.accepted_total, bench.results_total);
  endtask

  // resets
  real core_reset_time = 0.0;

  task automatic pulse_core_reset(real length_ns);
    core_reset_time = $realtime;
    rst_n = 1'b0;
    wait_ns(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length_ns);
    apb_rst_n = 1'b0;
    wait_ns(length_ns);
    apb_rst_n = 1'b1;
  endtask

  task automatic wait_transfer_edge();
    @(posedge clk);
    while (!(req_valid && req_ready))
      @(posedge clk);
  endtask

  task automatic wait_apb(tb_apb_op op, string what);
    int waited = 0;
    while (!op.done && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (!op.done)
      bench.fail($sformatf("%s: register access to %h never completed", what, op.address));
  endtask

  task automatic after_core_reset(string what, tb_request first);
    wait_ready(what);
    wait_results(first, 400);
    wait_core_on_apb();
    if (!bench.first_ready_valid)
      bench.fail($sformatf("%s: no request was offered at the first edge with req_ready high", what));
    bench.fw_post_check(REG_ID);
    bench.fw_post_check(tenant_address(0, CONTROL));
    bench.fw_post_check(tenant_address(5, QUOTA));
    bench.fw_post_check(tenant_address(1, RING_POSTED));
    bench.fw_post_check(tenant_address(2, QUANTUM));
    bench.fw_post_check(REG_IRQ_ENABLE);
    fw_sync();
    if (apb_irq !== 1'b0)
      bench.fail($sformatf("%s: apb_irq high after the core reset", what));
    drain(what);
  endtask

  task automatic start_traffic(int tenants = 4);
    for (int t = 0; t < tenants; t++)
      bench.post_configure(t, 16 * t, 4, 16 * t + 8, 4, t == 3 ? 6 : QUOTA_RESET);
    fw_sync();
    bench.set_profile(0, tenants - 1, PROFILE_MIXED);
    bench.profile[9] = PROFILE_ERRORS;
    bench.engine_limit = 4;
    bench.generator_on = 1;
  endtask

  localparam int WRITE_SWEEP_STEP = 4;

  task automatic test_resets();
    tb_request first;
    tb_apb_op op;
    tb_apb_op read;
    longint start;
    int duration;
    bench.cycle_limit = 80000;
    power_on();

    // core reset in each phase of a request transfer
    $display("resets: core reset alone at cycle %0d", bench.cycle);
    for (int phase = 0; phase < 5; phase++) begin
      start_traffic(1);
      wait_cycles(bench.random_range(30, 60));
      wait_transfer_edge();
      wait_ns(0.05 + phase * period_ns / 5.0);
      bench.generator_on = 0;
      first = bench.offer_through_reset();
      fork
        pulse_core_reset(2.0 * CORE_RESET_NS + 40.0);
        begin
          #(1.0);
          op = bench.apb_post(0, REG_ID, 0);
          wait_apb(op, "read during core reset");
        end
      join
      if (!op.slverr || op.read_data != 0)
        bench.fail($sformatf("read during core reset: apb_pslverr %0d, data %h", op.slverr, op.read_data));
      if (op.wait_states > 2)
        bench.fail($sformatf("read during core reset had %0d wait states", op.wait_states));
      after_core_reset($sformatf("core reset in phase %0d of a request transfer", phase), first);
    end

    // APB reset alone, core running
    $display("resets: APB reset alone at cycle %0d", bench.cycle);
    start_traffic();
    for (int k = 0; k < 4; k++) begin
      wait_cycles(bench.random_range(20, 60));
      op = bench.apb_post(1, tenant_address(12, QUOTA), 32'h100 + k);
      wait_ns(bench.random_range(0, 40) * 1.0 + 0.3);
      apb_rst_n = 1'b0;
      #(APB_RESET_NS);
      read = bench.apb_post(0, REG_ID, 0);
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      wait_apb(op, "write across an APB reset");
      wait_apb(read, "first access after an APB reset");
      if (read.slverr || read.read_data != ID_VALUE)
        bench.fail($sformatf("first access after the APB reset: apb_pslverr %0d, data %h", read.slverr,
                       read.read_data));
      read = bench.apb_post(0, tenant_address(12, QUOTA), 0);
      wait_apb(read, "QUOTA after an APB reset");
      bench.check_quota_after_apb_reset(read, 32'h100 + k, "APB reset alone");
      // one running tenant a round, because a read takes 45 clk cycles here
      bench.fw_post_check(tenant_address(k, CONTROL));
      bench.fw_post_check(tenant_address(k, QUOTA));
      bench.fw_post_check(tenant_address(k, STATUS), POSTED_FULL | UNEXPECTED_FULL);
      bench.fw_post_check(tenant_address(13, QUOTA));
      fw_sync();
    end
    drain("APB reset alone");

    // Core reset across a register write, every fourth clk cycle. That is
    // twice an apb_clk cycle, so each APB edge of the transfer meets a reset
    // in both of its halves.
    $display("resets: core reset across a write at cycle %0d", bench.cycle);
    start = bench.cycle;
    fw_write(tenant_address(12, QUOTA), 32'h55);
    duration = int'(bench.cycle - start);
    $display("resets: a register write takes %0d clk cycles", duration);
    for (int k = 0; k < duration + 8; k += WRITE_SWEEP_STEP) begin
      @(negedge apb_clk);
      op = bench.apb_post(1, tenant_address(12, QUOTA), 32'h200 + k);
      @(posedge apb_clk);
      wait_ns(k * period_ns + 0.3);
      pulse_core_reset(CORE_RESET_NS);
      wait_apb(op, "write across a core reset");
      if (op.completed && core_reset_time + 2.0 * apb_half_ns < op.done_time) begin
        if (!op.slverr)
          bench.fail($sformatf("write pending at a core reset %0d cycles in completed without apb_pslverr", k));
        if (op.done_time - (core_reset_time > op.setup_time ? core_reset_time : op.setup_time) >
            6.0 * apb_half_ns + 0.5)
          bench.fail($sformatf("write with a core reset %0d cycles in took %.1f ns after the reset", k,
                         op.done_time - core_reset_time));
      end
      wait_ready($sformatf("core reset %0d cycles into a write", k));
      // read at once, which meets the APB side's view of the reset in some phases
      bench.fw_post_check(tenant_address(12, QUOTA));
      fw_sync();
      wait_core_on_apb();
      bench.fw_post_check(tenant_address(12, QUOTA));
      if (k % 8 == 0)
        bench.fw_post_check(tenant_address(13, QUOTA));
      fw_sync();
    end

    // APB reset across a register write, core running
    $display("resets: APB reset across a write at cycle %0d", bench.cycle);
    start_traffic(2);
    for (int k = 0; k < duration + 8; k += WRITE_SWEEP_STEP) begin
      @(negedge apb_clk);
      op = bench.apb_post(1, tenant_address(12, QUOTA), 32'h300 + k);
      @(posedge apb_clk);
      wait_ns(k * period_ns + 0.3);
      pulse_apb_reset(APB_RESET_NS);
      wait_apb(op, "write across an APB reset");
      read = bench.apb_post(0, tenant_address(12, QUOTA), 0);
      wait_apb(read, "QUOTA after an APB reset");
      bench.check_quota_after_apb_reset(read, 32'h300 + k, $sformatf("APB reset %0d cycles into a write", k));
      bench.fw_post_check(tenant_address(0, QUOTA));
      if (k % 8 == 0) begin
        bench.fw_post_check(tenant_address(13, QUOTA));
        bench.fw_post_check(tenant_address(0, CONTROL));
        bench.fw_post_check(REG_IRQ_ENABLE);
      end
      fw_sync();
    end
    drain("APB reset in a write");

    // both resets from a random state
    $display("resets: both resets at cycle %0d", bench.cycle);
    for (int k = 0; k < 3; k++) begin
      real apb_at = $urandom_range(10000, 0) / 1000.0;
      start_traffic(2);
      bench.rsp_mode = READY_RANDOM;
      bench.spill_mode = READY_RANDOM;
      bench.allow_busy(0, 15);
      bench.engine_limit = 0;
      wait_cycles(bench.random_range(50, 300));
      op = bench.apb_post(1, tenant_address(1, QUOTA), $urandom);
      wait_ns($urandom_range(10000, 0) / 1000.0);
      bench.generator_on = 0;
      first = bench.offer_through_reset();
      fork
        pulse_core_reset(CORE_RESET_NS);
        begin
          wait_ns(apb_at);
          pulse_apb_reset(APB_RESET_NS);
        end
      join
      bench.rsp_mode = READY_HIGH;
      bench.spill_mode = READY_HIGH;
      wait_apb(op, "write across both resets");
      after_core_reset($sformatf("both resets, round %0d", k), first);
      bench.engine_limit = 4;
      bench.allow_busy(0, 15, 0);
    end
    start_traffic();
    wait_cycles(100);
    drain("resets end");

    core_reset_during_moves();
    core_reset_in_spill();
  endtask

  // A core reset returns tenant state to its reset values (T50). Tenant 7 at
  // QUOTA 0 spills two appends, and SPILL reads spill state with count 2
  // before the reset. After it, with the tenant disabled, SPILL and STATUS
  // must read their reset values, since spill state ends only at a clear, an
  // enable or a reset.
  localparam int RESET_SPILL_TENANT = 7;

  task automatic core_reset_in_spill();
    string what = "core reset of a tenant in spill state";
    tb_request appends[$];
    tb_apb_op read;

    $display("resets: core reset in spill state at cycle %0d", bench.cycle);
    configure(RESET_SPILL_TENANT, 200, 4, 204, 4, 0);
    for (int k = 0; k < 2; k++)
      appends.push_back(bench.send(OP_APPEND_POSTED, RESET_SPILL_TENANT, make_key('h50, 0, k), 2'b00));
    drain(what);
    foreach (appends[k])
      if (appends[k].result[RSP_STATUS_LSB +: 3] != ST_SPILLED)
        bench.fail($sformatf("%s: append %0d answered %s, not spilled, so the case tests nothing", what, k,
                             result_text(appends[k].result)));
    read = bench.apb_post(0, tenant_address(RESET_SPILL_TENANT, SPILL), 0);
    wait_apb(read, "SPILL before the reset");
    if (read.slverr || read.read_data != (SPILL_STATE | 2))
      bench.fail($sformatf("%s: SPILL reads %h before the reset, expected %h", what, read.read_data,
                           SPILL_STATE | 2));

    pulse_core_reset(CORE_RESET_NS);
    wait_ready(what);
    wait_core_on_apb();
    fw_check(tenant_address(RESET_SPILL_TENANT, SPILL));
    fw_check(tenant_address(RESET_SPILL_TENANT, STATUS));
    fw_check(tenant_address(RESET_SPILL_TENANT, CONTROL));
  endtask

  // A core reset empties every slice, so a slice that kept a ring asking for
  // moves would have the top move it as soon as its tenant is enabled again.
  // Tenant 5's posted ring is full in every slice, and in slice 2 its last
  // position is matched, so that slice asks for 15 moves, each at least 11
  // cycles apart, and the reset comes 30 cycles after the match. After the
  // reset no ring holds an entry, so tenant 5's enable takes no slot, and a
  // burst of misses of tenant 6 across it must keep the pipeline latency.
  localparam int MOVES_TENANT = 5;
  localparam int BURST_TENANT = 6;
  localparam int ENABLE_BURST = 96;
  localparam int ENABLE_MARGIN = 16;

  // every request of a burst accepted in a row and answered at the pipeline latency
  function automatic void check_burst_latency(tb_request group[$], string what);
    int late = 0;
    int first_late = -1;
    foreach (group[i]) begin
      int latency = int'(group[i].present_cycle - group[i].accept_cycle) - 1;
      if (!group[i].arrived || group[i].accept_cycle != group[0].accept_cycle + i ||
          latency != bench.base_latency) begin
        if (late == 0)
          first_late = i;
        late++;
      end
    end
    if (late != 0)
      bench.fail($sformatf("%s: %0d of %0d requests were not accepted in a row and answered at %0d cycles, the first request %0d, accepted %0d cycles after the first with latency %0d",
                           what, late, group.size(), bench.base_latency, first_late + 1,
                           group[first_late].accept_cycle - group[0].accept_cycle,
                           group[first_late].present_cycle - group[first_late].accept_cycle - 1));
  endfunction

  task automatic core_reset_during_moves();
    tb_request group[$];
    tb_request last;
    tb_apb_op enable;
    longint enabled_cycle;

    $display("resets: core reset during moves at cycle %0d", bench.cycle);
    configure(MOVES_TENANT, 96, 4, 100, 1);
    bench.engine_limit = 0;
    for (int tag = 0; tag < 16 * SLICES; tag++)
      void'(bench.send(OP_APPEND_POSTED, MOVES_TENANT, make_key('h25, 0, tag), 2'b00));
    drain("full ring before the reset");
    last = bench.send(OP_SEARCH_POSTED, MOVES_TENANT, make_key('h25, 0, 15 * SLICES + 2), 2'b00);
    wait_results(last);
    if (!hit_of(last, 15 * SLICES + 2))
      bench.fail($sformatf("core reset during moves: the search of slice 2's last position answered %s",
                           result_text(last.result)));
    wait_cycles(30);
    pulse_core_reset(CORE_RESET_NS);
    wait_ready("core reset during moves");
    wait_core_on_apb();

    // rings written while the tenant is disabled, enable during the burst
    configure(BURST_TENANT, 0, 1, 1, 1);
    fw_write(tenant_address(MOVES_TENANT, RING_POSTED), ring_value(96, 4));
    fw_write(tenant_address(MOVES_TENANT, RING_UNEXPECTED), ring_value(100, 1));
    for (int k = 0; k < ENABLE_BURST; k++)
      group.push_back(bench.send(OP_SEARCH_POSTED, BURST_TENANT, make_key('h26, 0, k), 2'b00));
    wait_cycles(4);
    enable = bench.apb_post(1, tenant_address(MOVES_TENANT, CONTROL), 1, APB_MIRROR);
    apb_wait(enable);
    enabled_cycle = bench.cycle;
    drain("burst across an enable");
    if (group[ENABLE_BURST - 1].accept_cycle < enabled_cycle + ENABLE_MARGIN)
      bench.fail($sformatf("core reset during moves: the burst ended %0d cycles after the enable completed, so the case tests nothing",
                           group[ENABLE_BURST - 1].accept_cycle - enabled_cycle));
    check_burst_latency(group, "core reset during moves");

    // nothing of the old list is left, and the emptied ring takes new entries
    void'(bench.send(OP_SEARCH_POSTED, MOVES_TENANT, make_key('h25, 0, 2), 2'b00));
    for (int tag = 0; tag < 2 * SLICES; tag++)
      void'(bench.send(OP_APPEND_POSTED, MOVES_TENANT, make_key('h27, 0, tag), 2'b00));
    void'(bench.send(OP_SEARCH_POSTED, MOVES_TENANT, make_key('h27, 0, SLICES + 2), 2'b00));
    drain("after the reset during moves");
    fw_check(tenant_address(MOVES_TENANT, STATUS));
    bench.engine_limit = 4;
  endtask

  // Sequence wrap (R8). One receive stays in slice 0 while appends and
  // searches of its list pass it, until the list's count is STALE_AGE ahead
  // and a search reads it as stale. That takes 2^22 appends and as many
  // searches, about 14 million cycles, so the run is left out of the twelve
  // and started with make bench-long. +pairs=N gives a shorter one.
  localparam int SEQUENCE_BATCH = 24;

  task automatic test_sequence();
    int pairs = STALE_AGE;
    longint start;
    void'($value$plusargs("pairs=%d", pairs));
    bench.cycle_limit = 8 * longint'(pairs) + 20000;
    power_on();
    configure(0, 0, 4, 4, 4);
    bench.engine_limit = 0;
    bench.allow_busy(0, 0);

    void'(bench.send(OP_APPEND_POSTED, 0, make_key('h5E, 1, 0), 2'b00));
    drain("held receive");
    start = bench.cycle;

    // Appends and searches in batches of three entries a slice, and the
    // 15-bit sequence of the results wraps every 32,768 appends.
    for (int i = 0; i < pairs; i += SEQUENCE_BATCH) begin
      while (bench.offer_queue.size() >= SEQUENCE_BATCH)
        @(negedge clk);
      for (int k = i; k < i + SEQUENCE_BATCH && k < pairs; k++)
        void'(bench.send(OP_APPEND_POSTED, 0, make_key('h5E, 0, k), 2'b00));
      for (int k = i; k < i + SEQUENCE_BATCH && k < pairs; k++)
        void'(bench.send(OP_SEARCH_POSTED, 0, make_key('h5E, 0, k), 2'b00));
      if ((i + SEQUENCE_BATCH) >> 18 != i >> 18)
        $display("sequence: %0d appends at cycle %0d", i + SEQUENCE_BATCH, bench.cycle);
    end
    drain("sequence", 100000);
    $display("sequence: %0d appends and searches in %0d cycles, %0d busy answers", pairs,
             bench.cycle - start, bench.busy_seen[0]);

    // The held entry is read as stale once the count is STALE_AGE ahead.
    fw_check(tenant_address(0, STATUS));
    fw_check(tenant_address(0, SPILL));
    if (pairs + 1 >= STALE_AGE && !bench.model.tenants[0].lists[0].full)
      bench.fail("the held entry was never read as stale");

    // A stale entry never matches, and it flags the list again once cleared.
    fw_write(tenant_address(0, STATUS), POSTED_FULL);
    fw_check(tenant_address(0, STATUS));
    void'(bench.send(OP_SEARCH_POSTED, 0, make_key('h5E, 1, 0), 2'b00));
    drain("stale search");
    fw_check(tenant_address(0, STATUS));
  endtask

  // Lists matched in any order. Twelve tenants with rings of four rows each,
  // and one request offered in every cycle for a random tenant and list. A
  // list takes an append when it is empty, or at even odds below ORDER_LENGTH
  // entries, and otherwise a search for one of its entries at random
  // (+oldest: its oldest). Keys are unique, so every search hits.
  localparam int ORDER_TENANTS = 12;
  localparam int ORDER_LENGTH = 24;
  localparam int ORDER_WARMUP = 3000;
  localparam int ORDER_WINDOW = 30000;

  task automatic test_order();
    bit oldest = $test$plusargs("oldest");
    string pick = oldest ? "oldest" : "any_order";
    int tags[ORDER_TENANTS][2];
    bit held_before[ORDER_TENANTS];
    bit refused[ORDER_TENANTS];
    longint busy_start;
    longint busy_window;
    longint busy_run;
    int refusals;
    int quiet;
    int searches;
    int crowded;
    real rate;

    bench.cycle_limit = 40000;
    power_on();
    for (int t = 0; t < ORDER_TENANTS; t++) begin
      configure(t, 8 * t, 4, 8 * t + 4, 4);
      tags[t] = '{0, 0};
      held_before[t] = 0;
      refused[t] = 0;
    end
    bench.engine_limit = 0;
    bench.allow_busy(0, ORDER_TENANTS - 1);
    bench.window_for(0, ORDER_TENANTS - 1);
    busy_start = 0;
    refusals = 0;
    quiet = 0;
    searches = 0;
    crowded = 0;

    for (int cycle = 0; cycle <= ORDER_WARMUP + ORDER_WINDOW; cycle++) begin
      @(negedge clk);

      // window
      if (cycle == ORDER_WARMUP + ORDER_WINDOW)
        break;
      if (cycle == ORDER_WARMUP) begin
        bench.window_results = 0;
        bench.window_refused = 0;
        bench.window_idle = 0;
        bench.window_on = 1;
        foreach (bench.busy_seen[t])
          busy_start += bench.busy_seen[t];
      end
      if (bench.window_on && !rsp_valid)
        quiet++;

      // A tenant is stopped at its first busy answer on the port and let go
      // when the engine releases it. The engine itself holds a tenant only
      // once it has checked the tenant's older results, and until then every
      // new request of that tenant would be refused as well.
      for (int t = 0; t < ORDER_TENANTS; t++) begin
        if (held_before[t] && !bench.hold[t])
          refused[t] = 0;
        held_before[t] = bench.hold[t];
      end
      if (rsp_valid && rsp_data[55:53] == ST_BUSY && int'(rsp_data[52:49]) < ORDER_TENANTS &&
          !refused[rsp_data[52:49]] && !bench.hold[rsp_data[52:49]]) begin
        refused[rsp_data[52:49]] = 1;
        if (bench.window_on)
          refusals++;
      end

      // A stopped tenant keeps its own next request queued, and another
      // tenant's request goes ahead of it, so that the port still sees one
      // request in every cycle.
      if (bench.offer_queue.size() == 0 || refused[bench.offer_queue[0].tenant] ||
          bench.hold[bench.offer_queue[0].tenant]) begin
        int ready[$];
        bit queued[ORDER_TENANTS] = '{default: 0};
        foreach (bench.offer_queue[i])
          queued[bench.offer_queue[i].tenant] = 1;
        for (int t = 0; t < ORDER_TENANTS; t++)
          if (!refused[t] && !bench.hold[t] && !queued[t])
            ready.push_back(t);
        if (ready.size() != 0) begin
          int tenant = ready[$urandom_range(ready.size() - 1, 0)];
          int list = $urandom_range(1, 0);
          tb_list entries = bench.planner.tenants[tenant].lists[list];
          int length = entries.entries.size();
          logic [63:0] key;
          int opcode;
          tb_request request;

          if (length == 0 || (length < ORDER_LENGTH && $urandom_range(1, 0) == 1)) begin
            opcode = list ? OP_APPEND_UNEXPECTED : OP_APPEND_POSTED;
            key = make_key(tenant, list, tags[tenant][list]);
            tags[tenant][list]++;
          end else begin
            int live[SLICES] = '{default: 0};
            int most = 0;
            foreach (entries.entries[i])
              live[entries.entries[i].slice]++;
            foreach (live[s])
              most = live[s] > most ? live[s] : most;
            if (bench.window_on) begin
              searches++;
              if (most > BANKS)
                crowded++;
            end
            opcode = list ? OP_SEARCH_UNEXPECTED : OP_SEARCH_POSTED;
            key = entries.entries[oldest ? 0 : $urandom_range(length - 1, 0)].key;
          end

          request = bench.new_request(opcode, tenant, key, 2'b00, bench.next_handle(tenant));
          request.directed = 1;
          bench.offer_queue.push_front(request);
          void'(bench.planner.submit(request));
        end
      end
    end

    bench.window_on = 0;
    rate = 1000.0 * real'(bench.window_results) / real'(ORDER_WINDOW);
    busy_window = -busy_start;
    foreach (bench.busy_seen[t])
      busy_window += bench.busy_seen[t];
    drain("order");
    busy_run = 0;
    foreach (bench.busy_seen[t])
      busy_run += bench.busy_seen[t];

    for (int t = 0; t < ORDER_TENANTS; t++) begin
      fw_check(tenant_address(t, STATUS));
      fw_check(tenant_address(t, SPILL));
    end
    if (oldest)
      $display("order: every search takes the oldest entry of its list");
    else
      $display("order: every search takes an entry of its list at random");
    $display("order: %0d requests, %0d results, %0d busy answers", bench.accepted_total,
             bench.results_total, busy_run);
    $display("order: in the %0d-cycle window %0d results, %0d busy answers after %0d refusals, rsp_valid low in %0d cycles",
             ORDER_WINDOW, bench.window_results, busy_window, refusals, quiet);
    $display("order: in the window req_ready was low in %0d cycles with a request offered, and no request was offered in %0d",
             bench.window_refused, bench.window_idle);
    $display("order: %0d of %0d searches in the window met a slice with more than %0d live entries of the list",
             crowded, searches, BANKS);
    $display("FIGURE requests_per_kcycle_%s %.1f", pick, rate);
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", bench.print_limit));
    void'($value$plusargs("trace=%d", bench.trace_id));
    void'($urandom(seed));
    $display("keta_mrp_tb: test %s, clk period %.3f ns, seed %0d", test_name, period_ns, seed);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "burst": test_burst();
      "long_list": test_long_list();
      "room": test_room();
      "results_stall": test_results_stall();
      "spill": test_spill();
      "busy": test_busy();
      "registers": test_registers();
      "resets": test_resets();
      "vectors": test_vectors();
      "mixed": test_mixed();
      "sequence": test_sequence();
      "order": test_order();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase

    // after a failure, show each tenant's STATUS against the reference
    if (bench.error_count != 0 && rst_n && apb_rst_n)
      for (int t = 0; t < TENANTS; t++) begin
        tb_apb_op op;
        op = bench.apb_post(0, tenant_address(t, STATUS), 0);
        wait_apb(op, "STATUS after a failure");
        if (op.read_data != bench.model.read(tenant_address(t, STATUS)))
          $display("tenant %0d: STATUS reads %h, reference %h", t, op.read_data,
                   bench.model.read(tenant_address(t, STATUS)));
      end
    finish_run();
  end

  // time limit, independent of clk
  initial begin
    string name = "workload";
    real limit_us = 150.0;
    real period = 1.25;
    int pairs = STALE_AGE;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("pairs=%d", pairs));
    if (name == "sequence")
      limit_us += 10.0 * period * real'(pairs) / 1000.0;
    wait_ns(limit_us * 1000.0);
    bench.fail("watchdog: simulated time limit reached");
    finish_run();
  end

endmodule
