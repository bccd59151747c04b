// Shared request buffer. Every accepted request takes one place in stage 1 and
// keeps it until its result has left through the result port, so a place is
// also the request's reserved result slot. Waiting requests are queued per
// tenant in acceptance order, and squashed searches wait for reissue in a
// per-tenant list linked through the places. Field groups sit behind clock
// gates of their own, and both reads are one-hot AND-OR trees, which map to
// about half the cells of a binary multiplexer.
module mrp_request_buffer
  import mrp_pkg::*;
#(
  parameter int PLACES = 32,
  parameter int PLACE_W = 5
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // stage 1
  input  logic                          port_valid,
  input  logic [REQ_W-1:0]              port_data,

  // waiting heads, popped at the grant
  output logic [TENANTS-1:0]            wait_valid,
  output logic [TENANTS*PLACE_W-1:0]    wait_place,
  output logic [TENANTS*OPCODE_W-1:0]   wait_opcode,
  input  logic [TENANTS-1:0]            wait_pop,

  // reissue heads, popped in stage 3
  output logic [TENANTS-1:0]            reissue_valid,
  output logic [TENANTS*PLACE_W-1:0]    reissue_place,
  output logic [TENANTS-1:0]            reissue_list,
  input  logic                          reissue_pop,
  input  logic [TENANTS-1:0]            reissue_pop_select,
  input  logic [PLACE_W-1:0]            reissue_pop_place,
  input  logic                          reissue_push,
  input  logic [TENANT_W-1:0]           reissue_push_tenant,
  input  logic [PLACE_W-1:0]            reissue_push_place,
  input  logic                          reissue_push_list,

  // stage 3 read
  input  logic [PLACES-1:0]             read_select,
  output logic [OPCODE_W-1:0]           read_opcode,
  output logic [KEY_W-1:0]              read_key,
  output logic [WILD_W-1:0]             read_wild,
  output logic [HANDLE_W-1:0]           read_handle,
  output logic [SEQ_W-1:0]              read_bound,
  output logic                          read_spilled,

  // bound of a first grant, stage 3
  input  logic                          bound_write,
  input  logic [SEQ_W-1:0]              bound_value,
  input  logic                          bound_spilled,

  // result of the verdict, stage 11
  input  logic                          result_slot,
  input  logic                          result_write,
  input  logic [PLACE_W-1:0]            result_place,
  input  logic [STATUS_W-1:0]           result_status,
  input  logic [RESULT_SEQ_W-1:0]       result_seq,
  input  logic                          result_hit,
  input  logic [HANDLE_W-1:0]           result_handle,

  // result port: finished places, and the one it takes
  output logic [PLACES-1:0]             place_done,
  input  logic                          release_valid,
  input  logic [PLACES-1:0]             release_select,
  output logic [RSP_W-1:0]              release_word,
  input  logic                          direct_open,
  input  logic                          direct_release,

  // occupancy for the request port
  output logic [PLACE_W:0]              places_used
);

  localparam int QUEUE = WAITING_PER_TENANT;
  localparam int COUNT_W = 3;
  localparam int EXTRA_LIMIT = PLACES - TENANTS;
  localparam int EXTRA_W = $clog2(EXTRA_LIMIT + 1);

  // request fields
  logic [OPCODE_W-1:0]     port_opcode;
  logic [TENANT_W-1:0]     port_tenant;
  logic [ID_W-1:0]         port_id;
  logic [KEY_W-1:0]        port_key;
  logic [WILD_W-1:0]       port_wild;
  logic [HANDLE_W-1:0]     port_handle;

  assign port_opcode = port_data[REQ_OPCODE_LSB +: OPCODE_W];
  assign port_tenant = port_data[REQ_TENANT_LSB +: TENANT_W];
  assign port_id = port_data[REQ_ID_LSB +: ID_W];
  assign port_key = port_data[REQ_KEY_LSB +: KEY_W];
  assign port_wild = port_data[REQ_WILD_LSB +: WILD_W];
  assign port_handle = port_data[REQ_HANDLE_LSB +: HANDLE_W];

  // place state: held from acceptance, done once the result is in
  logic [PLACES-1:0]       place_held;
  logic [PLACES-1:0]       place_open;

  // lowest free place, one-hot and encoded
  logic [PLACES-1:0]       free;
  logic [PLACES-1:0]       alloc_select;
  logic                    alloc_found;
  logic [PLACE_W-1:0]      alloc_place;

  assign free = ~(place_held | place_done);
  assign alloc_select = free & (~free + 1'b1);
  assign alloc_found = |free;

  always_comb begin
    alloc_place = '0;
    for (int p = 0; p < PLACES; p++) begin
      if (alloc_select[p]) begin
        alloc_place = alloc_place | PLACE_W'(p);
      end
    end
  end

  // busy decision
  logic [TENANTS-1:0]      busy;
  logic [ID_W-1:0]         busy_id [TENANTS];
  logic [COUNT_W-1:0]      queue_count [TENANTS];
  logic [EXTRA_W-1:0]      waiting_extra;
  logic [TENANTS-1:0]      first_load;
  logic                    extra_add;
  logic                    extra_drop;
  logic                    crowded;
  logic [TENANTS-1:0]      tenant_full;
  logic                    resend;
  logic                    queue_full;
  logic                    refuse;
  logic                    accept;
  logic                    allocate;
  logic                    refuse_start;

  // waiting_extra counts the requests waiting behind each tenant's first.
  // Once it reaches PLACES - TENANTS, a tenant that already has one waiting
  // is refused, so requests held behind the spill port or a clear never take
  // the last place from a tenant with none waiting. Counts at the start of
  // the cycle decide, even if the grant of this cycle takes one, to keep the
  // grant out of stage 1.
  assign crowded = (waiting_extra >= EXTRA_W'(EXTRA_LIMIT));

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      tenant_full[t] = (queue_count[t] == COUNT_W'(QUEUE)) || ((queue_count[t] != '0) && crowded);
    end
  end

  assign resend = busy[port_tenant] && (busy_id[port_tenant] == port_id);
  assign queue_full = tenant_full[port_tenant];
  assign refuse = (busy[port_tenant] && !resend) || queue_full;
  assign allocate = port_valid && alloc_found;
  assign accept = allocate && !refuse;
  assign refuse_start = allocate && queue_full && (!busy[port_tenant] || resend);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (allocate) begin
      if (refuse_start) begin
        busy[port_tenant] <= 1'b1;
      end else if (resend) begin
        busy[port_tenant] <= 1'b0;
      end
    end
  end

  // Every request of a tenant that is not busy loads the id, because the id
  // is read only once busy is set, and busy is set by a request whose id is
  // loaded at the same edge. This keeps the queue-full and resend decisions
  // off the gate enables. Each tenant's id is a gated bank stored inverted.
  for (genvar t = 0; t < TENANTS; t++) begin : gen_busy_id
    logic            id_clk;
    logic [ID_W-1:0] id_n;

    mrp_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (port_valid && !busy[t] && (port_tenant == TENANT_W'(t))),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      id_n <= ~port_id;
    end

    assign busy_id[t] = ~id_n;
  end

  // place selects
  logic [PLACES-1:0]       take;
  logic [PLACES-1:0]       bound_select;
  logic [PLACES-1:0]       result_select;
  logic [PLACES-1:0]       slot_select;

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      take[p] = allocate && alloc_select[p];
      bound_select[p] = bound_write && read_select[p];
      result_select[p] = result_write && (result_place == PLACE_W'(p));
      slot_select[p] = result_slot && (result_place == PLACE_W'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_held <= '0;
      place_open <= '1;
      place_done <= '0;
    end else begin
      place_held <= (place_held & ~result_select) | (take & {PLACES{accept}});
      place_open <= ~((place_held & ~result_select) | (take & {PLACES{accept}}));
      place_done <= (place_done & ~(release_select & {PLACES{release_valid}})) | (result_select & {PLACES{!direct_open}})
                  | (take & {PLACES{!accept}});
    end
  end

  // A place keeps its status as a two-bit outcome, which the opcode turns
  // back into the status when the place is released.
  localparam logic [1:0] OUTCOME_FOUND = 2'd0;
  localparam logic [1:0] OUTCOME_NONE = 2'd1;
  localparam logic [1:0] OUTCOME_NONE_SPILLED = 2'd2;
  localparam logic [1:0] OUTCOME_ERROR = 2'd3;

  logic [1:0]              result_outcome;

  always_comb begin
    case (result_status)
      ST_HIT, ST_APPENDED: result_outcome = OUTCOME_FOUND;
      ST_MISS, ST_SPILLED: result_outcome = OUTCOME_NONE;
      ST_MISS_SPILLED: result_outcome = OUTCOME_NONE_SPILLED;
      default: result_outcome = OUTCOME_ERROR;
    endcase
  end

  // place contents
  logic [OPCODE_W-1:0]     place_opcode [PLACES];
  logic [TENANT_W-1:0]     place_tenant [PLACES];
  logic [ID_W-1:0]         place_id [PLACES];
  logic [KEY_W-1:0]        place_key [PLACES];
  logic [WILD_W-1:0]       place_wild [PLACES];
  logic                    place_busy [PLACES];
  logic [HANDLE_W-1:0]     place_handle [PLACES];
  logic [SEQ_W-1:0]        place_bound [PLACES];
  logic                    place_spilled [PLACES];
  logic [1:0]              place_outcome [PLACES];
  logic [RESULT_SEQ_W-1:0] place_seq [PLACES];

  for (genvar p = 0; p < PLACES; p++) begin : gen_place
    logic                    request_clk;
    logic                    handle_clk;
    logic                    bound_clk;
    logic                    result_clk;
    logic [OPCODE_W-1:0]     opcode_n;
    logic [TENANT_W-1:0]     tenant_n;
    logic [ID_W-1:0]         id_n;
    logic [KEY_W-1:0]        key_n;
    logic [WILD_W-1:0]       wild_n;
    logic                    refused_n;
    logic [HANDLE_W-1:0]     handle_n;
    logic [SEQ_W-1:0]        bound_n;
    logic                    spilled_n;
    logic [1:0]              outcome_n;
    logic [RESULT_SEQ_W-1:0] seq_n;

    mrp_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (take[p]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    // Every field is stored inverted. The kit's flops drive QN only, so the
    // read trees take QN as it is and no bit needs an inverter of its own.
    always_ff @(posedge request_clk) begin
      opcode_n <= ~port_opcode;
      tenant_n <= ~port_tenant;
      id_n <= ~port_id;
      key_n <= ~port_key;
      wild_n <= ~port_wild;
      refused_n <= !refuse;
    end

    // A hit replaces the request's handle with the entry's. A held place
    // takes no request and a free one no result, so the held bit picks the
    // word and the place search reaches only the gate. The held bit is also
    // kept inverted in a flop of its own, which makes each bit one AND-OR
    // gate instead of a multiplexer.
    mrp_clock_gate u_handle_gate (
      .clk         (clk),
      .enable      (take[p] || (result_select[p] && result_hit)),
      .test_enable (scan_en),
      .gated_clk   (handle_clk)
    );

    always_ff @(posedge handle_clk) begin
      handle_n <= ~((result_handle & {HANDLE_W{place_held[p]}}) | (port_handle & {HANDLE_W{place_open[p]}}));
    end

    mrp_clock_gate u_bound_gate (
      .clk         (clk),
      .enable      (bound_select[p]),
      .test_enable (scan_en),
      .gated_clk   (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      bound_n <= ~bound_value;
      spilled_n <= !bound_spilled;
    end

    // Status and sequence are written by every slot that reaches the
    // verdict, final or not, so their enable waits for no verdict. They are
    // read only once the place is done.
    mrp_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (slot_select[p]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      outcome_n <= ~result_outcome;
      seq_n <= ~result_seq;
    end

    assign place_opcode[p] = ~opcode_n;
    assign place_tenant[p] = ~tenant_n;
    assign place_id[p] = ~id_n;
    assign place_key[p] = ~key_n;
    assign place_wild[p] = ~wild_n;
    assign place_busy[p] = !refused_n;
    assign place_handle[p] = ~handle_n;
    assign place_bound[p] = ~bound_n;
    assign place_spilled[p] = !spilled_n;
    assign place_outcome[p] = ~outcome_n;
    assign place_seq[p] = ~seq_n;
  end

  // waiting queues, head in entry 0
  logic [PLACE_W-1:0]      queue_place [TENANTS][QUEUE];
  logic [OPCODE_W-1:0]     queue_opcode [TENANTS][QUEUE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        queue_count[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        queue_count[t] <= queue_count[t] - COUNT_W'(wait_pop[t]) + COUNT_W'(accept && (port_tenant == TENANT_W'(t)));
      end
    end
  end

  // Even entries hold their words inverted. The kit's flops drive QN only,
  // so a word shifts on with no inverter between entries and the head
  // reaches the scheduler straight from QN.
  for (genvar t = 0; t < TENANTS; t++) begin : gen_queue
    for (genvar i = 0; i < QUEUE; i++) begin : gen_entry
      localparam logic FLIP = (i % 2 == 0);

      logic                load;
      logic                entry_clk;
      logic [PLACE_W-1:0]  place_next;
      logic [OPCODE_W-1:0] opcode_next;
      logic [PLACE_W-1:0]  place_bits;
      logic [OPCODE_W-1:0] opcode_bits;

      // A refused request is written as well, into the entry just past the
      // last waiting one, which the count never covers. The busy and
      // queue-full decisions then stay off the gate enables.
      assign load = port_valid && (port_tenant == TENANT_W'(t)) && ((queue_count[t] - COUNT_W'(wait_pop[t])) == COUNT_W'(i));

      if (i == 0) begin : gen_head
        assign first_load[t] = load;
      end

      mrp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load || wait_pop[t]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (i < QUEUE - 1) begin : gen_shift
        assign place_next = load ? alloc_place : queue_place[t][i+1];
        assign opcode_next = load ? port_opcode : queue_opcode[t][i+1];
      end else begin : gen_last
        assign place_next = alloc_place;
        assign opcode_next = port_opcode;
      end

      always_ff @(posedge entry_clk) begin
        place_bits <= FLIP ? ~place_next : place_next;
        opcode_bits <= FLIP ? ~opcode_next : opcode_next;
      end

      assign queue_place[t][i] = FLIP ? ~place_bits : place_bits;
      assign queue_opcode[t][i] = FLIP ? ~opcode_bits : opcode_bits;
    end
  end

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      wait_valid[t] = (queue_count[t] != '0);
      wait_place[t*PLACE_W +: PLACE_W] = queue_place[t][0];
      wait_opcode[t*OPCODE_W +: OPCODE_W] = queue_opcode[t][0];
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_used <= '0;
    end else begin
      places_used <= places_used + (PLACE_W+1)'(allocate) - (PLACE_W+1)'(release_valid || direct_release);
    end
  end

  // An accepted request adds to the extra count unless it is loaded into
  // the head entry, which also covers an accept and a grant of the same
  // tenant with one waiting. A grant lowers it when more than one waits.
  always_comb begin
    extra_drop = 1'b0;
    for (int t = 0; t < TENANTS; t++) begin
      extra_drop = extra_drop | (wait_pop[t] && (queue_count[t] > COUNT_W'(1)));
    end
  end

  assign extra_add = accept && !(|first_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_extra <= '0;
    end else begin
      waiting_extra <= waiting_extra + EXTRA_W'(extra_add) - EXTRA_W'(extra_drop);
    end
  end

  // reissue lists, each link carrying the list of the place it points to
  logic [PLACE_W-1:0]      reissue_next [PLACES];
  logic                    reissue_next_list [PLACES];
  logic [PLACE_W-1:0]      reissue_head [TENANTS];
  logic [PLACE_W-1:0]      reissue_tail [TENANTS];
  logic [TENANTS-1:0]      reissue_head_list;
  logic                    pop_single;
  logic [PLACE_W-1:0]      pop_tail;
  logic [PLACE_W-1:0]      pop_next;
  logic                    pop_next_list;
  logic [PLACE_W-1:0]      push_tail;

  // A reissue is granted from its list's head, so the grant record's place
  // is the popped head, and its one-hot place select, which also drives the
  // stage 3 read, picks the next link.
  always_comb begin
    pop_tail = '0;
    for (int t = 0; t < TENANTS; t++) begin
      pop_tail = pop_tail | (reissue_tail[t] & {PLACE_W{reissue_pop_select[t]}});
    end
    pop_next = '0;
    pop_next_list = 1'b0;
    for (int p = 0; p < PLACES; p++) begin
      pop_next = pop_next | (reissue_next[p] & {PLACE_W{read_select[p]}});
      pop_next_list = pop_next_list | (reissue_next_list[p] & read_select[p]);
    end
  end

  assign pop_single = reissue_pop_place == pop_tail;
  assign push_tail = reissue_tail[reissue_push_tenant];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_valid <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        if (reissue_push && (reissue_push_tenant == TENANT_W'(t))) begin
          reissue_valid[t] <= 1'b1;
        end else if (reissue_pop && reissue_pop_select[t] && pop_single) begin
          reissue_valid[t] <= 1'b0;
        end
      end
    end
  end

  // Each tail is a gated bank loaded from the pushed place.
  for (genvar t = 0; t < TENANTS; t++) begin : gen_tail
    logic               tail_clk;
    logic [PLACE_W-1:0] tail;

    mrp_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (reissue_push && (reissue_push_tenant == TENANT_W'(t))),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail <= reissue_push_place;
    end

    assign reissue_tail[t] = tail;
  end

  // Each head is a gated bank that takes the pushed place into an empty
  // list and the next link at a pop.
  for (genvar t = 0; t < TENANTS; t++) begin : gen_head
    logic               head_clk;
    logic               head_push;
    logic               head_pop;
    logic [PLACE_W-1:0] head;
    logic               head_list;

    assign head_push = reissue_push && (reissue_push_tenant == TENANT_W'(t)) && (!reissue_valid[t] || (reissue_pop && reissue_pop_select[t] && pop_single));
    assign head_pop = reissue_pop && reissue_pop_select[t];

    mrp_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_push || head_pop),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= head_push ? reissue_push_place : pop_next;
      head_list <= head_push ? reissue_push_list : pop_next_list;
    end

    assign reissue_head[t] = head;
    assign reissue_head_list[t] = head_list;
  end

  for (genvar p = 0; p < PLACES; p++) begin : gen_link
    logic               link_clk;
    logic [PLACE_W-1:0] next;
    logic               next_list;

    mrp_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (reissue_push && reissue_valid[reissue_push_tenant] && (push_tail == PLACE_W'(p))),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      next <= reissue_push_place;
      next_list <= reissue_push_list;
    end

    assign reissue_next[p] = next;
    assign reissue_next_list[p] = next_list;
  end

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      reissue_place[t*PLACE_W +: PLACE_W] = reissue_head[t];
      reissue_list[t] = reissue_head_list[t];
    end
  end

  // stage 3 read
  always_comb begin
    read_opcode = '0;
    read_key = '0;
    read_wild = '0;
    read_handle = '0;
    read_bound = '0;
    read_spilled = 1'b0;
    for (int p = 0; p < PLACES; p++) begin
      read_opcode = read_opcode | (place_opcode[p] & {OPCODE_W{read_select[p]}});
      read_key = read_key | (place_key[p] & {KEY_W{read_select[p]}});
      read_wild = read_wild | (place_wild[p] & {WILD_W{read_select[p]}});
      read_handle = read_handle | (place_handle[p] & {HANDLE_W{read_select[p]}});
      read_bound = read_bound | (place_bound[p] & {SEQ_W{read_select[p]}});
      read_spilled = read_spilled | (place_spilled[p] & read_select[p]);
    end
  end

  // Result word of the place the result port takes. With no place finished
  // the word is that of the verdict's place, with the verdict's status,
  // sequence and handle, which its place takes only at the end of the cycle.
  logic [PLACES-1:0]       word_select;
  logic                    word_direct;

  assign word_direct = (place_done == '0);
  assign word_select = release_select | (slot_select & {PLACES{word_direct}});

  logic [ID_W-1:0]         release_id;
  logic [TENANT_W-1:0]     release_tenant;
  logic [OPCODE_W-1:0]     release_opcode;
  logic                    release_busy;
  logic [HANDLE_W-1:0]     release_handle;
  logic [1:0]              release_outcome;
  logic [STATUS_W-1:0]     release_status;
  logic [RESULT_SEQ_W-1:0] release_seq;
  logic [HANDLE_W-1:0]     word_handle;
  logic [STATUS_W-1:0]     word_status;
  logic [RESULT_SEQ_W-1:0] word_seq;

  always_comb begin
    release_id = '0;
    release_tenant = '0;
    release_opcode = '0;
    release_busy = 1'b0;
    release_handle = '0;
    release_outcome = '0;
    release_seq = '0;
    for (int p = 0; p < PLACES; p++) begin
      release_id = release_id | (place_id[p] & {ID_W{word_select[p]}});
      release_tenant = release_tenant | (place_tenant[p] & {TENANT_W{word_select[p]}});
      release_opcode = release_opcode | (place_opcode[p] & {OPCODE_W{word_select[p]}});
      release_busy = release_busy | (place_busy[p] & release_select[p]);
      release_handle = release_handle | (place_handle[p] & {HANDLE_W{word_select[p]}});
      release_outcome = release_outcome | (place_outcome[p] & {2{release_select[p]}});
      release_seq = release_seq | (place_seq[p] & {RESULT_SEQ_W{release_select[p]}});
    end
  end

  always_comb begin
    case (release_outcome)
      OUTCOME_FOUND: release_status = release_opcode[1] ? ST_APPENDED : ST_HIT;
      OUTCOME_NONE: release_status = release_opcode[1] ? ST_SPILLED : ST_MISS;
      OUTCOME_NONE_SPILLED: release_status = ST_MISS_SPILLED;
      default: release_status = ST_ERROR;
    endcase
  end

  // a hit's handle is chosen by its status, which comes from flops
  always_comb begin
    if (word_direct) begin
      word_status = result_status;
      word_seq = result_seq;
      word_handle = (result_status == ST_HIT) ? result_handle : release_handle;
    end else begin
      word_status = release_status;
      word_seq = release_seq;
      word_handle = release_handle;
    end
  end

  always_comb begin
    release_word = '0;
    release_word[RSP_ID_LSB +: ID_W] = release_id;
    release_word[RSP_STATUS_LSB +: STATUS_W] = release_busy ? ST_BUSY : word_status;
    release_word[RSP_TENANT_LSB +: TENANT_W] = release_tenant;
    release_word[RSP_OPCODE_LSB +: OPCODE_W] = release_opcode;
    release_word[RSP_HANDLE_LSB +: HANDLE_W] = word_handle;
    release_word[RSP_SEQ_LSB +: RESULT_SEQ_W] = (!release_busy && ((word_status == ST_HIT) || (word_status == ST_APPENDED) || (word_status == ST_SPILLED))) ? word_seq : '0;
  end

endmodule
