// Walk control

module nqe_walk_ctl
  import nqe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           ws_valid,
  output logic                           ws_ready,
  input  logic [SLOT_W-1:0]              ws_slot,
  input  logic [1:0]                     ws_psdt,
  input  logic [127:0]                   ws_dptr,
  input  logic [31:0]                    ws_length,
  input  logic                           ws_length_known,
  input  logic [STATUS_W-1:0]            ws_status,

  input  logic                           wr_valid,
  output logic                           wr_ready,
  input  logic [SLOT_W-1:0]              wr_slot,
  input  logic [31:0]                    wr_length,

  input  logic                           wc_valid,
  output logic                           wc_ready,
  input  logic [SLOT_W-1:0]              wc_slot,
  output logic                           wc_done,
  output logic [SLOT_W-1:0]              wc_done_slot,

  // ID table
  input  logic [READ_IDS-1:0]            id_busy,
  input  logic [READ_IDS-1:0]            id_cancelled,
  input  logic [READ_IDS*2-1:0]          id_kind,
  input  logic [READ_IDS*48-1:0]         id_payload,
  input  logic [READ_IDS-1:0]            id_partner_valid,
  input  logic [READ_IDS*5-1:0]          id_partner,
  input  logic [READ_IDS*2-1:0]          id_resp,
  input  logic                           alloc_valid,
  input  logic [RID_W-1:0]               alloc_id,
  input  logic                           free_two,
  input  logic                           list_return_valid,
  input  logic [RID_W-1:0]               list_return_id,
  input  logic [255:0]                   list_return_data,
  output logic [SLOTS-1:0]               slot_live,
  output logic                           cancel_valid,
  output logic [SLOT_W-1:0]              cancel_slot,
  output logic [READ_IDS-1:0]            free_mask,

  // Turn reads of a pointer and of the next list page or segment
  output logic                           turn_read_valid,
  output logic [3:0]                     turn_bank_enable,
  output logic [27:0]                    turn_bank_row,
  input  logic                           turn_rsp_valid,
  input  logic [255:0]                   read_data,
  output logic                           turn_chunk_valid,
  input  logic                           turn_chunk_accept,
  input  logic                           turn_chunk_refuse,
  output logic [SLOT_W-1:0]              turn_chunk_slot,
  output logic [2:0]                     turn_chunk_seq,
  output logic [63:3]                    turn_chunk_address,
  output logic [28:0]                    turn_chunk_count,
  output logic                           turn_chunk_sgl,
  output logic                           turn_chunk_last_segment,

  // Walkers
  output logic [NQE_WALKERS-1:0]         job_valid,
  output logic [1:0]                     job_kind,
  output logic                           job_keep,
  output logic [SLOT_W-1:0]              job_slot,
  output logic [RID_W-1:0]               job_id,
  output logic [2:0]                     job_seq,
  output logic [12:0]                    job_info,
  output logic                           job_error,
  output logic [RID_W-1:0]               job_partner,
  output logic [1:0]                     job_psdt,
  output logic [31:0]                    job_length,
  output logic [STATUS_W-1:0]            job_status,
  output logic [127:0]                   job_state,
  output logic [NQE_WALKERS-1:0]         stop,
  output logic [READ_IDS-1:0]            turn_open,
  output logic [READ_IDS-1:0]            turn_taken,
  input  logic [NQE_WALKERS-1:0]         end_valid,
  output logic [NQE_WALKERS-1:0]         end_ready,
  input  logic [NQE_WALKERS*2-1:0]       end_kind,
  input  logic [NQE_WALKERS*3-1:0]       end_expected,
  input  logic [NQE_WALKERS*2-1:0]       end_own,
  input  logic [NQE_WALKERS*2-1:0]       end_partner,
  input  logic [NQE_WALKERS*128-1:0]     end_state,

  output logic [SLOT_W-1:0]              query_slot,
  input  logic                           query_hit
);

  localparam logic [1:0] KIND_LIST = 2'd1;

  localparam logic [1:0] JOB_START   = 2'd0;
  localparam logic [1:0] JOB_CHUNK   = 2'd1;
  localparam logic [1:0] JOB_REQUEST = 2'd2;

  localparam logic [1:0] END_DONE  = 2'd0;
  localparam logic [1:0] END_SAVE  = 2'd1;
  localparam logic [1:0] END_OWED  = 2'd2;
  localparam logic [1:0] END_ABORT = 2'd3;

  localparam logic [1:0] ID_FREE = 2'd1;
  localparam logic [1:0] ID_KEEP = 2'd2;

  localparam logic [2:0] SLOT_IDLE     = 3'd0;
  localparam logic [2:0] SLOT_LIVE     = 3'd1;
  localparam logic [2:0] SLOT_WAIT_PRP = 3'd2;
  localparam logic [2:0] SLOT_WAIT_SGL = 3'd3;
  localparam logic [2:0] SLOT_WAIT_BAD = 3'd4;

  // List chunk fields in the ID table payload
  localparam int PAYLOAD_SEQ   = 7;
  localparam int PAYLOAD_INFO  = 10;
  localparam int PAYLOAD_COUNT = 23;

  localparam int INFO_SGL          = 0;
  localparam int INFO_TAIL         = 1;
  localparam int INFO_LAST_SEGMENT = 2;
  localparam int INFO_TAIL_SPLIT   = 3;
  localparam int INFO_HEAD_SPLIT   = 4;
  localparam int INFO_FIRST        = 5;
  localparam int INFO_LAST         = 9;

  // Fields of every ID
  logic [READ_IDS-1:0]        list_live;
  logic [READ_IDS*SLOT_W-1:0] chunk_slot;
  logic [READ_IDS*3-1:0]      chunk_seq;
  logic [READ_IDS*13-1:0]     chunk_info;
  logic [READ_IDS-1:0]        chunk_turn;

  for (genvar id = 0; id < READ_IDS; id++) begin : g_fields
    logic [47:0] payload;

    assign payload                         = id_payload[id*48 +: 48];
    assign chunk_slot[id*SLOT_W +: SLOT_W] = payload[SLOT_W-1:0];
    assign chunk_seq[id*3 +: 3]            = payload[PAYLOAD_SEQ +: 3];
    assign chunk_info[id*13 +: 13]         = payload[PAYLOAD_INFO +: 13];
    assign list_live[id]                   = id_busy[id] && (id_kind[id*2 +: 2] == KIND_LIST) && !id_cancelled[id];
    assign chunk_turn[id]                  = payload[PAYLOAD_INFO + INFO_TAIL] &&
                                             !(payload[PAYLOAD_INFO + INFO_SGL] &&
                                               payload[PAYLOAD_INFO + INFO_LAST_SEGMENT]);
  end

  // Chunk flags
  logic [READ_IDS-1:0] returned;
  logic [READ_IDS-1:0] waiting_turn;
  logic [READ_IDS-1:0] in_turn;
  logic [READ_IDS-1:0] dispatched;
  logic [READ_IDS-1:0] head;
  logic [READ_IDS-1:0] in_job;
  logic [READ_IDS-1:0] turn_issued;
  logic [READ_IDS-1:0] pending;
  logic [READ_IDS-1:0] ready;

  assign pending = list_live & returned & ~dispatched;
  assign ready   = pending & head;

  // A walker reaching the pointer of its chunk waits here for the turn's outcome
  assign turn_open  = waiting_turn;
  assign turn_taken = turn_issued;

  // ---------------------------------------------------------------------------
  // Input registers

  logic                ws_held;
  logic [SLOT_W-1:0]   ws_held_slot;
  logic [1:0]          ws_held_psdt;
  logic [127:0]        ws_held_dptr;
  logic [31:0]         ws_held_length;
  logic                ws_held_known;
  logic [STATUS_W-1:0] ws_held_status;
  logic                ws_take;

  logic                wr_held;
  logic [SLOT_W-1:0]   wr_held_slot;
  logic [31:0]         wr_held_length;
  logic                wr_take;

  logic                wc_held;
  logic [SLOT_W-1:0]   wc_held_slot;
  logic                wc_take;

  assign ws_ready = !ws_held;
  assign wr_ready = !wr_held;
  assign wc_ready = !wc_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ws_held <= 1'b0;
      wr_held <= 1'b0;
      wc_held <= 1'b0;
    end else begin
      if (ws_valid && ws_ready) begin
        ws_held <= 1'b1;
      end else if (ws_take) begin
        ws_held <= 1'b0;
      end
      if (wr_valid && wr_ready) begin
        wr_held <= 1'b1;
      end else if (wr_take) begin
        wr_held <= 1'b0;
      end
      if (wc_valid && wc_ready) begin
        wc_held <= 1'b1;
      end else if (wc_take) begin
        wc_held <= 1'b0;
      end
    end
  end

  logic ws_clk;

  nqe_clkgate u_ws_gate (
    .clk       (clk),
    .enable    ((ws_valid && ws_ready) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ws_clk)
  );

  always_ff @(posedge ws_clk) begin
    ws_held_slot   <= ws_slot;
    ws_held_psdt   <= ws_psdt;
    ws_held_dptr   <= ws_dptr;
    ws_held_length <= ws_length;
    ws_held_known  <= ws_length_known;
    ws_held_status <= ws_status;
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      wr_held_slot   <= wr_slot;
      wr_held_length <= wr_length;
    end
    if (wc_valid && wc_ready) begin
      wc_held_slot <= wc_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot states

  logic [SLOTS*3-1:0] slot_state;
  logic [SLOTS-1:0]   owed;
  logic [SLOT_W-1:0]  owed_candidate;
  logic               start_wanted;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_live
    assign slot_live[slot] = slot_state[slot*3 +: 3] == SLOT_LIVE;
  end

  // ---------------------------------------------------------------------------
  // Walker assignment

  logic [NQE_WALKERS-1:0]        assigned;
  logic [NQE_WALKERS*SLOT_W-1:0] assigned_slot;
  logic [NQE_WALKERS*RID_W-1:0]  assigned_own;
  logic [NQE_WALKERS*RID_W-1:0]  assigned_partner;
  logic [$clog2(NQE_WALKERS)-1:0] free_walker;
  logic                           walker_free;

  always_comb begin
    free_walker = '0;
    for (int walker = NQE_WALKERS - 1; walker >= 0; walker--) begin
      if (!assigned[walker]) begin
        free_walker = ($clog2(NQE_WALKERS))'(walker);
      end
    end
  end

  assign walker_free = assigned != '1;

  // ---------------------------------------------------------------------------
  // End of a job, one walker per cycle

  logic                           end_any;
  logic [$clog2(NQE_WALKERS)-1:0] end_pick;
  logic [1:0]                     end_pick_kind;
  logic [2:0]                     end_pick_expected;
  logic [1:0]                     end_pick_own;
  logic [1:0]                     end_pick_partner;
  logic [SLOT_W-1:0]              end_slot;
  logic                           end_save;
  logic                           end_port;
  logic                           end_hold;
  logic                           end_take;
  logic [READ_IDS-1:0]            next_match;
  logic                           next_found;
  logic [RID_W-1:0]               next_id;
  logic                           continue_job;

  // Take ends in turn, from the walker after the one taken last. Each other
  // walker is then taken at most once ahead of a waiting end, and a held save
  // fills a free walker in each cycle that it waits, so every end is taken
  // within 3 x (NQE_WALKERS - 1) cycles. With the lowest walker first, lower
  // walkers that ended again and again held an upper walker's end back.
  logic [$clog2(NQE_WALKERS)-1:0] end_first;

  always_comb begin
    end_pick = '0;
    for (int place = 2 * NQE_WALKERS - 1; place >= 0; place--) begin
      if ((place >= int'(end_first)) && (place < int'(end_first) + NQE_WALKERS) &&
          end_valid[place % NQE_WALKERS]) begin
        end_pick = ($clog2(NQE_WALKERS))'(place % NQE_WALKERS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_first <= '0;
    end else if (end_take) begin
      end_first <= (end_pick == ($clog2(NQE_WALKERS))'(NQE_WALKERS - 1)) ? '0 : end_pick + 1'b1;
    end
  end

  assign end_any           = end_valid != '0;
  assign end_pick_kind     = end_kind[end_pick*2 +: 2];
  assign end_pick_expected = end_expected[end_pick*3 +: 3];
  assign end_pick_own      = end_own[end_pick*2 +: 2];
  assign end_pick_partner  = end_partner[end_pick*2 +: 2];
  assign end_slot          = assigned_slot[end_pick*SLOT_W +: SLOT_W];
  assign end_take          = end_any && !end_hold;
  assign end_save          = end_take && ((end_pick_kind == END_SAVE) || (end_pick_kind == END_OWED));

  always_comb begin
    end_ready = '0;
    end_ready[end_pick] = end_take;
  end

  // The next chunk of the slot becomes its head, or goes on in the same walker
  always_comb begin
    next_id = '0;
    for (int id = 0; id < READ_IDS; id++) begin
      next_match[id] = list_live[id] && (chunk_slot[id*SLOT_W +: SLOT_W] == end_slot) &&
                       (chunk_seq[id*3 +: 3] == end_pick_expected);
    end
    for (int id = READ_IDS - 1; id >= 0; id--) begin
      if (next_match[id]) begin
        next_id = RID_W'(id);
      end
    end
  end

  // A walk goes on in the same walker unless a new walk waits for one, so
  // that a few long lists cannot hold every walker
  assign next_found   = next_match != '0;
  assign continue_job = end_any && (end_pick_kind == END_SAVE) && next_found && pending[next_id] && !start_wanted;

  // ---------------------------------------------------------------------------
  // Cancel

  typedef enum logic [1:0] {
    C_IDLE,
    C_SEND,
    C_WAIT
  } cancel_e;

  cancel_e             cancel_state;
  logic [SLOT_W-1:0]   cancel_target;
  logic                end_done;
  logic                walker_on_target;
  logic                turn_on_target;
  logic                cancel_start;

  assign end_done     = end_take && (end_pick_kind == END_DONE);
  assign cancel_start = (cancel_state == C_IDLE) && wc_held && !ws_held && !end_any;
  assign wc_take      = cancel_start;

  // A walk request still held for a cancelled command is dropped with it
  logic wr_cancelled;

  assign wr_cancelled = cancel_start && wr_held && (wr_held_slot == wc_held_slot);

  always_comb begin
    walker_on_target = 1'b0;
    for (int walker = 0; walker < NQE_WALKERS; walker++) begin
      stop[walker] = (cancel_state != C_IDLE) && assigned[walker] &&
                     (assigned_slot[walker*SLOT_W +: SLOT_W] == cancel_target);
      walker_on_target = walker_on_target || stop[walker];
    end
  end

  always_comb begin
    turn_on_target = 1'b0;
    for (int id = 0; id < READ_IDS; id++) begin
      if (in_turn[id] && (chunk_slot[id*SLOT_W +: SLOT_W] == cancel_target)) begin
        turn_on_target = 1'b1;
      end
    end
  end

  assign query_slot = cancel_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_state <= C_IDLE;
      wc_done      <= 1'b0;
    end else begin
      wc_done <= 1'b0;
      case (cancel_state)
        C_IDLE: begin
          if (cancel_start) begin
            cancel_state <= C_SEND;
          end
        end
        C_SEND: begin
          cancel_state <= C_WAIT;
        end
        default: begin
          if (!walker_on_target && !turn_on_target && !query_hit) begin
            cancel_state <= C_IDLE;
            wc_done      <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cancel_start) begin
      cancel_target <= wc_held_slot;
    end
  end

  assign wc_done_slot = cancel_target;

  // A finished walk or a cancel marks the slot's remaining reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= cancel_start || end_done;
    end
  end

  always_ff @(posedge clk) begin
    cancel_slot <= cancel_start ? wc_held_slot : end_slot;
  end

  // ---------------------------------------------------------------------------
  // Owed requests

  // A walk owes a read only when IDs ran short, so a scan over the slots, one
  // per cycle, finds it soon enough and costs no wide priority encoder
  logic              launch_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_candidate <= '0;
    end else if (!owed[owed_candidate] || launch_owed) begin
      owed_candidate <= owed_candidate + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Launch one job per cycle into the job pipeline

  logic              ready_any;
  logic [RID_W-1:0]  ready_first;
  logic              launch_chunk;
  logic              launch_ws;
  logic              ws_wait_write;
  logic              launch_wr;
  logic              wr_drop;
  logic              launch_any;
  logic              starts_first;
  logic [2:0]        wr_slot_state;
  logic              launch_blocked;
  logic              want_chunk;
  logic              want_ws;
  logic              want_wait_write;
  logic              want_wr;
  logic              want_drop;
  logic              want_owed;
  logic              load_wanted;
  logic              wr_open;

  always_comb begin
    ready_first = '0;
    for (int id = READ_IDS - 1; id >= 0; id--) begin
      if (ready[id]) begin
        ready_first = RID_W'(id);
      end
    end
  end

  // A returning chunk whose slot already waits for it goes out at once
  logic             event_ready;
  logic [RID_W-1:0] chunk_pick;

  assign event_ready    = list_return_valid && head[list_return_id] && !dispatched[list_return_id] &&
                          list_live[list_return_id];
  assign ready_any      = ready != '0;
  assign start_wanted   = (ws_held && ws_held_known) || wr_open;
  assign chunk_pick     = ready_any ? ready_first : list_return_id;
  assign launch_blocked = end_save;
  assign wr_slot_state  = slot_state[wr_held_slot*3 +: 3];

  // A walk request that has waited WR_PATIENCE cycles passes a held walk start of another slot. The
  // request's own walk start has then been taken, since walk starts arrive in order and a walk request
  // follows the command header. A stream of walk starts otherwise held walk requests, and the status port,
  // for over 1,000 cycles. The patience keeps the usual order of walks, on which the descriptor rate depends.
  localparam int WR_PATIENCE = 64;

  logic [6:0] wr_wait;
  logic       wr_overdue;

  always_ff @(posedge clk) begin
    if (!rst_n || !wr_held) begin
      wr_wait <= '0;
    end else if (!wr_overdue) begin
      wr_wait <= wr_wait + 7'd1;
    end
  end

  assign wr_overdue = wr_wait == 7'(WR_PATIENCE);
  assign wr_open    = wr_held && (!ws_held || (wr_overdue && (ws_held_slot != wr_held_slot))) && !cancel_start &&
                      (cancel_state == C_IDLE);

  // Returned chunks go ahead of owed walks. A chunk job frees IDs, and for a
  // chunk that completes a split descriptor also the kept first half, while
  // an owed walk needs free IDs. With owed walks first, walks refused at the
  // split limit were launched again and again, took the walkers and the
  // walk-state port, and the chunks that would free first halves waited.
  always_comb begin
    want_chunk      = 1'b0;
    want_ws         = 1'b0;
    want_wait_write = 1'b0;
    want_wr         = 1'b0;
    want_drop       = 1'b0;
    want_owed       = 1'b0;
    if (ws_held && !ws_held_known) begin
      want_wait_write = 1'b1;
    end else if (wr_open && ((wr_slot_state == SLOT_IDLE) || (wr_slot_state == SLOT_LIVE))) begin
      want_drop = 1'b1;
    end else if (walker_free) begin
      if (starts_first && start_wanted) begin
        want_ws = !wr_open;
        want_wr = wr_open;
      end else if (ready_any || event_ready) begin
        want_chunk = 1'b1;
      end else if (owed[owed_candidate] && free_two) begin
        want_owed = 1'b1;
      end else if (start_wanted) begin
        want_ws = !wr_open;
        want_wr = wr_open;
      end
    end
  end

  // A save waits while a load wants the port. The ending walker keeps its
  // state meanwhile, so a walker freed earlier starts its chunk at once
  // instead of after every save of a group of walks that end together.
  assign load_wanted   = want_chunk || want_wr || want_owed;
  assign end_port      = end_any && ((end_pick_kind == END_SAVE) || (end_pick_kind == END_OWED)) && !continue_job;
  assign end_hold      = end_port && load_wanted;

  // Launch unless an end takes the job pipeline or the port
  assign launch_chunk  = want_chunk && !launch_blocked;
  assign launch_ws     = want_ws && !launch_blocked;
  assign ws_wait_write = want_wait_write && !launch_blocked;
  assign launch_wr     = want_wr && !launch_blocked;
  assign wr_drop       = want_drop && !launch_blocked;
  assign launch_owed   = want_owed && !launch_blocked;

  // New walks and returned chunks take turns at free walkers, so that
  // neither a stream of commands nor a stream of list data starves the other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starts_first <= 1'b1;
    end else if (launch_ws || launch_wr) begin
      starts_first <= 1'b0;
    end else if (launch_chunk) begin
      starts_first <= 1'b1;
    end
  end

  assign ws_take    = launch_ws || ws_wait_write;
  assign wr_take    = launch_wr || wr_drop || wr_cancelled;
  assign launch_any = launch_ws || launch_chunk || launch_wr || launch_owed || continue_job;

  // Walk-state SRAM port, with taken saves ahead of waiting data pointers and loads
  logic         ram_enable;
  logic         ram_write;
  logic [6:0]   ram_row;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  always_comb begin
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_row        = end_slot;
    ram_write_data = end_state[end_pick*128 +: 128];
    if (end_save && !continue_job) begin
      ram_enable = 1'b1;
      ram_write  = 1'b1;
    end else if (ws_wait_write) begin
      ram_enable     = 1'b1;
      ram_write      = 1'b1;
      ram_row        = ws_held_slot;
      ram_write_data = ws_held_dptr;
    end else if (launch_chunk) begin
      ram_enable = 1'b1;
      ram_row    = chunk_slot[chunk_pick*SLOT_W +: SLOT_W];
    end else if (launch_wr) begin
      ram_enable = 1'b1;
      ram_row    = wr_held_slot;
    end else if (launch_owed) begin
      ram_enable = 1'b1;
      ram_row    = owed_candidate;
    end
  end

  nqe_ram_wstate u_wstate (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .row        (ram_row),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Job fields at launch
  logic [$clog2(NQE_WALKERS)-1:0] launch_walker;
  logic [RID_W-1:0]               launch_id;
  logic [1:0]                     launch_kind;
  logic [SLOT_W-1:0]              launch_slot;
  logic [1:0]                     launch_psdt;
  logic                           launch_load;
  logic                           launch_has_id;
  logic                           launch_has_partner;

  assign launch_walker = continue_job ? end_pick : free_walker;
  assign launch_id     = continue_job ? next_id : chunk_pick;
  assign launch_has_id = continue_job || launch_chunk;
  assign launch_has_partner = launch_has_id && chunk_info[launch_id*13 + INFO_HEAD_SPLIT];
  assign launch_load   = launch_chunk || launch_wr || launch_owed;

  always_comb begin
    launch_kind = JOB_CHUNK;
    launch_slot = chunk_slot[launch_id*SLOT_W +: SLOT_W];
    launch_psdt = ws_held_psdt;
    if (launch_ws) begin
      launch_kind = JOB_START;
      launch_slot = ws_held_slot;
    end else if (launch_wr) begin
      launch_kind = JOB_START;
      launch_slot = wr_held_slot;
      launch_psdt = (wr_slot_state == SLOT_WAIT_PRP) ? 2'b00 : (wr_slot_state == SLOT_WAIT_SGL) ? 2'b01 : 2'b11;
    end else if (launch_owed) begin
      launch_kind = JOB_REQUEST;
      launch_slot = owed_candidate;
    end
  end

  // The job reaches the walker a cycle after launch, so that it can start its
  // staging reads, and its walk state one cycle later
  logic                           job_any;
  logic [$clog2(NQE_WALKERS)-1:0] job_walker;
  logic                           job_load;
  logic                           job_clk;
  logic                           state_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_any <= 1'b0;
    end else begin
      job_any <= launch_any;
    end
  end

  nqe_clkgate u_job_gate (
    .clk       (clk),
    .enable    (launch_any || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  nqe_clkgate u_state_gate (
    .clk       (clk),
    .enable    (job_any || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge job_clk) begin
    job_walker  <= launch_walker;
    job_kind    <= launch_kind;
    job_keep    <= continue_job;
    job_slot    <= launch_slot;
    job_id      <= launch_id;
    job_seq     <= chunk_seq[launch_id*3 +: 3];
    job_info    <= chunk_info[launch_id*13 +: 13];
    job_error   <= id_resp[launch_id*2 +: 2] != 2'b00;
    job_partner <= id_partner[launch_id*5 +: 5];
    job_psdt    <= launch_psdt;
    job_length  <= launch_wr ? wr_held_length : ws_held_length;
    job_status  <= launch_ws ? ws_held_status : '0;
    job_load    <= launch_load;
  end

  // A new walk's data pointer is still in the input register here, because
  // the walk start port takes no word in the cycle of a launch
  always_ff @(posedge state_clk) begin
    job_state <= job_load ? ram_read_data : ws_held_dptr;
  end

  always_comb begin
    job_valid = '0;
    job_valid[job_walker] = job_any;
  end

  // Walker bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assigned <= '0;
    end else begin
      for (int walker = 0; walker < NQE_WALKERS; walker++) begin
        if (launch_any && (launch_walker == ($clog2(NQE_WALKERS))'(walker))) begin
          assigned[walker] <= 1'b1;
        end else if (end_ready[walker]) begin
          assigned[walker] <= 1'b0;
        end
      end
    end
  end

  logic [NQE_WALKERS-1:0] walker_has_own;
  logic [NQE_WALKERS-1:0] walker_has_partner;

  always_ff @(posedge clk) begin
    for (int walker = 0; walker < NQE_WALKERS; walker++) begin
      if (launch_any && (launch_walker == ($clog2(NQE_WALKERS))'(walker))) begin
        assigned_slot[walker*SLOT_W +: SLOT_W] <= launch_slot;
        assigned_own[walker*RID_W +: RID_W]    <= launch_id;
        assigned_partner[walker*RID_W +: RID_W] <= id_partner[launch_id*5 +: 5];
        walker_has_own[walker]                 <= launch_has_id;
        walker_has_partner[walker]             <= launch_has_partner;
      end
    end
  end

  // IDs released at the end of a job
  logic             release_own;
  logic             release_partner;
  logic             free_own;
  logic             free_partner;
  logic [RID_W-1:0] end_own_id;
  logic [RID_W-1:0] end_partner_id;

  assign end_own_id      = assigned_own[end_pick*RID_W +: RID_W];
  assign end_partner_id  = assigned_partner[end_pick*RID_W +: RID_W];
  assign release_own     = end_take && walker_has_own[end_pick] &&
                           ((end_pick_kind == END_ABORT) || (end_pick_own == ID_FREE) || (end_pick_own == ID_KEEP));
  assign release_partner = end_take && walker_has_partner[end_pick] &&
                           ((end_pick_kind == END_ABORT) || (end_pick_partner == ID_FREE));
  assign free_own        = end_take && walker_has_own[end_pick] && (end_pick_kind != END_ABORT) &&
                           (end_pick_own == ID_FREE);
  assign free_partner    = end_take && walker_has_partner[end_pick] && (end_pick_kind != END_ABORT) &&
                           (end_pick_partner == ID_FREE);

  // Cancelled chunks are freed once returned and out of every job
  logic [READ_IDS-1:0] auto_free;

  always_comb begin
    for (int id = 0; id < READ_IDS; id++) begin
      auto_free[id] = id_busy[id] && (id_kind[id*2 +: 2] == KIND_LIST) && id_cancelled[id] && returned[id] &&
                      !in_job[id] && !in_turn[id];
    end
    free_mask = auto_free;
    if (free_own) begin
      free_mask[end_own_id] = 1'b1;
    end
    if (free_partner) begin
      free_mask[end_partner_id] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Turn

  // Return event: the turn starts at the later of a split descriptor's two reads
  logic [47:0]      event_payload;
  logic             event_turn;
  logic             event_head_split;
  logic [RID_W-1:0] event_partner;
  logic             event_partner_valid;
  logic             turn_self;
  logic             turn_partner;
  logic             turn_start;
  logic [RID_W-1:0] turn_id;
  logic [12:0]      turn_info;
  logic [RID_W-1:0] turn_partner_id;

  assign event_payload       = id_payload[list_return_id*48 +: 48];
  assign event_turn          = chunk_turn[list_return_id];
  assign event_head_split    = event_payload[PAYLOAD_INFO + INFO_HEAD_SPLIT];
  assign event_partner       = id_partner[list_return_id*5 +: 5];
  assign event_partner_valid = id_partner_valid[list_return_id];

  assign turn_self    = list_return_valid && !id_cancelled[list_return_id] && event_turn &&
                        (!event_head_split || returned[event_partner]);
  assign turn_partner = list_return_valid && !id_cancelled[list_return_id] &&
                        event_payload[PAYLOAD_INFO + INFO_TAIL_SPLIT] && event_partner_valid &&
                        list_live[event_partner] && returned[event_partner] && waiting_turn[event_partner] &&
                        !in_turn[event_partner] && chunk_turn[event_partner];
  assign turn_start   = turn_self || turn_partner;
  assign turn_id      = turn_self ? list_return_id : event_partner;
  assign turn_info    = chunk_info[turn_id*13 +: 13];
  assign turn_partner_id = id_partner[turn_id*5 +: 5];

  // Failed read of the chunk or of its split partner. The turn still runs
  // but issues no read, so the pointer of a failed read is never followed
  // and the walker ends the walk with a transfer error.
  logic turn_error;

  assign turn_error = (id_resp[list_return_id*2 +: 2] != 2'b00) ||
                      ((!turn_self || event_head_split) && (id_resp[event_partner*2 +: 2] != 2'b00));

  // Staging rows of the pointer, the chunk's last word and for SGL the address word before it
  logic [3:0] high_word;
  logic [3:0] low_word;
  logic       low_in_partner;
  logic [6:0] high_row;
  logic [6:0] low_row;
  logic       turn_sgl;

  assign turn_sgl       = turn_info[INFO_SGL];
  assign high_word      = turn_info[INFO_LAST +: 4];
  assign low_word       = high_word - 4'd1;
  assign low_in_partner = turn_info[INFO_HEAD_SPLIT] && (turn_info[INFO_LAST +: 4] == turn_info[INFO_FIRST +: 4]);
  assign high_row       = {turn_id, high_word[3:2]};
  assign low_row        = low_in_partner ? {turn_partner_id, 2'b11} : {turn_id, low_word[3:2]};

  // Pointer words that lie in the beat at the port come from the port-side
  // register. The slow path keeps the planning stage when it is about to use it.
  logic data_stage_valid;
  logic turn_fast;
  logic turn_slow;

  assign turn_fast = turn_self && (!turn_sgl || (high_word[1:0] != 2'd0)) && !data_stage_valid;
  assign turn_slow = turn_start && !turn_fast;

  // Stage 1, staging read
  logic             read_stage_valid;
  logic [RID_W-1:0] read_stage_id;
  logic             read_stage_error;
  logic             read_stage_sgl;
  logic [1:0]       read_stage_high;
  logic [1:0]       read_stage_low;
  logic [3:0]       read_stage_enable;
  logic [27:0]      read_stage_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= turn_slow;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_id    <= turn_id;
    read_stage_error <= turn_error;
    read_stage_sgl   <= turn_sgl;
    read_stage_high  <= high_word[1:0];
    read_stage_low   <= low_word[1:0];
    for (int bank = 0; bank < 4; bank++) begin
      read_stage_enable[bank]       <= (high_word[1:0] == 2'(bank)) || (turn_sgl && (low_word[1:0] == 2'(bank)));
      read_stage_rows[bank*7 +: 7]  <= (high_word[1:0] == 2'(bank)) ? high_row : low_row;
    end
  end

  assign turn_read_valid  = read_stage_valid;
  assign turn_bank_enable = read_stage_enable;
  assign turn_bank_row    = read_stage_rows;

  // Stages 2 and 3, waiting for the data
  logic             wait_stage_valid;
  logic [RID_W-1:0] wait_stage_id;
  logic             wait_stage_error;
  logic             wait_stage_sgl;
  logic [1:0]       wait_stage_high;
  logic [1:0]       wait_stage_low;
  logic [RID_W-1:0] data_stage_id;
  logic             data_stage_error;
  logic             data_stage_sgl;
  logic [1:0]       data_stage_high;
  logic [1:0]       data_stage_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_stage_valid <= 1'b0;
      data_stage_valid <= 1'b0;
    end else begin
      wait_stage_valid <= read_stage_valid;
      data_stage_valid <= wait_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_stage_id    <= read_stage_id;
    wait_stage_error <= read_stage_error;
    wait_stage_sgl   <= read_stage_sgl;
    wait_stage_high  <= read_stage_high;
    wait_stage_low   <= read_stage_low;
    data_stage_id    <= wait_stage_id;
    data_stage_error <= wait_stage_error;
    data_stage_sgl   <= wait_stage_sgl;
    data_stage_high  <= wait_stage_high;
    data_stage_low   <= wait_stage_low;
  end

  // Stage 4, pointer words
  logic              word_stage_valid;
  logic [RID_W-1:0]  word_stage_id;
  logic [SLOT_W-1:0] word_stage_slot;
  logic              word_stage_error;
  logic              word_stage_sgl;
  logic [63:0]      word_stage_high;
  logic [63:0]      word_stage_low;
  logic             word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_stage_valid <= 1'b0;
    end else begin
      word_stage_valid <= (data_stage_valid && turn_rsp_valid) || turn_fast;
    end
  end

  nqe_clkgate u_word_gate (
    .clk       (clk),
    .enable    (data_stage_valid || turn_fast || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (data_stage_valid) begin
      word_stage_id    <= data_stage_id;
      word_stage_slot  <= chunk_slot[data_stage_id*SLOT_W +: SLOT_W];
      word_stage_error <= data_stage_error;
      word_stage_sgl   <= data_stage_sgl;
      word_stage_high  <= read_data[data_stage_high*64 +: 64];
      word_stage_low   <= read_data[data_stage_low*64 +: 64];
    end else begin
      word_stage_id    <= turn_id;
      word_stage_slot  <= chunk_slot[turn_id*SLOT_W +: SLOT_W];
      word_stage_error <= turn_error;
      word_stage_sgl   <= turn_sgl;
      word_stage_high  <= list_return_data[high_word[1:0]*64 +: 64];
      word_stage_low   <= list_return_data[low_word[1:0]*64 +: 64];
    end
  end

  // Check the pointer of the next page or segment
  logic [47:0]  word_payload;
  logic [63:0]  pointer;
  logic [31:0]  segment_length;
  logic [3:0]   segment_type;
  logic         pointer_good;
  logic [28:0]  next_count;

  assign word_payload   = id_payload[word_stage_id*48 +: 48];
  assign pointer        = word_stage_sgl ? word_stage_low : word_stage_high;
  assign segment_length = word_stage_high[31:0];
  assign segment_type   = word_stage_high[63:60];
  assign pointer_good   = word_stage_sgl ?
                          (((segment_type == 4'd2) || (segment_type == 4'd3)) && (word_stage_high[59:56] == 4'd0) &&
                           (segment_length != '0) && (segment_length[3:0] == 4'd0) && (pointer[2:0] == 3'd0)) :
                          (pointer[11:0] == 12'd0);
  assign next_count     = word_stage_sgl ? segment_length[31:3] : {9'd0, word_payload[PAYLOAD_COUNT +: 20]};

  // A walk keeps at most five chunks live. Without this limit a list of
  // small segments would chain turns ahead of the walker until the slot's
  // chunk sequence numbers wrapped.
  logic [READ_IDS-1:0] slot_match;
  logic [5:0]          slot_chunks;
  logic                slot_ahead;

  always_comb begin
    slot_chunks = '0;
    for (int id = 0; id < READ_IDS; id++) begin
      slot_match[id] = list_live[id] && (chunk_slot[id*SLOT_W +: SLOT_W] == word_stage_slot) &&
                       (word_stage_id != RID_W'(id));
      slot_chunks    = slot_chunks + {5'd0, slot_match[id]};
    end
  end

  assign slot_ahead = slot_chunks >= 6'd4;

  // Stage 5, read request
  logic             request_stage_valid;
  logic             request_stage_issue;
  logic [RID_W-1:0] request_stage_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_stage_valid <= 1'b0;
      request_stage_issue <= 1'b0;
    end else begin
      request_stage_valid <= word_stage_valid;
      request_stage_issue <= word_stage_valid && pointer_good && !word_stage_error && !id_cancelled[word_stage_id] &&
                             (next_count != '0) && !slot_ahead;
    end
  end

  always_ff @(posedge clk) begin
    request_stage_id          <= word_stage_id;
    turn_chunk_slot           <= word_payload[SLOT_W-1:0];
    turn_chunk_seq            <= word_payload[PAYLOAD_SEQ +: 3] + 3'd1;
    turn_chunk_address        <= pointer[63:3];
    turn_chunk_count          <= next_count;
    turn_chunk_sgl            <= word_stage_sgl;
    turn_chunk_last_segment   <= word_stage_sgl && (segment_type == 4'd3);
  end

  assign turn_chunk_valid = request_stage_issue;

  logic turn_resolve;
  logic turn_result;

  assign turn_resolve = request_stage_valid;
  assign turn_result  = request_stage_issue && turn_chunk_accept && !turn_chunk_refuse;

  // ---------------------------------------------------------------------------
  // Chunk flags

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned     <= '0;
      waiting_turn <= '0;
      in_turn      <= '0;
      dispatched   <= '0;
      head         <= '0;
      in_job       <= '0;
      turn_issued  <= '0;
    end else begin
      for (int id = 0; id < READ_IDS; id++) begin
        if (alloc_valid && (alloc_id == RID_W'(id))) begin
          returned[id]     <= 1'b0;
          waiting_turn[id] <= 1'b0;
          in_turn[id]      <= 1'b0;
          dispatched[id]   <= 1'b0;
          head[id]         <= 1'b0;
          in_job[id]       <= 1'b0;
          turn_issued[id]  <= 1'b0;
        end else begin
          // Returns and turns
          if (list_return_valid && (list_return_id == RID_W'(id))) begin
            returned[id] <= 1'b1;
            if (!id_cancelled[id] && chunk_turn[id]) begin
              waiting_turn[id] <= 1'b1;
            end
          end
          if (turn_start && (turn_id == RID_W'(id))) begin
            in_turn[id] <= 1'b1;
          end
          if (turn_resolve && (request_stage_id == RID_W'(id))) begin
            waiting_turn[id] <= 1'b0;
            in_turn[id]      <= 1'b0;
            turn_issued[id]  <= turn_result;
          end

          // Jobs
          if (end_save && !continue_job && next_found && (next_id == RID_W'(id))) begin
            head[id] <= 1'b1;
          end
          if ((release_own && (end_own_id == RID_W'(id))) || (release_partner && (end_partner_id == RID_W'(id)))) begin
            in_job[id] <= 1'b0;
          end
          if (launch_has_id && (launch_id == RID_W'(id))) begin
            dispatched[id] <= 1'b1;
            head[id]       <= 1'b0;
            in_job[id]     <= 1'b1;
          end
          if (launch_has_partner && (id_partner[launch_id*5 +: 5] == RID_W'(id))) begin
            in_job[id] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state updates, from a launch and from an end or a cancel

  logic              end_write;
  logic              end_owed;
  logic [SLOT_W-1:0] end_write_slot;
  logic              launch_write;
  logic [2:0]        launch_state;
  logic [SLOT_W-1:0] launch_write_slot;

  assign end_write         = cancel_start || end_done;
  assign end_owed          = end_take && (end_pick_kind == END_OWED) && slot_live[end_slot];
  assign end_write_slot    = cancel_start ? wc_held_slot : end_slot;
  assign launch_write      = launch_ws || ws_wait_write || launch_wr;
  assign launch_write_slot = ws_take ? ws_held_slot : launch_wr ? wr_held_slot : owed_candidate;

  always_comb begin
    launch_state = SLOT_LIVE;
    if (ws_wait_write) begin
      launch_state = (ws_held_psdt == 2'b00) ? SLOT_WAIT_PRP : (ws_held_psdt == 2'b11) ? SLOT_WAIT_BAD : SLOT_WAIT_SGL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= '0;
      owed       <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (end_write && (end_write_slot == SLOT_W'(slot))) begin
          slot_state[slot*3 +: 3] <= SLOT_IDLE;
          owed[slot]              <= 1'b0;
        end else begin
          if (launch_write && (launch_write_slot == SLOT_W'(slot))) begin
            slot_state[slot*3 +: 3] <= launch_state;
          end
          if (end_owed && (end_write_slot == SLOT_W'(slot))) begin
            owed[slot] <= 1'b1;
          end else if (launch_owed && (launch_write_slot == SLOT_W'(slot))) begin
            owed[slot] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
