// SQ arbiter

module nqe_arb
  import nqe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic [2:0]          burst,
  input  logic [7:0]          low_weight,
  input  logic [7:0]          medium_weight,
  input  logic [7:0]          high_weight,
  input  logic [QUEUES-1:0]   sq_ready_map,
  input  logic [2*QUEUES-1:0] sq_class_map,
  output logic                gnt_valid,
  input  logic                gnt_ready,
  output logic [QID_W-1:0]    gnt_qid,
  input  logic                done_valid,
  input  logic [QID_W-1:0]    done_qid
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 16;

  // Cycles that a class in turn waits for a queue of its own before it lends
  // grants. This lies above the 4 to 8 cycles between done signals at the
  // full command rate and below the 32 cycles that a single queue takes from
  // grant to done at a read latency of 10 cycles.
  localparam int LEND_WAIT = 16;

  // Classes
  localparam logic [1:0] URGENT = 2'd0;
  localparam logic [1:0] HIGH = 2'd1;
  localparam logic [1:0] MEDIUM = 2'd2;
  localparam logic [1:0] LOW = 2'd3;

  function automatic logic [3:0] lowest_set(input logic [GROUP_SIZE-1:0] bits);
    lowest_set = '0;
    for (int index = GROUP_SIZE - 1; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_set = 4'(index);
      end
    end
  endfunction

  function automatic logic [1:0] next_weighted(input logic [1:0] class_now);
    next_weighted = class_now == LOW ? HIGH : class_now + 2'd1;
  endfunction

  logic [QUEUES-1:0] in_flight;
  logic [QUEUES-1:0] eligible;
  logic              load;
  logic [QID_W-1:0]  grant_qid;

  // Queues with entries and no grant in flight
  assign eligible = sq_ready_map & ~in_flight;

  // Stage A: classes with an eligible I/O queue, and with entries at all
  logic [3:0] class_any;
  logic [3:0] class_any_q;
  logic [3:0] class_entries;
  logic [3:0] class_entries_q;

  always_comb begin
    class_any = '0;
    class_entries = '0;
    for (int queue = 1; queue < QUEUES; queue++) begin
      for (int level = 0; level < 4; level++) begin
        if (sq_class_map[2*queue +: 2] == 2'(level)) begin
          class_any[level] = class_any[level] | eligible[queue];
          class_entries[level] = class_entries[level] | sq_ready_map[queue];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_any_q <= '0;
      class_entries_q <= '0;
    end else begin
      class_any_q <= class_any;
      class_entries_q <= class_entries;
    end
  end

  // Stage B: pick the class, admin SQ 0 and urgent first
  logic [1:0] weighted_class;
  logic [7:0] credit;
  logic       credit_spent;
  logic [7:0] weight;
  logic [1:0] next1;
  logic [1:0] next2;
  logic       keep;
  logic       hold;
  logic [3:0] wait_count;
  logic       lend_open;
  logic       lend_second;
  logic       swap;
  logic       weighted_any;
  logic [1:0] weighted_pick;
  logic       restart;
  logic       move;
  logic       fresh;
  logic       lend;
  logic       admin;
  logic [1:0] chosen;
  logic       stage_valid;

  assign next1 = next_weighted(weighted_class);
  assign next2 = next_weighted(next1);
  assign keep = class_entries_q[weighted_class] && !credit_spent;
  assign hold = keep && (class_any_q[weighted_class] || !lend_open);
  assign swap = keep && lend_second;
  assign weighted_any = |class_any_q[3:1];

  // Serve a class for its weight plus one grants, then move on. A class keeps
  // its turn while every queue of it with entries has a grant in flight, and
  // once it has waited LEND_WAIT cycles the other two classes take turns at
  // borrowing grants, so that its credit is kept without idling the engine.
  // The turn passes by entries, not by eligible queues, so a class whose
  // queues are all in flight still takes its turn, and then waits as above.
  always_comb begin
    restart = !keep || fresh;
    move = 1'b0;
    lend = 1'b0;
    if (hold) begin
      weighted_pick = weighted_class;
    end else if (swap && class_any_q[next2]) begin
      weighted_pick = next2;
      lend = 1'b1;
    end else if (keep) begin
      weighted_pick = class_any_q[next1] ? next1 : next2;
      lend = 1'b1;
    end else begin
      if (class_entries_q[next1]) begin
        weighted_pick = next1;
      end else if (class_entries_q[next2]) begin
        weighted_pick = next2;
      end else begin
        weighted_pick = weighted_class;
      end
      move = class_entries_q[weighted_pick] && !class_any_q[weighted_pick];
    end
  end

  // Count the cycles that the class in turn waits for a queue of its own
  assign lend_open = wait_count == 4'(LEND_WAIT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || !keep || class_any_q[weighted_class]) begin
      wait_count <= '0;
    end else if (!lend_open) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  assign admin = eligible[0];
  assign chosen = class_any_q[URGENT] ? URGENT : weighted_pick;
  assign stage_valid = enable && (admin || class_any_q[URGENT] || weighted_any);

  // Round robin inside the class from the queue after its last grant
  logic [QID_W-1:0]                 pointer [4];
  logic [QID_W-1:0]                 start;
  logic [3:0]                       start_group;
  logic [GROUP_SIZE-1:0]            above;
  logic [QUEUES-1:0]                candidate;
  logic [GROUPS-1:0]                group_any;
  logic [GROUPS-1:0][3:0]           group_first;
  logic [GROUP_SIZE-1:0]            start_bits;
  logic                             low_any;
  logic [3:0]                       low_first;

  assign start = pointer[chosen];
  assign start_group = start[7:4];

  always_comb begin
    for (int index = 0; index < GROUP_SIZE; index++) begin
      above[index] = 4'(index) > start[3:0];
    end
  end

  always_comb begin
    candidate[0] = 1'b0;
    for (int queue = 1; queue < QUEUES; queue++) begin
      candidate[queue] = eligible[queue] && sq_class_map[2*queue +: 2] == chosen;
    end
  end

  // First level: one winner per group of 16, the start group above the pointer only
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [GROUP_SIZE-1:0] bits;
      bits = candidate[GROUP_SIZE*group +: GROUP_SIZE];
      if (start_group == 4'(group)) begin
        bits = bits & above;
      end
      group_any[group] = |bits;
      group_first[group] = lowest_set(bits);
    end
  end

  assign start_bits = candidate[GROUP_SIZE*start_group +: GROUP_SIZE] & ~above;
  assign low_any = |start_bits;
  assign low_first = lowest_set(start_bits);

  logic                   level1_valid;
  logic                   level1_admin;
  logic [1:0]             level1_class;
  logic                   level1_restart;
  logic                   level1_lend;
  logic                   level1_move;
  logic [GROUPS-1:0]      level1_group_any;
  logic [GROUPS-1:0][3:0] level1_group_first;
  logic                   level1_low_any;
  logic [3:0]             level1_low_first;
  logic [3:0]             level1_start_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
    end else begin
      level1_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    level1_admin <= admin;
    level1_class <= chosen;
    level1_restart <= restart;
    level1_lend <= lend;
    level1_move <= move && !class_any_q[URGENT];
    level1_group_any <= group_any;
    level1_group_first <= group_first;
    level1_low_any <= low_any;
    level1_low_first <= low_first;
    level1_start_group <= start_group;
  end

  // Stage C: first group from the start group on, then the start group's lower part
  logic [GROUPS-1:0] group_upper;
  logic [3:0]        group_pick;
  logic              found;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_upper[group] = level1_group_any[group] && 4'(group) >= level1_start_group;
    end
  end

  always_comb begin
    found = 1'b1;
    if (|group_upper) begin
      group_pick = lowest_set(group_upper);
      grant_qid = {group_pick, level1_group_first[group_pick]};
    end else if (|level1_group_any) begin
      group_pick = lowest_set(level1_group_any);
      grant_qid = {group_pick, level1_group_first[group_pick]};
    end else begin
      group_pick = level1_start_group;
      grant_qid = {level1_start_group, level1_low_first};
      found = level1_low_any;
    end
    if (level1_admin) begin
      grant_qid = '0;
      found = 1'b1;
    end
  end

  // Track whether the fetch would take an I/O grant at once. While no grant
  // is offered, its ready tells just that, and it can only open further
  // until the next grant. A handshake may take the last room or slot, so the
  // view is dropped until the next cycle without a grant.
  logic fetch_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_open <= 1'b0;
    end else if (!gnt_valid) begin
      fetch_open <= gnt_ready;
    end else if (gnt_ready) begin
      fetch_open <= 1'b0;
    end
  end

  // Load a grant every other cycle at most, so that stage B has seen the last
  // one. An I/O grant is loaded only into an empty output with an open view,
  // so that it is taken in its first cycle. An offered grant must be held, and
  // a held I/O grant would keep SQ 0 or an urgent queue that becomes ready
  // waiting behind a stale winner.
  logic loaded;
  logic output_free;
  logic turn_move;

  assign output_free = level1_admin ? !gnt_valid || gnt_ready : !gnt_valid && fetch_open;
  assign load = level1_valid && found && output_free && !loaded;

  // Hand the turn to a class without an eligible queue, without a grant. A
  // queue of it that was freed meanwhile takes a grant that restarts it.
  assign turn_move = level1_valid && level1_move && !level1_admin && !loaded && !load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
      gnt_qid <= '0;
      loaded <= 1'b0;
    end else begin
      loaded <= load || turn_move;
      if (load) begin
        gnt_valid <= 1'b1;
        gnt_qid <= grant_qid;
      end else if (gnt_ready) begin
        gnt_valid <= 1'b0;
      end
    end
  end

  // One grant per queue in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      if (done_valid) begin
        in_flight[done_qid] <= 1'b0;
      end
      if (load) begin
        in_flight[grant_qid] <= 1'b1;
      end
    end
  end

  // Round-robin pointers and weighted round-robin state. A class starts with
  // its weight as credit and spends one per grant after the first. A class
  // handed the turn without a grant is fresh until its first grant.
  always_comb begin
    case (level1_class)
      HIGH: weight = high_weight;
      MEDIUM: weight = medium_weight;
      default: weight = low_weight;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int level = 0; level < 4; level++) begin
        pointer[level] <= '0;
      end
      weighted_class <= LOW;
      credit <= '0;
      credit_spent <= 1'b1;
      fresh <= 1'b0;
      lend_second <= 1'b0;
    end else if (turn_move) begin
      weighted_class <= level1_class;
      credit_spent <= 1'b0;
      fresh <= 1'b1;
    end else if (load && !level1_admin) begin
      pointer[level1_class] <= grant_qid;
      if (level1_class != URGENT && level1_lend) begin
        lend_second <= level1_class == next1;
      end else if (level1_class != URGENT) begin
        weighted_class <= level1_class;
        fresh <= 1'b0;
        if (level1_restart) begin
          credit <= weight;
          credit_spent <= weight == 8'd0;
        end else begin
          credit <= credit - 8'd1;
          credit_spent <= credit == 8'd1;
        end
      end
    end
  end

endmodule
