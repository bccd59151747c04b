// Shared request buffer. Every accepted request takes one place in stage 1 and
// keeps it until its result has moved to the result port, so a place is also
// the request's reserved result slot. Waiting requests are queued per tenant in
// acceptance order, at most four each, and squashed searches wait for reissue
// in a per-tenant list linked through the places.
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
  output logic [RINGS-1:0]              reissue_pending,
  input  logic                          reissue_pop,
  input  logic [TENANT_W-1:0]           reissue_pop_tenant,
  input  logic                          reissue_push,
  input  logic [TENANT_W-1:0]           reissue_push_tenant,
  input  logic [PLACE_W-1:0]            reissue_push_place,
  input  logic                          reissue_push_list,

  // stage 3 read
  input  logic [PLACE_W-1:0]            read_place,
  output logic [OPCODE_W-1:0]           read_opcode,
  output logic [KEY_W-1:0]              read_key,
  output logic [WILD_W-1:0]             read_wild,
  output logic [HANDLE_W-1:0]           read_handle,
  output logic [SEQ_W-1:0]              read_bound,
  output logic                          read_spilled,

  // bound of a first grant, stage 3
  input  logic                          bound_write,
  input  logic [PLACE_W-1:0]            bound_place,
  input  logic [SEQ_W-1:0]              bound_value,
  input  logic                          bound_spilled,

  // result of the verdict, stage 10
  input  logic                          result_write,
  input  logic [PLACE_W-1:0]            result_place,
  input  logic [STATUS_W-1:0]           result_status,
  input  logic [RESULT_SEQ_W-1:0]       result_seq,
  input  logic                          result_hit,
  input  logic [HANDLE_W-1:0]           result_handle,

  // result port
  output logic [PLACES-1:0]             place_done,
  output logic [PLACES*RSP_W-1:0]       place_result,
  input  logic                          release_valid,
  input  logic [PLACE_W-1:0]            release_place,

  // occupancy for the request port
  output logic [PLACE_W:0]              places_used,
  output logic [PLACE_W-1:0]            waiting_total
);

  localparam int QUEUE = WAITING_PER_TENANT;
  localparam int COUNT_W = 3;

  localparam logic [1:0] PLACE_FREE = 2'd0;
  localparam logic [1:0] PLACE_HELD = 2'd1;
  localparam logic [1:0] PLACE_DONE = 2'd2;

  // place contents
  logic [1:0]              place_state [PLACES];
  logic [OPCODE_W-1:0]     place_opcode [PLACES];
  logic [TENANT_W-1:0]     place_tenant [PLACES];
  logic [ID_W-1:0]         place_id [PLACES];
  logic [KEY_W-1:0]        place_key [PLACES];
  logic [WILD_W-1:0]       place_wild [PLACES];
  logic [HANDLE_W-1:0]     place_handle [PLACES];
  logic [SEQ_W-1:0]        place_bound [PLACES];
  logic                    place_spilled [PLACES];
  logic [STATUS_W-1:0]     place_status [PLACES];

  // per-tenant waiting queues
  logic [PLACE_W-1:0]      queue_place [TENANTS][QUEUE];
  logic [OPCODE_W-1:0]     queue_opcode [TENANTS][QUEUE];
  logic [COUNT_W-1:0]      queue_count [TENANTS];

  // busy rule
  logic [TENANTS-1:0]      busy;
  logic [ID_W-1:0]         busy_id [TENANTS];

  // reissue lists
  logic [PLACE_W-1:0]      reissue_next [PLACES];
  logic [PLACE_W-1:0]      reissue_head [TENANTS];
  logic [PLACE_W-1:0]      reissue_tail [TENANTS];
  logic [TENANTS-1:0]      reissue_head_list;
  logic [PLACE_W-1:0]      pending_count [RINGS];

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

  // free place, lowest first
  logic                    alloc_found;
  logic [PLACE_W-1:0]      alloc_place;

  always_comb begin
    alloc_found = 1'b0;
    alloc_place = '0;
    for (int p = PLACES - 1; p >= 0; p--) begin
      if (place_state[p] == PLACE_FREE) begin
        alloc_found = 1'b1;
        alloc_place = PLACE_W'(p);
      end
    end
  end

  // busy decision
  logic                    resend;
  logic                    queue_full;
  logic                    refuse;
  logic                    accept;
  logic                    allocate;

  assign resend = busy[port_tenant] && (busy_id[port_tenant] == port_id);
  // Four waiting at the start of the cycle refuse the request even if the
  // grant of this cycle takes one, to keep the grant out of stage 1.
  assign queue_full = (queue_count[port_tenant] == COUNT_W'(QUEUE));
  assign refuse = (busy[port_tenant] && !resend) || queue_full;
  assign allocate = port_valid && alloc_found;
  assign accept = allocate && !refuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (allocate) begin
      if (queue_full && (!busy[port_tenant] || resend)) begin
        busy[port_tenant] <= 1'b1;
      end else if (resend) begin
        busy[port_tenant] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && queue_full && (!busy[port_tenant] || resend)) begin
      busy_id[port_tenant] <= port_id;
    end
  end

  // place state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PLACES; p++) begin
        place_state[p] <= PLACE_FREE;
      end
    end else begin
      for (int p = 0; p < PLACES; p++) begin
        if (allocate && (alloc_place == PLACE_W'(p))) begin
          place_state[p] <= refuse ? PLACE_DONE : PLACE_HELD;
        end else if (result_write && (result_place == PLACE_W'(p))) begin
          place_state[p] <= PLACE_DONE;
        end else if (release_valid && (release_place == PLACE_W'(p))) begin
          place_state[p] <= PLACE_FREE;
        end
      end
    end
  end

  // Request fields and the handle sit behind clock gates of their own place,
  // because they change only when the place is taken and when a hit returns
  // the matched handle.
  logic [PLACES-1:0]       place_take;
  logic [PLACES-1:0]       place_hit;
  logic [PLACES-1:0]       request_clk;
  logic [PLACES-1:0]       handle_clk;

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      place_take[p] = allocate && (alloc_place == PLACE_W'(p));
      place_hit[p] = result_write && result_hit && (result_place == PLACE_W'(p));
    end
  end

  for (genvar p = 0; p < PLACES; p++) begin : gen_place
    logic [OPCODE_W-1:0]   opcode;
    logic [TENANT_W-1:0]   tenant;
    logic [ID_W-1:0]       id;
    logic [KEY_W-1:0]      key;
    logic [WILD_W-1:0]     wild;
    logic [HANDLE_W-1:0]   handle;

    mrp_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (place_take[p]),
      .test_enable (scan_en),
      .gated_clk   (request_clk[p])
    );

    mrp_clock_gate u_handle_gate (
      .clk         (clk),
      .enable      (place_take[p] || place_hit[p]),
      .test_enable (scan_en),
      .gated_clk   (handle_clk[p])
    );

    always_ff @(posedge request_clk[p]) begin
      opcode <= port_opcode;
      tenant <= port_tenant;
      id <= port_id;
      key <= port_key;
      wild <= port_wild;
    end

    always_ff @(posedge handle_clk[p]) begin
      handle <= place_take[p] ? port_handle : result_handle;
    end

    assign place_opcode[p] = opcode;
    assign place_tenant[p] = tenant;
    assign place_id[p] = id;
    assign place_key[p] = key;
    assign place_wild[p] = wild;
    assign place_handle[p] = handle;
  end

  // The bound field holds the search bound until the verdict and then the
  // result sequence, so a place needs no separate result word.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      if (allocate && (alloc_place == PLACE_W'(p))) begin
        place_bound[p] <= '0;
        place_status[p] <= ST_BUSY;
      end else if (bound_write && (bound_place == PLACE_W'(p))) begin
        place_bound[p] <= bound_value;
        place_spilled[p] <= bound_spilled;
      end else if (result_write && (result_place == PLACE_W'(p))) begin
        place_bound[p] <= {{(SEQ_W-RESULT_SEQ_W){1'b0}}, result_seq};
        place_status[p] <= result_status;
      end
    end
  end

  // waiting queues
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

  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      for (int i = 0; i < QUEUE; i++) begin
        if (accept && (port_tenant == TENANT_W'(t)) && ((queue_count[t] - COUNT_W'(wait_pop[t])) == COUNT_W'(i))) begin
          queue_place[t][i] <= alloc_place;
          queue_opcode[t][i] <= port_opcode;
        end else if (wait_pop[t] && (i < QUEUE - 1)) begin
          queue_place[t][i] <= queue_place[t][(i + 1) % QUEUE];
          queue_opcode[t][i] <= queue_opcode[t][(i + 1) % QUEUE];
        end
      end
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
      waiting_total <= '0;
    end else begin
      places_used <= places_used + (PLACE_W+1)'(allocate) - (PLACE_W+1)'(release_valid);
      waiting_total <= waiting_total + PLACE_W'(accept) - PLACE_W'(|wait_pop);
    end
  end

  // reissue lists
  logic                    pop_single;
  logic [PLACE_W-1:0]      pop_next;
  logic                    pop_next_list;
  logic [RING_W-1:0]       pop_ring;
  logic [RING_W-1:0]       push_ring;

  assign pop_single = reissue_head[reissue_pop_tenant] == reissue_tail[reissue_pop_tenant];
  assign pop_next = reissue_next[reissue_head[reissue_pop_tenant]];
  assign pop_next_list = place_opcode[pop_next][0];
  assign pop_ring = {reissue_pop_tenant, reissue_head_list[reissue_pop_tenant]};
  assign push_ring = {reissue_push_tenant, reissue_push_list};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_valid <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        if (reissue_push && (reissue_push_tenant == TENANT_W'(t))) begin
          reissue_valid[t] <= 1'b1;
        end else if (reissue_pop && (reissue_pop_tenant == TENANT_W'(t)) && pop_single) begin
          reissue_valid[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      if (reissue_push && (reissue_push_tenant == TENANT_W'(t))) begin
        reissue_tail[t] <= reissue_push_place;
      end
      if (reissue_push && (reissue_push_tenant == TENANT_W'(t)) && (!reissue_valid[t] || (reissue_pop && (reissue_pop_tenant == TENANT_W'(t)) && pop_single))) begin
        reissue_head[t] <= reissue_push_place;
        reissue_head_list[t] <= reissue_push_list;
      end else if (reissue_pop && (reissue_pop_tenant == TENANT_W'(t))) begin
        reissue_head[t] <= pop_next;
        reissue_head_list[t] <= pop_next_list;
      end
    end
    if (reissue_push && reissue_valid[reissue_push_tenant]) begin
      reissue_next[reissue_tail[reissue_push_tenant]] <= reissue_push_place;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < RINGS; r++) begin
        pending_count[r] <= '0;
      end
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        pending_count[r] <= pending_count[r] + PLACE_W'(reissue_push && (push_ring == RING_W'(r))) - PLACE_W'(reissue_pop && (pop_ring == RING_W'(r)));
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      reissue_place[t*PLACE_W +: PLACE_W] = reissue_head[t];
      reissue_list[t] = reissue_head_list[t];
    end
    for (int r = 0; r < RINGS; r++) begin
      reissue_pending[r] = (pending_count[r] != '0);
    end
  end

  // stage 3 read
  assign read_opcode = place_opcode[read_place];
  assign read_key = place_key[read_place];
  assign read_wild = place_wild[read_place];
  assign read_handle = place_handle[read_place];
  assign read_bound = place_bound[read_place];
  assign read_spilled = place_spilled[read_place];

  // result words
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      place_done[p] = (place_state[p] == PLACE_DONE);
      place_result[p*RSP_W + RSP_ID_LSB +: ID_W] = place_id[p];
      place_result[p*RSP_W + RSP_STATUS_LSB +: STATUS_W] = place_status[p];
      place_result[p*RSP_W + RSP_TENANT_LSB +: TENANT_W] = place_tenant[p];
      place_result[p*RSP_W + RSP_OPCODE_LSB +: OPCODE_W] = place_opcode[p];
      place_result[p*RSP_W + RSP_HANDLE_LSB +: HANDLE_W] = place_handle[p];
      place_result[p*RSP_W + RSP_SEQ_LSB +: RESULT_SEQ_W] = place_bound[p][RESULT_SEQ_W-1:0];
    end
  end

endmodule
