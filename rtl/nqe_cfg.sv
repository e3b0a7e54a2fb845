// Status split and configuration registers

module nqe_cfg
  import nqe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                st_valid,
  output logic                st_ready,
  input  logic [63:0]         st_data,

  output logic                cs_valid,
  input  logic                cs_ready,
  output logic [SLOT_W-1:0]   cs_slot,
  output logic [STATUS_W-1:0] cs_status,
  output logic [31:0]         cs_dw0,

  output logic                wr_valid,
  input  logic                wr_ready,
  output logic [SLOT_W-1:0]   wr_slot,
  output logic [31:0]         wr_length,

  output logic                enable,
  output logic [2:0]          burst,
  output logic [7:0]          low_weight,
  output logic [7:0]          medium_weight,
  output logic [7:0]          high_weight,
  output logic [63:4]         msix_base,
  output logic [4:0]          mdts,
  output logic [31:0]         lbads,

  output logic                sqc_valid,
  input  logic                sqc_ready,
  output logic                sqc_write,
  output logic [QID_W-1:0]    sqc_qid,
  output logic [127:0]        sqc_row,
  input  logic                sqc_done,
  input  logic [127:0]        sqc_rdata,

  output logic                cqc_valid,
  input  logic                cqc_ready,
  output logic                cqc_write,
  output logic [QID_W-1:0]    cqc_qid,
  output logic [127:0]        cqc_row,
  input  logic                cqc_done,
  input  logic [127:0]        cqc_rdata,

  output logic                slr_valid,
  input  logic                slr_ready,
  output logic [7:0]          slr_row,
  input  logic                slr_rsp_valid,
  input  logic [255:0]        slr_rsp_data,

  output logic                unmask_valid,
  input  logic                unmask_ready,
  output logic [7:0]          unmask_vector,
  input  logic [255:0]        msix_pending,

  output logic                cq_delete_valid,
  output logic [QID_W-1:0]    cq_delete_qid,

  output logic                rpl_valid,
  input  logic                rpl_ready,
  output logic [191:0]        rpl_data,

  output logic                ev_valid,
  input  logic                ev_ready,
  output logic [EV_W-1:0]     ev_data
);

  // Register addresses
  localparam logic [15:0] ADDR_CTRL         = 16'h0000;
  localparam logic [15:0] ADDR_ARB          = 16'h0004;
  localparam logic [15:0] ADDR_MSIX_BASE_LO = 16'h0008;
  localparam logic [15:0] ADDR_MSIX_BASE_HI = 16'h000C;
  localparam logic [15:0] ADDR_MDTS         = 16'h0010;
  localparam logic [15:0] ADDR_CTX_CMD      = 16'h0050;
  localparam logic [15:0] ADDR_MSIX_UNMASK  = 16'h0060;

  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Input register and split by word type

  logic        in_valid;
  logic [63:0] in_data;
  logic [3:0]  in_type;
  logic        in_completion;
  logic        in_config;
  logic        in_walk;
  logic        in_bad;
  logic        in_dispatch;
  logic        in_load;

  logic [1:0]  cs_count;
  logic [1:0]  wr_count;
  logic        cfg_valid;

  assign in_type       = in_data[63:60];
  assign in_completion = (in_type == ST_COMPLETION);
  assign in_config     = (in_type == ST_CFG_WRITE) || (in_type == ST_CFG_READ);
  assign in_walk       = (in_type == ST_WALK_REQUEST);
  assign in_bad        = !in_completion && !in_config && !in_walk;

  // Each type waits only for its own queue
  always_comb begin
    in_dispatch = 1'b0;
    if (in_valid) begin
      if (in_completion) begin
        in_dispatch = (cs_count != 2'd2);
      end else if (in_config) begin
        in_dispatch = !cfg_valid;
      end else if (in_walk) begin
        in_dispatch = (wr_count != 2'd2);
      end else begin
        in_dispatch = !ev_valid;
      end
    end
  end

  // The input register holds a bad word until its event has left
  assign st_ready = rst_n && running && !ev_valid && (!in_valid || (in_dispatch && !in_bad));
  assign in_load  = st_valid && st_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (in_load) begin
      in_valid <= 1'b1;
    end else if (in_dispatch) begin
      in_valid <= 1'b0;
    end
  end

  logic in_clk;

  nqe_clkgate u_in_gate (
    .clk       (clk),
    .enable    (in_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= st_data;
  end

  // Bad status word event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else if (in_dispatch && in_bad) begin
      ev_valid <= 1'b1;
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end
  end

  assign ev_data = {EV_BAD_STATUS, in_data};

  // Completion queue

  typedef struct packed {
    logic [SLOT_W-1:0]   slot;
    logic [STATUS_W-1:0] status;
    logic [31:0]         dw0;
  } completion_t;

  completion_t cs_first;
  completion_t cs_second;
  completion_t cs_incoming;
  logic        cs_push;
  logic        cs_pop;
  logic        cs_insert_first;
  logic        cs_load_first;
  logic        cs_load_second;
  logic        cs_first_clk;
  logic        cs_second_clk;

  assign cs_incoming.slot   = in_data[59:53];
  assign cs_incoming.status = in_data[52:38];
  assign cs_incoming.dw0    = in_data[31:0];

  assign cs_push         = in_dispatch && in_completion;
  assign cs_pop          = cs_valid && cs_ready;
  assign cs_insert_first = cs_pop ? (cs_count == 2'd1) : (cs_count == 2'd0);
  assign cs_load_first   = (cs_push && cs_insert_first) || (cs_pop && cs_count == 2'd2);
  assign cs_load_second  = cs_push && !cs_insert_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_count <= '0;
    end else begin
      cs_count <= cs_count + {1'b0, cs_push} - {1'b0, cs_pop};
    end
  end

  nqe_clkgate u_cs_first_gate (
    .clk       (clk),
    .enable    (cs_load_first || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (cs_first_clk)
  );

  nqe_clkgate u_cs_second_gate (
    .clk       (clk),
    .enable    (cs_load_second || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (cs_second_clk)
  );

  always_ff @(posedge cs_first_clk) begin
    if (cs_pop && cs_count == 2'd2) begin
      cs_first <= cs_second;
    end else begin
      cs_first <= cs_incoming;
    end
  end

  always_ff @(posedge cs_second_clk) begin
    cs_second <= cs_incoming;
  end

  assign cs_valid  = (cs_count != 2'd0);
  assign cs_slot   = cs_first.slot;
  assign cs_status = cs_first.status;
  assign cs_dw0    = cs_first.dw0;

  // Walk request queue

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [31:0]       length;
  } walk_t;

  walk_t      wr_first;
  walk_t      wr_second;
  logic       wr_first_dead;
  logic       wr_second_dead;
  logic       wr_kill;
  logic       wr_kill_first;
  logic       wr_kill_second;
  walk_t      wr_incoming;
  logic       wr_push;
  logic       wr_pop;
  logic       wr_insert_first;
  logic       wr_load_first;
  logic       wr_load_second;
  logic       wr_first_clk;
  logic       wr_second_clk;

  assign wr_incoming.slot   = in_data[59:53];
  assign wr_incoming.length = in_data[31:0];

  assign wr_push         = in_dispatch && in_walk;
  assign wr_pop          = (wr_count != 2'd0) && (wr_first_dead || wr_ready);
  assign wr_insert_first = wr_pop ? (wr_count == 2'd1) : (wr_count == 2'd0);
  assign wr_load_first   = (wr_push && wr_insert_first) || (wr_pop && wr_count == 2'd2);
  assign wr_load_second  = wr_push && !wr_insert_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= '0;
    end else begin
      wr_count <= wr_count + {1'b0, wr_push} - {1'b0, wr_pop};
    end
  end

  nqe_clkgate u_wr_first_gate (
    .clk       (clk),
    .enable    (wr_load_first || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (wr_first_clk)
  );

  nqe_clkgate u_wr_second_gate (
    .clk       (clk),
    .enable    (wr_load_second || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (wr_second_clk)
  );

  always_ff @(posedge wr_first_clk) begin
    if (wr_pop && wr_count == 2'd2) begin
      wr_first <= wr_second;
    end else begin
      wr_first <= wr_incoming;
    end
  end

  always_ff @(posedge wr_second_clk) begin
    wr_second <= wr_incoming;
  end

  // Kill the queued walk requests of a completion's slot, because they belong
  // to the command that it ends. Walk control drops only the request in its
  // own input register, and one left here would start the walk of the slot's
  // next command. Dead words leave at one per cycle without a handshake.
  assign wr_kill        = cs_push;
  assign wr_kill_first  = wr_kill && (wr_first.slot == cs_incoming.slot);
  assign wr_kill_second = wr_kill && (wr_second.slot == cs_incoming.slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_first_dead  <= 1'b0;
      wr_second_dead <= 1'b0;
    end else begin
      if (wr_pop && wr_count == 2'd2) begin
        wr_first_dead <= wr_second_dead || wr_kill_second;
      end else if (wr_load_first) begin
        wr_first_dead <= 1'b0;
      end else if (wr_kill_first) begin
        wr_first_dead <= 1'b1;
      end
      if (wr_load_second) begin
        wr_second_dead <= 1'b0;
      end else if (wr_kill_second) begin
        wr_second_dead <= 1'b1;
      end
    end
  end

  assign wr_valid  = (wr_count != 2'd0) && !wr_first_dead;
  assign wr_slot   = wr_first.slot;
  assign wr_length = wr_first.length;

  // Configuration queue

  typedef struct packed {
    logic        write;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  access_t access;
  logic    cfg_push;
  logic    cfg_pop;

  assign cfg_push = in_dispatch && in_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_push) begin
      cfg_valid <= 1'b1;
    end else if (cfg_pop) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_push) begin
      access.write   <= (in_type == ST_CFG_WRITE);
      access.tag     <= in_data[59:52];
      access.address <= in_data[47:32];
      access.data    <= in_data[31:0];
    end
  end

  // Address decode of the queue head

  logic       is_ctrl;
  logic       is_arb;
  logic       is_base_low;
  logic       is_base_high;
  logic       is_mdts;
  logic       is_lbaf;
  logic       is_ctx_data;
  logic       is_ctx_cmd;
  logic       is_unmask;
  logic       is_pba;
  logic       is_slot;
  logic       is_register;
  logic       is_known;
  logic [1:0] ctx_dword;
  logic [2:0] lbaf_index;
  logic [2:0] pba_index;

  assign is_ctrl      = (access.address == ADDR_CTRL);
  assign is_arb       = (access.address == ADDR_ARB);
  assign is_base_low  = (access.address == ADDR_MSIX_BASE_LO);
  assign is_base_high = (access.address == ADDR_MSIX_BASE_HI);
  assign is_mdts      = (access.address == ADDR_MDTS);
  assign is_lbaf      = (access.address[15:5] == 11'h001) && (access.address[1:0] == 2'd0);
  assign is_ctx_data  = (access.address[15:4] == 12'h004) && (access.address[1:0] == 2'd0);
  assign is_ctx_cmd   = (access.address == ADDR_CTX_CMD);
  assign is_unmask    = (access.address == ADDR_MSIX_UNMASK);
  assign is_pba       = (access.address[15:5] == 11'h004) && (access.address[1:0] == 2'd0);
  assign is_slot      = (access.address[15:13] == 3'b100) && (access.address[3:0] == 4'd0);
  assign ctx_dword    = access.address[3:2];
  assign lbaf_index   = access.address[4:2];
  assign pba_index    = access.address[4:2];

  // Registers that are read and written directly
  assign is_register = is_ctrl || is_arb || is_base_low || is_base_high || is_mdts || is_lbaf || is_ctx_data;

  // A write-only register read or a read-only register written counts as unknown
  always_comb begin
    if (access.write) begin
      is_known = is_register || is_ctx_cmd || is_unmask;
    end else begin
      is_known = is_register || is_pba || is_slot;
    end
  end

  // Access sequencer

  typedef enum logic [2:0] {
    IDLE,
    CTX_ISSUE,
    CTX_WAIT,
    UNMASK_ISSUE,
    SLOT_ISSUE,
    SLOT_WAIT
  } state_t;

  state_t state;
  logic   start;
  logic   simple;
  logic   queue_cq;
  logic   queue_write;
  logic   slot_upper;
  logic   ctx_done;
  logic   reply_load;
  logic   reply_result;
  logic   [127:0] reply_value;
  logic   [31:0]  register_value;

  // One access at a time, only while the reply register is free
  assign start  = (state == IDLE) && cfg_valid && !rpl_valid;
  assign simple = !is_known || is_register || is_pba;

  assign cfg_pop  = start;
  assign ctx_done = (queue_cq ? cqc_done : sqc_done) && (state == CTX_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && is_known) begin
            if (is_ctx_cmd) begin
              state <= CTX_ISSUE;
            end else if (is_unmask) begin
              state <= UNMASK_ISSUE;
            end else if (is_slot) begin
              state <= SLOT_ISSUE;
            end
          end
        end
        CTX_ISSUE: begin
          if ((sqc_valid && sqc_ready) || (cqc_valid && cqc_ready)) begin
            state <= CTX_WAIT;
          end
        end
        CTX_WAIT: begin
          if (ctx_done) begin
            state <= IDLE;
          end
        end
        UNMASK_ISSUE: begin
          if (unmask_ready) begin
            state <= IDLE;
          end
        end
        SLOT_ISSUE: begin
          if (slr_ready) begin
            state <= SLOT_WAIT;
          end
        end
        SLOT_WAIT: begin
          if (slr_rsp_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command fields held while the access runs
  always_ff @(posedge clk) begin
    if (start) begin
      queue_cq    <= access.data[8];
      queue_write <= access.data[9];
      slot_upper  <= access.address[4];
    end
  end

  // Context request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sqc_valid <= 1'b0;
      cqc_valid <= 1'b0;
    end else begin
      if (start && is_known && is_ctx_cmd) begin
        sqc_valid <= !access.data[8];
        cqc_valid <= access.data[8];
      end else begin
        if (sqc_ready) begin
          sqc_valid <= 1'b0;
        end
        if (cqc_ready) begin
          cqc_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && is_ctx_cmd) begin
      sqc_write <= access.data[9];
      sqc_qid   <= access.data[7:0];
      cqc_write <= access.data[9];
      cqc_qid   <= access.data[7:0];
    end
  end

  // Unmask request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmask_valid <= 1'b0;
    end else if (start && is_known && is_unmask) begin
      unmask_valid <= 1'b1;
    end else if (unmask_ready) begin
      unmask_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && is_unmask) begin
      unmask_vector <= access.data[7:0];
    end
  end

  // Slot read request: row {slot, half}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slr_valid <= 1'b0;
    end else if (start && is_known && is_slot) begin
      slr_valid <= 1'b1;
    end else if (slr_ready) begin
      slr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && is_slot) begin
      slr_row <= access.address[12:5];
    end
  end

  // CQ deleted by a write with its valid bit clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_delete_valid <= 1'b0;
    end else begin
      cq_delete_valid <= ctx_done && queue_cq && queue_write && !cqc_row[90];
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_done) begin
      cq_delete_qid <= cqc_qid;
    end
  end

  // Registers

  logic [127:0] ctx_data;
  logic         register_write;
  logic [3:0]   ctx_data_load;
  logic [3:0]   ctx_data_clk;

  assign register_write = start && access.write && is_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      burst         <= '0;
      low_weight    <= '0;
      medium_weight <= '0;
      high_weight   <= '0;
      msix_base     <= '0;
      mdts          <= '0;
      lbads         <= {8{4'd9}};
    end else if (register_write) begin
      if (is_ctrl) begin
        enable <= access.data[0];
      end
      if (is_arb) begin
        burst         <= access.data[2:0];
        low_weight    <= access.data[15:8];
        medium_weight <= access.data[23:16];
        high_weight   <= access.data[31:24];
      end
      if (is_base_low) begin
        msix_base[31:4] <= access.data[31:4];
      end
      if (is_base_high) begin
        msix_base[63:32] <= access.data;
      end
      if (is_mdts) begin
        mdts <= access.data[4:0];
      end
      for (int format = 0; format < 8; format++) begin
        if (is_lbaf && lbaf_index == 3'(format)) begin
          lbads[4*format +: 4] <= access.data[3:0];
        end
      end
    end
  end

  // Context data: written by dword, or whole from a context read
  for (genvar dword = 0; dword < 4; dword++) begin : gen_ctx_data
    assign ctx_data_load[dword] = (register_write && is_ctx_data && ctx_dword == dword) || (ctx_done && !queue_write);

    nqe_clkgate u_ctx_data_gate (
      .clk       (clk),
      .enable    (ctx_data_load[dword] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (ctx_data_clk[dword])
    );

    logic [31:0] word;

    always_ff @(posedge ctx_data_clk[dword]) begin
      if (!rst_n) begin
        word <= '0;
      end else if (state == CTX_WAIT) begin
        word <= queue_cq ? cqc_rdata[32*dword +: 32] : sqc_rdata[32*dword +: 32];
      end else begin
        word <= access.data;
      end
    end

    assign ctx_data[32*dword +: 32] = word;
  end

  assign sqc_row = ctx_data;
  assign cqc_row = ctx_data;

  // Replies in request order

  logic [7:0]   reply_tag;
  logic         reply_unknown;
  logic [127:0] reply_data;
  logic         reply_clk;

  always_comb begin
    register_value = '0;
    if (is_ctrl) begin
      register_value = {31'd0, enable};
    end else if (is_arb) begin
      register_value = {high_weight, medium_weight, low_weight, 5'd0, burst};
    end else if (is_base_low) begin
      register_value = {msix_base[31:4], 4'd0};
    end else if (is_base_high) begin
      register_value = msix_base[63:32];
    end else if (is_mdts) begin
      register_value = {27'd0, mdts};
    end else if (is_lbaf) begin
      register_value = {28'd0, lbads[4*lbaf_index +: 4]};
    end else if (is_ctx_data) begin
      register_value = ctx_data[32*ctx_dword +: 32];
    end else if (is_pba) begin
      register_value = msix_pending[32*pba_index +: 32];
    end
  end

  // Write replies and unknown addresses carry zero data
  always_comb begin
    reply_load   = 1'b0;
    reply_result = 1'b0;
    reply_value  = '0;
    if (start && simple) begin
      reply_load   = 1'b1;
      reply_result = !is_known;
      if (is_known && !access.write) begin
        reply_value = {96'd0, register_value};
      end
    end else if (ctx_done) begin
      reply_load = 1'b1;
      if (!queue_write) begin
        reply_value = queue_cq ? cqc_rdata : sqc_rdata;
      end
    end else if (state == UNMASK_ISSUE && unmask_ready) begin
      reply_load = 1'b1;
    end else if (state == SLOT_WAIT && slr_rsp_valid) begin
      reply_load  = 1'b1;
      reply_value = slot_upper ? slr_rsp_data[255:128] : slr_rsp_data[127:0];
    end
  end

  // Reply tag is taken when the access starts
  always_ff @(posedge clk) begin
    if (start) begin
      reply_tag <= access.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_valid <= 1'b0;
    end else if (reply_load) begin
      rpl_valid <= 1'b1;
    end else if (rpl_ready) begin
      rpl_valid <= 1'b0;
    end
  end

  nqe_clkgate u_reply_gate (
    .clk       (clk),
    .enable    (reply_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_unknown <= reply_result;
    reply_data    <= reply_value;
  end

  assign rpl_data = {CH_REPLY, reply_tag, 3'd0, reply_unknown, 48'd0, reply_data};

endmodule
