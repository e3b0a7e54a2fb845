// Doorbell clock-crossing FIFO

module nqe_db_rx
  import nqe_pkg::*;
(
  input  logic            db_clk,
  input  logic            db_rst_n,
  input  logic            db_valid,
  output logic            db_ready,
  input  logic [63:0]     db_data,

  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  output logic            out_valid,
  input  logic            out_ready,
  output logic [63:0]     out_data,
  output logic            lost_valid,
  input  logic            lost_ready,
  output logic [EV_W-1:0] lost_event
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = gray[3] ^ gray[2];
    gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // Doorbell side
  logic       core_reset_at_db_n;
  logic       db_hold;
  logic       db_hold_seen;
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       store;
  logic       push;

  // Core side
  logic       db_reset_at_core_n;
  logic       core_hold;
  logic       hold_seen;
  logic       hold_seen_q;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_sync;
  logic       not_empty;
  logic       pop;
  logic       lost_start;
  logic [3:0] lost_words;
  logic [4:0] lost_total;

  // Word storage
  logic [63:0] words [DEPTH];

  // See the core reset
  nqe_rst_sync u_core_reset_sync (
    .clk       (db_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_at_db_n)
  );

  // Either reset holds this side. The hold asserts at any moment against
  // db_clk, so it stops only db_ready and the write pointer at once, to take
  // no word once a reset has begun. All else takes it through a synchronizer.
  assign db_hold = !db_rst_n || !core_reset_at_db_n;

  nqe_sync u_db_hold_sync (
    .clk   (db_clk),
    .rst_n (1'b1),
    .d     (db_hold),
    .q     (db_hold_seen)
  );

  // See the read pointer
  nqe_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (db_clk),
    .rst_n (!db_hold_seen),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Accept a word while not full
  // The word is stored whether or not the hold stops the push in the same
  // edge. The push then moves one bit of the Gray pointer, so either outcome
  // leaves the pointer and the stored words consistent.
  assign write_pointer = gray_to_binary(write_gray);
  assign write_pointer_next = write_pointer + 4'd1;
  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign store = db_valid && !db_hold_seen && !full;
  assign db_ready = !db_hold && !db_hold_seen && !full;
  assign push = db_valid && db_ready;

  always_ff @(posedge db_clk) begin
    if (db_hold_seen) begin
      write_gray <= '0;
    end else if (push) begin
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Write one entry per gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word_q;

    nqe_clkgate u_gate (
      .clk       (db_clk),
      .enable    (store && write_pointer[2:0] == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= db_data;
    end

    assign words[entry] = word_q;
  end

  // See the doorbell reset
  nqe_rst_sync u_db_reset_sync (
    .clk       (clk),
    .rst_in_n  (db_rst_n),
    .rst_out_n (db_reset_at_core_n)
  );

  // Either reset holds this side, seen through a synchronizer
  // The hold asserts at any moment against clk, so no core flop may take it
  // directly. The doorbell side zeroes its write pointer only once its own
  // synchronizer sees the hold, so the zeroed pointer reaches this side after
  // the synchronized hold has stopped the reads.
  assign core_hold = !rst_n || !db_reset_at_core_n;

  nqe_sync u_hold_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_hold),
    .q     (hold_seen)
  );

  always_ff @(posedge clk) begin
    hold_seen_q <= hold_seen;
  end

  // See the write pointer
  nqe_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (!hold_seen),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Read a word when the output is free
  assign not_empty = write_gray_sync != read_gray;
  assign pop = !hold_seen && not_empty && (!out_valid || out_ready);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (hold_seen) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Capture the word selected by the read pointer
  logic out_clk;

  nqe_clkgate u_out_gate (
    .clk       (clk),
    .enable    (pop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= words[read_pointer[2:0]];
    end
  end

  // Count words lost to a doorbell reset at its first held cycle
  // The pointers are cleared by the same synchronized hold at the end of
  // that cycle, so the count sees them as the last read left them.
  assign lost_start = hold_seen && !hold_seen_q;
  assign lost_words = gray_to_binary(write_gray_sync) - read_pointer;
  assign lost_total = (lost_valid && !lost_ready) ? {1'b0, lost_event[3:0]} + {1'b0, lost_words} : {1'b0, lost_words};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
      lost_event <= '0;
    end else if (lost_start) begin
      lost_valid <= 1'b1;
      lost_event <= {EV_DB_LOST, 60'd0, lost_total[4] ? 4'hF : lost_total[3:0]};
    end else if (lost_ready) begin
      lost_valid <= 1'b0;
    end
  end

endmodule
