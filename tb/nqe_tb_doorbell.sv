// Doorbell source in the PCIe controller clock domain

module nqe_tb_doorbell
  import nqe_tb_pkg::*;
  import nqe_tb_scoreboard_pkg::*;
(
  input  logic        db_clk,
  input  logic        db_rst_n,
  input  logic        rst_n,
  output logic        db_valid,
  input  logic        db_ready,
  output logic [63:0] db_data
);

  nqe_doorbell offered;
  bit          stalled;
  bit [63:0]   held;
  int          since_core_reset;
  int          since_db_reset;
  bit          core_was_up;

  always @(posedge db_clk) begin
    if (!db_rst_n) begin
      db_valid <= 1'b0;
      offered = null;
      stalled = 1'b0;
      since_db_reset++;
      if (since_db_reset > 2 && db_ready !== 1'b0) begin
        report_error("db_ready high during the doorbell reset");
      end
    end else begin
      since_db_reset = 0;

      // A word offered when the core reset begins is either lost or refused as invalid afterwards
      if (!rst_n && core_was_up && offered != null) begin
        offered.optional = 1'b1;
        offered.invalid = 1'b0;
        offered.sqid = -1;
        offered.cqid = -1;
      end
      core_was_up = rst_n;

      // Check that db_ready falls within three cycles of a core reset and stays low until it ends
      if (!rst_n) begin
        since_core_reset++;
        if (since_core_reset > 3 && db_ready !== 1'b0) begin
          report_error($sformatf("db_ready high %0d db_clk cycles into the core reset", since_core_reset));
        end
      end else begin
        since_core_reset = 0;
      end

      if (stalled && (!db_valid || db_data != held)) begin
        report_error("doorbell word dropped or changed before db_ready");
      end
      if (db_valid && db_ready) begin
        if (rst_n) begin
          scoreboard.on_doorbell_accepted(offered);
        end
        offered = null;
      end
      if (offered == null) begin
        if (scoreboard.doorbells.size() > 0 && !chance(scoreboard.doorbell_gap_percent)) begin
          offered = scoreboard.doorbells.pop_front();
          db_valid <= 1'b1;
          db_data  <= offered.word;
        end else begin
          db_valid <= 1'b0;
        end
      end
      stalled = db_valid && !db_ready;
      if (stalled && rst_n) begin
        scoreboard.doorbells_refused++;
      end
      held = db_data;
    end
  end

endmodule
