// Back-end and DMA engine model

module nqe_tb_backend
  import nqe_tb_pkg::*;
  import nqe_model_pkg::*;
  import nqe_tb_scoreboard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [63:0]  st_data,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [191:0] ch_data,

  input  logic         dd_valid,
  output logic         dd_ready,
  input  logic [127:0] dd_data
);

  nqe_st_word   offered;
  int           refused_cycles;
  bit           ch_stalled;
  bit [191:0]   ch_held;
  bit           dd_stalled;
  bit [127:0]   dd_held;
  int           reset_cycles;

  function automatic void insert_backend(nqe_st_word word);
    int position = scoreboard.st_backend.size();
    while (position > 0 && scoreboard.st_backend[position - 1].due > word.due) begin
      position--;
    end
    scoreboard.st_backend.insert(position, word);
  endfunction

  function automatic void schedule_walk(nqe_cmd cmd);
    nqe_st_word word = new();
    word.kind = WORD_WALK;
    word.cmd = cmd;
    word.due = cycle + random_range(scoreboard.walk_delay_min, scoreboard.walk_delay_max);
    word.word = {ST_WALK, 7'(cmd.slot), 21'd0, 32'(cmd.request_length)};
    insert_backend(word);
  endfunction

  function automatic bit [14:0] random_status();
    bit [14:0] status = '0;
    if (chance(scoreboard.status_error_percent)) begin
      status[7:0] = random32();
      status[10:8] = 3'(random_range(0, 3));
      status[12:11] = 2'(random_range(0, 3));
      status[13] = chance(50);
      status[14] = chance(50);
    end
    return status;
  endfunction

  // Send the completion once the command is ready for it and not held
  function automatic void consider_completion(nqe_cmd cmd);
    nqe_st_word word;
    bit [14:0] status;
    bit ready;
    if (cmd.hold || cmd.completion_scheduled || cmd.slot < 0) begin
      return;
    end
    ready = cmd.walk_done;
    if (!scoreboard.model.derives_length(cmd.sqid, cmd.sqe[7:0]) && cmd.request_length < 0) begin
      ready = 1'b1;
    end
    if (cmd.complete_after >= 0 && cmd.desc_seen >= cmd.complete_after &&
        (cmd.walk_requested || cmd.request_length < 0 || scoreboard.model.derives_length(cmd.sqid, cmd.sqe[7:0]))) begin
      ready = 1'b1;
    end
    if (!ready) begin
      return;
    end
    status = cmd.walk_done ? scoreboard.walk_status(cmd) : 15'd0;
    if (status == 0) begin
      status = random_status();
    end
    word = new();
    word.kind = WORD_COMPLETION;
    word.cmd = cmd;
    word.due = cycle + random_range(scoreboard.completion_delay_min, scoreboard.completion_delay_max);
    word.word = {ST_COMPLETION, 7'(cmd.slot), status, 6'd0, random32()};
    cmd.completion_scheduled = 1'b1;
    insert_backend(word);
  endfunction

  function automatic void take_notes();
    while (scoreboard.notes.size() > 0) begin
      nqe_note note = scoreboard.notes.pop_front();
      nqe_cmd cmd = note.cmd;
      if (cmd.done || cmd.completion_scheduled || cmd.slot < 0) begin
        continue;
      end
      if (note.note == NOTE_HEADER && !scoreboard.model.derives_length(cmd.sqid, cmd.sqe[7:0]) &&
          cmd.request_length >= 0) begin
        if (!cmd.hold_walk) begin
          schedule_walk(cmd);
        end
      end else if (note.note == NOTE_WALK_RELEASED) begin
        if (cmd.header_seen) begin
          schedule_walk(cmd);
        end
      end else begin
        consider_completion(cmd);
      end
    end
  endfunction

  // Choose the next status word: configuration and back-end words share the stream
  function automatic nqe_st_word next_word();
    bit config_ready = scoreboard.st_config.size() > 0;
    bit backend_ready = scoreboard.st_backend.size() > 0 && scoreboard.st_backend[0].due <= cycle;
    if (config_ready && (!backend_ready || chance(scoreboard.st_config_percent))) begin
      return scoreboard.st_config.pop_front();
    end
    if (backend_ready) begin
      return scoreboard.st_backend.pop_front();
    end
    return null;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      ch_ready <= 1'b0;
      dd_ready <= 1'b0;
      offered = null;
      refused_cycles = 0;
      ch_stalled = 1'b0;
      dd_stalled = 1'b0;
      reset_cycles++;
      if (reset_cycles > 2 && (st_ready !== 1'b0 || ch_valid !== 1'b0 || dd_valid !== 1'b0)) begin
        report_error($sformatf("stream ports not idle during reset (st_ready %b ch_valid %b dd_valid %b)", st_ready,
                               ch_valid, dd_valid));
      end
    end else begin
      reset_cycles = 0;
      if ($isunknown({st_ready, ch_valid, dd_valid})) begin
        report_error("st_ready, ch_valid or dd_valid unknown");
      end

      // Take headers, replies and events
      if (ch_stalled && (!ch_valid || ch_data != ch_held)) begin
        report_error("ch_ word dropped or changed before ch_ready");
      end
      if (ch_valid && ch_ready) begin
        scoreboard.on_ch(ch_data);
      end
      ch_stalled = ch_valid && !ch_ready;
      ch_held = ch_data;

      // Take descriptors
      if (dd_stalled && (!dd_valid || dd_data != dd_held)) begin
        report_error("dd_ descriptor dropped or changed before dd_ready");
      end
      scoreboard.sample_turns();
      scoreboard.onchip_sample(dd_valid && dd_ready, dd_ready);
      if (dd_valid && dd_ready) begin
        scoreboard.on_descriptor(dd_data);
      end
      dd_stalled = dd_valid && !dd_ready;
      dd_held = dd_data;

      // Send status words
      if (st_valid && st_ready) begin
        scoreboard.on_st_accepted(offered);
        offered = null;
        refused_cycles = 0;
      end else if (st_valid) begin
        refused_cycles++;
        if (refused_cycles > scoreboard.st_refused_max) begin
          scoreboard.st_refused_max = refused_cycles;
        end
        if (refused_cycles == 400) begin
          report_error($sformatf("status word %016h refused for %0d cycles", st_data, refused_cycles));
        end
      end
      take_notes();
      if (offered == null) begin
        offered = next_word();
        if (offered != null) begin
          st_valid <= 1'b1;
          st_data  <= offered.word;
        end else begin
          st_valid <= 1'b0;
        end
      end

      ch_ready <= !chance(scoreboard.ch_stall_percent);
      dd_ready <= !chance(scoreboard.dd_stall_percent);
    end
  end

endmodule
