// Completion poster

module nqe_cpl
  import nqe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cs_valid,
  output logic                cs_ready,
  input  logic [SLOT_W-1:0]   cs_slot,
  input  logic [STATUS_W-1:0] cs_status,
  input  logic [31:0]         cs_dw0,

  output logic [SLOT_W-1:0]   lookup_slot,
  input  logic [QID_W-1:0]    lookup_sqid,
  input  logic [QID_W-1:0]    lookup_cqid,
  input  logic [15:0]         lookup_cid,
  output logic [QID_W-1:0]    head_sqid,
  input  logic [IDX_W-1:0]    head_value,

  output logic                wc_valid,
  input  logic                wc_ready,
  output logic [SLOT_W-1:0]   wc_slot,
  input  logic                wc_done,
  input  logic [SLOT_W-1:0]   wc_done_slot,

  output logic                pq_valid,
  input  logic                pq_ready,
  output logic [QID_W-1:0]    pq_qid,
  input  logic                pr_valid,
  input  logic [QID_W-1:0]    pr_qid,
  input  logic [1:0]          pr_result,
  input  logic [63:0]         pr_addr,
  input  logic                pr_phase,
  input  logic                pr_ien,
  input  logic [7:0]          pr_vector,
  input  logic                head_moved_valid,
  input  logic [QID_W-1:0]    head_moved_qid,

  output logic                park_valid,
  input  logic                park_ready,
  output logic                park_write,
  output logic [SLOT_W-1:0]   park_slot,
  output logic [46:0]         park_wdata,
  input  logic                park_rsp_valid,
  input  logic [46:0]         park_rsp_data,

  output logic                wq_valid,
  input  logic                wq_ready,
  output logic [63:0]         wq_addr,
  output logic [127:0]        wq_data,
  output logic [15:0]         wq_strb,
  output logic [2:0]          wq_size,
  output logic [7:0]          wq_tag,
  input  logic                wb_valid,
  input  logic [7:0]          wb_tag,
  input  logic [1:0]          wb_resp,

  input  logic [63:4]         msix_base,
  output logic                mxr_valid,
  input  logic                mxr_ready,
  output logic [63:0]         mxr_addr,
  output logic [7:0]          mxr_tag,
  input  logic                mxret_valid,
  output logic                mxret_ready,
  input  logic [RID_W-1:0]    mxret_id,
  input  logic [1:0]          mxret_resp,
  input  logic [7:0]          mxret_tag,

  output logic                stage_req_valid,
  input  logic                stage_req_ready,
  output logic [6:0]          stage_req_row,
  input  logic                stage_rsp_valid,
  input  logic [255:0]        stage_rsp_data,
  output logic                stage_free_valid,
  output logic [RID_W-1:0]    stage_free_id,

  input  logic                unmask_valid,
  output logic                unmask_ready,
  input  logic [7:0]          unmask_vector,
  output logic [255:0]        msix_pending,

  input  logic                cq_delete_valid,
  input  logic [QID_W-1:0]    cq_delete_qid,

  output logic                free_valid,
  output logic [SLOT_W-1:0]   free_slot,

  output logic                ev_valid,
  input  logic                ev_ready,
  output logic [EV_W-1:0]     ev_data
);

  // Completions between the status stream and their CQE write
  localparam int ENTRIES = 8;
  // Post requests waiting for their result or their CQE write
  localparam int POSTS = 3;
  // Writes in flight: one in the write queue and eight on AXI
  localparam int TRACKS = 9;
  // MSI-X table reads in flight
  localparam int CONTEXTS = 8;

  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Shared state

  typedef enum logic [2:0] {
    E_FREE,
    E_CANCEL,
    E_WAIT_WC,
    E_READY,
    E_POSTED,
    E_PARK_WAIT,
    E_FREEING,
    E_READ_PARK
  } entry_state_t;

  typedef enum logic [3:0] {
    G_IDLE,
    G_PARK,
    G_PARK_WAIT,
    G_PARK_FREE,
    G_FIND,
    G_LOOKUP,
    G_CHECK,
    G_DISCARD,
    G_READ,
    G_READ_WAIT,
    G_RESULT,
    G_END
  } engine_state_t;

  typedef enum logic {
    M_SWEEP,
    M_QUEUE
  } engine_mode_t;

  typedef enum logic [1:0] {
    C_FREE,
    C_READ,
    C_WAIT,
    C_STAGE
  } context_state_t;

  entry_state_t        entry_state [ENTRIES];
  logic [ENTRIES-1:0]  entry_retry;
  logic [ENTRIES-1:0]  entry_discard;
  logic [ENTRIES-1:0]  entry_joined;
  logic [SLOT_W-1:0]   entry_slot [ENTRIES];
  logic [QID_W-1:0]    entry_sqid [ENTRIES];
  logic [QID_W-1:0]    entry_cqid [ENTRIES];
  logic [15:0]         entry_cid [ENTRIES];
  logic [STATUS_W-1:0] entry_status [ENTRIES];
  logic [31:0]         entry_dw0 [ENTRIES];

  logic [QUEUES-1:0]   cq_parked;
  logic [SLOTS-1:0]    parked;
  engine_state_t       engine_state;
  logic [SLOT_W-1:0]   engine_slot;
  logic                retry_allocate;
  logic                retry_match;
  logic [2:0]          stage_context;
  logic                error_report;
  logic [7:0]          error_vector;

  // Entry occupancy

  logic [ENTRIES-1:0] entry_free;
  logic [3:0]         free_count;
  logic [2:0]         low_free;
  logic [2:0]         high_free;

  always_comb begin
    free_count = '0;
    low_free   = '0;
    high_free  = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      entry_free[index] = (entry_state[index] == E_FREE);
      free_count = free_count + {3'd0, entry_free[index]};
    end
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (entry_free[index]) begin
        low_free = index[2:0];
      end
    end
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_free[index]) begin
        high_free = index[2:0];
      end
    end
  end

  // Post requests

  logic [ENTRIES-1:0] post_pending;
  logic [2:0]         post_pick;
  logic               post_valid;
  logic [2:0]         post_entry;
  logic               post_take;
  logic               post_park;
  logic               post_load;
  logic               post_fire;
  logic [1:0]         post_count;

  always_comb begin
    post_pick = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      post_pending[index] = (entry_state[index] == E_READY);
      if (post_pending[index]) begin
        post_pick = index[2:0];
      end
    end
  end

  assign post_take = running && (!post_valid || pq_ready) && (post_pending != '0)
                     && ({1'b0, post_count} + {1'b0, post_valid} < 3'(POSTS));
  assign post_park = cq_parked[entry_cqid[post_pick]] && !entry_retry[post_pick];

  assign post_load = post_take && !post_park;
  assign post_fire = post_valid && pq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
    end else if (post_load) begin
      post_valid <= 1'b1;
    end else if (pq_ready) begin
      post_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (post_load) begin
      post_entry <= post_pick;
      pq_qid     <= entry_cqid[post_pick];
    end
  end

  assign pq_valid = post_valid;

  // Post results, in request order

  typedef struct packed {
    logic [2:0]       entry;
    logic [IDX_W-1:0] head;
    logic             filled;
    logic [1:0]       result;
    logic [63:4]      addr;
    logic             phase;
    logic             ien;
    logic [7:0]       vector;
  } post_t;

  post_t              post_queue [POSTS];
  logic [1:0]         post_write;
  logic [1:0]         post_read;
  logic [1:0]         post_fill;
  logic [POSTS-1:0]   post_filled;
  post_t              post_head;
  logic               post_head_filled;
  logic               post_head_ready;
  logic               post_done;
  logic               post_full;
  logic               post_invalid;
  logic               post_pop;
  logic               cqe_load;
  logic [2:0]         head_entry;
  logic               retry_outcome;

  // Select the head by comparison, so that no read passes the last entry
  always_comb begin
    post_head        = post_queue[0];
    post_head_filled = post_filled[0];
    for (int index = 1; index < POSTS; index++) begin
      if (post_read == 2'(index)) begin
        post_head        = post_queue[index];
        post_head_filled = post_filled[index];
      end
    end
  end

  assign head_entry      = post_head.entry;
  assign post_head_ready = (post_count != 2'd0) && post_head_filled;
  assign post_done       = post_head_ready && (post_head.result == POST_DONE);
  assign post_full       = post_head_ready && (post_head.result == POST_FULL);
  assign post_invalid    = post_head_ready && (post_head.result != POST_DONE) && (post_head.result != POST_FULL);
  assign post_pop        = cqe_load || post_full || post_invalid;
  assign retry_outcome   = post_pop && entry_retry[head_entry];

  // The engine takes the retry's outcome a cycle later
  logic outcome_valid;
  logic outcome_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= retry_outcome;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_outcome) begin
      outcome_full <= post_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_count  <= '0;
      post_write  <= '0;
      post_read   <= '0;
      post_fill   <= '0;
      post_filled <= '0;
    end else begin
      post_count <= post_count + {1'b0, post_fire} - {1'b0, post_pop};
      if (post_fire) begin
        post_write <= (post_write == 2'(POSTS - 1)) ? 2'd0 : post_write + 2'd1;
      end
      if (pr_valid) begin
        post_fill <= (post_fill == 2'(POSTS - 1)) ? 2'd0 : post_fill + 2'd1;
      end
      if (post_pop) begin
        post_read <= (post_read == 2'(POSTS - 1)) ? 2'd0 : post_read + 2'd1;
      end
      for (int index = 0; index < POSTS; index++) begin
        if (post_fire && post_write == index[1:0]) begin
          post_filled[index] <= 1'b0;
        end
        if (pr_valid && post_fill == index[1:0]) begin
          post_filled[index] <= 1'b1;
        end
      end
    end
  end

  // Results come back in the order of the requests
  always_ff @(posedge clk) begin
    if (rst_n && pr_valid) begin
      assert (post_count != 2'd0 && pr_qid == entry_cqid[post_queue[post_fill].entry]);
    end
  end

  // Request and result halves
  for (genvar index = 0; index < POSTS; index++) begin : gen_post
    logic             request_clk;
    logic             result_clk;
    logic [2:0]       entry;
    logic [IDX_W-1:0] head;
    logic [1:0]       result;
    logic [63:4]      addr;
    logic             phase;
    logic             ien;
    logic [7:0]       vector;

    nqe_clkgate u_request_gate (
      .clk       (clk),
      .enable    ((post_fire && post_write == index) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    nqe_clkgate u_result_gate (
      .clk       (clk),
      .enable    ((pr_valid && post_fill == index) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge request_clk) begin
      entry <= post_entry;
    end

    always_ff @(posedge result_clk) begin
      head   <= head_value;
      result <= pr_result;
      addr   <= pr_addr[63:4];
      phase  <= pr_phase;
      ien    <= pr_ien;
      vector <= pr_vector;
    end

    assign post_queue[index] = '{entry: entry, head: head, filled: post_filled[index], result: result,
                                 addr: addr, phase: phase, ien: ien, vector: vector};
  end

  // Point the head lookup at the SQ of the next post result. The SQ head is read with the
  // result, in the step that takes the CQ tail, so that CQEs of one CQ carry heads in CQ order.
  logic [1:0] fill_next;
  logic [2:0] fill_entry;

  assign fill_next = !pr_valid ? post_fill : (post_fill == 2'(POSTS - 1)) ? 2'd0 : post_fill + 2'd1;

  always_comb begin
    fill_entry = post_entry;
    for (int index = 0; index < POSTS; index++) begin
      if (fill_next == index[1:0] && !(post_fire && post_write == index[1:0])) begin
        fill_entry = post_queue[index].entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_sqid <= entry_sqid[fill_entry];
  end

  // Full results still in the queue count as parked
  logic [POSTS-1:0] full_waiting;
  logic             full_held;
  logic [1:0]       post_age;

  always_comb begin
    for (int index = 0; index < POSTS; index++) begin
      post_age = (index[1:0] >= post_read) ? index[1:0] - post_read : index[1:0] + 2'(POSTS) - post_read;
      full_waiting[index] = (post_age < post_count) && post_filled[index] && (post_queue[index].result == POST_FULL);
    end
  end

  assign full_held = (full_waiting != '0);

  // Completion intake

  logic engine_lookup;
  logic allocate;

  assign engine_lookup = (engine_state == G_LOOKUP);

  // One entry stays free for the retry of a parked completion, and the entries share one
  // write bus with the retry, so intake pauses while the retry is set up. Intake also pauses
  // for the engine's slot lookup, which shares the lookup port. The room for two entries is
  // registered from a lower bound of the next count, for timing.
  logic room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= ({1'b0, free_count} >= 5'd2 + {4'd0, allocate} + {4'd0, retry_allocate});
    end
  end

  assign cs_ready    = running && room && !engine_lookup
                       && !(engine_state == G_CHECK && retry_match) && (engine_state != G_READ_WAIT);
  assign allocate    = cs_valid && cs_ready;
  assign lookup_slot = engine_lookup ? engine_slot : cs_slot;

  // Walk cancel

  logic [ENTRIES-1:0] cancel_pending;
  logic [2:0]         cancel_pick;
  logic               cancel_load;

  always_comb begin
    cancel_pick = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      cancel_pending[index] = (entry_state[index] == E_CANCEL);
      if (cancel_pending[index]) begin
        cancel_pick = index[2:0];
      end
    end
  end

  assign cancel_load = running && !wc_valid && (cancel_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_valid <= 1'b0;
    end else if (cancel_load) begin
      wc_valid <= 1'b1;
    end else if (wc_ready) begin
      wc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cancel_load) begin
      wc_slot <= entry_slot[cancel_pick];
    end
  end

  // Write request register

  typedef struct packed {
    logic              message;
    logic [SLOT_W-1:0] slot;
    logic              ien;
    logic [7:0]        vector;
    logic [63:0]       addr;
  } track_t;

  logic                message_pending;
  logic                message_load;
  logic                message_take;
  logic [7:0]          message_vector;
  logic [63:0]         message_addr;
  logic [31:0]         message_data;
  logic [3:0]          track_count;
  logic                vector_request;
  logic [7:0]          request_vector;
  logic                write_fire;
  logic                write_load;
  logic                write_clk;
  logic                write_message;
  logic [STATUS_W-1:0] write_status;
  logic                write_phase;
  logic [15:0]         write_cid;
  logic [QID_W-1:0]    write_sqid;
  logic [IDX_W-1:0]    write_head;
  logic [31:0]         write_dw0;
  logic [SLOT_W-1:0]   write_slot;
  logic                write_ien;
  logic [7:0]          write_vector;
  logic [1:0]          write_lane;
  track_t              write_track;
  logic [3:0]          track_write;
  logic [3:0]          track_read;

  // Give CQEs the register first, so that a waiting message covers more completions, until
  // the message has waited 32 cycles
  logic       cqe_ready;
  logic [4:0] message_age;

  assign cqe_ready    = post_done && !wq_valid && (track_count != TRACKS[3:0]);
  assign message_load = message_pending && !wq_valid && (track_count != TRACKS[3:0])
                        && (!cqe_ready || message_age == 5'd31);
  assign cqe_load     = cqe_ready && !message_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_age <= '0;
    end else if (!message_pending) begin
      message_age <= '0;
    end else if (message_age != 5'd31) begin
      message_age <= message_age + 5'd1;
    end
  end
  assign write_load = cqe_load || message_load;
  assign write_fire = wq_valid && wq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_valid <= 1'b0;
    end else if (write_load) begin
      wq_valid <= 1'b1;
    end else if (wq_ready) begin
      wq_valid <= 1'b0;
    end
  end

  nqe_clkgate u_write_gate (
    .clk       (clk),
    .enable    (write_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (message_load) begin
      wq_addr       <= message_addr;
      write_message <= 1'b1;
      write_dw0     <= message_data;
      write_ien     <= 1'b0;
      write_vector  <= message_vector;
    end else begin
      wq_addr       <= {post_head.addr, 4'd0};
      write_message <= 1'b0;
      write_dw0     <= entry_dw0[head_entry];
      write_ien     <= post_head.ien;
      write_vector  <= post_head.vector;
    end
    write_status <= entry_status[head_entry];
    write_phase  <= post_head.phase;
    write_cid    <= entry_cid[head_entry];
    write_sqid   <= entry_sqid[head_entry];
    write_head   <= post_head.head;
    write_slot   <= entry_slot[head_entry];
  end

  // A message goes in the lane of address bits [3:2]
  assign write_lane = wq_addr[3:2];

  always_comb begin
    if (write_message) begin
      wq_data = {96'd0, write_dw0} << (32 * write_lane);
      wq_strb = 16'h000F << (4 * write_lane);
      wq_size = 3'd2;
    end else begin
      wq_data = {write_status, write_phase, write_cid, 8'd0, write_sqid, 4'd0, write_head, 32'd0, write_dw0};
      wq_strb = 16'hFFFF;
      wq_size = 3'd4;
    end
  end

  assign wq_tag      = {4'd0, track_write};

  // A message handed to the write queue is written once the queue is empty again, because the
  // queue holds one request. Until then it still covers its vector.
  logic       message_queued;
  logic [7:0] queued_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_queued <= 1'b0;
    end else if (write_fire) begin
      message_queued <= write_message;
    end else if (wq_ready) begin
      message_queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      queued_vector <= write_vector;
    end
  end
  assign write_track = '{message: write_message, slot: write_slot, ien: write_ien, vector: write_vector,
                         addr: wq_addr};

  // Writes waiting for their response, in order. A response only marks its write, which is
  // retired in turn, so that a failed write can wait for the event register.
  track_t             track_queue [TRACKS];
  track_t             track_head;
  logic               track_head_failed;
  logic [TRACKS-1:0]  track_failed;
  logic [3:0]         track_respond;
  logic [3:0]         responded;
  logic               retire;
  logic               response_error;
  logic               response_free;
  logic               response_interrupt;

  // Head entry by comparison
  always_comb begin
    track_head        = track_queue[0];
    track_head_failed = track_failed[0];
    for (int index = 1; index < TRACKS; index++) begin
      if (track_read == 4'(index)) begin
        track_head        = track_queue[index];
        track_head_failed = track_failed[index];
      end
    end
  end

  assign retire             = (responded != '0) && !(track_head_failed && ev_valid);
  assign response_error     = retire && track_head_failed;
  assign response_free      = retire && !track_head.message;
  assign response_interrupt = retire && !track_head.message && track_head.ien && !track_head_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_count      <= '0;
      track_write      <= '0;
      track_read       <= '0;
      track_respond    <= '0;
      responded        <= '0;
    end else begin
      track_count      <= track_count + {3'd0, write_fire} - {3'd0, retire};
      responded        <= responded + {3'd0, wb_valid} - {3'd0, retire};
      if (write_fire) begin
        track_write <= (track_write == 4'(TRACKS - 1)) ? 4'd0 : track_write + 4'd1;
      end
      if (wb_valid) begin
        track_respond <= (track_respond == 4'(TRACKS - 1)) ? 4'd0 : track_respond + 4'd1;
      end
      if (retire) begin
        track_read <= (track_read == 4'(TRACKS - 1)) ? 4'd0 : track_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < TRACKS; index++) begin
      if (wb_valid && track_respond == 4'(index)) begin
        track_failed[index] <= (wb_resp != 2'b00);
      end
    end
  end

  for (genvar index = 0; index < TRACKS; index++) begin : gen_track
    logic   track_clk;
    track_t value;

    nqe_clkgate u_track_gate (
      .clk       (clk),
      .enable    ((write_fire && track_write == index) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (track_clk)
    );

    always_ff @(posedge track_clk) begin
      value <= write_track;
    end

    assign track_queue[index] = value;
  end

  // Slot free pulses

  logic [ENTRIES-1:0] freeing;
  logic [2:0]         freeing_pick;
  logic               freeing_grant;
  logic               engine_free_request;
  logic               engine_free_grant;

  always_comb begin
    freeing_pick = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      freeing[index] = (entry_state[index] == E_FREEING);
      if (freeing[index]) begin
        freeing_pick = index[2:0];
      end
    end
  end

  assign engine_free_request = (engine_state == G_PARK_FREE) || (engine_state == G_DISCARD);
  assign freeing_grant       = !response_free && (freeing != '0);
  assign engine_free_grant   = !response_free && (freeing == '0) && engine_free_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= response_free || freeing_grant || engine_free_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (response_free) begin
      free_slot <= track_head.slot;
    end else if (freeing_grant) begin
      free_slot <= entry_slot[freeing_pick];
    end else begin
      free_slot <= engine_slot;
    end
  end

  // MSI-X requests, one flag per vector

  context_state_t      context_state [CONTEXTS];
  logic [7:0]          context_vector [CONTEXTS];
  logic [CONTEXTS-1:0] context_unmask;
  logic [CONTEXTS-1:0] context_error;
  logic [RID_W-1:0]    context_id [CONTEXTS];
  logic [CONTEXTS-1:0] context_free;
  logic [2:0]          context_low_free;
  logic [255:0]        msix_request;
  logic                covered;
  logic [CONTEXTS-1:0] covering;
  logic [CONTEXTS-1:0] context_covered;
  logic                response_request;
  logic                error_request;
  logic                unmask_busy;
  logic                unmask_active;
  logic [7:0]          unmask_active_vector;
  logic                unmask_take;
  logic                vector_take;
  logic [7:0]          vector_pick;

  // Context lookups
  always_comb begin
    unmask_busy          = 1'b0;
    unmask_active        = 1'b0;
    unmask_active_vector = '0;
    context_low_free     = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      context_free[index] = (context_state[index] == C_FREE);
      if (context_free[index]) begin
        context_low_free = index[2:0];
      end
    end
    for (int index = 0; index < CONTEXTS; index++) begin
      if (!context_free[index] && !context_unmask[index] && context_vector[index] == unmask_vector) begin
        unmask_busy = 1'b1;
      end
      if (!context_free[index] && context_unmask[index]) begin
        unmask_active        = 1'b1;
        unmask_active_vector = context_vector[index];
      end
    end
    if (message_pending && message_vector == unmask_vector) begin
      unmask_busy = 1'b1;
    end
  end

  // Register the request before it sets its flag, to keep the coverage check short. A flag
  // taken in the same cycle stays clear, because the new read covers the request. A failed
  // table read asks again for its vector if it covered a completion, since its message will
  // never be written.
  assign response_request = response_interrupt && !covered;
  assign error_request    = error_report && context_covered[stage_context];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_request <= 1'b0;
    end else begin
      vector_request <= response_request || error_request;
    end
  end

  always_ff @(posedge clk) begin
    if (response_request) begin
      request_vector <= track_head.vector;
    end else if (error_request) begin
      request_vector <= error_vector;
    end
  end

  // Search the flags 16 vectors at a time
  logic [3:0]  search_group;
  logic [15:0] search_flags;
  logic [3:0]  search_index;

  always_comb begin
    search_flags = msix_request[16*search_group +: 16];
    if (unmask_active && unmask_active_vector[7:4] == search_group) begin
      search_flags[unmask_active_vector[3:0]] = 1'b0;
    end
    search_index = '0;
    for (int index = 15; index >= 0; index--) begin
      if (search_flags[index]) begin
        search_index = index[3:0];
      end
    end
  end

  // An unmask waits until no other read of its vector is in flight
  assign unmask_ready = running && (context_free != '0) && !unmask_active && !unmask_busy;
  assign unmask_take  = unmask_valid && unmask_ready;
  assign vector_pick  = {search_group, search_index};
  assign vector_take  = running && (search_flags != '0) && (context_free != '0) && !unmask_take;

  // A message requested but not yet written covers later completions of its vector
  always_comb begin
    covered  = 1'b0;
    covering = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (!context_free[index] && !context_unmask[index] && !context_error[index]
          && context_vector[index] == track_head.vector) begin
        covered         = 1'b1;
        covering[index] = 1'b1;
      end
    end
    if (message_pending && message_vector == track_head.vector) begin
      covered = 1'b1;
    end
    if (unmask_active && unmask_active_vector == track_head.vector && msix_pending[unmask_active_vector]) begin
      covered = 1'b1;
    end
    if (wq_valid && write_message && write_vector == track_head.vector) begin
      covered = 1'b1;
    end
    if (message_queued && queued_vector == track_head.vector) begin
      covered = 1'b1;
    end
    if (vector_take && vector_pick == track_head.vector) begin
      covered = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_group <= '0;
      msix_request <= '0;
    end else begin
      if (search_flags == '0) begin
        search_group <= search_group + 4'd1;
      end
      if (vector_request) begin
        msix_request[request_vector] <= 1'b1;
      end
      if (vector_take) begin
        msix_request[vector_pick] <= 1'b0;
      end
    end
  end

  // Claim a context one cycle ahead so that the address adder starts from registers
  logic [CONTEXTS-1:0] read_pending;
  logic [2:0]          read_pick;
  logic                read_claim;
  logic                claim_valid;
  logic [2:0]          claim_context;
  logic [7:0]          claim_vector;
  logic                read_load;
  logic [63:4]         read_entry;
  logic                read_clk;
  logic [63:5]         read_line;
  logic [2:0]          read_context;

  always_comb begin
    read_pick = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      read_pending[index] = (context_state[index] == C_READ);
      if (read_pending[index]) begin
        read_pick = index[2:0];
      end
    end
  end

  assign read_claim = running && !claim_valid && (read_pending != '0);
  assign read_load  = claim_valid && !mxr_valid;
  assign read_entry = msix_base + {52'd0, claim_vector};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      mxr_valid   <= 1'b0;
    end else begin
      if (read_claim) begin
        claim_valid <= 1'b1;
      end else if (read_load) begin
        claim_valid <= 1'b0;
      end
      if (read_load) begin
        mxr_valid <= 1'b1;
      end else if (mxr_ready) begin
        mxr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_claim) begin
      claim_context <= read_pick;
      claim_vector  <= context_vector[read_pick];
    end
  end

  nqe_clkgate u_read_gate (
    .clk       (clk),
    .enable    (read_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_line    <= read_entry[63:5];
    read_context <= claim_context;
  end

  assign mxr_addr    = {read_line, 5'd0};
  assign mxr_tag     = {5'd0, read_context};
  assign mxret_ready = running;

  // Staging reads of table entries
  typedef enum logic [1:0] {
    S_IDLE,
    S_REQUEST,
    S_WAIT,
    S_ERROR
  } stage_state_t;

  stage_state_t        stage_state;
  logic [CONTEXTS-1:0] stage_pending;
  logic [2:0]          stage_pick;
  logic                stage_error;
  logic                ev_busy;
  logic [127:0]        table_entry;
  logic                table_masked;
  logic                send_message;
  logic                stage_done;
  logic                stage_start;
  logic                error_start;
  logic [7:0]          stage_vector;
  logic [63:4]         error_entry;

  always_comb begin
    stage_pick = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      stage_pending[index] = (context_state[index] == C_STAGE);
      if (stage_pending[index]) begin
        stage_pick = index[2:0];
      end
    end
  end

  // One message waits for the write register, so a staging read starts only with none held
  assign stage_error  = context_error[stage_pick];
  assign ev_busy      = ev_valid || response_error;
  assign error_report = (stage_state == S_ERROR) && !ev_busy
                        && (!context_covered[stage_context] || !response_request);
  assign stage_start  = running && (stage_state == S_IDLE) && (stage_pending != '0) && !stage_error
                        && !message_pending;
  assign error_start  = running && (stage_state == S_IDLE) && (stage_pending != '0) && stage_error;
  assign stage_done   = (stage_state == S_WAIT) && stage_rsp_valid;
  assign stage_vector = context_vector[stage_context];
  assign error_entry  = msix_base + {52'd0, error_vector};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_state <= S_IDLE;
    end else begin
      case (stage_state)
        S_IDLE: begin
          if (stage_start) begin
            stage_state <= S_REQUEST;
          end else if (error_start) begin
            stage_state <= S_ERROR;
          end
        end
        S_ERROR: begin
          if (error_report) begin
            stage_state <= S_IDLE;
          end
        end
        S_REQUEST: begin
          if (stage_req_ready) begin
            stage_state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (stage_rsp_valid) begin
            stage_state <= S_IDLE;
          end
        end
        default: begin
          stage_state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start || error_start) begin
      stage_context <= stage_pick;
      stage_req_row <= {context_id[stage_pick], 2'b00};
      error_vector  <= context_vector[stage_pick];
    end
  end

  assign stage_req_valid = (stage_state == S_REQUEST);

  // The entry is 16 bytes at lane addr[4] of the beat
  assign table_entry  = (msix_base[4] ^ stage_vector[0]) ? stage_rsp_data[255:128] : stage_rsp_data[127:0];
  assign table_masked = table_entry[96];
  assign send_message = !table_masked && (!context_unmask[stage_context] || msix_pending[stage_vector]);
  assign message_take = stage_done && send_message;

  // Held message, which still covers its vector
  logic message_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_pending <= 1'b0;
    end else if (message_take) begin
      message_pending <= 1'b1;
    end else if (message_load) begin
      message_pending <= 1'b0;
    end
  end

  nqe_clkgate u_message_gate (
    .clk       (clk),
    .enable    (message_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_addr   <= {table_entry[63:2], 2'b00};
    message_data   <= table_entry[95:64];
    message_vector <= stage_vector;
  end

  // Free the staging ID after the read, or at once after a failed table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_free_valid <= 1'b0;
    end else begin
      stage_free_valid <= error_report || stage_done;
    end
  end

  always_ff @(posedge clk) begin
    stage_free_id <= context_id[stage_context];
  end

  // Context state
  logic [2:0] return_context;

  assign return_context = mxret_tag[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < CONTEXTS; index++) begin
        context_state[index] <= C_FREE;
      end
      context_unmask  <= '0;
      context_error   <= '0;
      context_covered <= '0;
    end else begin
      if (unmask_take || vector_take) begin
        context_state[context_low_free]   <= C_READ;
        context_unmask[context_low_free]  <= unmask_take;
        context_error[context_low_free]   <= 1'b0;
        context_covered[context_low_free] <= 1'b0;
      end
      if (response_interrupt) begin
        context_covered <= context_covered | covering;
      end
      if (read_claim) begin
        context_state[read_pick] <= C_WAIT;
      end
      if (mxret_valid) begin
        context_state[return_context] <= C_STAGE;
        context_error[return_context] <= (mxret_resp != 2'b00);
      end
      if (error_report) begin
        context_state[stage_context] <= C_FREE;
      end
      if (stage_done) begin
        context_state[stage_context] <= C_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unmask_take) begin
      context_vector[context_low_free] <= unmask_vector;
    end else if (vector_take) begin
      context_vector[context_low_free] <= vector_pick;
    end
    if (mxret_valid) begin
      context_id[return_context] <= mxret_id;
    end
  end

  // Pending bits: set when the entry is masked, cleared by any message of the vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msix_pending <= '0;
    end else if (stage_done) begin
      if (send_message) begin
        msix_pending[stage_vector] <= 1'b0;
      end else if (table_masked && !context_unmask[stage_context]) begin
        msix_pending[stage_vector] <= 1'b1;
      end
    end
  end

  // Write error events

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else if (response_error || error_report) begin
      ev_valid <= 1'b1;
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end
  end

  logic event_clk;

  nqe_clkgate u_event_gate (
    .clk       (clk),
    .enable    (response_error || error_report || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (response_error) begin
      ev_data <= {EV_WRITE_ERROR, track_head.addr};
    end else begin
      ev_data <= {EV_WRITE_ERROR, error_entry, 4'd0};
    end
  end

  // CQs waiting for a retry

  logic [QUEUES-1:0] cq_retry;
  logic              retry_ready;
  logic              retry_take;
  engine_mode_t      engine_mode;
  logic [QID_W-1:0]  engine_queue;
  logic              pass_open;
  logic              head_moved_hit;

  // A head doorbell retries the CQ if it has parked completions or one waiting to be parked
  logic             moved_valid;
  logic [QID_W-1:0] moved_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_valid <= 1'b0;
    end else begin
      moved_valid <= head_moved_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_moved_valid) begin
      moved_queue <= head_moved_qid;
    end
  end

  always_comb begin
    head_moved_hit = cq_parked[moved_queue];
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_state[index] == E_PARK_WAIT && entry_cqid[index] == moved_queue) begin
        head_moved_hit = 1'b1;
      end
    end
    for (int index = 0; index < POSTS; index++) begin
      if (full_waiting[index] && entry_cqid[post_queue[index].entry] == moved_queue) begin
        head_moved_hit = 1'b1;
      end
    end
  end

  // Register the hit as well, to keep the CQ lookup short
  logic             hit_valid;
  logic [QID_W-1:0] hit_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= moved_valid && head_moved_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (moved_valid) begin
      hit_queue <= moved_queue;
    end
  end

  // Look for retries one group of 16 CQs at a time. A visit to a group takes each of its
  // waiting CQs at most once, lowest first, and then moves on, so that the groups and the
  // CQs of a group take turns. While a pass runs, its own CQ does not count as waiting, so
  // that the scan finds any other CQ that waits. The pick is registered for timing. The
  // engine spends at least two cycles away from G_IDLE after a take, so it never sees the
  // stale pick of the cycle after.
  logic [QID_W-5:0] retry_group;
  logic [15:0]      group_retry;
  logic [15:0]      group_served;
  logic [15:0]      group_own;
  logic [15:0]      group_ready;
  logic [3:0]       group_first;
  logic             retry_pick_valid;
  logic [QID_W-1:0] retry_pick;
  logic             retry_other;
  logic             retry_requeue;

  always_comb begin
    group_retry = cq_retry[retry_group*16 +: 16];
    group_own   = '0;
    if (pass_open && engine_mode == M_QUEUE && retry_group == engine_queue[QID_W-1:4]) begin
      group_own[engine_queue[3:0]] = 1'b1;
    end
    group_ready = group_retry & ~group_served & ~group_own;
    group_first = '0;
    for (int index = 15; index >= 0; index--) begin
      if (group_ready[index]) begin
        group_first = index[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_group      <= '0;
      retry_pick_valid <= 1'b0;
      group_served     <= '0;
    end else begin
      retry_pick_valid <= (group_ready != '0);
      if (group_ready == '0) begin
        retry_group  <= retry_group + 1'b1;
        group_served <= '0;
      end else if (retry_take) begin
        group_served[retry_pick[3:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    retry_pick <= {retry_group, group_first};
  end

  // Pending retries, one bit per CQ, with one write a cycle. A take waits while a hit is
  // written, and so does the end of a pass that asks for its CQ's next retry.
  assign retry_ready = retry_pick_valid && !hit_valid;
  assign retry_other = retry_pick_valid && (retry_pick != engine_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_retry <= '0;
    end else if (hit_valid || retry_take || retry_requeue) begin
      cq_retry[hit_valid ? hit_queue : retry_take ? retry_pick : engine_queue] <= hit_valid || retry_requeue;
    end
  end

  // Park and retry engine

  logic [2:0]         engine_entry;
  logic [SLOTS-1:0]   remaining;
  logic               engine_full;
  logic               engine_abort;
  logic [QID_W-1:0]   found_sqid;
  logic [QID_W-1:0]   found_cqid;
  logic [15:0]        found_cid;
  logic               sweep_request;
  logic [ENTRIES-1:0] park_pending;
  logic [2:0]         park_pick;
  logic [QID_W-1:0]   engine_query;
  logic               engine_query_known;
  logic               park_stored;
  logic [QID_W-1:0]   park_retry_queue;
  logic               full_park_pending;
  logic               park_fire;
  logic               queue_cleared;
  logic               engine_start;
  logic               scan_start;
  logic               park_turn;
  logic               park_divert;
  logic               pass_join;
  logic               pass_skip;

  always_comb begin
    park_pick         = '0;
    full_park_pending = 1'b0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      park_pending[index] = (entry_state[index] == E_PARK_WAIT);
      if (park_pending[index]) begin
        park_pick = index[2:0];
      end
      if (park_pending[index] && !entry_joined[index] && entry_cqid[index] == engine_queue) begin
        full_park_pending = 1'b1;
      end
    end
  end

  // CQs with parked completions
  assign engine_query       = (engine_state == G_PARK || engine_state == G_PARK_WAIT) ? park_retry_queue : found_cqid;
  assign engine_query_known = cq_parked[engine_query];
  assign park_fire          = park_valid && park_ready;

  // Lowest parked slot not yet visited by this job
  // Search in groups of 8 and then across groups, because a flat 128-bit
  // search became one long chain that missed the clock after placement.
  logic              find_any;
  logic [SLOT_W-1:0] find_slot;
  logic [15:0]       group_any;
  logic [2:0]        group_low [16];
  logic [3:0]        group_pick;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = (remaining[group*8 +: 8] != '0);
      group_low[group] = '0;
      for (int index = 7; index >= 0; index--) begin
        if (remaining[group*8 + index]) begin
          group_low[group] = index[2:0];
        end
      end
    end

    group_pick = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) begin
        group_pick = group[3:0];
      end
    end

    find_any  = (group_any != '0);
    find_slot = {group_pick, group_low[group_pick]};
  end

  // Jobs in order: sweep after a delete, parks, then retries. A retry also waits for full
  // results to be parked, so that it finds every completion that its head doorbell frees.
  assign engine_start   = (engine_state == G_IDLE) && (park_pending == '0) && !full_held && !sweep_request;
  assign retry_take     = engine_start && retry_ready;
  assign retry_match    = (engine_mode == M_QUEUE) && (found_cqid == engine_queue) && !engine_abort;
  assign retry_allocate = (engine_state == G_CHECK) && retry_match && (entry_free != '0);
  assign scan_start     = (engine_state == G_IDLE)
                          && (sweep_request || ((park_pending == '0) && !full_held && retry_ready));
  assign queue_cleared  = (engine_state == G_END) && !cq_delete_valid && (engine_mode == M_QUEUE) && !engine_full
                          && !engine_abort && !full_park_pending && !pass_skip;
  assign retry_requeue  = (engine_state == G_END) && !cq_delete_valid && (engine_mode == M_QUEUE) && !engine_full
                          && !engine_abort && pass_skip && !hit_valid;

  // A pass takes in the completions that it parks for its own CQ only while no other CQ's
  // retry waits. Those it leaves keep the CQ marked, and the pass asks for its next retry.
  assign pass_join = park_stored && pass_open && (engine_mode == M_QUEUE) && (park_retry_queue == engine_queue);

  // A pass takes a waiting park between slot visits, but never two in a row, so that neither
  // the status stream nor the pass waits for the other
  assign park_divert = (engine_state == G_FIND) && find_any && !engine_abort && (park_pending != '0) && !park_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      park_turn <= 1'b0;
      pass_skip <= 1'b0;
    end else begin
      if (scan_start) begin
        pass_open <= 1'b1;
      end else if (engine_state == G_END && !cq_delete_valid) begin
        pass_open <= 1'b0;
      end
      if (park_divert) begin
        park_turn <= 1'b1;
      end else if (engine_state == G_FIND) begin
        park_turn <= 1'b0;
      end
      if (scan_start) begin
        pass_skip <= 1'b0;
      end else if (pass_join && retry_other) begin
        pass_skip <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= G_IDLE;
      park_valid   <= 1'b0;
    end else begin
      case (engine_state)
        G_IDLE: begin
          if (sweep_request) begin
            engine_state <= G_FIND;
          end else if (park_pending != '0) begin
            engine_state <= G_PARK;
          end else if (!full_held && retry_ready) begin
            engine_state <= G_FIND;
          end
        end
        G_PARK: begin
          if (cq_delete_valid) begin
            engine_state <= G_PARK;
          end else if (entry_discard[engine_entry]) begin
            engine_state <= G_PARK_FREE;
          end else if (entry_joined[engine_entry] && !engine_query_known) begin
            engine_state <= pass_open ? G_FIND : G_IDLE;
          end else begin
            park_valid   <= 1'b1;
            engine_state <= G_PARK_WAIT;
          end
        end
        G_PARK_WAIT: begin
          if (park_ready) begin
            park_valid   <= 1'b0;
            engine_state <= pass_open ? G_FIND : G_IDLE;
          end
        end
        G_PARK_FREE: begin
          if (engine_free_grant) begin
            engine_state <= pass_open ? G_FIND : G_IDLE;
          end
        end
        G_FIND: begin
          if (!find_any || engine_abort) begin
            engine_state <= G_END;
          end else if (park_divert) begin
            engine_state <= G_PARK;
          end else begin
            engine_state <= G_LOOKUP;
          end
        end
        G_LOOKUP: begin
          engine_state <= G_CHECK;
        end
        G_CHECK: begin
          if (engine_mode == M_SWEEP && !retry_match) begin
            engine_state <= engine_query_known ? G_FIND : G_DISCARD;
          end else if (retry_allocate) begin
            engine_state <= G_READ;
          end else if (!retry_match) begin
            engine_state <= G_FIND;
          end
        end
        G_DISCARD: begin
          if (engine_free_grant) begin
            engine_state <= G_FIND;
          end
        end
        G_READ: begin
          park_valid   <= 1'b1;
          engine_state <= G_READ_WAIT;
        end
        G_READ_WAIT: begin
          if (park_fire) begin
            park_valid <= 1'b0;
          end
          if (park_rsp_valid) begin
            engine_state <= G_RESULT;
          end
        end
        G_RESULT: begin
          if (outcome_valid) begin
            engine_state <= (outcome_full && engine_mode == M_QUEUE) ? G_END : G_FIND;
          end
        end
        G_END: begin
          if (!cq_delete_valid && !(pass_skip && hit_valid)) begin
            engine_state <= G_IDLE;
          end
        end
        default: begin
          engine_state <= G_IDLE;
        end
      endcase
    end
  end

  // Engine registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_mode  <= M_SWEEP;
      engine_full  <= 1'b0;
      engine_abort <= 1'b0;
    end else begin
      if (engine_state == G_IDLE) begin
        engine_full  <= 1'b0;
        engine_abort <= 1'b0;
        if (sweep_request) begin
          engine_mode <= M_SWEEP;
        end else begin
          engine_mode <= M_QUEUE;
        end
      end
      if (cq_delete_valid && engine_mode == M_QUEUE && engine_queue == cq_delete_qid) begin
        engine_abort <= 1'b1;
      end
      if (engine_state == G_RESULT && outcome_valid && outcome_full) begin
        engine_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == G_IDLE || engine_state == G_FIND) begin
      engine_entry     <= park_pick;
      park_retry_queue <= entry_cqid[park_pick];
    end
    if (engine_state == G_IDLE) begin
      engine_queue <= retry_pick;
    end
    if (engine_state == G_FIND) begin
      engine_slot <= find_slot;
    end
    if (engine_state == G_PARK) begin
      engine_slot <= entry_slot[engine_entry];
    end
    if (engine_state == G_CHECK) begin
      engine_entry <= high_free;
    end
  end

  // Park port request and the identity of the slot found
  logic park_clk;
  logic found_clk;

  nqe_clkgate u_park_gate (
    .clk       (clk),
    .enable    (engine_state == G_PARK || engine_state == G_READ || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_write <= (engine_state == G_PARK);
    if (engine_state == G_PARK) begin
      park_slot <= entry_slot[engine_entry];
    end else begin
      park_slot <= engine_slot;
    end
    park_wdata <= {entry_status[engine_entry], entry_dw0[engine_entry]};
  end

  nqe_clkgate u_found_gate (
    .clk       (clk),
    .enable    (engine_lookup || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (found_clk)
  );

  always_ff @(posedge found_clk) begin
    found_sqid <= lookup_sqid;
    found_cqid <= lookup_cqid;
    found_cid  <= lookup_cid;
  end

  // Slots left to visit: a copy of the bitmap at the start, less each slot looked up, plus
  // each slot that the pass takes in for its CQ
  always_ff @(posedge clk) begin
    if (scan_start) begin
      remaining <= parked;
    end else if (engine_lookup) begin
      remaining[engine_slot] <= 1'b0;
    end else if (pass_join && !retry_other) begin
      remaining[engine_slot] <= 1'b1;
    end
  end

  assign park_stored = (engine_state == G_PARK_WAIT) && park_ready && !entry_discard[engine_entry];

  // Mark the CQ when its park starts, with one write a cycle. G_PARK and G_END wait for
  // the cycle of a delete, which clears the deleted CQ's bit.
  logic             parked_write;
  logic [QID_W-1:0] parked_write_queue;
  logic             parked_write_set;

  assign parked_write_set   = (engine_state == G_PARK) && !cq_delete_valid && !entry_discard[engine_entry]
                              && !(entry_joined[engine_entry] && !engine_query_known);
  assign parked_write       = parked_write_set || queue_cleared || cq_delete_valid;
  assign parked_write_queue = cq_delete_valid ? cq_delete_qid : parked_write_set ? park_retry_queue : engine_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_parked <= '0;
    end else if (parked_write) begin
      cq_parked[parked_write_queue] <= parked_write_set;
    end
  end

  // Parked bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked        <= '0;
      sweep_request <= 1'b0;
    end else begin
      if (engine_state == G_PARK_WAIT && park_ready) begin
        parked[engine_slot] <= 1'b1;
      end
      if (retry_allocate) begin
        parked[engine_slot] <= 1'b0;
      end
      if (engine_state == G_DISCARD && engine_free_grant) begin
        parked[engine_slot] <= 1'b0;
      end
      if (engine_state == G_RESULT && outcome_valid && outcome_full) begin
        parked[engine_slot] <= 1'b1;
      end
      if (engine_state == G_IDLE && sweep_request) begin
        sweep_request <= 1'b0;
      end
      if (cq_delete_valid) begin
        sweep_request <= 1'b1;
      end
    end
  end

  // Entry state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_state[index] <= E_FREE;
      end
      entry_retry     <= '0;
      entry_discard   <= '0;
      entry_joined <= '0;
    end else begin
      if (allocate) begin
        entry_state[low_free]     <= E_CANCEL;
        entry_retry[low_free]     <= 1'b0;
        entry_discard[low_free]   <= 1'b0;
        entry_joined[low_free] <= 1'b0;
      end
      if (retry_allocate) begin
        entry_state[high_free]     <= E_READ_PARK;
        entry_retry[high_free]     <= 1'b1;
        entry_discard[high_free]   <= 1'b0;
        entry_joined[high_free] <= 1'b0;
      end
      if (cancel_load) begin
        entry_state[cancel_pick] <= E_WAIT_WC;
      end
      for (int index = 0; index < ENTRIES; index++) begin
        if (wc_done && entry_state[index] == E_WAIT_WC && entry_slot[index] == wc_done_slot) begin
          entry_state[index] <= E_READY;
        end
      end
      if (post_take) begin
        if (post_park) begin
          entry_state[post_pick]     <= E_PARK_WAIT;
          entry_joined[post_pick] <= 1'b1;
        end else begin
          entry_state[post_pick] <= E_POSTED;
        end
      end
      if (cqe_load) begin
        entry_state[head_entry] <= E_FREE;
      end
      if (post_full) begin
        if (entry_retry[head_entry]) begin
          entry_state[head_entry] <= E_FREE;
        end else begin
          entry_state[head_entry]     <= E_PARK_WAIT;
          entry_joined[head_entry] <= 1'b0;
        end
      end
      if (post_invalid) begin
        entry_state[head_entry] <= E_FREEING;
      end
      if (freeing_grant) begin
        entry_state[freeing_pick] <= E_FREE;
      end
      if (engine_state == G_READ_WAIT && park_rsp_valid) begin
        entry_state[engine_entry] <= E_READY;
      end
      if (engine_state == G_PARK && !cq_delete_valid) begin
        if (!entry_discard[engine_entry] && entry_joined[engine_entry] && !engine_query_known) begin
          entry_state[engine_entry] <= E_READY;
        end
      end
      if (engine_state == G_PARK_WAIT && park_ready) begin
        entry_state[engine_entry] <= E_FREE;
      end
      if (engine_state == G_PARK_FREE && engine_free_grant) begin
        entry_state[engine_entry] <= E_FREE;
      end
      if (cq_delete_valid) begin
        for (int index = 0; index < ENTRIES; index++) begin
          if (entry_state[index] == E_PARK_WAIT && entry_cqid[index] == cq_delete_qid) begin
            entry_discard[index] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry data: identity at allocation, then the completion fields
  logic [SLOT_W-1:0]   identity_slot;
  logic [QID_W-1:0]    identity_sqid;
  logic [QID_W-1:0]    identity_cqid;
  logic [15:0]         identity_cid;
  logic [STATUS_W-1:0] result_status;
  logic [31:0]         result_dw0;

  always_comb begin
    if (allocate) begin
      identity_slot = cs_slot;
      identity_sqid = lookup_sqid;
      identity_cqid = lookup_cqid;
      identity_cid  = lookup_cid;
      result_status = cs_status;
      result_dw0    = cs_dw0;
    end else begin
      identity_slot = engine_slot;
      identity_sqid = found_sqid;
      identity_cqid = found_cqid;
      identity_cid  = found_cid;
      result_status = park_rsp_data[46:32];
      result_dw0    = park_rsp_data[31:0];
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    logic                identity_load;
    logic                result_load;
    logic                identity_clk;
    logic                result_clk;
    logic [SLOT_W-1:0]   slot;
    logic [QID_W-1:0]    sqid;
    logic [QID_W-1:0]    cqid;
    logic [15:0]         cid;
    logic [STATUS_W-1:0] status;
    logic [31:0]         dw0;

    assign identity_load = (allocate && low_free == index) || (retry_allocate && high_free == index);
    assign result_load   = (allocate && low_free == index)
                           || (engine_state == G_READ_WAIT && park_rsp_valid && engine_entry == index);

    nqe_clkgate u_identity_gate (
      .clk       (clk),
      .enable    (identity_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (identity_clk)
    );

    nqe_clkgate u_result_gate (
      .clk       (clk),
      .enable    (result_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge identity_clk) begin
      slot <= identity_slot;
      sqid <= identity_sqid;
      cqid <= identity_cqid;
      cid  <= identity_cid;
    end

    always_ff @(posedge result_clk) begin
      status <= result_status;
      dw0    <= result_dw0;
    end

    assign entry_slot[index]   = slot;
    assign entry_sqid[index]   = sqid;
    assign entry_cqid[index]   = cqid;
    assign entry_cid[index]    = cid;
    assign entry_status[index] = status;
    assign entry_dw0[index]    = dw0;
  end

endmodule
