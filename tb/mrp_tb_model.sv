// Reference of the request, order and register rules for the Keta-MRP testbench
`timescale 1ns/1ps
package mrp_tb_model;
  import mrp_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4D52_5001;

  localparam int TENANT_BASE = 'h100;
  localparam int TENANT_STRIDE = 'h20;
  localparam int CONTROL = 'h00;
  localparam int QUOTA = 'h04;
  localparam int QUANTUM = 'h08;
  localparam int RING_POSTED = 'h0C;
  localparam int RING_UNEXPECTED = 'h10;
  localparam int SPILL = 'h14;
  localparam int SPILL_CLEAR = 'h18;
  localparam int STATUS = 'h1C;

  localparam int QUOTA_RESET = 'h2000;
  localparam int QUANTUM_RESET = 1;
  localparam int LIVE_MASK = 'h3FFF;
  localparam int ENABLE_REFUSED = 1 << 16;
  localparam int QUANTUM_REFUSED = 1 << 17;
  localparam int RING_REFUSED = 1 << 18;
  localparam int CLEAR_REFUSED = 1 << 19;
  localparam int POSTED_FULL = 1 << 20;
  localparam int UNEXPECTED_FULL = 1 << 21;
  localparam int WRITE_REFUSED = 1 << 16;
  localparam int IRQ_MASK = 'h1FFFF;
  localparam int SPILL_STATE = 32'h8000_0000;
  localparam int SEQ_MASK = (1 << SEQ_W) - 1;

  function automatic logic [11:0] tenant_address(int tenant, int offset);
    return 12'(TENANT_BASE + TENANT_STRIDE * tenant + offset);
  endfunction

  function automatic logic [31:0] ring_value(int base, int rows);
    return 32'((base & 'hFF) | ((rows & 'h1FF) << 8));
  endfunction

  function automatic logic [63:0] make_key(int context_id, int source, int tag);
    return {16'(context_id), 16'(source), 32'(tag)};
  endfunction

  function automatic logic [REQ_W-1:0] request_word(int opcode, int tenant, int id,
                                                     logic [63:0] key, logic [1:0] wild,
                                                     logic [31:0] handle);
    return {2'(opcode), 4'(tenant), 8'(id), key, wild, handle};
  endfunction

  function automatic logic [RSP_W-1:0] result_word(int id, int status, int tenant, int opcode,
                                                    logic [31:0] handle, int seq);
    return {8'(id), 3'(status), 4'(tenant), 2'(opcode), handle, 15'(seq)};
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_word(logic [63:0] key, logic [1:0] wild, int list,
                                                     int tenant, int seq, logic [31:0] handle);
    return {key, wild, 1'(list), 4'(tenant), 24'(seq), handle, 1'b0};
  endfunction

  function automatic bit key_matches(logic [63:0] entry_key, logic [63:0] search_key,
                                     logic [1:0] wild);
    if (entry_key[63:48] != search_key[63:48])
      return 0;
    if (!wild[WILD_ANY_SOURCE] && entry_key[47:32] != search_key[47:32])
      return 0;
    if (!wild[WILD_ANY_TAG] && entry_key[31:0] != search_key[31:0])
      return 0;
    return 1;
  endfunction

  function automatic string status_name(int status);
    case (status)
      0: return "hit";
      1: return "miss";
      2: return "miss-spilled";
      3: return "appended";
      4: return "spilled";
      5: return "busy";
      6: return "error";
      default: return "unknown";
    endcase
  endfunction

  function automatic string result_text(logic [RSP_W-1:0] word);
    return $sformatf("id %0d %s tenant %0d op %0d handle %h seq %0d", word[63:56],
                     status_name(int'(word[55:53])), word[52:49], word[48:47], word[46:15],
                     word[14:0]);
  endfunction

  // one request as the engine sees it
  class tb_request;
    logic [REQ_W-1:0] word;
    int opcode;
    int tenant;
    int id;
    logic [63:0] key;
    logic [1:0] wild;
    logic [31:0] handle;

    int gap;
    bit resend_on_busy;
    bit is_resend;
    bit directed;
    longint not_before;
    longint accept_cycle;
    longint present_cycle;
    longint result_cycle;
    int outstanding_before;
    int disable_stage;
    int enable_stage;
    bit arrived;
    logic [RSP_W-1:0] result;

    function new(logic [REQ_W-1:0] value);
      word = value;
      opcode = int'(value[111:110]);
      tenant = int'(value[109:106]);
      id = int'(value[105:98]);
      key = value[97:34];
      wild = value[33:32];
      handle = value[31:0];
      gap = 0;
      resend_on_busy = 1;
      is_resend = 0;
      directed = 0;
      not_before = 0;
      accept_cycle = -1;
      present_cycle = -1;
      result_cycle = -1;
      outstanding_before = 0;
      disable_stage = 0;
      enable_stage = 0;
      arrived = 0;
      result = '0;
    endfunction

    function void set_id(int value);
      id = value;
      word[105:98] = 8'(value);
    endfunction

    function bit is_search();
      return opcode < 2;
    endfunction

    function string text();
      return $sformatf("id %0d op %0d tenant %0d key %h wild %0d handle %h", id, opcode, tenant,
                       key, wild, handle);
    endfunction
  endclass

  // one APB access, served by the testbench's single APB master
  class tb_apb_op;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int kind;
    bit in_flight;
    bit abort_on_reset;
    bit core_in_reset;
    logic [31:0] read_data;
    bit slverr;
    bit completed;
    bit done;
    int wait_states;
    real setup_time;
    real done_time;

    function new(bit write_access, logic [11:0] where, logic [31:0] value, int op_kind);
      write = write_access;
      address = where;
      data = value;
      mask = 32'hFFFF_FFFF;
      kind = op_kind;
      in_flight = 0;
      abort_on_reset = 1;
      core_in_reset = 0;
      read_data = '0;
      slverr = 0;
      completed = 0;
      done = 0;
      wait_states = 0;
      setup_time = 0.0;
      done_time = 0.0;
    endfunction
  endclass

  class tb_entry;
    logic [63:0] key;
    logic [1:0] wild;
    int seq;
    logic [31:0] handle;
    int slice;
  endclass

  class tb_list;
    int base;
    int rows;
    tb_entry entries[$];
    int append_count;
    int slice_live[SLICES];
    bit full;

    function new();
      base = 0;
      rows = 0;
      full = 0;
      empty();
    endfunction

    function void empty();
      entries.delete();
      append_count = 0;
      foreach (slice_live[i])
        slice_live[i] = 0;
      full = 0;
    endfunction

    function bit overlaps(tb_list other);
      if (rows == 0 || other.rows == 0)
        return 0;
      return base < other.base + other.rows && other.base < base + rows;
    endfunction
  endclass

  class tb_tenant;
    bit enabled;
    int quota;
    int quantum;
    int spill_count;
    bit spilling;
    int refused;
    int live;
    tb_list lists[2];
    logic [ENTRY_W-1:0] spill_expected[$];

    // busy state seen at the result port
    bit busy;
    int refused_id;

    function new();
      lists[0] = new();
      lists[1] = new();
      reset();
    endfunction

    function void reset();
      enabled = 0;
      quota = QUOTA_RESET;
      quantum = QUANTUM_RESET;
      spill_count = 0;
      spilling = 0;
      refused = 0;
      live = 0;
      busy = 0;
      refused_id = -1;
      spill_expected.delete();
      foreach (lists[i]) begin
        lists[i].base = 0;
        lists[i].rows = 0;
        lists[i].empty();
      end
    endfunction

    function int status();
      int value = (live & LIVE_MASK) | refused;
      if (lists[0].full)
        value |= POSTED_FULL;
      if (lists[1].full)
        value |= UNEXPECTED_FULL;
      return value;
    endfunction

    function int list_length(int list);
      return lists[list].entries.size();
    endfunction
  endclass

  class tb_model;
    tb_tenant tenants[TENANTS];
    int irq_status;
    int irq_enable;
    bit force_spill;

    function new();
      foreach (tenants[i])
        tenants[i] = new();
      reset();
    endfunction

    function void reset();
      foreach (tenants[i])
        tenants[i].reset();
      irq_status = 0;
      irq_enable = 0;
      force_spill = 0;
    endfunction

    // requests, in acceptance order
    function logic [RSP_W-1:0] submit(tb_request request);
      tb_tenant tenant = tenants[request.tenant];
      tb_list list = tenant.lists[request.opcode & 1];
      if (!tenant.enabled || list.rows == 0)
        return result_word(request.id, ST_ERROR, request.tenant, request.opcode, request.handle, 0);
      if (request.is_search())
        return search(request, tenant, list);
      return append(request, tenant, list);
    endfunction

    function logic [RSP_W-1:0] search(tb_request request, tb_tenant tenant, tb_list list);
      int bound = list.append_count;
      int best = -1;
      int best_age = 0;
      tb_entry entry;
      foreach (list.entries[i]) begin
        int age = (bound - list.entries[i].seq) & SEQ_MASK;
        logic [1:0] wild = request.opcode == 0 ? list.entries[i].wild : request.wild;
        if (age >= STALE_AGE) begin
          list.full = 1;
          continue;
        end
        if (age == 0)
          continue;
        if (key_matches(list.entries[i].key, request.key, wild) && age > best_age) begin
          best = i;
          best_age = age;
        end
      end

      if (best < 0)
        return result_word(request.id, tenant.spilling ? ST_MISS_SPILLED : ST_MISS,
                           request.tenant, request.opcode, request.handle, 0);

      entry = list.entries[best];
      list.entries.delete(best);
      list.slice_live[entry.slice]--;
      tenant.live--;
      return result_word(request.id, ST_HIT, request.tenant, request.opcode, entry.handle,
                         entry.seq);
    endfunction

    function logic [RSP_W-1:0] append(tb_request request, tb_tenant tenant, tb_list list);
      logic [1:0] wild = request.opcode == OP_APPEND_POSTED ? request.wild : 2'b00;
      int target = list.append_count % SLICES;
      bit room = list.slice_live[target] < BANKS * list.rows;
      int list_index = request.opcode & 1;
      tb_entry entry;

      if (force_spill || tenant.spilling || list.full || tenant.live >= tenant.quota || !room) begin
        int used = tenant.spill_count;
        if (!tenant.spilling) begin
          tenant.spilling = 1;
          irq_status |= 1 << request.tenant;
        end
        tenant.spill_expected.push_back(entry_word(request.key, wild, list_index, request.tenant,
                                                   used, request.handle));
        tenant.spill_count = (used + 1) & SEQ_MASK;
        return result_word(request.id, ST_SPILLED, request.tenant, request.opcode, request.handle,
                           used);
      end

      entry = new();
      entry.key = request.key;
      entry.wild = wild;
      entry.seq = list.append_count;
      entry.handle = request.handle;
      entry.slice = target;
      list.entries.push_back(entry);
      list.slice_live[target]++;
      list.append_count = (list.append_count + 1) & SEQ_MASK;
      tenant.live++;
      return result_word(request.id, ST_APPENDED, request.tenant, request.opcode, request.handle,
                         entry.seq);
    endfunction

    // register decode: tenant index, or -1 for a global register, or -2 where nothing is
    function int decode(logic [11:0] address, output int offset);
      offset = int'(address);
      if (address[1:0] != 0)
        return -2;
      if (address == REG_ID || address == REG_IRQ_STATUS || address == REG_IRQ_ENABLE)
        return -1;
      if (address >= TENANT_BASE && address < TENANT_BASE + TENANT_STRIDE * TENANTS) begin
        offset = (int'(address) - TENANT_BASE) % TENANT_STRIDE;
        return (int'(address) - TENANT_BASE) / TENANT_STRIDE;
      end
      return -2;
    endfunction

    function bit access_error(logic [11:0] address);
      int offset;
      return decode(address, offset) == -2;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      int offset;
      int index = decode(address, offset);
      tb_tenant tenant;
      if (index == -2)
        return 0;
      if (index == -1) begin
        if (address == REG_ID)
          return ID_VALUE;
        if (address == REG_IRQ_STATUS)
          return irq_status;
        return irq_enable;
      end

      tenant = tenants[index];
      case (offset)
        CONTROL: return 32'(tenant.enabled);
        QUOTA: return tenant.quota;
        QUANTUM: return tenant.quantum;
        RING_POSTED: return ring_value(tenant.lists[0].base, tenant.lists[0].rows);
        RING_UNEXPECTED: return ring_value(tenant.lists[1].base, tenant.lists[1].rows);
        SPILL: return tenant.spill_count | (tenant.spilling ? SPILL_STATE : 0);
        SPILL_CLEAR: return 0;
        default: return tenant.status();
      endcase
    endfunction

    // returns 0 where apb_pslverr is expected
    function bit write(logic [11:0] address, logic [31:0] data);
      int offset;
      int index = decode(address, offset);
      tb_tenant tenant;
      if (index == -2)
        return 0;
      if (index == -1) begin
        if (address == REG_IRQ_STATUS)
          irq_status &= ~data & IRQ_MASK;
        else if (address == REG_IRQ_ENABLE)
          irq_enable = data & IRQ_MASK;
        return 1;
      end

      tenant = tenants[index];
      case (offset)
        CONTROL: write_control(index, data[0]);
        QUOTA: tenant.quota = data & LIVE_MASK;
        QUANTUM: begin
          if (data[7:0] == 0)
            refuse(tenant, QUANTUM_REFUSED);
          else
            tenant.quantum = data[7:0];
        end
        RING_POSTED, RING_UNEXPECTED: begin
          if (tenant.enabled) begin
            refuse(tenant, RING_REFUSED);
          end else begin
            tb_list list = tenant.lists[offset == RING_POSTED ? 0 : 1];
            list.base = data[7:0];
            list.rows = data[16:8];
          end
        end
        SPILL_CLEAR: begin
          if ((data & SEQ_MASK) != tenant.spill_count)
            refuse(tenant, CLEAR_REFUSED);
          else
            tenant.spilling = 0;
        end
        STATUS: begin
          tenant.refused &= ~data;
          if (data & POSTED_FULL)
            tenant.lists[0].full = 0;
          if (data & UNEXPECTED_FULL)
            tenant.lists[1].full = 0;
        end
        default: ;
      endcase
      return 1;
    endfunction

    function void refuse(tb_tenant tenant, int bit_value);
      tenant.refused |= bit_value;
      irq_status |= WRITE_REFUSED;
    endfunction

    function void write_control(int index, bit enable);
      tb_tenant tenant = tenants[index];
      if (!enable) begin
        tenant.enabled = 0;
        return;
      end
      if (tenant.enabled)
        return;
      if (!rings_allowed(index)) begin
        refuse(tenant, ENABLE_REFUSED);
        return;
      end
      tenant.enabled = 1;
      tenant.live = 0;
      tenant.spill_count = 0;
      tenant.spilling = 0;
      tenant.lists[0].empty();
      tenant.lists[1].empty();
    endfunction

    function bit rings_allowed(int index);
      tb_tenant own = tenants[index];
      foreach (own.lists[i])
        if (own.lists[i].rows != 0 && own.lists[i].base + own.lists[i].rows > ROWS)
          return 0;
      if (own.lists[0].overlaps(own.lists[1]))
        return 0;
      foreach (tenants[other])
        if (other != index && tenants[other].enabled)
          foreach (own.lists[i])
            foreach (tenants[other].lists[j])
              if (own.lists[i].overlaps(tenants[other].lists[j]))
                return 0;
      return 1;
    endfunction

    function bit irq();
      return (irq_status & irq_enable) != 0;
    endfunction
  endclass

endpackage
