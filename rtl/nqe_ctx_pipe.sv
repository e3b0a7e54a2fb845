// Context read-modify-write pipeline

module nqe_ctx_pipe
  import nqe_pkg::*;
#(
  parameter logic [31:0] DOORBELL_OFFSET = 32'h0000_1000
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             db_valid,
  output logic             db_ready,
  input  logic [QID_W-1:0] db_qid,
  input  logic [31:0]      db_value,

  input  logic             op_valid,
  output logic             op_ready,
  input  logic [QID_W-1:0] op_qid,
  input  logic [1:0]       op_arg,

  input  logic             cfg_valid,
  output logic             cfg_ready,
  input  logic             cfg_write,
  input  logic [QID_W-1:0] cfg_qid,
  input  logic [127:0]     cfg_row,

  output logic             ram_ce,
  output logic             ram_we,
  output logic [QID_W-1:0] ram_addr,
  output logic [127:0]     ram_wdata,
  input  logic [127:0]     ram_rdata,

  output logic             p2_valid,
  output logic [QID_W-1:0] p2_qid,
  output logic             p2_op,
  output logic             p2_write,
  output logic             p2_has_db,
  output logic [31:0]      p2_db_value,
  output logic [1:0]       p2_arg,
  output logic [127:0]     p2_row,
  output logic [127:0]     p2_cfg_row,
  input  logic             p2_db_ok,
  input  logic [127:0]     p2_result,

  output logic             p3_valid,
  output logic [QID_W-1:0] p3_qid,
  output logic             p3_op,
  output logic             p3_cfg,
  output logic             p3_db_applied,
  output logic [127:0]     p3_row,

  output logic             ev_valid,
  input  logic             ev_ready,
  output logic [EV_W-1:0]  ev_data
);

  localparam int PENDING = 8;
  localparam int EV_DEPTH = 3;

  // Row sources at P2
  localparam logic [1:0] FROM_RAM = 2'd0;
  localparam logic [1:0] FROM_P3 = 2'd1;
  localparam logic [1:0] FROM_HISTORY1 = 2'd2;
  localparam logic [1:0] FROM_HISTORY2 = 2'd3;

  // Pending doorbell table, one entry per doorbell word. pending_older[a][b]
  // is set when entry a is older than entry b, and pending_ahead[a][b] when
  // entry a is also a word of entry b's queue.
  logic [PENDING-1:0]             pending_valid;
  logic [PENDING-1:0][QID_W-1:0]  pending_qid;
  logic [PENDING-1:0][31:0]       pending_value;
  logic [PENDING-1:0][PENDING-1:0] pending_older;
  logic [PENDING-1:0][PENDING-1:0] pending_ahead;
  logic [PENDING-1:0]             pending_first;
  logic [PENDING-1:0]             oldest;
  logic [PENDING-1:0]             op_match;
  logic [PENDING-1:0]             cfg_match;
  logic [PENDING-1:0]             in_match;
  logic [PENDING-1:0]             op_first;
  logic [PENDING-1:0]             cfg_first;
  logic [PENDING-1:0]             remove;
  logic [PENDING-1:0]             allocate;
  logic                           push;
  logic [QID_W-1:0]               oldest_qid;
  logic [31:0]                    oldest_value;
  logic [31:0]                    op_take_value;
  logic [31:0]                    cfg_take_value;
  logic                           op_take;
  logic                           cfg_take;

  // Stage registers
  logic             p1_valid;
  logic [QID_W-1:0] p1_qid;
  logic             p1_op;
  logic             p1_cfg;
  logic             p1_write;
  logic             p1_has_db;
  logic [31:0]      p1_db_value;
  logic [1:0]       p1_arg;
  logic [1:0]       p1_source;
  logic [1:0]       p2_source;
  logic             p2_cfg;
  logic [127:0]     ram_q;
  logic [127:0]     cfg_row_q;
  logic [127:0]     history1_q;
  logic [127:0]     history2_q;
  logic             history1_loaded;

  // Issue
  logic             db_pending;
  logic [1:0]       cfg_source;
  logic [1:0]       op_source;
  logic [1:0]       db_source;
  logic             cfg_in_flight;
  logic             op_in_flight;
  logic             db_in_flight;
  logic             credit;
  logic             can_cfg;
  logic             can_op;
  logic             can_db;
  logic             issue_cfg;
  logic             issue_op;
  logic             issue_db;
  logic             issue;
  logic [QID_W-1:0] issue_qid;
  logic [1:0]       issue_source;
  logic             issue_has_db;
  logic [31:0]      issue_db_value;

  // Events
  logic [EV_DEPTH-1:0][QID_W-1:0] ev_qid_q;
  logic [EV_DEPTH-1:0][31:0]      ev_value_q;
  logic [1:0]                     ev_count;
  logic [1:0]                     ev_slot;
  logic                           ev_push;
  logic                           ev_pop;

  // Find the newest request on a row in flight
  function automatic logic [1:0] row_source(
    input logic [QID_W-1:0] qid,
    input logic             valid1,
    input logic [QID_W-1:0] qid1,
    input logic             valid2,
    input logic [QID_W-1:0] qid2,
    input logic             valid3,
    input logic [QID_W-1:0] qid3
  );
    if (valid1 && qid1 == qid) begin
      row_source = FROM_P3;
    end else if (valid2 && qid2 == qid) begin
      row_source = FROM_HISTORY1;
    end else if (valid3 && qid3 == qid) begin
      row_source = FROM_HISTORY2;
    end else begin
      row_source = FROM_RAM;
    end
  endfunction

  // Match pending doorbells
  always_comb begin
    for (int entry = 0; entry < PENDING; entry++) begin
      op_match[entry] = pending_valid[entry] && pending_qid[entry] == op_qid;
      cfg_match[entry] = pending_valid[entry] && pending_qid[entry] == cfg_qid;
      in_match[entry] = pending_valid[entry] && pending_qid[entry] == db_qid;
    end
  end

  // Mark the oldest waiting word of each queue, from registers only, so that
  // the selection below adds one gate to the match
  always_comb begin
    for (int entry = 0; entry < PENDING; entry++) begin
      pending_first[entry] = pending_valid[entry];
      for (int other = 0; other < PENDING; other++) begin
        if (other != entry && pending_valid[other] && pending_ahead[other][entry]) begin
          pending_first[entry] = 1'b0;
        end
      end
    end
  end

  // A fetch or configuration read takes only the oldest word of its queue
  assign op_first = op_match & pending_first;
  assign cfg_first = cfg_match & pending_first;

  // Find the oldest pending doorbell
  always_comb begin
    for (int entry = 0; entry < PENDING; entry++) begin
      oldest[entry] = pending_valid[entry];
      for (int other = 0; other < PENDING; other++) begin
        if (other != entry && pending_valid[other] && !pending_older[entry][other]) begin
          oldest[entry] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_qid = '0;
    oldest_value = '0;
    op_take_value = '0;
    cfg_take_value = '0;
    for (int entry = 0; entry < PENDING; entry++) begin
      oldest_qid = oldest_qid | (pending_qid[entry] & {QID_W{oldest[entry]}});
      oldest_value = oldest_value | (pending_value[entry] & {32{oldest[entry]}});
      op_take_value = op_take_value | (pending_value[entry] & {32{op_first[entry]}});
      cfg_take_value = cfg_take_value | (pending_value[entry] & {32{cfg_first[entry]}});
    end
  end

  assign db_pending = |pending_valid;
  assign op_take = |op_match;
  assign cfg_take = !cfg_write && |cfg_match;

  // Check rows in flight
  assign cfg_source = row_source(cfg_qid, p1_valid, p1_qid, p2_valid, p2_qid, p3_valid, p3_qid);
  assign op_source = row_source(op_qid, p1_valid, p1_qid, p2_valid, p2_qid, p3_valid, p3_qid);
  assign db_source = row_source(oldest_qid, p1_valid, p1_qid, p2_valid, p2_qid, p3_valid, p3_qid);
  assign cfg_in_flight = cfg_source != FROM_RAM;
  assign op_in_flight = op_source != FROM_RAM;
  assign db_in_flight = db_source != FROM_RAM;

  // Clear every row after reset, so that all queues start invalid
  logic             init_active;
  logic [QID_W-1:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (&init_row) begin
        init_active <= 1'b0;
      end
    end
  end

  // Reserve room for the event that any applied doorbell may raise
  assign credit = {1'b0, ev_count} + {1'b0, 1'b0, p1_has_db} + {1'b0, 1'b0, p2_has_db} < 3'(EV_DEPTH);

  // Issue one request, configuration first. A read needs the port free of the P3 write.
  assign can_cfg = !init_active && cfg_valid && !(p1_valid && p1_cfg) && (cfg_in_flight || !p3_valid) && (!cfg_take || credit);
  assign can_op = !init_active && op_valid && (op_in_flight || !p3_valid) && (!op_take || credit);
  assign can_db = !init_active && db_pending && (db_in_flight || !p3_valid) && credit;

  assign issue_cfg = can_cfg;
  assign issue_op = can_op && !can_cfg;
  assign issue_db = can_db && !can_cfg && !can_op;
  assign issue = issue_cfg || issue_op || issue_db;

  assign cfg_ready = issue_cfg;
  assign op_ready = issue_op;

  always_comb begin
    if (issue_cfg) begin
      issue_qid = cfg_qid;
      issue_source = cfg_source;
      issue_has_db = cfg_take;
      issue_db_value = cfg_take_value;
    end else if (issue_op) begin
      issue_qid = op_qid;
      issue_source = op_source;
      issue_has_db = op_take;
      issue_db_value = op_take_value;
    end else begin
      issue_qid = oldest_qid;
      issue_source = db_source;
      issue_has_db = 1'b1;
      issue_db_value = oldest_value;
    end
  end

  // Drive the port: the reset sweep, the P3 write, else the issue read
  assign ram_ce = init_active || p3_valid || (issue && issue_source == FROM_RAM);
  assign ram_we = init_active || p3_valid;

  always_comb begin
    if (init_active) begin
      ram_addr = init_row;
    end else if (p3_valid) begin
      ram_addr = p3_qid;
    end else begin
      ram_addr = issue_qid;
    end
  end

  assign ram_wdata = init_active ? '0 : p3_row;

  // Take the doorbell of the issued request out of the table
  always_comb begin
    remove = '0;
    if (issue_cfg && cfg_take) begin
      remove = cfg_first;
    end else if (issue_op) begin
      remove = op_first;
    end else if (issue_db) begin
      remove = oldest;
    end
  end

  // Every doorbell word takes a free entry of its own as the youngest entry,
  // and is never merged with a waiting word, so that each word is judged
  // against its row. A full table holds the doorbell input. An entry that
  // leaves the table is free from the next cycle, which keeps the issue
  // decision off db_ready and off the entries' clock-gate enables.
  assign db_ready = !(&pending_valid);
  assign push = db_valid && db_ready;

  always_comb begin
    allocate = '0;
    for (int entry = PENDING - 1; entry >= 0; entry--) begin
      if (!pending_valid[entry]) begin
        allocate = '0;
        allocate[entry] = push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_older <= '0;
      pending_ahead <= '0;
    end else begin
      pending_valid <= (pending_valid & ~remove) | allocate;
      for (int entry = 0; entry < PENDING; entry++) begin
        if (allocate[entry]) begin
          for (int other = 0; other < PENDING; other++) begin
            pending_older[entry][other] <= 1'b0;
            pending_ahead[entry][other] <= 1'b0;
            if (other != entry) begin
              pending_older[other][entry] <= 1'b1;
              pending_ahead[other][entry] <= in_match[other];
            end
          end
        end
      end
    end
  end

  for (genvar entry = 0; entry < PENDING; entry++) begin : g_pending
    logic             entry_clk;
    logic [QID_W-1:0] qid_q;
    logic [31:0]      value_q;

    nqe_clkgate u_gate (
      .clk       (clk),
      .enable    (allocate[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      qid_q <= db_qid;
      value_q <= db_value;
    end

    assign pending_qid[entry] = qid_q;
    assign pending_value[entry] = value_q;
  end

  // P1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_has_db <= 1'b0;
      p1_cfg <= 1'b0;
    end else begin
      p1_valid <= issue;
      p1_has_db <= issue && issue_has_db;
      p1_cfg <= issue_cfg;
    end
  end

  always_ff @(posedge clk) begin
    p1_qid <= issue_qid;
    p1_op <= issue_op;
    p1_write <= issue_cfg && cfg_write;
    p1_db_value <= issue_db_value;
    p1_arg <= op_arg;
    p1_source <= issue_source;
  end

  // Hold the configuration row until its P2
  logic cfg_row_clk;

  nqe_clkgate u_cfg_row_gate (
    .clk       (clk),
    .enable    (issue_cfg && cfg_write),
    .scan_en   (scan_en),
    .gated_clk (cfg_row_clk)
  );

  always_ff @(posedge cfg_row_clk) begin
    cfg_row_q <= cfg_row;
  end

  // P2: register the read data
  logic ram_clk;

  nqe_clkgate u_ram_gate (
    .clk       (clk),
    .enable    (p1_valid && p1_source == FROM_RAM),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  always_ff @(posedge ram_clk) begin
    ram_q <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_has_db <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_has_db <= p1_has_db;
    end
  end

  always_ff @(posedge clk) begin
    p2_qid <= p1_qid;
    p2_cfg <= p1_cfg;
    p2_op <= p1_op;
    p2_write <= p1_write;
    p2_db_value <= p1_db_value;
    p2_arg <= p1_arg;
    p2_source <= p1_source;
  end

  // Take the row from the SRAM or from the newest earlier result
  always_comb begin
    case (p2_source)
      FROM_P3: p2_row = p3_row;
      FROM_HISTORY1: p2_row = history1_q;
      FROM_HISTORY2: p2_row = history2_q;
      default: p2_row = ram_q;
    endcase
  end

  assign p2_cfg_row = cfg_row_q;

  // P3: register the result
  logic result_clk;

  nqe_clkgate u_result_gate (
    .clk       (clk),
    .enable    (p2_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    p3_row <= p2_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_db_applied <= 1'b0;
      p3_op <= 1'b0;
      p3_cfg <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_db_applied <= p2_valid && p2_has_db && p2_db_ok;
      p3_op <= p2_valid && p2_op;
      p3_cfg <= p2_valid && p2_cfg;
    end
  end

  always_ff @(posedge clk) begin
    p3_qid <= p2_qid;
  end

  // Keep the last two written rows for forwarding
  logic history1_clk;
  logic history2_clk;

  nqe_clkgate u_history1_gate (
    .clk       (clk),
    .enable    (p3_valid),
    .scan_en   (scan_en),
    .gated_clk (history1_clk)
  );

  nqe_clkgate u_history2_gate (
    .clk       (clk),
    .enable    (history1_loaded),
    .scan_en   (scan_en),
    .gated_clk (history2_clk)
  );

  always_ff @(posedge history1_clk) begin
    history1_q <= p3_row;
  end

  always_ff @(posedge history2_clk) begin
    history2_q <= history1_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history1_loaded <= 1'b0;
    end else begin
      history1_loaded <= p3_valid;
    end
  end

  // Queue invalid doorbells as events, head in entry 0
  assign ev_push = p2_valid && p2_has_db && !p2_db_ok;
  assign ev_valid = ev_count != 2'd0;
  assign ev_pop = ev_valid && ev_ready;
  assign ev_slot = ev_pop ? ev_count - 2'd1 : ev_count;
  assign ev_data = {EV_BAD_DOORBELL, DOORBELL_OFFSET | {21'd0, ev_qid_q[0], 3'd0}, ev_value_q[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_count <= '0;
    end else begin
      ev_count <= ev_count + {1'b0, ev_push} - {1'b0, ev_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_qid_q <= '0;
      ev_value_q <= '0;
    end else begin
      for (int slot = 0; slot < EV_DEPTH; slot++) begin
        if (ev_push && ev_slot == 2'(slot)) begin
          ev_qid_q[slot] <= p2_qid;
          ev_value_q[slot] <= p2_db_value;
        end else if (ev_pop && slot < EV_DEPTH - 1) begin
          ev_qid_q[slot] <= ev_qid_q[slot + 1];
          ev_value_q[slot] <= ev_value_q[slot + 1];
        end
      end
    end
  end

endmodule
