// Request engine and scoreboard of the Keta-MRP testbench
`timescale 1ns/1ps
package mrp_tb_engine;
  import mrp_pkg::*;
  import mrp_tb_model::*;

  localparam int LATENCY_BOUND = 12;
  localparam int SHARED_CONTEXT = 'h77;

  // generator profiles
  localparam int PROFILE_OFF = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int PROFILE_LONG = 2;
  localparam int PROFILE_ERRORS = 3;
  localparam int PROFILE_IN_ORDER = 4;

  // ready policies
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERN = 3;

  // kinds of APB access
  localparam int APB_RAW = 0;
  localparam int APB_MIRROR = 1;
  localparam int APB_CHECK = 2;

  class tb_engine;
    longint cycle;
    longint cycle_limit;
    int error_count;
    int print_limit;
    int trace_id;
    string first_error;

    // reference and engine state
    tb_model model;
    tb_model planner;
    tb_request offer_queue[$];
    tb_request resend_queue[$];
    tb_request offered;
    tb_request pending[256];
    bit id_reserved[256];
    int next_id;
    tb_request order[TENANTS][$];
    int outstanding[TENANTS];
    int outstanding_extra[longint];
    bit hold[TENANTS];
    int resend_waiting[TENANTS];
    int busy_count[TENANTS];
    int busy_seen[TENANTS];
    int disable_stage[TENANTS];
    int enable_stage[TENANTS];
    bit enable_seen[TENANTS];
    int watch_tenant;
    tb_request watched[$];
    bit case_checked[TENANTS];
    tb_request refused_request[TENANTS];
    logic [ENTRY_W-1:0] spill_seen[TENANTS][$];
    int spill_delivered[TENANTS];
    longint hits_presented[TENANTS][$];

    int engine_limit;
    bit busy_allowed[TENANTS];
    int resend_gap;
    longint last_directed;
    longint accepted_total;
    longint results_total;
    bit vector_mode;
    logic [RSP_W-1:0] vector_expected[int];
    logic [RSP_W-1:0] vector_actual[int];

    // The pipeline latency is the smallest latency of any slot's result in the
    // run, so that the timing cases follow a deeper pipeline within the bound.
    int base_latency;

    // measurement
    bit latency_on;
    int latency_bound;
    int max_latency;
    bit window_on;
    bit window_tenants[TENANTS];
    longint window_results;
    longint window_refused;
    longint window_idle;

    // generator
    bit generator_on;
    int profile[TENANTS];
    int generator_next;
    int handle_count;

    // ready policies and port protocol
    int rsp_mode;
    int rsp_percent;
    int spill_mode;
    int spill_percent;
    bit rsp_stalled;
    logic [RSP_W-1:0] rsp_stalled_data;
    bit spill_stalled;
    logic [SPILL_W-1:0] spill_stalled_data;
    bit ready_after_reset;
    int reset_edges;
    bit powered;
    bit first_ready_valid;

    // APB accesses waiting for the master
    tb_apb_op apb_queue[$];
    bit apb_busy;

    function new();
      cycle = 0;
      cycle_limit = 60000;
      error_count = 0;
      print_limit = 40;
      trace_id = -1;
      first_error = "";
      model = new();
      planner = new();
      offered = null;
      foreach (id_reserved[i]) begin
        id_reserved[i] = 0;
        pending[i] = null;
      end
      next_id = 0;
      foreach (outstanding[t]) begin
        outstanding[t] = 0;
        hold[t] = 0;
        resend_waiting[t] = 0;
        busy_count[t] = 0;
        busy_seen[t] = 0;
        disable_stage[t] = 0;
        refused_request[t] = null;
        spill_delivered[t] = 0;
        busy_allowed[t] = 0;
        case_checked[t] = 0;
        window_tenants[t] = 0;
        profile[t] = PROFILE_OFF;
      end
      engine_limit = 4;
      resend_gap = 8;
      last_directed = 0;
      accepted_total = 0;
      results_total = 0;
      vector_mode = 0;
      base_latency = 1 << 30;
      latency_on = 0;
      latency_bound = LATENCY_BOUND;
      max_latency = 0;
      window_on = 0;
      window_results = 0;
      window_refused = 0;
      window_idle = 0;
      generator_on = 0;
      generator_next = 0;
      handle_count = 0;
      rsp_mode = READY_HIGH;
      rsp_percent = 50;
      spill_mode = READY_HIGH;
      spill_percent = 50;
      rsp_stalled = 0;
      rsp_stalled_data = '0;
      spill_stalled = 0;
      spill_stalled_data = '0;
      ready_after_reset = 0;
      reset_edges = 0;
      powered = 0;
      first_ready_valid = 0;
      apb_busy = 0;
      watch_tenant = -1;
    endfunction

    // one clk edge: sample the ports, then choose what to drive
    function void clock_edge(bit reset_low, bit req_valid, bit req_ready, bit rsp_valid,
                             logic [RSP_W-1:0] rsp_data, bit rsp_ready, bit spill_valid,
                             logic [SPILL_W-1:0] spill_data, bit spill_ready,
                             output bit drive_valid, output logic [REQ_W-1:0] drive_data,
                             output bit drive_rsp_ready, output bit drive_spill_ready);
      cycle++;
      if (window_on) begin
        if (req_valid && !req_ready)
          window_refused++;
        if (!req_valid)
          window_idle++;
      end

      if (req_valid && req_ready) begin
        if (reset_low)
          fail("request transferred while rst_n is low");
        else if (offered == null)
          fail("bench: transfer with no request offered");
        else
          accept(offered);
        offered = null;
      end

      if (reset_low) begin
        ready_after_reset = 0;
        reset_edges++;
        if (powered && reset_edges >= 2 && (rsp_valid || spill_valid))
          fail("rsp_valid or spill_valid still high one edge into the core reset");
      end else begin
        reset_edges = 0;
        powered = 1;
        if (req_ready && !ready_after_reset) begin
          ready_after_reset = 1;
          first_ready_valid = req_valid;
        end
      end

      if (!reset_low && rsp_stalled && !(rsp_valid && rsp_data == rsp_stalled_data))
        fail("rsp_valid fell or rsp_data changed before the transfer");
      if (!reset_low && rsp_valid)
        note_presented(rsp_data);
      if (!reset_low && rsp_valid && rsp_ready)
        take_result(rsp_data);
      rsp_stalled = !reset_low && rsp_valid && !rsp_ready;
      rsp_stalled_data = rsp_data;

      if (!reset_low && spill_stalled && !(spill_valid && spill_data == spill_stalled_data))
        fail("spill_valid fell or spill_data changed before the transfer");
      if (!reset_low && spill_valid && spill_ready)
        take_spill(spill_data);
      spill_stalled = !reset_low && spill_valid && !spill_ready;
      spill_stalled_data = spill_data;

      if (offered == null)
        offered = choose_request();
      drive_valid = offered != null;
      drive_data = offered != null ? offered.word : '0;
      drive_rsp_ready = ready_value(rsp_mode, rsp_percent);
      drive_spill_ready = ready_value(spill_mode, spill_percent);
    endfunction

    // error reporting
    function void fail(string text);
      error_count++;
      if (error_count == 1)
        first_error = text;
      if (error_count <= print_limit)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function int random_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return $urandom_range(99, 0) < percent;
    endfunction

    // ids
    function int allocate_id();
      for (int i = 0; i < 256; i++) begin
        int id = (next_id + i) % 256;
        if (!id_reserved[id]) begin
          id_reserved[id] = 1;
          next_id = (id + 1) % 256;
          return id;
        end
      end
      return -1;
    endfunction

    // the id is given when the request is offered
    function tb_request new_request(int opcode, int tenant, logic [63:0] key, logic [1:0] wild,
                                    logic [31:0] handle, int gap = 0);
      logic [REQ_W-1:0] word = request_word(opcode, tenant, 0, key, wild, handle);
      tb_request request = new(word);
      request.id = -1;
      request.gap = gap;
      return request;
    endfunction

    function logic [31:0] next_handle(int tenant);
      handle_count++;
      return {4'(tenant), 28'(handle_count)};
    endfunction

    // the generator's look-ahead sees directed requests in queue order
    function void offer(tb_request request);
      request.directed = 1;
      offer_queue.push_back(request);
      void'(planner.submit(request));
    endfunction

    function tb_request send(int opcode, int tenant, logic [63:0] key, logic [1:0] wild,
                             int gap = 0);
      tb_request request = new_request(opcode, tenant, key, wild, next_handle(tenant), gap);
      offer(request);
      return request;
    endfunction

    // request choice, resends first
    function tb_request choose_request();
      tb_request head;
      foreach (resend_queue[i]) begin
        tb_request resend = resend_queue[i];
        if (pending[resend.id] == null && cycle >= resend.not_before) begin
          resend_queue.delete(i);
          return resend;
        end
      end

      if (offer_queue.size() > 0) begin
        head = offer_queue[0];
        if (cycle - last_directed >= head.gap && !hold[head.tenant] &&
            (engine_limit == 0 || outstanding[head.tenant] < engine_limit)) begin
          if (head.id < 0) begin
            int id = allocate_id();
            if (id >= 0)
              head.set_id(id);
          end
          if (head.id >= 0 && pending[head.id] == null) begin
            void'(offer_queue.pop_front());
            return head;
          end
        end
        if (!generator_on)
          return null;
      end

      if (generator_on)
        return generate_request();
      return null;
    endfunction

    // acceptance
    function void accept(tb_request request);
      if (request.id == trace_id)
        $display("trace cycle %0d: accepted %s", cycle, request.text());
      request.accept_cycle = cycle;
      request.outstanding_before = outstanding[request.tenant];
      outstanding_extra[cycle] = 0;
      foreach (outstanding[t])
        if (outstanding[t] > 1)
          outstanding_extra[cycle] += outstanding[t] - 1;
      request.disable_stage = disable_stage[request.tenant];
      request.enable_stage = enable_stage[request.tenant];
      if (request.tenant == watch_tenant)
        watched.push_back(request);
      if (pending[request.id] != null)
        fail($sformatf("bench: id %0d offered while outstanding", request.id));
      pending[request.id] = request;
      outstanding[request.tenant]++;
      order[request.tenant].push_back(request);
      accepted_total++;
      if (request.is_resend)
        resend_waiting[request.tenant]--;
      if (request.directed)
        last_directed = cycle;
    endfunction

    // results
    function void note_presented(logic [RSP_W-1:0] word);
      tb_request request = pending[int'(word[63:56])];
      if (request != null && request.present_cycle < 0)
        request.present_cycle = cycle;
    endfunction

    function void take_result(logic [RSP_W-1:0] word);
      int id = int'(word[63:56]);
      int status = int'(word[55:53]);
      tb_request request = pending[id];
      if (id == trace_id)
        $display("trace cycle %0d: result %s", cycle, result_text(word));
      if (request == null) begin
        fail($sformatf("result with no request outstanding: %s", result_text(word)));
        return;
      end
      if (int'(word[52:49]) != request.tenant || int'(word[48:47]) != request.opcode)
        fail($sformatf("result tenant or opcode differs from request %s: %s", request.text(),
                       result_text(word)));

      request.arrived = 1;
      request.result = word;
      request.result_cycle = cycle;
      if (request.present_cycle < 0)
        request.present_cycle = cycle;
      pending[id] = null;
      outstanding[request.tenant]--;
      if (!(status == ST_BUSY && request.resend_on_busy && !vector_mode))
        id_reserved[id] = 0;
      results_total++;
      if (status == ST_BUSY)
        busy_seen[request.tenant]++;
      if (status != ST_BUSY && status != ST_ERROR &&
          int'(request.present_cycle - request.accept_cycle) - 1 < base_latency)
        base_latency = int'(request.present_cycle - request.accept_cycle) - 1;

      if (window_on && window_tenants[request.tenant] && status != ST_BUSY)
        window_results++;
      if (latency_on && status != ST_BUSY) begin
        // edges from the one that takes the request to the one that raises rsp_valid
        int latency = int'(request.present_cycle - request.accept_cycle) - 1;
        if (latency > max_latency)
          max_latency = latency;
        if (latency > latency_bound)
          fail($sformatf("latency %0d cycles for %s", latency, request.text()));
      end

      process_tenant(request.tenant);
    endfunction

    function void process_tenant(int tenant);
      while (order[tenant].size() > 0 && order[tenant][0].arrived)
        check_result(order[tenant].pop_front());
      if (hold[tenant] && order[tenant].size() == 0 && resend_waiting[tenant] == 0 &&
          !(offered != null && offered.tenant == tenant))
        hold[tenant] = 0;
    endfunction

    function void check_result(tb_request request);
      tb_tenant tenant = model.tenants[request.tenant];
      int status = int'(request.result[55:53]);
      int extra_before = outstanding_extra[request.accept_cycle];
      logic [RSP_W-1:0] expected;

      outstanding_extra.delete(request.accept_cycle);
      if (vector_mode) begin
        if (vector_expected.exists(request.id)) begin
          if (request.result !== vector_expected[request.id])
            fail($sformatf("vector result for %s: got %s, expected %s", request.text(),
                           result_text(request.result), result_text(vector_expected[request.id])));
          vector_expected.delete(request.id);
        end else begin
          vector_actual[request.id] = request.result;
        end
        return;
      end

      // busy
      if (status == ST_BUSY) begin
        bit forced = tenant.busy && request.id != tenant.refused_id;
        // The chip also refuses a tenant with one waiting once 12 wait
        // behind the tenants' first ones, in any run. Outstanding counts
        // include the waiting ones, so this checks a necessary condition only.
        bit crowded = request.outstanding_before > 0 &&
                      extra_before >= BUFFER_PLACES + SEARCH_CONTEXTS - TENANTS;
        expected = result_word(request.id, ST_BUSY, request.tenant, request.opcode, request.handle, 0);
        busy_count[request.tenant]++;
        if (request.result !== expected)
          fail($sformatf("busy result fields for %s: %s", request.text(), result_text(request.result)));
        if (!forced && !crowded) begin
          if (!busy_allowed[request.tenant])
            fail($sformatf("busy result where this run allows none: %s, %0d of the tenant outstanding and %0d beyond each tenant's first",
                           request.text(), request.outstanding_before, extra_before));
          else if (request.outstanding_before < WAITING_PER_TENANT)
            fail($sformatf("busy result with %0d requests of the tenant outstanding and %0d beyond each tenant's first: %s",
                           request.outstanding_before, extra_before, request.text()));
        end
        if (!forced) begin
          tenant.busy = 1;
          tenant.refused_id = request.id;
          refused_request[request.tenant] = request;
        end
        if (request.resend_on_busy)
          schedule_resend(request);
        return;
      end

      if (tenant.busy) begin
        if (request.id != tenant.refused_id)
          fail($sformatf("expected busy until id %0d is resent: %s returned %s", tenant.refused_id,
                         request.text(), result_text(request.result)));
        tenant.busy = 0;
      end

      // the case reads this tenant's results and spill words itself
      if (case_checked[request.tenant])
        return;

      // An enable written under traffic also takes effect at some grant while the
      // write is open. Requests granted before it return error, and the reference
      // is enabled at the first result that is not an error.
      if (request.enable_stage == 1) begin
        if (status == ST_ERROR) begin
          expected = result_word(request.id, ST_ERROR, request.tenant, request.opcode,
                                 request.handle, 0);
          if (enable_seen[request.tenant] || request.result !== expected)
            fail($sformatf("result for %s accepted at cycle %0d during an enable: got %s, after an earlier request of the tenant saw the enable",
                           request.text(), request.accept_cycle, result_text(request.result)));
          return;
        end
        enable_seen[request.tenant] = 1;
        if (!tenant.enabled)
          void'(model.write(tenant_address(request.tenant, CONTROL), 1));
      end

      // a disable written under traffic takes effect at some grant while the write is open
      if (request.disable_stage == 2)
        tenant.enabled = 0;
      if (request.disable_stage == 1 && status == ST_ERROR)
        tenant.enabled = 0;

      // The live count drops at a hit's verdict, which can come after the grant of a later
      // append, so an append may meet the quota early while such hits are in flight.
      if (!request.is_search() && status == ST_SPILLED && tenant.enabled && !tenant.spilling &&
          tenant.live < tenant.quota && tenant.live + late_hits(request) >= tenant.quota)
        model.force_spill = 1;

      expected = model.submit(request);
      model.force_spill = 0;
      if (request.result !== expected)
        fail($sformatf("result for %s accepted at cycle %0d: got %s, expected %s", request.text(),
                       request.accept_cycle, result_text(request.result), result_text(expected)));
      if (request.is_search() && expected[55:53] == ST_HIT)
        hits_presented[request.tenant].push_back(request.present_cycle);
      match_spill(request.tenant);
    endfunction

    // hits of the tenant accepted earlier whose verdict may follow this append's grant
    function int late_hits(tb_request request);
      int count = 0;
      while (hits_presented[request.tenant].size() > 0 &&
             hits_presented[request.tenant][0] < request.accept_cycle - 64)
        void'(hits_presented[request.tenant].pop_front());
      foreach (hits_presented[request.tenant][i])
        if (hits_presented[request.tenant][i] >= request.accept_cycle + 2)
          count++;
      return count;
    endfunction

    function void schedule_resend(tb_request request);
      tb_request copy = new(request.word);
      copy.not_before = cycle + resend_gap;
      copy.is_resend = 1;
      resend_queue.push_back(copy);
      resend_waiting[request.tenant]++;
      hold[request.tenant] = 1;
    endfunction

    // spill words, in grant order per tenant
    function void match_spill(int tenant);
      tb_tenant state = model.tenants[tenant];
      while (state.spill_expected.size() > 0 && spill_seen[tenant].size() > 0) begin
        logic [ENTRY_W-1:0] expected = state.spill_expected.pop_front();
        logic [ENTRY_W-1:0] actual = spill_seen[tenant].pop_front();
        if (actual !== expected)
          fail($sformatf("spill word of tenant %0d: got %h, expected %h", tenant, actual, expected));
      end
    endfunction

    function void take_spill(logic [SPILL_W-1:0] word);
      int tenant = int'(word[60:57]);
      spill_delivered[tenant]++;
      if (vector_mode)
        return;
      spill_seen[tenant].push_back(word);
      match_spill(tenant);
    endfunction

    function logic ready_value(int mode, int percent);
      case (mode)
        READY_LOW: return 1'b0;
        READY_RANDOM: return chance(percent);
        READY_PATTERN: return (cycle % 5) == 0;
        default: return 1'b1;
      endcase
    endfunction

    function void flush_core();
      foreach (pending[i])
        if (pending[i] != null) begin
          id_reserved[i] = 0;
          pending[i] = null;
        end
      outstanding_extra.delete();
      foreach (order[t]) begin
        order[t].delete();
        outstanding[t] = 0;
        hold[t] = 0;
        resend_waiting[t] = 0;
        disable_stage[t] = 0;
        enable_stage[t] = 0;
        enable_seen[t] = 0;
        spill_seen[t].delete();
        hits_presented[t].delete();
      end
      resend_queue.delete();
      model.reset();
      planner.reset();
    endfunction

    // request generator
    function tb_request generate_request();
      for (int i = 0; i < TENANTS; i++) begin
        int tenant = (generator_next + i) % TENANTS;
        if (profile[tenant] == PROFILE_OFF || hold[tenant])
          continue;
        if (engine_limit != 0 && outstanding[tenant] >= engine_limit)
          continue;
        generator_next = (tenant + 1) % TENANTS;
        return plan_request(tenant);
      end
      return null;
    endfunction

    function logic [63:0] message_for(tb_entry entry);
      logic [63:0] key = entry.key;
      if (entry.wild[WILD_ANY_SOURCE])
        key[47:32] = 16'($urandom_range(7, 0));
      if (entry.wild[WILD_ANY_TAG])
        key[31:0] = 32'($urandom_range(15, 0));
      return key;
    endfunction

    function tb_request plan_request(int tenant);
      tb_tenant state = planner.tenants[tenant];
      int posted = state.list_length(0);
      int unexpected = state.list_length(1);
      int kind = profile[tenant];
      int cap = kind == PROFILE_IN_ORDER ? 20 : 28;
      int action;
      logic [63:0] key;
      logic [1:0] wild;
      tb_request request;
      logic [REQ_W-1:0] word;
      int id = allocate_id();

      if (id < 0)
        return null;

      action = random_range(0, 3);
      if (kind == PROFILE_LONG)
        action = posted < 36 ? OP_APPEND_POSTED : OP_SEARCH_POSTED;
      if (action == OP_SEARCH_POSTED && posted == 0)
        action = OP_APPEND_POSTED;
      if (action == OP_APPEND_POSTED && posted >= cap && kind != PROFILE_ERRORS)
        action = OP_SEARCH_POSTED;
      if (action == OP_SEARCH_UNEXPECTED && unexpected == 0)
        action = OP_APPEND_UNEXPECTED;
      if (action == OP_APPEND_UNEXPECTED && unexpected >= cap && kind != PROFILE_ERRORS)
        action = OP_SEARCH_UNEXPECTED;

      key = make_key(SHARED_CONTEXT, random_range(0, 7), random_range(0, 15));
      wild = 2'($urandom_range(3, 0));

      case (action)
        OP_SEARCH_POSTED: begin
          if (kind == PROFILE_LONG) begin
            key = state.lists[0].entries[random_range(0, posted - 1)].key;
          end else if (posted > 0 && !chance(kind == PROFILE_IN_ORDER ? 5 : 15)) begin
            int target = (kind == PROFILE_IN_ORDER || chance(70)) ? 0 : random_range(0, posted - 1);
            key = message_for(state.lists[0].entries[target]);
          end else begin
            key[31:0] = 32'hD000_0000 | 32'($urandom_range(1023, 0));
          end
        end
        OP_SEARCH_UNEXPECTED: begin
          wild = 2'b00;
          if (unexpected > 0 && !chance(kind == PROFILE_IN_ORDER ? 5 : 15)) begin
            int target = (kind == PROFILE_IN_ORDER || chance(70)) ? 0 : random_range(0, unexpected - 1);
            key = state.lists[1].entries[target].key;
            if (kind != PROFILE_IN_ORDER) begin
              if (chance(15)) begin
                wild[WILD_ANY_SOURCE] = 1;
                key[47:32] = 16'($urandom_range(7, 0));
              end
              if (chance(10)) begin
                wild[WILD_ANY_TAG] = 1;
                key[31:0] = 32'($urandom_range(15, 0));
              end
            end
          end else begin
            key[31:0] = 32'hD000_0000 | 32'($urandom_range(1023, 0));
          end
        end
        OP_APPEND_POSTED: begin
          wild = 2'b00;
          if (kind == PROFILE_LONG) begin
            key = make_key('h40, 0, 32'h1000_0000 | 32'(handle_count));
          end else if (kind == PROFILE_MIXED) begin
            if (chance(10))
              wild[WILD_ANY_SOURCE] = 1;
            if (chance(7))
              wild[WILD_ANY_TAG] = 1;
          end
        end
        default: ;
      endcase

      word = request_word(action, tenant, id, key, wild, next_handle(tenant));
      request = new(word);
      void'(planner.submit(request));
      return request;
    endfunction

    function bit engine_idle();
      if (offer_queue.size() > 0 || resend_queue.size() > 0 || offered != null)
        return 0;
      foreach (outstanding[t])
        if (outstanding[t] != 0 || order[t].size() != 0)
          return 0;
      return 1;
    endfunction

    function bit drained();
      if (!engine_idle())
        return 0;
      if (spill_mode != READY_LOW)
        foreach (model.tenants[t])
          if (model.tenants[t].spill_expected.size() != 0)
            return 0;
      return 1;
    endfunction

    function void drain_report(string what, int timeout);
      int missing = 0;
      if (!engine_idle()) begin
        foreach (outstanding[t])
          missing += outstanding[t];
        fail($sformatf("%s: %0d requests still without a result after %0d cycles (%0d waiting to be offered)",
                       what, missing, timeout, offer_queue.size() + resend_queue.size()));
        missing = 0;
        foreach (pending[i])
          if (pending[i] != null && missing < 8) begin
            $display("  outstanding: %s accepted at cycle %0d", pending[i].text(),
                     pending[i].accept_cycle);
            missing++;
          end
      end
      if (spill_mode != READY_LOW)
        foreach (model.tenants[t])
          if (model.tenants[t].spill_expected.size() != 0)
            fail($sformatf("%s: tenant %0d has %0d expected spill words not seen", what, t,
                           model.tenants[t].spill_expected.size()));
      foreach (spill_seen[t])
        if (spill_seen[t].size() != 0) begin
          fail($sformatf("%s: tenant %0d sent %0d spill words that no append explains", what, t,
                         spill_seen[t].size()));
          spill_seen[t].delete();
        end
    endfunction

    function tb_apb_op apb_post(bit write, logic [11:0] address, logic [31:0] data,
                                          int kind = APB_RAW);
      tb_apb_op op = new(write, address, data, kind);
      apb_queue.push_back(op);
      return op;
    endfunction

    // firmware writes are mirrored in the reference when they complete
    function void apb_finished(tb_apb_op op);
      int offset;
      int tenant = model.decode(op.address, offset);
      logic [31:0] expected;
      case (op.kind)
        APB_MIRROR: begin
          bit expected_ok;
          if (tenant >= 0 && !op.in_flight && order[tenant].size() != 0 &&
              offset inside {CONTROL, QUOTA, RING_POSTED, RING_UNEXPECTED, SPILL_CLEAR})
            fail($sformatf("bench: write to %h with requests of tenant %0d in flight", op.address,
                           tenant));
          // a write that meets the core in reset has no effect
          expected_ok = 0;
          if (!op.core_in_reset) begin
            expected_ok = model.write(op.address, op.data);
            void'(planner.write(op.address, op.data));
          end
          if (!op.completed)
            fail($sformatf("write %h to %h did not complete", op.data, op.address));
          else if (op.slverr == expected_ok)
            fail($sformatf("write %h to %h: apb_pslverr %0d, expected %0d", op.data, op.address,
                           op.slverr, !expected_ok));
          if (tenant >= 0 && offset == CONTROL)
            disable_stage[tenant] = 0;
        end
        APB_CHECK: begin
          expected = op.core_in_reset ? '0 : model.read(op.address);
          if (!op.completed)
            fail($sformatf("read of %h did not complete", op.address));
          else if (op.slverr != (op.core_in_reset || model.access_error(op.address)))
            fail($sformatf("read of %h: apb_pslverr %0d", op.address, op.slverr));
          else if ((op.read_data ^ expected) & op.mask)
            fail($sformatf("read of %h: got %h, expected %h", op.address, op.read_data, expected));
        end
        default: ;
      endcase
    endfunction

    function void fw_post_write(logic [11:0] address, logic [31:0] data, bit in_flight = 0);
      tb_apb_op op = apb_post(1, address, data, APB_MIRROR);
      op.in_flight = in_flight;
    endfunction

    function void fw_post_check(logic [11:0] address, logic [31:0] mask = 32'hFFFF_FFFF);
      tb_apb_op op = apb_post(0, address, 0, APB_CHECK);
      op.mask = mask;
    endfunction

    function void post_configure(int tenant, int posted_base, int posted_rows,
                                           int unexpected_base, int unexpected_rows,
                                           int quota = QUOTA_RESET);
      fw_post_write(tenant_address(tenant, RING_POSTED), ring_value(posted_base, posted_rows));
      fw_post_write(tenant_address(tenant, RING_UNEXPECTED),
                    ring_value(unexpected_base, unexpected_rows));
      fw_post_write(tenant_address(tenant, QUOTA), quota);
      fw_post_write(tenant_address(tenant, CONTROL), 1);
      fw_post_check(tenant_address(tenant, CONTROL));
    endfunction

    function void set_profile(int first, int last, int kind);
      for (int t = first; t <= last; t++)
        profile[t] = kind;
    endfunction

    // helpers for directed tests
    function void allow_busy(int first, int last, bit value = 1);
      for (int t = first; t <= last; t++)
        busy_allowed[t] = value;
    endfunction

    function void window_for(int first, int last);
      foreach (window_tenants[t])
        window_tenants[t] = t >= first && t <= last;
    endfunction

    // a group offered back to back must be accepted in consecutive cycles and finish at one per cycle
    function void check_burst(tb_request group[$], string what);
      longint first = group[0].accept_cycle;
      longint last_accept = group[0].accept_cycle;
      longint last_present = group[0].present_cycle;
      foreach (group[i]) begin
        if (group[i].accept_cycle > last_accept)
          last_accept = group[i].accept_cycle;
        if (group[i].present_cycle > last_present)
          last_present = group[i].present_cycle;
      end
      $display("%s: %0d requests accepted in %0d cycles, last result %0d cycles after the first acceptance",
               what, group.size(), last_accept - first + 1, last_present - first);
      if (last_accept - first != group.size() - 1)
        fail($sformatf("%s: %0d requests took %0d cycles to be accepted", what, group.size(),
                       last_accept - first + 1));
      if (last_present - first > group.size() - 1 + LATENCY_BOUND)
        fail($sformatf("%s: last result %0d cycles after the first acceptance, one per cycle gives %0d",
                       what, last_present - first, group.size() - 1 + LATENCY_BOUND));
    endfunction

    // Cycles from a slot's grant to its result. A continuing search is eligible
    // from the cycle after its verdict and granted in that cycle, so its slots
    // are the same number of cycles apart.
    function int slot_cycles();
      return base_latency - 1;
    endfunction

    // A result at the pipeline latency means a grant in cycle 2, so a group accepted in
    // consecutive cycles and answered that way was granted in consecutive cycles.
    function void check_granted_in_row(tb_request group[$], string what, int expected = -1);
      if (expected < 0)
        expected = base_latency;
      foreach (group[i]) begin
        int latency = int'(group[i].present_cycle - group[i].accept_cycle) - 1;
        if (!group[i].arrived || group[i].accept_cycle != group[0].accept_cycle + i ||
            latency != expected)
          fail($sformatf("%s: request %0d of %0d accepted %0d cycles after the first, latency %0d, so the grants were not in consecutive cycles and the case tests nothing",
                         what, i + 1, group.size(), group[i].accept_cycle - group[0].accept_cycle,
                         latency));
      end
    endfunction

    function void append_run(int tenant, int opcode, int context_id, int first_tag,
                                       int count, logic [1:0] wild = 2'b00);
      for (int i = 0; i < count; i++)
        void'(send(opcode, tenant, make_key(context_id, 0, first_tag + i), wild));
    endfunction

    // a request offered during the reset must be taken at the first edge with req_ready high
    function tb_request offer_through_reset();
      tb_request request = new_request(OP_APPEND_POSTED, 1, make_key(1, 1, 1), 2'b00, 32'h1234);
      offer(request);
      return request;
    endfunction

    function void check_quota_after_apb_reset(tb_apb_op read, logic [31:0] written,
                                                        string what);
      if (read.slverr || (read.read_data != model.tenants[12].quota && read.read_data != written))
        fail($sformatf("%s: QUOTA of tenant 12 reads %h, old %h, written %h", what, read.read_data,
                       model.tenants[12].quota, written));
      model.tenants[12].quota = read.read_data;
      planner.tenants[12].quota = read.read_data;
    endfunction
  endclass

endpackage
