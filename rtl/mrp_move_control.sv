// Move slots, one move at a time per tenant. A slice's room_move request holds
// new searches of that list, a move read is offered once no search of the
// list is in flight, and the move write follows at least two cycles later with
// nothing else of the list granted between them. Requests of the list are then
// ignored for eight cycles, while the slice's report catches up.
module mrp_move_control
  import mrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [TENANTS-1:0]            tenant_enable,
  input  logic [SLICES*RINGS-1:0]       room_move,

  input  logic [TENANTS-1:0]            grant_move_read,
  input  logic [TENANTS-1:0]            grant_move_write,

  output logic [RINGS-1:0]              read_wanted,
  output logic [TENANTS-1:0]            write_ready,
  output logic [TENANTS-1:0]            move_list,
  output logic [TENANTS*SLICE_W-1:0]    move_slice,
  output logic [RINGS-1:0]              hold_search,
  output logic [RINGS-1:0]              hold_all,
  output logic [TENANTS-1:0]            active
);

  localparam logic [2:0] MOVE_IDLE = 3'd0;
  localparam logic [2:0] MOVE_PENDING = 3'd1;
  localparam logic [2:0] MOVE_GAP = 3'd2;
  localparam logic [2:0] MOVE_WRITE = 3'd3;
  localparam logic [2:0] MOVE_COOL = 3'd4;
  localparam int COOL_CYCLES = 8;

  logic [RINGS-1:0]    room_by_slice [SLICES];
  logic [2:0]          state [TENANTS];
  logic [2:0]          timer [TENANTS];
  logic [TENANTS-1:0]  list;
  logic [SLICE_W-1:0]  slice [TENANTS];

  // straight from the slices' report flops
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      room_by_slice[s] = room_move[s*RINGS +: RINGS];
    end
  end

  // first request of each tenant, posted list first, lowest slice first
  logic [TENANTS-1:0]  request_found;
  logic [TENANTS-1:0]  request_list;
  logic [SLICE_W-1:0]  request_slice [TENANTS];
  logic [TENANTS-1:0]  request_held;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      request_found[t] = 1'b0;
      request_list[t] = 1'b0;
      request_slice[t] = '0;
      for (int l = 1; l >= 0; l--) begin
        for (int s = SLICES - 1; s >= 0; s--) begin
          if (room_by_slice[s][2*t + l]) begin
            request_found[t] = 1'b1;
            request_list[t] = l[0];
            request_slice[t] = SLICE_W'(s);
          end
        end
      end
      request_held[t] = room_by_slice[slice[t]][2*t + int'(list[t])];
    end
  end

  // next state of each tenant
  logic [2:0]          state_next [TENANTS];
  logic [2:0]          timer_next [TENANTS];

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      state_next[t] = state[t];
      timer_next[t] = timer[t];
      case (state[t])
        MOVE_IDLE: begin
          if (tenant_enable[t] && request_found[t]) begin
            state_next[t] = MOVE_PENDING;
          end
        end
        MOVE_PENDING: begin
          if (grant_move_read[t]) begin
            state_next[t] = MOVE_GAP;
          end else if (!request_held[t]) begin
            state_next[t] = MOVE_IDLE;
          end
        end
        MOVE_GAP: begin
          state_next[t] = MOVE_WRITE;
        end
        MOVE_WRITE: begin
          if (grant_move_write[t]) begin
            state_next[t] = MOVE_COOL;
            timer_next[t] = 3'(COOL_CYCLES - 1);
          end
        end
        default: begin
          timer_next[t] = timer[t] - 3'd1;
          if (timer[t] == '0) begin
            state_next[t] = MOVE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        state[t] <= MOVE_IDLE;
        timer[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        state[t] <= state_next[t];
        timer[t] <= timer_next[t];
      end
    end
  end

  // the request taken, a gated bank for each tenant
  for (genvar t = 0; t < TENANTS; t++) begin : gen_request
    logic               request_clk;
    logic               held_list;
    logic [SLICE_W-1:0] held_slice;

    mrp_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (state[t] == MOVE_IDLE),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      held_list <= request_list[t];
      held_slice <= request_slice[t];
    end

    assign list[t] = held_list;
    assign slice[t] = held_slice;
  end

  // Every slice has one holding register, so a move read waits until no
  // other move sits between its read and its write. The flag is registered
  // from the next states, which keeps the 16-way OR out of the start of the
  // grant loop.
  logic                move_open;
  logic                move_open_next;

  always_comb begin
    move_open_next = 1'b0;
    for (int t = 0; t < TENANTS; t++) begin
      if ((state_next[t] == MOVE_GAP) || (state_next[t] == MOVE_WRITE)) begin
        move_open_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_open <= 1'b0;
    end else begin
      move_open <= move_open_next;
    end
  end

  // The hold and read flags are kept for each list, registered from the
  // next states and the next list, so the grant loop starts at their flops
  // instead of a decode of the held list.
  logic [TENANTS-1:0]  list_next;
  logic [RINGS-1:0]    read_pending;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      list_next[t] = (state[t] == MOVE_IDLE) ? request_list[t] : list[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      hold_search <= '0;
      hold_all <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        for (int l = 0; l < 2; l++) begin
          read_pending[2*t + l] <= (state_next[t] == MOVE_PENDING) && (list_next[t] == l[0]);
          hold_search[2*t + l] <= ((state_next[t] == MOVE_PENDING) || (state_next[t] == MOVE_GAP) || (state_next[t] == MOVE_WRITE)) &&
                                  (list_next[t] == l[0]);
          hold_all[2*t + l] <= ((state_next[t] == MOVE_GAP) || (state_next[t] == MOVE_WRITE)) && (list_next[t] == l[0]);
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      write_ready[t] = (state[t] == MOVE_WRITE);
      active[t] = (state[t] != MOVE_IDLE);
      move_list[t] = list[t];
      move_slice[t*SLICE_W +: SLICE_W] = slice[t];
    end
    read_wanted = move_open ? '0 : read_pending;
  end

endmodule
