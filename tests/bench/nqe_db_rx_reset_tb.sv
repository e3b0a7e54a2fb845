// Doorbell reset phase sweep

`timescale 1ns / 1ps

module nqe_db_rx_reset_tb;

  import nqe_pkg::*;

  localparam real CLK_NS = 1.110;
  localparam real DB_CLK_NS = 1.0;
  localparam int PHASES = 111;
  localparam int STEP_PS = 10;
  localparam int WORDS = 5;
  localparam int RESET_DB_CYCLES = 8;
  localparam int SETTLE_CYCLES = 40;

  // The first word waits in the output register, the rest in the FIFO
  localparam int LOST_EXPECTED = WORDS - 1;

  logic clk = 1'b0;
  logic db_clk = 1'b0;
  logic rst_n = 1'b0;
  logic db_rst_n = 1'b0;
  logic core_rst_n;
  logic db_core_rst_n;

  logic            db_valid = 1'b0;
  logic            db_ready;
  logic [63:0]     db_data = '0;
  logic            out_valid;
  logic            out_ready = 1'b0;
  logic [63:0]     out_data;
  logic            lost_valid;
  logic            lost_ready = 1'b1;
  logic [EV_W-1:0] lost_event;

  // Reset synchronizers as in the top
  nqe_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  nqe_rst_sync u_db_rst_sync (
    .clk       (db_clk),
    .rst_in_n  (db_rst_n),
    .rst_out_n (db_core_rst_n)
  );

  nqe_db_rx dut (
    .db_clk     (db_clk),
    .db_rst_n   (db_core_rst_n),
    .db_valid   (db_valid),
    .db_ready   (db_ready),
    .db_data    (db_data),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (1'b0),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .lost_valid (lost_valid),
    .lost_ready (lost_ready),
    .lost_event (lost_event)
  );

  // Unrelated clocks
  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #0.37;
    forever #(DB_CLK_NS / 2) db_clk = ~db_clk;
  end

  // Collect events and words
  int          events;
  int          counts [$];
  int          bad_codes;
  int          words_out;
  logic [63:0] first_word;

  always @(posedge clk) begin
    if (lost_valid && lost_ready) begin
      events++;
      counts.push_back(int'(lost_event[3:0]));
      if (lost_event[EV_W-1 -: 4] != EV_DB_LOST || lost_event[63:4] != '0) begin
        bad_codes++;
      end
    end
    if (out_valid && out_ready) begin
      if (words_out == 0) begin
        first_word = out_data;
      end
      words_out++;
    end
  end

  // Write words at the doorbell port
  task automatic write_words(input int phase);
    for (int word = 0; word < WORDS; word++) begin
      @(negedge db_clk);
      db_valid = 1'b1;
      db_data = {32'(phase), 32'(word)};
      forever begin
        @(posedge db_clk);
        if (db_ready) break;
      end
    end
    @(negedge db_clk);
    db_valid = 1'b0;
  endtask

  function automatic string count_list();
    string text = "";
    foreach (counts[index]) begin
      text = {text, (index == 0) ? "" : ",", $sformatf("%0d", counts[index])};
    end
    return (text == "") ? "-" : text;
  endfunction

  int failures = 0;
  int ready_in_reset = 0;

  // db_ready must fall within three db_clk cycles of db_rst_n
  int db_reset_cycles = 0;
  always @(posedge db_clk) begin
    if (!db_rst_n && rst_n) begin
      db_reset_cycles++;
      if (db_reset_cycles > 3 && db_ready !== 1'b0) begin
        ready_in_reset++;
      end
    end else begin
      db_reset_cycles = 0;
    end
  end

  initial begin
    int phase_ps;
    bit ok;

    // Start from both resets
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    db_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("reset phase: %0d phases %0d ps apart, %0d words written, %0d left in the FIFO",
             PHASES, STEP_PS, WORDS, LOST_EXPECTED);
    if (events != 0) begin
      $display("reset phase: %0d events after the power-on reset", events);
      failures++;
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      phase_ps = phase * STEP_PS;

      // Fill the FIFO behind a held output word
      out_ready = 1'b0;
      events = 0;
      counts.delete();
      bad_codes = 0;
      words_out = 0;
      write_words(phase);
      repeat (SETTLE_CYCLES) @(posedge clk);

      // Assert db_rst_n at the phase after a rising clk edge
      @(posedge clk);
      #(phase_ps / 1000.0);
      db_rst_n = 1'b0;
      repeat (RESET_DB_CYCLES) @(posedge db_clk);
      @(negedge db_clk);
      db_rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge clk);

      // Drain the output word
      out_ready = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge clk);

      ok = events == 1 && counts[0] == LOST_EXPECTED && bad_codes == 0 && words_out == 1 &&
           first_word == {32'(phase), 32'd0};
      if (!ok) begin
        failures++;
      end
      $display("PHASE %0d ps: events %0d, counts %s, words out %0d, %s", phase_ps, events, count_list(),
               words_out, ok ? "ok" : "WRONG");
    end

    if (ready_in_reset != 0) begin
      $display("reset phase: db_ready high in %0d db_clk cycles of db_rst_n", ready_in_reset);
    end
    if (failures == 0 && ready_in_reset == 0) begin
      $display("RESET PHASE PASS: %0d phases, one event of count %0d each", PHASES, LOST_EXPECTED);
    end else begin
      $display("RESET PHASE FAIL: %0d of %0d phases wrong", failures, PHASES);
    end
    $finish;
  end

endmodule
