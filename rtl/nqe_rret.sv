// AXI read returns

module nqe_rret
  import nqe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     m_axi_rvalid,
  output logic                     m_axi_rready,
  input  logic [255:0]             m_axi_rdata,
  input  logic [4:0]               m_axi_rid,
  input  logic [1:0]               m_axi_rresp,
  input  logic                     m_axi_rlast,

  input  logic [READ_IDS*2-1:0]    id_kind,
  input  logic [READ_IDS*2-1:0]    id_base,
  input  logic [READ_IDS*48-1:0]   id_payload,

  output logic                     write_enable,
  output logic [6:0]               write_row,
  output logic [255:0]             write_data,

  output logic                     list_return_valid,
  output logic [RID_W-1:0]         list_return_id,
  output logic [255:0]             list_return_data,
  output logic [READ_IDS*2-1:0]    id_resp,

  output logic                     sret_valid,
  input  logic                     sret_ready,
  output logic [RID_W-1:0]         sret_id,
  output logic [1:0]               sret_resp,
  output logic [SQE_TAG_W-1:0]     sret_tag,

  output logic                     mxret_valid,
  input  logic                     mxret_ready,
  output logic [RID_W-1:0]         mxret_id,
  output logic [1:0]               mxret_resp,
  output logic [7:0]               mxret_tag
);

  localparam logic [1:0] KIND_SQE  = 2'd0;
  localparam logic [1:0] KIND_LIST = 2'd1;
  localparam logic [1:0] KIND_MSIX = 2'd2;

  // Staging always has room, so the port takes every beat outside reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
    end
  end

  // Port-side beat register
  logic             beat_valid;
  logic [RID_W-1:0] beat_id;
  logic [1:0]       beat_resp;
  logic             beat_last;
  logic [255:0]     beat_data;
  logic             beat_take;
  logic             beat_clk;

  assign beat_take = m_axi_rvalid && m_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_id   <= m_axi_rid;
    beat_resp <= m_axi_rresp;
    beat_last <= m_axi_rlast;
  end

  nqe_clkgate u_beat_gate (
    .clk       (clk),
    .enable    (beat_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= m_axi_rdata;
  end

  // Beat count and worst response per ID
  logic [READ_IDS*2-1:0] beat_count;
  logic [READ_IDS*2-1:0] resp_kept;
  logic [1:0]            count_now;
  logic [1:0]            base_now;
  logic [1:0]            kind_now;
  logic [1:0]            resp_before;
  logic [1:0]            resp_now;

  assign count_now   = beat_count[beat_id*2 +: 2];
  assign base_now    = id_base[beat_id*2 +: 2];
  assign kind_now    = id_kind[beat_id*2 +: 2];
  assign resp_before = resp_kept[beat_id*2 +: 2];
  assign resp_now    = ((count_now == 2'd0) || (beat_resp > resp_before)) ? beat_resp : resp_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      resp_kept  <= '0;
    end else if (beat_valid) begin
      for (int id = 0; id < READ_IDS; id++) begin
        if (beat_id == RID_W'(id)) begin
          beat_count[id*2 +: 2] <= beat_last ? 2'd0 : count_now + 2'd1;
          resp_kept[id*2 +: 2]  <= resp_now;
        end
      end
    end
  end

  // Merge the beat in the port register into its ID's response. A list
  // chunk is launched and its turn started at its last beat, when the kept
  // response still lacks that beat, and for a one-beat read still holds the
  // previous read on the ID.
  always_comb begin
    for (int id = 0; id < READ_IDS; id++) begin
      id_resp[id*2 +: 2] = (beat_valid && (beat_id == RID_W'(id))) ? resp_now : resp_kept[id*2 +: 2];
    end
  end

  // Write the beat at its row
  assign write_enable = beat_valid;
  assign write_row    = {beat_id, base_now + count_now};
  assign write_data   = beat_data;

  // Owners learn of a complete read at its last beat
  logic read_done;

  assign read_done         = beat_valid && beat_last;
  assign list_return_valid = read_done && (kind_now == KIND_LIST);
  assign list_return_id    = beat_id;
  assign list_return_data  = beat_data;

  // Returned SQE reads and table reads wait here for their consumers
  logic [READ_IDS-1:0] sqe_waiting;
  logic [READ_IDS-1:0] table_waiting;
  logic [RID_W-1:0]    sqe_pick;
  logic [RID_W-1:0]    table_pick;
  logic                sqe_load;
  logic                table_load;

  always_comb begin
    sqe_pick = '0;
    for (int id = READ_IDS - 1; id >= 0; id--) begin
      if (sqe_waiting[id]) begin
        sqe_pick = RID_W'(id);
      end
    end
  end

  always_comb begin
    table_pick = '0;
    for (int id = READ_IDS - 1; id >= 0; id--) begin
      if (table_waiting[id]) begin
        table_pick = RID_W'(id);
      end
    end
  end

  assign sqe_load   = (sqe_waiting != '0) && (!sret_valid || sret_ready);
  assign table_load = (table_waiting != '0) && (!mxret_valid || mxret_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sqe_waiting   <= '0;
      table_waiting <= '0;
    end else begin
      for (int id = 0; id < READ_IDS; id++) begin
        if (read_done && (beat_id == RID_W'(id)) && (kind_now == KIND_SQE)) begin
          sqe_waiting[id] <= 1'b1;
        end else if (sqe_load && (sqe_pick == RID_W'(id))) begin
          sqe_waiting[id] <= 1'b0;
        end
        if (read_done && (beat_id == RID_W'(id)) && (kind_now == KIND_MSIX)) begin
          table_waiting[id] <= 1'b1;
        end else if (table_load && (table_pick == RID_W'(id))) begin
          table_waiting[id] <= 1'b0;
        end
      end
    end
  end

  // Output registers toward the mover and the poster
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sret_valid <= 1'b0;
    end else if (sqe_load) begin
      sret_valid <= 1'b1;
    end else if (sret_ready) begin
      sret_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sqe_load) begin
      sret_id   <= sqe_pick;
      sret_resp <= resp_kept[sqe_pick*2 +: 2];
      sret_tag  <= id_payload[sqe_pick*48 +: 48];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mxret_valid <= 1'b0;
    end else if (table_load) begin
      mxret_valid <= 1'b1;
    end else if (mxret_ready) begin
      mxret_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_load) begin
      mxret_id   <= table_pick;
      mxret_resp <= resp_kept[table_pick*2 +: 2];
      mxret_tag  <= id_payload[table_pick*48 +: 8];
    end
  end

endmodule
