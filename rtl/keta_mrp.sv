// Keta-MRP top. Requests are buffered per tenant, scheduled one slot per
// cycle over the eight match slices, and their reports merged to a verdict
// that retires the matched entry and returns the result. Appends take their
// sequence at the grant and spill to host memory when the tenant is at quota
// or the target slice has no room.
module keta_mrp
  import mrp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  // transport request
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [REQ_W-1:0]     req_data,

  // transport result
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [RSP_W-1:0]     rsp_data,

  // spill to host memory
  output logic                 spill_valid,
  input  logic                 spill_ready,
  output logic [SPILL_W-1:0]   spill_data,

  // register interface
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 apb_irq,

  // scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [20:0]          scan_in,
  output logic [20:0]          scan_out
);

  // places hold every request from acceptance to its result
  localparam int PLACES = 28;
  localparam int PLACE_W = 5;

  // spilled append, a grant that sends no slot to the slices
  localparam logic [2:0] KIND_SPILL = 3'd5;

  // resets
  logic core_rst_n;
  logic apb_core_rst_n;

  mrp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  mrp_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_core_rst_n)
  );

  // Every unit of the core and every slice takes its reset from a release
  // flop of its own, one clk edge after the synchronizer, so that no net
  // carries the reset across the west column and along the strips within one
  // cycle. The register block stays on the synchronizer's output, next to the
  // APB crossing whose reset timing it shares, and so do the result port and
  // the spill streamer, whose valid outputs fall at the first edge of a reset.
  localparam int RST_REQUEST_PORT   = 0;
  localparam int RST_REQUEST_BUFFER = 1;
  localparam int RST_TENANT_STATE   = 2;
  localparam int RST_RING_CONFIG    = 3;
  localparam int RST_MOVE_CONTROL   = 4;
  localparam int RST_CONTEXT_TABLE  = 5;
  localparam int RST_SCHEDULER      = 6;
  localparam int RST_SLOT_PIPELINE  = 7;
  localparam int RST_STRIP_MERGE    = 8;
  localparam int RST_FINAL_MERGE    = 12;
  localparam int RST_SLICE          = 13;
  localparam int RST_UNITS          = RST_SLICE + SLICES;

  logic [RST_UNITS-1:0] unit_rst_n;

  mrp_reset_release #(
    .UNITS (RST_UNITS)
  ) u_reset_release (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (unit_rst_n)
  );

  // registers
  logic [TENANTS-1:0]           tenant_enable;
  logic [TENANTS-1:0]           tenant_start;
  logic [TENANTS-1:0]           tenant_busy;
  logic [TENANTS*14-1:0]        tenant_quota;
  logic [TENANTS-1:0]           quota_loaded;
  logic                         loaded_reached;
  logic [TENANTS*8-1:0]         tenant_quantum;
  logic                         config_busy;
  logic [2*ROW_W-1:0]           config_base;
  logic [2*RING_ROWS_W-1:0]     config_rows;
  logic [RINGS-1:0]             ring_empty;
  logic                         spill_clear_valid;
  logic [TENANTS-1:0]           spill_clear_select;
  logic [SEQ_W-1:0]             spill_clear_count;
  logic                         spill_clear_done;
  logic                         spill_clear_refused;
  logic [TENANTS*14-1:0]        tenant_live;
  logic [TENANTS*SEQ_W-1:0]     tenant_spill_count;
  logic [TENANTS-1:0]           tenant_spill_cleared;
  logic [TENANTS-1:0]           tenant_spilling;
  logic [TENANTS-1:0]           spill_entered;
  logic [RINGS-1:0]             list_full_set;
  logic [RINGS-1:0]             list_full;

  mrp_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rst_pin_n           (rst_n),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_core_rst_n),
    .apb_rst_pin_n       (apb_rst_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq),
    .tenant_enable       (tenant_enable),
    .tenant_start        (tenant_start),
    .tenant_busy         (tenant_busy),
    .tenant_quota        (tenant_quota),
    .quota_loaded        (quota_loaded),
    .loaded_reached      (loaded_reached),
    .tenant_quantum      (tenant_quantum),
    .ring_empty          (ring_empty),
    .config_busy         (config_busy),
    .config_base         (config_base),
    .config_rows         (config_rows),
    .spill_clear_valid   (spill_clear_valid),
    .spill_clear_select  (spill_clear_select),
    .spill_clear_count   (spill_clear_count),
    .spill_clear_done    (spill_clear_done),
    .spill_clear_refused (spill_clear_refused),
    .tenant_live         (tenant_live),
    .tenant_spill_count  (tenant_spill_count),
    .tenant_spill_cleared (tenant_spill_cleared),
    .tenant_spilling     (tenant_spilling),
    .spill_entered       (spill_entered),
    .list_full_set       (list_full_set),
    .list_full           (list_full)
  );

  // request port, stage 0
  logic                   ready;
  logic                   port_valid;
  logic [REQ_W-1:0]       port_data;
  logic [PLACE_W:0]       places_used;

  mrp_request_port #(
    .PLACES  (PLACES),
    .PLACE_W (PLACE_W)
  ) u_request_port (
    .clk           (clk),
    .rst_n         (unit_rst_n[RST_REQUEST_PORT]),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .ready         (ready),
    .places_used   (places_used),
    .port_valid    (port_valid),
    .port_data     (port_data)
  );

  // The pin falls with rst_n at once, without waiting for a clock edge, and
  // rises only after the synchronized reset has released the ready flop.
  assign req_ready = ready && rst_n;

  // request buffer, stage 1
  logic [TENANTS-1:0]           wait_valid;
  logic [TENANTS*PLACE_W-1:0]   wait_place;
  logic [TENANTS*OPCODE_W-1:0]  wait_opcode;
  logic [TENANTS-1:0]           wait_pop;
  logic [TENANTS-1:0]           reissue_valid;
  logic [TENANTS*PLACE_W-1:0]   reissue_place;
  logic [TENANTS-1:0]           reissue_list;
  logic                         reissue_pop;
  logic                         reissue_push;
  logic [TENANT_W-1:0]          reissue_push_tenant;
  logic [PLACE_W-1:0]           reissue_push_place;
  logic                         reissue_push_list;
  logic [OPCODE_W-1:0]          place_opcode;
  logic [KEY_W-1:0]             place_key;
  logic [WILD_W-1:0]            place_wild;
  logic [HANDLE_W-1:0]          place_handle;
  logic [SEQ_W-1:0]             place_bound;
  logic                         place_spilled;
  logic                         bound_write;
  logic [SEQ_W-1:0]             bound_value;
  logic                         bound_spilled;
  logic                         result_slot;
  logic                         result_write;
  logic [PLACE_W-1:0]           result_place;
  logic [STATUS_W-1:0]          result_status;
  logic [RESULT_SEQ_W-1:0]      result_seq;
  logic                         result_hit;
  logic [HANDLE_W-1:0]          result_handle;
  logic [PLACES-1:0]            place_done;
  logic                         release_valid;
  logic [PLACES-1:0]            release_select;
  logic [RSP_W-1:0]             release_word;
  logic                         direct_open;
  logic                         direct_release;

  // grant record, stage 3
  logic                         record_valid;
  logic [2:0]                   record_kind;
  logic [TENANT_W-1:0]          record_tenant;
  logic                         record_list;
  logic [PLACE_W-1:0]           record_place;
  logic [CONTEXT_W-1:0]         record_context;
  logic                         record_reissue;
  logic [SLICE_W-1:0]           record_slice;
  logic [PLACES-1:0]            record_place_select;
  logic [TENANTS-1:0]           record_tenant_select;
  logic [RINGS-1:0]             record_ring_select;

  mrp_request_buffer #(
    .PLACES  (PLACES),
    .PLACE_W (PLACE_W)
  ) u_request_buffer (
    .clk                 (clk),
    .rst_n               (unit_rst_n[RST_REQUEST_BUFFER]),
    .scan_en             (scan_en),
    .port_valid          (port_valid),
    .port_data           (port_data),
    .wait_valid          (wait_valid),
    .wait_place          (wait_place),
    .wait_opcode         (wait_opcode),
    .wait_pop            (wait_pop),
    .reissue_valid       (reissue_valid),
    .reissue_place       (reissue_place),
    .reissue_list        (reissue_list),
    .reissue_pop         (reissue_pop),
    .reissue_pop_select  (record_tenant_select),
    .reissue_pop_place   (record_place),
    .reissue_push        (reissue_push),
    .reissue_push_tenant (reissue_push_tenant),
    .reissue_push_place  (reissue_push_place),
    .reissue_push_list   (reissue_push_list),
    .read_select         (record_place_select),
    .read_opcode         (place_opcode),
    .read_key            (place_key),
    .read_wild           (place_wild),
    .read_handle         (place_handle),
    .read_bound          (place_bound),
    .read_spilled        (place_spilled),
    .bound_write         (bound_write),
    .bound_value         (bound_value),
    .bound_spilled       (bound_spilled),
    .result_slot         (result_slot),
    .result_write        (result_write),
    .result_place        (result_place),
    .result_status       (result_status),
    .result_seq          (result_seq),
    .result_hit          (result_hit),
    .result_handle       (result_handle),
    .place_done          (place_done),
    .release_valid       (release_valid),
    .release_select      (release_select),
    .release_word        (release_word),
    .direct_open         (direct_open),
    .direct_release      (direct_release),
    .places_used         (places_used)
  );

  // result port
  mrp_result_port #(
    .PLACES (PLACES)
  ) u_result_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .place_done     (place_done),
    .release_valid  (release_valid),
    .release_select (release_select),
    .release_word   (release_word),
    .result_write   (result_write),
    .direct_open    (direct_open),
    .direct_release (direct_release),
    .rsp_valid      (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data)
  );

  // slice outputs
  logic [SLICES-1:0]              rpt_valid;
  logic [SLICES*CONTEXT_W-1:0]    rpt_context;
  logic [SLICES*2-1:0]            rpt_hit;
  logic [SLICES*2*SEQ_W-1:0]      rpt_seq;
  logic [SLICES*2*HANDLE_W-1:0]   rpt_handle;
  logic [SLICES*2*INDEX_W-1:0]    rpt_index;
  logic [SLICES-1:0]              rpt_excess;
  logic [SLICES-1:0]              rpt_more;
  logic [SLICES-1:0]              rpt_stale;
  logic [SLICES*RINGS-1:0]        room_full;
  logic [SLICES*RINGS-1:0]        room_move;

  // tenant state
  logic [TENANTS-1:0]           grant_append;
  logic [TENANTS-1:0]           grant_spill;
  logic [TENANTS-1:0]           grant_move_read;
  logic [TENANTS-1:0]           grant_move_write;
  logic [TENANTS-1:0]           grant_list;
  logic                         grant_first;
  logic [RING_W-1:0]            grant_ring;
  logic [RINGS-1:0]             would_spill;
  logic                         retire_valid;
  logic [TENANT_W-1:0]          retire_tenant;
  logic [SEQ_W-1:0]             list_count;
  logic [SEQ_W-1:0]             spill_count;
  logic                         spilling;
  logic [TENANTS-1:0]           clear_hold;
  logic [TENANTS-1:0]           refused_hold;
  logic [TENANTS-1:0]           config_hold;
  logic [TENANTS-1:0]           config_settle;

  mrp_tenant_state u_tenant_state (
    .clk                 (clk),
    .rst_n               (unit_rst_n[RST_TENANT_STATE]),
    .scan_en             (scan_en),
    .tenant_enable       (tenant_enable),
    .tenant_start        (tenant_start),
    .tenant_quota        (tenant_quota),
    .quota_loaded        (quota_loaded),
    .loaded_reached      (loaded_reached),
    .list_full           (list_full),
    .room_full           (room_full),
    .would_spill         (would_spill),
    .grant_append        (grant_append),
    .grant_spill         (grant_spill),
    .grant_list          (grant_list),
    .retire_valid        (retire_valid),
    .retire_tenant       (retire_tenant),
    .record_append       (record_valid && (record_kind == SLOT_APPEND)),
    .record_spill        (record_valid && (record_kind == KIND_SPILL)),
    .read_tenant_select  (record_tenant_select),
    .read_ring_select    (record_ring_select),
    .read_count          (list_count),
    .read_spill_count    (spill_count),
    .read_spilling       (spilling),
    .spill_clear_valid   (spill_clear_valid),
    .spill_clear_select  (spill_clear_select),
    .spill_clear_count   (spill_clear_count),
    .spill_clear_done    (spill_clear_done),
    .spill_clear_refused (spill_clear_refused),
    .clear_hold          (clear_hold),
    .refused_hold        (refused_hold),
    .tenant_live         (tenant_live),
    .tenant_spill_count  (tenant_spill_count),
    .tenant_spill_cleared (tenant_spill_cleared),
    .tenant_spilling     (tenant_spilling),
    .spill_entered       (spill_entered)
  );

  // ring configuration
  logic                         cfg_valid;
  logic [RING_W-1:0]            cfg_ring;
  logic [ROW_W-1:0]             cfg_base;
  logic [RING_ROWS_W-1:0]       cfg_rows;

  mrp_ring_config u_ring_config (
    .clk          (clk),
    .rst_n        (unit_rst_n[RST_RING_CONFIG]),
    .tenant_start (tenant_start),
    .pair_base    (config_base),
    .pair_rows    (config_rows),
    .config_hold  (config_hold),
    .config_settle (config_settle),
    .cfg_valid    (cfg_valid),
    .cfg_ring     (cfg_ring),
    .cfg_base     (cfg_base),
    .cfg_rows     (cfg_rows)
  );

  assign config_busy = |config_hold;

  // moves
  logic [RINGS-1:0]             move_read_wanted;
  logic [TENANTS-1:0]           move_write_ready;
  logic [TENANTS-1:0]           move_list;
  logic [TENANTS*SLICE_W-1:0]   move_slice;
  logic [RINGS-1:0]             move_hold_search;
  logic [RINGS-1:0]             move_hold_all;
  logic [TENANTS-1:0]           move_active;

  mrp_move_control u_move_control (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_MOVE_CONTROL]),
    .scan_en          (scan_en),
    .tenant_enable    (tenant_enable),
    .room_move        (room_move),
    .grant_move_read  (grant_move_read),
    .grant_move_write (grant_move_write),
    .read_wanted      (move_read_wanted),
    .write_ready      (move_write_ready),
    .move_list        (move_list),
    .move_slice       (move_slice),
    .hold_search      (move_hold_search),
    .hold_all         (move_hold_all),
    .active           (move_active)
  );

  // search contexts
  logic                         free_any;
  logic [CONTEXT_W-1:0]         free_context;
  logic [RINGS-1:0]             ring_busy;
  logic                         context_release;
  logic [CONTEXT_W-1:0]         context_release_index;

  mrp_context_table u_context_table (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_CONTEXT_TABLE]),
    .scan_en         (scan_en),
    .free_any        (free_any),
    .free_context    (free_context),
    .alloc_valid     (grant_first),
    .alloc_ring      (grant_ring),
    .release_valid   (context_release),
    .release_context (context_release_index),
    .ring_busy       (ring_busy)
  );

  // work in flight by tenant, for the drain after a disable
  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      tenant_busy[t] <= reissue_valid[t] || ring_busy[2*t] || ring_busy[2*t + 1] || move_active[t];
    end
  end

  // scheduler, stage 2
  logic                         spill_space;
  logic                         continue_valid;
  logic [RING_W-1:0]            continue_ring;
  logic [CONTEXT_W-1:0]         continue_context;
  logic [PLACE_W-1:0]           continue_place;
  logic                         complete_valid;
  logic [RING_W-1:0]            complete_ring;

  mrp_scheduler #(
    .PLACES  (PLACES),
    .PLACE_W (PLACE_W)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (unit_rst_n[RST_SCHEDULER]),
    .scan_en              (scan_en),
    .wait_valid           (wait_valid),
    .wait_place           (wait_place),
    .wait_opcode          (wait_opcode),
    .wait_pop             (wait_pop),
    .reissue_valid        (reissue_valid),
    .reissue_place        (reissue_place),
    .reissue_list         (reissue_list),
    .reissue_pop          (reissue_pop),
    .tenant_enable        (tenant_enable),
    .tenant_hold          (clear_hold | config_hold | config_settle),
    .wait_hold            (refused_hold),
    .tenant_quantum       (tenant_quantum),
    .ring_empty           (ring_empty),
    .would_spill          (would_spill),
    .spill_space          (spill_space),
    .free_any             (free_any),
    .free_context         (free_context),
    .ring_busy            (ring_busy),
    .move_read_wanted     (move_read_wanted),
    .move_write_ready     (move_write_ready),
    .move_list            (move_list),
    .move_slice           (move_slice),
    .move_hold_search     (move_hold_search),
    .move_hold_all        (move_hold_all),
    .continue_valid       (continue_valid),
    .continue_ring        (continue_ring),
    .continue_context     (continue_context),
    .continue_place       (continue_place),
    .complete_valid       (complete_valid),
    .complete_ring        (complete_ring),
    .grant_append         (grant_append),
    .grant_spill          (grant_spill),
    .grant_move_read      (grant_move_read),
    .grant_move_write     (grant_move_write),
    .grant_list           (grant_list),
    .grant_first          (grant_first),
    .grant_ring           (grant_ring),
    .record_valid         (record_valid),
    .record_kind          (record_kind),
    .record_tenant        (record_tenant),
    .record_list          (record_list),
    .record_place         (record_place),
    .record_context       (record_context),
    .record_reissue       (record_reissue),
    .record_slice         (record_slice),
    .record_place_select  (record_place_select),
    .record_tenant_select (record_tenant_select),
    .record_ring_select   (record_ring_select)
  );

  // slot launch and records, stages 3 to 11
  logic                         spill_push;
  logic [SPILL_W-1:0]           spill_word;
  logic                         squash_now;
  logic [RING_W-1:0]            squash_ring;
  logic                         slot_valid;
  logic [2:0]                   slot_kind;
  logic [CONTEXT_W-1:0]         slot_context;
  logic [RING_W-1:0]            slot_ring;
  logic [SLICE_W-1:0]           slot_target;
  logic [KEY_W-1:0]             slot_key;
  logic [WILD_W-1:0]            slot_wild;
  logic [SEQ_W-1:0]             slot_seq;
  logic [HANDLE_W-1:0]          slot_handle;
  logic [RING_W-1:0]            claim_ring;
  logic [CONTEXT_W-1:0]         strip_context;
  logic                         strip_search;
  logic [RING_W-1:0]            land_ring;
  logic [RING_W-1:0]            merge_ring;
  logic                         merge_search;
  logic                         verdict_valid;
  logic                         verdict_live;
  logic [2:0]                   verdict_kind;
  logic [TENANT_W-1:0]          verdict_tenant;
  logic                         verdict_list;
  logic [PLACE_W-1:0]           verdict_place;
  logic [CONTEXT_W-1:0]         verdict_context;
  logic                         verdict_older;
  logic                         verdict_newer;
  logic                         verdict_spilled;
  logic [RESULT_SEQ_W-1:0]      verdict_seq;

  mrp_slot_pipeline #(
    .PLACE_W (PLACE_W)
  ) u_slot_pipeline (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_SLOT_PIPELINE]),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_kind     (record_kind),
    .record_tenant   (record_tenant),
    .record_list     (record_list),
    .record_place    (record_place),
    .record_context  (record_context),
    .record_reissue  (record_reissue),
    .record_slice    (record_slice),
    .place_opcode    (place_opcode),
    .place_key       (place_key),
    .place_wild      (place_wild),
    .place_handle    (place_handle),
    .place_bound     (place_bound),
    .place_spilled   (place_spilled),
    .list_count      (list_count),
    .spill_count     (spill_count),
    .spilling        (spilling),
    .bound_write     (bound_write),
    .bound_value     (bound_value),
    .bound_spilled   (bound_spilled),
    .spill_push      (spill_push),
    .spill_word      (spill_word),
    .squash_now      (squash_now),
    .squash_ring     (squash_ring),
    .slot_valid      (slot_valid),
    .slot_kind       (slot_kind),
    .slot_context    (slot_context),
    .slot_ring       (slot_ring),
    .slot_target     (slot_target),
    .slot_key        (slot_key),
    .slot_wild       (slot_wild),
    .slot_seq        (slot_seq),
    .slot_handle     (slot_handle),
    .claim_ring      (claim_ring),
    .strip_context   (strip_context),
    .strip_search    (strip_search),
    .land_ring       (land_ring),
    .merge_ring      (merge_ring),
    .merge_search    (merge_search),
    .verdict_valid   (verdict_valid),
    .verdict_live    (verdict_live),
    .verdict_kind    (verdict_kind),
    .verdict_tenant  (verdict_tenant),
    .verdict_list    (verdict_list),
    .verdict_place   (verdict_place),
    .verdict_context (verdict_context),
    .verdict_older   (verdict_older),
    .verdict_newer   (verdict_newer),
    .verdict_spilled (verdict_spilled),
    .verdict_seq     (verdict_seq)
  );

  // spill stream
  mrp_spill_streamer u_spill_streamer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (spill_push),
    .push_word   (spill_word),
    .space       (spill_space),
    .spill_valid (spill_valid),
    .spill_ready (spill_ready),
    .spill_data  (spill_data)
  );

  // pairwise merge in the strips, stages 7 and 8
  logic                         winner_valid;
  logic [RING_W-1:0]            winner_ring;
  logic [SLICE_W-1:0]           winner_slice;
  logic [INDEX_W-1:0]           winner_index;
  logic [7:0]                   pair_valid;
  logic [8*SEQ_W-1:0]           pair_seq;
  logic [8*HANDLE_W-1:0]        pair_handle;
  logic [8*INDEX_W-1:0]         pair_index;
  logic [8*SLICE_W-1:0]         pair_slice;
  logic [7:0]                   pair_tail;
  logic [3:0]                   bound_valid;
  logic [4*SEQ_W-1:0]           bound_seq;
  logic [7:0]                   bound_before;
  logic [3:0]                   pair_more;
  logic [3:0]                   pair_stale;

  // retire, from the verdict flops to the strips and from each strip to its slices
  logic                         retire_launch;
  logic [SLICE_W-1:0]           retire_slice;
  logic [RING_W-1:0]            retire_ring;
  logic [INDEX_W-1:0]           retire_index;
  logic [7:0]                   verdict_retire;
  logic [4*SLICE_W-1:0]         verdict_slice;
  logic [4*RING_W-1:0]          verdict_ring;
  logic [4*INDEX_W-1:0]         verdict_index;

  mrp_strip_merge #(
    .PAIR (2'd0)
  ) u_strip_merge0 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_STRIP_MERGE + 0]),
    .scan_en        (scan_en),
    .search         (strip_search),
    .search_context (strip_context),
    .search_ring    (claim_ring),
    .winner_valid   (winner_valid),
    .winner_ring    (winner_ring),
    .winner_slice   (winner_slice),
    .winner_index   (winner_index),
    .rpt_valid      (rpt_valid[0 +: 2]),
    .rpt_context    (rpt_context[0*CONTEXT_W +: 2*CONTEXT_W]),
    .rpt_hit        (rpt_hit[0 +: 4]),
    .rpt_seq        (rpt_seq[0*SEQ_W +: 4*SEQ_W]),
    .rpt_handle     (rpt_handle[0*HANDLE_W +: 4*HANDLE_W]),
    .rpt_index      (rpt_index[0*INDEX_W +: 4*INDEX_W]),
    .rpt_excess     (rpt_excess[0 +: 2]),
    .rpt_more       (rpt_more[0 +: 2]),
    .rpt_stale      (rpt_stale[0 +: 2]),
    .pair_valid     (pair_valid[0 +: 2]),
    .pair_seq       (pair_seq[0*SEQ_W +: 2*SEQ_W]),
    .pair_handle    (pair_handle[0*HANDLE_W +: 2*HANDLE_W]),
    .pair_index     (pair_index[0*INDEX_W +: 2*INDEX_W]),
    .pair_slice     (pair_slice[0*SLICE_W +: 2*SLICE_W]),
    .pair_tail      (pair_tail[0 +: 2]),
    .bound_valid    (bound_valid[0]),
    .bound_seq      (bound_seq[0*SEQ_W +: SEQ_W]),
    .bound_before   (bound_before[0 +: 2]),
    .more           (pair_more[0]),
    .stale          (pair_stale[0]),
    .retire_valid   (retire_launch),
    .retire_slice   (retire_slice),
    .retire_ring    (retire_ring),
    .retire_index   (retire_index),
    .verdict_retire (verdict_retire[0 +: 2]),
    .verdict_slice  (verdict_slice[0*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[0*RING_W +: RING_W]),
    .verdict_index  (verdict_index[0*INDEX_W +: INDEX_W])
  );

  mrp_strip_merge #(
    .PAIR (2'd1)
  ) u_strip_merge1 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_STRIP_MERGE + 1]),
    .scan_en        (scan_en),
    .search         (strip_search),
    .search_context (strip_context),
    .search_ring    (claim_ring),
    .winner_valid   (winner_valid),
    .winner_ring    (winner_ring),
    .winner_slice   (winner_slice),
    .winner_index   (winner_index),
    .rpt_valid      (rpt_valid[2 +: 2]),
    .rpt_context    (rpt_context[2*CONTEXT_W +: 2*CONTEXT_W]),
    .rpt_hit        (rpt_hit[4 +: 4]),
    .rpt_seq        (rpt_seq[4*SEQ_W +: 4*SEQ_W]),
    .rpt_handle     (rpt_handle[4*HANDLE_W +: 4*HANDLE_W]),
    .rpt_index      (rpt_index[4*INDEX_W +: 4*INDEX_W]),
    .rpt_excess     (rpt_excess[2 +: 2]),
    .rpt_more       (rpt_more[2 +: 2]),
    .rpt_stale      (rpt_stale[2 +: 2]),
    .pair_valid     (pair_valid[2 +: 2]),
    .pair_seq       (pair_seq[2*SEQ_W +: 2*SEQ_W]),
    .pair_handle    (pair_handle[2*HANDLE_W +: 2*HANDLE_W]),
    .pair_index     (pair_index[2*INDEX_W +: 2*INDEX_W]),
    .pair_slice     (pair_slice[2*SLICE_W +: 2*SLICE_W]),
    .pair_tail      (pair_tail[2 +: 2]),
    .bound_valid    (bound_valid[1]),
    .bound_seq      (bound_seq[1*SEQ_W +: SEQ_W]),
    .bound_before   (bound_before[2 +: 2]),
    .more           (pair_more[1]),
    .stale          (pair_stale[1]),
    .retire_valid   (retire_launch),
    .retire_slice   (retire_slice),
    .retire_ring    (retire_ring),
    .retire_index   (retire_index),
    .verdict_retire (verdict_retire[2 +: 2]),
    .verdict_slice  (verdict_slice[1*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[1*RING_W +: RING_W]),
    .verdict_index  (verdict_index[1*INDEX_W +: INDEX_W])
  );

  mrp_strip_merge #(
    .PAIR (2'd2)
  ) u_strip_merge2 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_STRIP_MERGE + 2]),
    .scan_en        (scan_en),
    .search         (strip_search),
    .search_context (strip_context),
    .search_ring    (claim_ring),
    .winner_valid   (winner_valid),
    .winner_ring    (winner_ring),
    .winner_slice   (winner_slice),
    .winner_index   (winner_index),
    .rpt_valid      (rpt_valid[4 +: 2]),
    .rpt_context    (rpt_context[4*CONTEXT_W +: 2*CONTEXT_W]),
    .rpt_hit        (rpt_hit[8 +: 4]),
    .rpt_seq        (rpt_seq[8*SEQ_W +: 4*SEQ_W]),
    .rpt_handle     (rpt_handle[8*HANDLE_W +: 4*HANDLE_W]),
    .rpt_index      (rpt_index[8*INDEX_W +: 4*INDEX_W]),
    .rpt_excess     (rpt_excess[4 +: 2]),
    .rpt_more       (rpt_more[4 +: 2]),
    .rpt_stale      (rpt_stale[4 +: 2]),
    .pair_valid     (pair_valid[4 +: 2]),
    .pair_seq       (pair_seq[4*SEQ_W +: 2*SEQ_W]),
    .pair_handle    (pair_handle[4*HANDLE_W +: 2*HANDLE_W]),
    .pair_index     (pair_index[4*INDEX_W +: 2*INDEX_W]),
    .pair_slice     (pair_slice[4*SLICE_W +: 2*SLICE_W]),
    .pair_tail      (pair_tail[4 +: 2]),
    .bound_valid    (bound_valid[2]),
    .bound_seq      (bound_seq[2*SEQ_W +: SEQ_W]),
    .bound_before   (bound_before[4 +: 2]),
    .more           (pair_more[2]),
    .stale          (pair_stale[2]),
    .retire_valid   (retire_launch),
    .retire_slice   (retire_slice),
    .retire_ring    (retire_ring),
    .retire_index   (retire_index),
    .verdict_retire (verdict_retire[4 +: 2]),
    .verdict_slice  (verdict_slice[2*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[2*RING_W +: RING_W]),
    .verdict_index  (verdict_index[2*INDEX_W +: INDEX_W])
  );

  mrp_strip_merge #(
    .PAIR (2'd3)
  ) u_strip_merge3 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_STRIP_MERGE + 3]),
    .scan_en        (scan_en),
    .search         (strip_search),
    .search_context (strip_context),
    .search_ring    (claim_ring),
    .winner_valid   (winner_valid),
    .winner_ring    (winner_ring),
    .winner_slice   (winner_slice),
    .winner_index   (winner_index),
    .rpt_valid      (rpt_valid[6 +: 2]),
    .rpt_context    (rpt_context[6*CONTEXT_W +: 2*CONTEXT_W]),
    .rpt_hit        (rpt_hit[12 +: 4]),
    .rpt_seq        (rpt_seq[12*SEQ_W +: 4*SEQ_W]),
    .rpt_handle     (rpt_handle[12*HANDLE_W +: 4*HANDLE_W]),
    .rpt_index      (rpt_index[12*INDEX_W +: 4*INDEX_W]),
    .rpt_excess     (rpt_excess[6 +: 2]),
    .rpt_more       (rpt_more[6 +: 2]),
    .rpt_stale      (rpt_stale[6 +: 2]),
    .pair_valid     (pair_valid[6 +: 2]),
    .pair_seq       (pair_seq[6*SEQ_W +: 2*SEQ_W]),
    .pair_handle    (pair_handle[6*HANDLE_W +: 2*HANDLE_W]),
    .pair_index     (pair_index[6*INDEX_W +: 2*INDEX_W]),
    .pair_slice     (pair_slice[6*SLICE_W +: 2*SLICE_W]),
    .pair_tail      (pair_tail[6 +: 2]),
    .bound_valid    (bound_valid[3]),
    .bound_seq      (bound_seq[3*SEQ_W +: SEQ_W]),
    .bound_before   (bound_before[6 +: 2]),
    .more           (pair_more[3]),
    .stale          (pair_stale[3]),
    .retire_valid   (retire_launch),
    .retire_slice   (retire_slice),
    .retire_ring    (retire_ring),
    .retire_index   (retire_index),
    .verdict_retire (verdict_retire[6 +: 2]),
    .verdict_slice  (verdict_slice[3*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[3*RING_W +: RING_W]),
    .verdict_index  (verdict_index[3*INDEX_W +: INDEX_W])
  );

  // landing, merge to one and verdict, stages 9 to 11
  mrp_final_merge #(
    .PLACE_W (PLACE_W)
  ) u_final_merge (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_FINAL_MERGE]),
    .pair_valid       (pair_valid),
    .pair_seq         (pair_seq),
    .pair_handle      (pair_handle),
    .pair_index       (pair_index),
    .pair_slice       (pair_slice),
    .pair_tail        (pair_tail),
    .bound_valid      (bound_valid),
    .bound_seq        (bound_seq),
    .bound_before     (bound_before),
    .pair_more        (pair_more),
    .pair_stale       (pair_stale),
    .search           (merge_search),
    .ring             (merge_ring),
    .ring_next        (land_ring),
    .winner_valid     (winner_valid),
    .winner_ring      (winner_ring),
    .winner_slice     (winner_slice),
    .winner_index     (winner_index),
    .verdict_valid    (verdict_valid),
    .verdict_live     (verdict_live),
    .verdict_kind     (verdict_kind),
    .verdict_tenant   (verdict_tenant),
    .verdict_list     (verdict_list),
    .verdict_place    (verdict_place),
    .verdict_context  (verdict_context),
    .verdict_older    (verdict_older),
    .verdict_newer    (verdict_newer),
    .verdict_spilled  (verdict_spilled),
    .verdict_seq      (verdict_seq),
    .result_slot      (result_slot),
    .result_write     (result_write),
    .result_place     (result_place),
    .result_status    (result_status),
    .result_seq       (result_seq),
    .result_hit       (result_hit),
    .result_handle    (result_handle),
    .retire_valid     (retire_valid),
    .retire_tenant    (retire_tenant),
    .continue_valid   (continue_valid),
    .continue_ring    (continue_ring),
    .continue_context (continue_context),
    .continue_place   (continue_place),
    .complete_valid   (complete_valid),
    .complete_ring    (complete_ring),
    .squash_now       (squash_now),
    .squash_ring      (squash_ring),
    .reissue_push     (reissue_push),
    .reissue_tenant   (reissue_push_tenant),
    .reissue_place    (reissue_push_place),
    .reissue_list     (reissue_push_list),
    .release_valid    (context_release),
    .release_context  (context_release_index),
    .list_full_set    (list_full_set),
    .retire_launch    (retire_launch),
    .retire_slice     (retire_slice),
    .retire_ring      (retire_ring),
    .retire_index     (retire_index)
  );

  // match slices
  mrp_slice u_slice0 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_SLICE + 0]),
    .slice_id       (3'd0),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_context   (slot_context),
    .slot_ring      (slot_ring),
    .slot_target    (slot_target),
    .slot_key       (slot_key),
    .slot_wild      (slot_wild),
    .slot_seq       (slot_seq),
    .slot_handle    (slot_handle),
    .verdict_retire (verdict_retire[0]),
    .verdict_slice  (verdict_slice[0*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[0*RING_W +: RING_W]),
    .verdict_index  (verdict_index[0*INDEX_W +: INDEX_W]),
    .cfg_valid      (cfg_valid),
    .cfg_ring       (cfg_ring),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows),
    .rpt_valid      (rpt_valid[0]),
    .rpt_context    (rpt_context[0*CONTEXT_W +: CONTEXT_W]),
    .rpt_hit        (rpt_hit[0*2 +: 2]),
    .rpt_seq        (rpt_seq[0*2*SEQ_W +: 2*SEQ_W]),
    .rpt_handle     (rpt_handle[0*2*HANDLE_W +: 2*HANDLE_W]),
    .rpt_index      (rpt_index[0*2*INDEX_W +: 2*INDEX_W]),
    .rpt_excess     (rpt_excess[0]),
    .rpt_more       (rpt_more[0]),
    .rpt_stale      (rpt_stale[0]),
    .room_full      (room_full[0*RINGS +: RINGS]),
    .room_move      (room_move[0*RINGS +: RINGS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: 2]),
    .scan_out       (scan_out[0 +: 2])
  );

  mrp_slice u_slice1 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_SLICE + 1]),
    .slice_id       (3'd1),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_context   (slot_context),
    .slot_ring      (slot_ring),
    .slot_target    (slot_target),
    .slot_key       (slot_key),
    .slot_wild      (slot_wild),
    .slot_seq       (slot_seq),
    .slot_handle    (slot_handle),
    .verdict_retire (verdict_retire[1]),
    .verdict_slice  (verdict_slice[0*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[0*RING_W +: RING_W]),
    .verdict_index  (verdict_index[0*INDEX_W +: INDEX_W]),
    .cfg_valid      (cfg_valid),
    .cfg_ring       (cfg_ring),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows),
    .rpt_valid      (rpt_valid[1]),
    .rpt_context    (rpt_context[1*CONTEXT_W +: CONTEXT_W]),
    .rpt_hit        (rpt_hit[1*2 +: 2]),
    .rpt_seq        (rpt_seq[1*2*SEQ_W +: 2*SEQ_W]),
    .rpt_handle     (rpt_handle[1*2*HANDLE_W +: 2*HANDLE_W]),
    .rpt_index      (rpt_index[1*2*INDEX_W +: 2*INDEX_W]),
    .rpt_excess     (rpt_excess[1]),
    .rpt_more       (rpt_more[1]),
    .rpt_stale      (rpt_stale[1]),
    .room_full      (room_full[1*RINGS +: RINGS]),
    .room_move      (room_move[1*RINGS +: RINGS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2 +: 2]),
    .scan_out       (scan_out[2 +: 2])
  );

  mrp_slice u_slice2 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_SLICE + 2]),
    .slice_id       (3'd2),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_context   (slot_context),
    .slot_ring      (slot_ring),
    .slot_target    (slot_target),
    .slot_key       (slot_key),
    .slot_wild      (slot_wild),
    .slot_seq       (slot_seq),
    .slot_handle    (slot_handle),
    .verdict_retire (verdict_retire[2]),
    .verdict_slice  (verdict_slice[1*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[1*RING_W +: RING_W]),
    .verdict_index  (verdict_index[1*INDEX_W +: INDEX_W]),
    .cfg_valid      (cfg_valid),
    .cfg_ring       (cfg_ring),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows),
    .rpt_valid      (rpt_valid[2]),
    .rpt_context    (rpt_context[2*CONTEXT_W +: CONTEXT_W]),
    .rpt_hit        (rpt_hit[2*2 +: 2]),
    .rpt_seq        (rpt_seq[2*2*SEQ_W +: 2*SEQ_W]),
    .rpt_handle     (rpt_handle[2*2*HANDLE_W +: 2*HANDLE_W]),
    .rpt_index      (rpt_index[2*2*INDEX_W +: 2*INDEX_W]),
    .rpt_excess     (rpt_excess[2]),
    .rpt_more       (rpt_more[2]),
    .rpt_stale      (rpt_stale[2]),
    .room_full      (room_full[2*RINGS +: RINGS]),
    .room_move      (room_move[2*RINGS +: RINGS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4 +: 2]),
    .scan_out       (scan_out[4 +: 2])
  );

  mrp_slice u_slice3 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_SLICE + 3]),
    .slice_id       (3'd3),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_context   (slot_context),
    .slot_ring      (slot_ring),
    .slot_target    (slot_target),
    .slot_key       (slot_key),
    .slot_wild      (slot_wild),
    .slot_seq       (slot_seq),
    .slot_handle    (slot_handle),
    .verdict_retire (verdict_retire[3]),
    .verdict_slice  (verdict_slice[1*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[1*RING_W +: RING_W]),
    .verdict_index  (verdict_index[1*INDEX_W +: INDEX_W]),
    .cfg_valid      (cfg_valid),
    .cfg_ring       (cfg_ring),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows),
    .rpt_valid      (rpt_valid[3]),
    .rpt_context    (rpt_context[3*CONTEXT_W +: CONTEXT_W]),
    .rpt_hit        (rpt_hit[3*2 +: 2]),
    .rpt_seq        (rpt_seq[3*2*SEQ_W +: 2*SEQ_W]),
    .rpt_handle     (rpt_handle[3*2*HANDLE_W +: 2*HANDLE_W]),
    .rpt_index      (rpt_index[3*2*INDEX_W +: 2*INDEX_W]),
    .rpt_excess     (rpt_excess[3]),
    .rpt_more       (rpt_more[3]),
    .rpt_stale      (rpt_stale[3]),
    .room_full      (room_full[3*RINGS +: RINGS]),
    .room_move      (room_move[3*RINGS +: RINGS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6 +: 2]),
    .scan_out       (scan_out[6 +: 2])
  );

  mrp_slice u_slice4 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_SLICE + 4]),
    .slice_id       (3'd4),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_context   (slot_context),
    .slot_ring      (slot_ring),
    .slot_target    (slot_target),
    .slot_key       (slot_key),
    .slot_wild      (slot_wild),
    .slot_seq       (slot_seq),
    .slot_handle    (slot_handle),
    .verdict_retire (verdict_retire[4]),
    .verdict_slice  (verdict_slice[2*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[2*RING_W +: RING_W]),
    .verdict_index  (verdict_index[2*INDEX_W +: INDEX_W]),
    .cfg_valid      (cfg_valid),
    .cfg_ring       (cfg_ring),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows),
    .rpt_valid      (rpt_valid[4]),
    .rpt_context    (rpt_context[4*CONTEXT_W +: CONTEXT_W]),
    .rpt_hit        (rpt_hit[4*2 +: 2]),
    .rpt_seq        (rpt_seq[4*2*SEQ_W +: 2*SEQ_W]),
    .rpt_handle     (rpt_handle[4*2*HANDLE_W +: 2*HANDLE_W]),
    .rpt_index      (rpt_index[4*2*INDEX_W +: 2*INDEX_W]),
    .rpt_excess     (rpt_excess[4]),
    .rpt_more       (rpt_more[4]),
    .rpt_stale      (rpt_stale[4]),
    .room_full      (room_full[4*RINGS +: RINGS]),
    .room_move      (room_move[4*RINGS +: RINGS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8 +: 2]),
    .scan_out       (scan_out[8 +: 2])
  );

  mrp_slice u_slice5 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_SLICE + 5]),
    .slice_id       (3'd5),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_context   (slot_context),
    .slot_ring      (slot_ring),
    .slot_target    (slot_target),
    .slot_key       (slot_key),
    .slot_wild      (slot_wild),
    .slot_seq       (slot_seq),
    .slot_handle    (slot_handle),
    .verdict_retire (verdict_retire[5]),
    .verdict_slice  (verdict_slice[2*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[2*RING_W +: RING_W]),
    .verdict_index  (verdict_index[2*INDEX_W +: INDEX_W]),
    .cfg_valid      (cfg_valid),
    .cfg_ring       (cfg_ring),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows),
    .rpt_valid      (rpt_valid[5]),
    .rpt_context    (rpt_context[5*CONTEXT_W +: CONTEXT_W]),
    .rpt_hit        (rpt_hit[5*2 +: 2]),
    .rpt_seq        (rpt_seq[5*2*SEQ_W +: 2*SEQ_W]),
    .rpt_handle     (rpt_handle[5*2*HANDLE_W +: 2*HANDLE_W]),
    .rpt_index      (rpt_index[5*2*INDEX_W +: 2*INDEX_W]),
    .rpt_excess     (rpt_excess[5]),
    .rpt_more       (rpt_more[5]),
    .rpt_stale      (rpt_stale[5]),
    .room_full      (room_full[5*RINGS +: RINGS]),
    .room_move      (room_move[5*RINGS +: RINGS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10 +: 2]),
    .scan_out       (scan_out[10 +: 2])
  );

  mrp_slice u_slice6 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_SLICE + 6]),
    .slice_id       (3'd6),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_context   (slot_context),
    .slot_ring      (slot_ring),
    .slot_target    (slot_target),
    .slot_key       (slot_key),
    .slot_wild      (slot_wild),
    .slot_seq       (slot_seq),
    .slot_handle    (slot_handle),
    .verdict_retire (verdict_retire[6]),
    .verdict_slice  (verdict_slice[3*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[3*RING_W +: RING_W]),
    .verdict_index  (verdict_index[3*INDEX_W +: INDEX_W]),
    .cfg_valid      (cfg_valid),
    .cfg_ring       (cfg_ring),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows),
    .rpt_valid      (rpt_valid[6]),
    .rpt_context    (rpt_context[6*CONTEXT_W +: CONTEXT_W]),
    .rpt_hit        (rpt_hit[6*2 +: 2]),
    .rpt_seq        (rpt_seq[6*2*SEQ_W +: 2*SEQ_W]),
    .rpt_handle     (rpt_handle[6*2*HANDLE_W +: 2*HANDLE_W]),
    .rpt_index      (rpt_index[6*2*INDEX_W +: 2*INDEX_W]),
    .rpt_excess     (rpt_excess[6]),
    .rpt_more       (rpt_more[6]),
    .rpt_stale      (rpt_stale[6]),
    .room_full      (room_full[6*RINGS +: RINGS]),
    .room_move      (room_move[6*RINGS +: RINGS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[12 +: 2]),
    .scan_out       (scan_out[12 +: 2])
  );

  mrp_slice u_slice7 (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_SLICE + 7]),
    .slice_id       (3'd7),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_context   (slot_context),
    .slot_ring      (slot_ring),
    .slot_target    (slot_target),
    .slot_key       (slot_key),
    .slot_wild      (slot_wild),
    .slot_seq       (slot_seq),
    .slot_handle    (slot_handle),
    .verdict_retire (verdict_retire[7]),
    .verdict_slice  (verdict_slice[3*SLICE_W +: SLICE_W]),
    .verdict_ring   (verdict_ring[3*RING_W +: RING_W]),
    .verdict_index  (verdict_index[3*INDEX_W +: INDEX_W]),
    .cfg_valid      (cfg_valid),
    .cfg_ring       (cfg_ring),
    .cfg_base       (cfg_base),
    .cfg_rows       (cfg_rows),
    .rpt_valid      (rpt_valid[7]),
    .rpt_context    (rpt_context[7*CONTEXT_W +: CONTEXT_W]),
    .rpt_hit        (rpt_hit[7*2 +: 2]),
    .rpt_seq        (rpt_seq[7*2*SEQ_W +: 2*SEQ_W]),
    .rpt_handle     (rpt_handle[7*2*HANDLE_W +: 2*HANDLE_W]),
    .rpt_index      (rpt_index[7*2*INDEX_W +: 2*INDEX_W]),
    .rpt_excess     (rpt_excess[7]),
    .rpt_more       (rpt_more[7]),
    .rpt_stale      (rpt_stale[7]),
    .room_full      (room_full[7*RINGS +: RINGS]),
    .room_move      (room_move[7*RINGS +: RINGS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14 +: 2]),
    .scan_out       (scan_out[14 +: 2])
  );

  // The top's own chains are stitched in layout, so their outputs are tied
  // low here and their inputs are left for the scan insertion.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[20:16];
  assign scan_out[20:16] = '0;

endmodule
