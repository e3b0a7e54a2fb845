// AXI read requests and ID table

module nqe_rdq
  import nqe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  output logic                           m_axi_arvalid,
  input  logic                           m_axi_arready,
  output logic [63:0]                    m_axi_araddr,
  output logic [4:0]                     m_axi_arid,
  output logic [7:0]                     m_axi_arlen,
  output logic [2:0]                     m_axi_arsize,
  output logic [1:0]                     m_axi_arburst,

  input  logic                           sqr_valid,
  output logic                           sqr_ready,
  input  logic [63:0]                    sqr_addr,
  input  logic [1:0]                     sqr_len,
  input  logic [SQE_TAG_W-1:0]           sqr_tag,

  input  logic                           mxr_valid,
  output logic                           mxr_ready,
  input  logic [63:0]                    mxr_addr,
  input  logic [7:0]                     mxr_tag,

  // List chunk requests from the walkers, with the turn at the top index. Each
  // gives a list position and count. The chunk is planned here, and the
  // position after it goes back to the requester after the accept.
  input  logic [NQE_WALKERS:0]           list_valid,
  output logic [NQE_WALKERS:0]           list_accept,
  output logic [NQE_WALKERS:0]           list_refuse,
  input  logic [(NQE_WALKERS+1)*7-1:0]   list_slot,
  input  logic [(NQE_WALKERS+1)*3-1:0]   list_seq,
  input  logic [(NQE_WALKERS+1)*61-1:0]  list_address,
  input  logic [(NQE_WALKERS+1)*29-1:0]  list_count,
  input  logic [NQE_WALKERS:0]           list_sgl,
  input  logic [NQE_WALKERS:0]           list_last_segment,
  input  logic [NQE_WALKERS:0]           list_reuse,
  input  logic [(NQE_WALKERS+1)*5-1:0]   list_reuse_id,
  input  logic [NQE_WALKERS:0]           list_needed,
  input  logic [NQE_WALKERS:0]           list_dry,
  output logic [63:3]                    plan_address,
  output logic [28:0]                    plan_count,
  output logic                           plan_tail,

  input  logic [SLOTS-1:0]               slot_live,
  input  logic                           cancel_valid,
  input  logic [SLOT_W-1:0]              cancel_slot,
  input  logic [READ_IDS-1:0]            free_mask,
  input  logic                           smv_free_valid,
  input  logic [RID_W-1:0]               smv_free_id,
  input  logic                           scp_free_valid,
  input  logic [RID_W-1:0]               scp_free_id,

  output logic                           alloc_valid,
  output logic [RID_W-1:0]               alloc_id,
  output logic                           free_two,
  output logic [READ_IDS-1:0]            id_busy,
  output logic [READ_IDS-1:0]            id_cancelled,
  output logic [READ_IDS*2-1:0]          id_kind,
  output logic [READ_IDS*2-1:0]          id_base,
  output logic [READ_IDS*48-1:0]         id_payload,
  output logic [READ_IDS-1:0]            id_partner_valid,
  output logic [READ_IDS*5-1:0]          id_partner
);

  localparam logic [1:0] KIND_SQE  = 2'd0;
  localparam logic [1:0] KIND_LIST = 2'd1;
  localparam logic [1:0] KIND_MSIX = 2'd2;

  // List chunk fields in the ID table payload
  localparam int PAYLOAD_SEQ     = 7;
  localparam int PAYLOAD_INFO    = 10;
  localparam int INFO_W          = 13;
  localparam int INFO_TAIL_SPLIT = 3;
  localparam int INFO_HEAD_SPLIT = 4;

  // Most read IDs that first halves of split descriptors may hold
  localparam int SPLIT_LIMIT = READ_IDS / 2;

  // Input registers for the fetch and the poster
  logic                 sqe_held;
  logic [63:5]          sqe_address;
  logic [1:0]           sqe_beats;
  logic [SQE_TAG_W-1:0] sqe_tag;
  logic                 table_held;
  logic [63:5]          table_address;
  logic [7:0]           table_tag;
  logic                 sqe_take;
  logic                 table_take;

  assign sqr_ready = !sqe_held;
  assign mxr_ready = !table_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sqe_held   <= 1'b0;
      table_held <= 1'b0;
    end else begin
      if (sqr_valid && sqr_ready) begin
        sqe_held <= 1'b1;
      end else if (sqe_take) begin
        sqe_held <= 1'b0;
      end
      if (mxr_valid && mxr_ready) begin
        table_held <= 1'b1;
      end else if (table_take) begin
        table_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sqr_valid && sqr_ready) begin
      sqe_address <= sqr_addr[63:5];
      sqe_beats   <= sqr_len;
      sqe_tag     <= sqr_tag;
    end
    if (mxr_valid && mxr_ready) begin
      table_address <= mxr_addr[63:5];
      table_tag     <= mxr_tag;
    end
  end

  // Consumer frees arrive a cycle late from across the die
  logic             mover_free_valid;
  logic [RID_W-1:0] mover_free_id;
  logic             poster_free_valid;
  logic [RID_W-1:0] poster_free_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mover_free_valid  <= 1'b0;
      poster_free_valid <= 1'b0;
    end else begin
      mover_free_valid  <= smv_free_valid;
      poster_free_valid <= scp_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    mover_free_id  <= smv_free_id;
    poster_free_id <= scp_free_id;
  end

  // Lowest free ID. Only a turn may take the last free ID. A list read that a
  // walk needs now, or that completes a split descriptor, needs two free IDs,
  // and a read ahead of need four, or three when it reuses its walker's own
  // ID. First halves of split descriptors hold at most half of the IDs, so
  // that kept halves can never hold every ID while their second halves wait.
  logic [READ_IDS-1:0] free_map;
  logic [RID_W-1:0]    lowest_free;
  logic [5:0]          free_count;
  logic                free_one;
  logic                free_pair;
  logic                free_three;
  logic                free_four;

  assign free_map = ~id_busy;

  always_comb begin
    free_count = '0;
    for (int id = 0; id < READ_IDS; id++) begin
      free_count = free_count + {5'd0, free_map[id]};
    end
  end

  assign free_one   = free_count != 6'd0;
  assign free_pair  = free_count >= 6'd2;
  assign free_three = free_count >= 6'd3;
  assign free_four  = free_count >= 6'd4;

  always_comb begin
    lowest_free = '0;
    for (int id = READ_IDS - 1; id >= 0; id--) begin
      if (free_map[id]) begin
        lowest_free = RID_W'(id);
      end
    end
  end

  // Address queue in front of the port
  logic [1:0]  queue_count;
  logic        queue_space;
  logic        queue_push;
  logic        queue_pop;
  logic [63:5] push_address;
  logic [1:0]  push_beats;
  logic [4:0]  push_id;
  logic [65:0] queue_entry [2];

  assign queue_space = queue_count != 2'd2;
  assign queue_pop   = m_axi_arvalid && m_axi_arready;

  // Pick one request per cycle: the fetch, the turn, the walkers and the poster
  logic                 list_pick_valid;
  logic [3:0]           list_pick;
  logic [SLOT_W-1:0]    pick_slot;
  logic [2:0]           pick_seq;
  logic [63:3]          pick_address;
  logic [28:0]          pick_count;
  logic                 pick_sgl;
  logic                 pick_last_segment;
  logic                 pick_live;
  logic                 pick_reuse;
  logic [RID_W-1:0]     pick_reuse_id;
  logic                 pick_needed;
  logic                 pick_dry;
  logic                 pick_turn;
  logic                 fresh_allowed;

  always_comb begin
    list_pick_valid = 1'b0;
    list_pick       = 4'(NQE_WALKERS);
    for (int index = NQE_WALKERS - 1; index >= 0; index--) begin
      if (list_valid[index]) begin
        list_pick_valid = 1'b1;
        list_pick       = 4'(index);
      end
    end
    if (list_valid[NQE_WALKERS]) begin
      list_pick_valid = 1'b1;
      list_pick       = 4'(NQE_WALKERS);
    end
  end

  assign pick_slot         = list_slot[list_pick*7 +: 7];
  assign pick_seq          = list_seq[list_pick*3 +: 3];
  assign pick_address      = list_address[list_pick*61 +: 61];
  assign pick_count        = list_count[list_pick*29 +: 29];
  assign pick_sgl          = list_sgl[list_pick];
  assign pick_last_segment = list_last_segment[list_pick];
  assign pick_reuse        = list_reuse[list_pick];
  assign pick_reuse_id     = list_reuse_id[list_pick*5 +: 5];
  assign pick_needed       = list_needed[list_pick];
  assign pick_dry          = list_dry[list_pick];
  assign pick_turn         = list_pick == 4'(NQE_WALKERS);
  assign pick_live         = slot_live[pick_slot];

  // Plan the chunk
  logic [1:0]        plan_beats;
  logic [3:0]        plan_first;
  logic [3:0]        plan_last;
  logic              plan_tail_now;
  logic              plan_head_split;
  logic              plan_tail_split;
  logic [63:3]       plan_address_now;
  logic [28:0]       plan_count_now;
  logic [INFO_W-1:0] pick_info;

  nqe_chunk_plan u_plan (
    .mode_sgl        (pick_sgl),
    .address         (pick_address),
    .count           (pick_count),
    .beats_minus_one (plan_beats),
    .first_word      (plan_first),
    .last_word       (plan_last),
    .tail            (plan_tail_now),
    .head_split      (plan_head_split),
    .tail_split      (plan_tail_split),
    .next_address    (plan_address_now),
    .next_count      (plan_count_now)
  );

  assign pick_info     = {plan_last, plan_first, plan_head_split, plan_tail_split, pick_last_segment, plan_tail_now,
                          pick_sgl};

  // The position after the chunk reaches the requester a cycle after its accept
  always_ff @(posedge clk) begin
    plan_address <= plan_address_now;
    plan_count   <= plan_count_now;
    plan_tail    <= plan_tail_now;
  end
  assign fresh_allowed = pick_turn ? free_one : (pick_needed || plan_head_split) ? free_pair : free_four;

  // First halves of split descriptors in flight or kept
  logic [5:0] split_held;
  logic       split_full;

  always_comb begin
    split_held = '0;
    for (int id = 0; id < READ_IDS; id++) begin
      split_held = split_held + {5'd0, id_busy[id] && !id_cancelled[id] && (id_kind[id*2 +: 2] == KIND_LIST) &&
                                       id_payload[id*48 + PAYLOAD_INFO + INFO_TAIL_SPLIT]};
    end
  end

  assign split_full = split_held >= 6'(SPLIT_LIMIT);

  // While an SQE read is at the input or in the input register and fewer than
  // four IDs are free, every list read that needs a fresh ID is refused, so
  // that the SQE read of an urgent command does not wait for as long as walks
  // run. This includes reads that complete a split descriptor, because each
  // one would leave the SQE read short of its three IDs again. They still
  // find two once the SQE read has gone, and kept first halves hold at most
  // half of the IDs, so the SQE read always gets its three.
  logic       sqe_waiting;
  logic       hold_wanted;
  logic       list_held;
  logic       list_yield;
  logic [7:0] hold_cycles;

  assign sqe_waiting = sqe_held || sqr_valid;
  assign hold_wanted = sqe_waiting && !free_four;
  assign list_held   = hold_wanted && !list_yield;

  // Owed walks ask again only when their read can go
  assign free_two = free_pair && !list_held;

  // Outcome of the picked list request
  logic list_dead;
  logic list_issue;
  logic list_turn_back;

  always_comb begin
    list_dead      = list_pick_valid && (!pick_live || pick_dry);
    list_issue     = 1'b0;
    list_turn_back = 1'b0;
    if (list_pick_valid && pick_live && !pick_dry) begin
      if (!queue_space || sqe_take) begin
        // A walker waits for the queue, and the turn hands its read to the walker
        list_turn_back = pick_turn;
      end else if (list_held && !(plan_head_split && pick_reuse)) begin
        list_turn_back = 1'b1;
      end else if (pick_info[INFO_TAIL_SPLIT] && split_full) begin
        list_turn_back = 1'b1;
      end else if (pick_reuse ? (pick_needed || free_three) : fresh_allowed) begin
        list_issue = 1'b1;
      end else begin
        list_turn_back = 1'b1;
      end
    end
  end

  always_comb begin
    list_accept = '0;
    list_refuse = '0;
    list_accept[list_pick] = list_dead || list_issue;
    list_refuse[list_pick] = list_turn_back;
  end

  // Yield to list reads after 256 cycles of hold. SQE reads that arrive as
  // fast as IDs come free would otherwise hold list reads back for good. The
  // yield blocks SQE reads until one list read has issued, or for 16 cycles
  // when no list read can go.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_yield  <= 1'b0;
      hold_cycles <= '0;
    end else if (list_yield) begin
      if (list_issue || (hold_cycles == 8'd15)) begin
        list_yield  <= 1'b0;
        hold_cycles <= '0;
      end else begin
        hold_cycles <= hold_cycles + 8'd1;
      end
    end else if (!hold_wanted) begin
      hold_cycles <= '0;
    end else if (hold_cycles == 8'd255) begin
      list_yield  <= 1'b1;
      hold_cycles <= '0;
    end else begin
      hold_cycles <= hold_cycles + 8'd1;
    end
  end

  // SQE reads go ahead of list reads, and the poster goes only when no list
  // request and no SQE read is waiting, the one at the input included. Their
  // IDs are freed by consumers that never wait for a list read, so they may
  // take every ID, but while list reads are in flight they leave two for
  // turns and completing reads.
  logic list_active;
  logic other_allowed;

  always_comb begin
    list_active = 1'b0;
    for (int id = 0; id < READ_IDS; id++) begin
      list_active = list_active || (id_busy[id] && (id_kind[id*2 +: 2] == KIND_LIST));
    end
  end

  assign other_allowed = list_active ? free_three : free_one;
  assign sqe_take      = sqe_held && !list_yield && queue_space && other_allowed;
  assign table_take    = !list_pick_valid && (list_yield || !sqe_waiting) && table_held && queue_space &&
                         other_allowed;

  // Allocation
  logic             new_entry;
  logic [RID_W-1:0] new_id;
  logic [1:0]       new_kind;
  logic [1:0]       new_base;
  logic [47:0]      new_payload;

  assign new_entry = list_issue || sqe_take || table_take;
  assign new_id    = (list_issue && pick_reuse) ? pick_reuse_id : lowest_free;

  always_comb begin
    if (list_issue) begin
      push_address = pick_address[63:5];
      push_beats   = plan_beats;
      new_kind     = KIND_LIST;
      new_payload  = {5'd0, plan_count_now[19:0], pick_info, pick_seq, pick_slot};
    end else if (sqe_take) begin
      push_address = sqe_address;
      push_beats   = sqe_beats;
      new_kind     = KIND_SQE;
      new_payload  = sqe_tag;
    end else begin
      push_address = table_address;
      push_beats   = 2'd0;
      new_kind     = KIND_MSIX;
      new_payload  = {40'd0, table_tag};
    end
  end

  assign new_base   = list_issue ? push_address[6:5] : 2'd0;
  assign queue_push = new_entry;
  assign push_id    = new_id;

  assign alloc_valid = new_entry;
  assign alloc_id    = new_id;

  // The earlier half of a split descriptor, found by slot and sequence
  logic                split_request;
  logic [READ_IDS-1:0] split_match;
  logic                split_found;
  logic [RID_W-1:0]    split_partner;

  assign split_request = list_issue && pick_info[INFO_HEAD_SPLIT];

  always_comb begin
    split_partner = '0;
    for (int id = 0; id < READ_IDS; id++) begin
      split_match[id] = id_busy[id] && !id_cancelled[id] && (id_kind[id*2 +: 2] == KIND_LIST) &&
                        (id_payload[id*48 +: 7] == pick_slot) &&
                        (id_payload[id*48 + PAYLOAD_SEQ +: 3] == pick_seq - 3'd1);
    end
    for (int id = READ_IDS - 1; id >= 0; id--) begin
      if (split_match[id]) begin
        split_partner = RID_W'(id);
      end
    end
  end

  assign split_found = split_request && (split_match != '0);

  // Busy, cancelled and partner bits
  logic [READ_IDS-1:0] consumer_free;

  always_comb begin
    consumer_free = free_mask;
    if (mover_free_valid) begin
      consumer_free[mover_free_id] = 1'b1;
    end
    if (poster_free_valid) begin
      consumer_free[poster_free_id] = 1'b1;
    end
    if (list_dead && !pick_dry && pick_reuse) begin
      consumer_free[pick_reuse_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_busy          <= '0;
      id_cancelled     <= '0;
      id_partner_valid <= '0;
    end else begin
      for (int id = 0; id < READ_IDS; id++) begin
        if (new_entry && (new_id == RID_W'(id))) begin
          id_busy[id]          <= 1'b1;
          id_cancelled[id]     <= 1'b0;
          id_partner_valid[id] <= split_found;
        end else begin
          if (consumer_free[id]) begin
            id_busy[id] <= 1'b0;
          end
          if (cancel_valid && id_busy[id] && (id_kind[id*2 +: 2] == KIND_LIST) &&
              (id_payload[id*48 +: 7] == cancel_slot)) begin
            id_cancelled[id] <= 1'b1;
          end
          if (split_found && (split_partner == RID_W'(id))) begin
            id_partner_valid[id] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int id = 0; id < READ_IDS; id++) begin
      if (new_entry && (new_id == RID_W'(id))) begin
        id_partner[id*5 +: 5] <= split_partner;
      end else if (split_found && (split_partner == RID_W'(id))) begin
        id_partner[id*5 +: 5] <= new_id;
      end
    end
  end

  // Entry contents, each behind its own clock gate
  for (genvar id = 0; id < READ_IDS; id++) begin : g_entry
    logic entry_clk;

    nqe_clkgate u_entry_gate (
      .clk       (clk),
      .enable    ((new_entry && (new_id == RID_W'(id))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [1:0]  kind;
    logic [1:0]  base;
    logic [47:0] payload;

    always_ff @(posedge entry_clk) begin
      kind    <= new_kind;
      base    <= new_base;
      payload <= new_payload;
    end

    assign id_kind[id*2 +: 2]      = kind;
    assign id_base[id*2 +: 2]      = base;
    assign id_payload[id*48 +: 48] = payload;
  end

  // Two-entry address queue with its head at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (queue_push) begin
      if ((queue_count == 2'd0) || ((queue_count == 2'd1) && queue_pop)) begin
        queue_entry[0] <= {push_address, push_beats, push_id};
      end else begin
        queue_entry[1] <= {push_address, push_beats, push_id};
      end
    end
  end

  assign m_axi_arvalid = queue_count != 2'd0;
  assign m_axi_araddr  = {queue_entry[0][65:7], 5'd0};
  assign m_axi_arlen   = {6'd0, queue_entry[0][6:5]};
  assign m_axi_arid    = queue_entry[0][4:0];
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;

endmodule
