// PRP and SGL walker

module nqe_walker
  import nqe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [4:0]           mdts,

  input  logic                 job_valid,
  input  logic [1:0]           job_kind,
  input  logic                 job_keep,
  input  logic [SLOT_W-1:0]    job_slot,
  input  logic [RID_W-1:0]     job_id,
  input  logic [2:0]           job_seq,
  input  logic [12:0]          job_info,
  input  logic                 job_error,
  input  logic [RID_W-1:0]     job_partner,
  input  logic [1:0]           job_psdt,
  input  logic [31:0]          job_length,
  input  logic [STATUS_W-1:0]  job_status,
  input  logic [127:0]         job_state,
  input  logic                 stop,
  input  logic [READ_IDS-1:0]  turn_open,
  input  logic [READ_IDS-1:0]  turn_taken,

  output logic                 read_valid,
  input  logic                 read_ready,
  output logic [6:0]           read_row,
  input  logic                 read_rsp_valid,
  input  logic [255:0]         read_data,

  output logic                 chunk_valid,
  input  logic                 chunk_accept,
  input  logic                 chunk_refuse,
  output logic [SLOT_W-1:0]    chunk_slot,
  output logic [2:0]           chunk_seq,
  output logic [63:3]          chunk_address,
  output logic [28:0]          chunk_count,
  output logic                 chunk_sgl,
  output logic                 chunk_last_segment,
  output logic                 chunk_reuse,
  output logic [RID_W-1:0]     chunk_reuse_id,
  output logic                 chunk_needed,
  output logic                 chunk_dry,
  input  logic [63:3]          plan_address,
  input  logic [28:0]          plan_count,
  input  logic                 plan_tail,

  output logic                 desc_request,
  input  logic                 desc_grant,
  output logic                 desc_valid,
  output logic [105:0]         desc_entry,

  output logic                 end_valid,
  input  logic                 end_ready,
  output logic [1:0]           end_kind,
  output logic [2:0]           end_expected,
  output logic [1:0]           end_own,
  output logic [1:0]           end_partner,
  output logic [127:0]         end_state
);

  localparam logic [1:0] JOB_START   = 2'd0;
  localparam logic [1:0] JOB_CHUNK   = 2'd1;
  localparam logic [1:0] JOB_REQUEST = 2'd2;

  localparam logic [1:0] END_DONE  = 2'd0;
  localparam logic [1:0] END_SAVE  = 2'd1;
  localparam logic [1:0] END_OWED  = 2'd2;
  localparam logic [1:0] END_ABORT = 2'd3;

  localparam logic [1:0] ID_NONE   = 2'd0;
  localparam logic [1:0] ID_FREE   = 2'd1;
  localparam logic [1:0] ID_KEEP   = 2'd2;
  localparam logic [1:0] ID_REUSED = 2'd3;

  localparam logic [1:0] DESC_DATA   = 2'd1;
  localparam logic [1:0] DESC_BUCKET = 2'd2;
  localparam logic [1:0] DESC_ERROR  = 2'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD,
    S_START,
    S_RUN,
    S_CHAIN,
    S_ERROR,
    S_REQUEST,
    S_DRAIN,
    S_FINISH,
    S_ABORT
  } state_e;

  state_e state;

  // Walk state, saved between jobs
  logic [63:3] walk_address;
  logic [28:0] walk_count;
  logic [31:0] remaining;
  logic [2:0]  issued;
  logic        walk_last_segment;
  logic        walk_await;
  logic        walk_sgl;

  // Job registers
  logic [1:0]          kind;
  logic [SLOT_W-1:0]   slot;
  logic [RID_W-1:0]    own_id;
  logic [RID_W-1:0]    partner;
  logic [2:0]          expected;
  logic                chunk_mode_sgl;
  logic                tail;
  logic                in_last_segment;
  logic                head_split;
  logic                tail_split;
  logic [1:0]          psdt;
  logic [STATUS_W-1:0] start_status;
  logic [STATUS_W-1:0] error_status;
  logic                mdts_fail;
  logic                done;
  logic                owed;
  logic                own_used;
  logic                partner_used;

  // Chunk progress
  logic [3:0] position;
  logic [4:0] words_left;
  logic       read_partner;
  logic [1:0] read_beat;
  logic [2:0] reads_left;
  logic [1:0] buffer_valid;
  logic [1:0] buffer_busy;
  logic       response_buffer;

  // Row buffers, used in turn by beat parity
  logic [255:0] buffer0;
  logic [255:0] buffer1;

  // For each word of a row buffer, whether it makes a descriptor. For SGL
  // the flag sits on the second word of the descriptor (data block or bit
  // bucket, subtype 0), for PRP on the entry itself (page offset zero). Kept
  // beside the row so that the output request stays on registered state.
  logic [3:0] emits0;
  logic [3:0] emits1;

  function automatic logic [3:0] row_emits(input logic [255:0] row, input logic sgl);
    for (int word = 0; word < 4; word++) begin
      if (sgl) begin
        row_emits[word] = (row[word*64 + 61 +: 3] == 3'd0) && (row[word*64 + 56 +: 4] == 4'd0);
      end else begin
        row_emits[word] = row[word*64 +: 12] == 12'd0;
      end
    end
  endfunction

  // Job arrival
  logic job_take;
  logic starting;
  logic state_due;
  logic load_state;
  logic load_pointer;

  assign job_take     = (state == S_IDLE) && job_valid && !stop;
  assign starting     = kind == JOB_START;
  assign load_state   = state_due && !starting;
  assign load_pointer = state_due && starting;

  // The walk state follows the job by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_due <= 1'b0;
    end else begin
      state_due <= job_take && !job_keep;
    end
  end

  // Words at the current position
  logic [3:0]   position_high;
  logic [255:0] buffer_low;
  logic [255:0] buffer_high;
  logic [63:0]  word_low;
  logic [63:0]  word_high;
  logic         have_low;
  logic         have_high;

  assign position_high = position + 4'd1;
  assign buffer_low    = position[2] ? buffer1 : buffer0;
  assign buffer_high   = position_high[2] ? buffer1 : buffer0;
  assign word_low      = buffer_low[position[1:0]*64 +: 64];
  assign word_high     = buffer_high[position_high[1:0]*64 +: 64];
  assign have_low      = buffer_valid[position[2]];
  assign have_high     = buffer_valid[position_high[2]];

  // SGL descriptor at the current position
  logic [31:0] sgl_length;
  logic [3:0]  sgl_type;
  logic [3:0]  sgl_subtype;

  assign sgl_length  = word_high[31:0];
  assign sgl_type    = word_high[63:60];
  assign sgl_subtype = word_high[59:56];

  // A new walk holds its data pointer in buffer 0, PRP1 or SGL1 at word 0 and PRP2 at word 1
  logic        prp1_word;
  logic        pointer_word;
  logic [12:0] first_room;
  logic        first_last;
  logic [31:0] first_length;
  logic [31:0] page_length;
  logic        mdts_over;
  logic [20:0] list_entries;

  assign prp1_word    = starting && !position[0];
  assign pointer_word = starting ? (remaining > 32'd4096) : (tail && (words_left == 5'd1));
  assign first_room   = 13'd4096 - {1'b0, word_low[11:0]};
  assign first_last   = remaining <= {19'd0, first_room};
  assign first_length = first_last ? remaining : {19'd0, first_room};
  assign page_length  = (remaining > 32'd4096) ? 32'd4096 : remaining;
  // Above 2^MDTS bytes when length - 1 has a bit at or above bit MDTS
  logic [31:0] size_bits;
  logic [31:0] size_mask;

  assign size_bits    = remaining - 32'd1;
  assign size_mask    = ~((32'd1 << mdts) - 32'd1);
  assign mdts_over    = (mdts != 5'd0) && (remaining != '0) && ((size_bits & size_mask) != '0);
  assign list_entries = {1'b0, remaining[31:12]} + {20'd0, remaining[11:0] != 12'd0};

  // One step per cycle, with at most one descriptor or a pointer to the next
  // list page or segment. A step that emits waits for its turn at the output
  // queue.
  logic                step;
  logic                step_ready;
  logic                emit_needed;
  logic                emit;
  logic [1:0]          emit_kind;
  logic [63:0]         emit_address;
  logic [31:0]         emit_length;
  logic                emit_last;
  logic                step_done;
  logic                step_error;
  logic [STATUS_W-1:0] step_status;
  logic                step_chain;
  logic [3:0]          position_next;
  logic [4:0]          words_next;
  logic                last_descriptor;
  logic                cut;

  assign last_descriptor = tail && (words_left == 5'd2);
  assign cut             = sgl_length >= remaining;

  always_comb begin
    step_ready    = 1'b0;
    emit_needed   = 1'b0;
    emit_kind     = DESC_DATA;
    emit_address  = word_low;
    emit_length   = '0;
    emit_last     = 1'b0;
    step_done     = 1'b0;
    step_error    = 1'b0;
    step_status   = '0;
    step_chain    = 1'b0;
    position_next = position;
    words_next    = words_left;

    case (state)
      S_START: begin
        // Checks on the whole command before its data pointer
        step_ready = 1'b1;
        if (start_status != '0) begin
          step_error  = 1'b1;
          step_status = start_status;
        end else if ((psdt == 2'b11) || mdts_fail) begin
          step_error  = 1'b1;
          step_status = SC_INVALID_FIELD;
        end else if (remaining == '0) begin
          step_done = 1'b1;
        end
      end

      S_RUN: begin
        if (words_left != 5'd0) begin
          if (!chunk_mode_sgl) begin
            // PRP1, a PRP list entry, or the pointer to a list page
            step_ready    = have_low;
            position_next = position + 4'd1;
            words_next    = words_left - 5'd1;
            if (prp1_word) begin
              emit_needed = 1'b1;
              emit_length = first_length;
              emit_last   = first_last;
              step_done   = first_last;
            end else if (pointer_word) begin
              // PRP2 may point into its list page, a chained pointer may not
              step_error  = starting ? (word_low[2:0] != 3'd0) : (word_low[11:0] != 12'd0);
              step_status = SC_PRP_OFFSET;
              step_chain  = starting ? (word_low[2:0] == 3'd0) : (word_low[11:0] == 12'd0);
            end else if (word_low[11:0] != 12'd0) begin
              step_error  = 1'b1;
              step_status = SC_PRP_OFFSET;
            end else begin
              emit_needed = 1'b1;
              emit_length = page_length;
              emit_last   = remaining <= 32'd4096;
              step_done   = remaining <= 32'd4096;
            end
          end else begin
            // SGL descriptor, where SGL1 counts as the last of a segment
            step_ready    = have_low && have_high;
            position_next = position + 4'd2;
            words_next    = words_left - 5'd2;
            if ((sgl_subtype != 4'd0) || (sgl_type > 4'd3)) begin
              step_error  = 1'b1;
              step_status = SC_SGL_TYPE;
            end else if (sgl_type <= 4'd1) begin
              emit_needed  = 1'b1;
              emit_kind    = (sgl_type == 4'd0) ? DESC_DATA : DESC_BUCKET;
              emit_address = (sgl_type == 4'd0) ? word_low : '0;
              emit_length  = cut ? remaining : sgl_length;
              emit_last    = cut;
              step_done    = cut;
              step_error   = !cut && last_descriptor;
              step_status  = SC_SGL_LENGTH;
            end else if (!last_descriptor || in_last_segment) begin
              step_error  = 1'b1;
              step_status = SC_SGL_TYPE;
            end else if ((sgl_length == '0) || (sgl_length[3:0] != 4'd0) || (word_low[2:0] != 3'd0)) begin
              step_error  = 1'b1;
              step_status = SC_SGL_LENGTH;
            end else begin
              step_chain = 1'b1;
            end
          end
        end
      end

      S_ERROR: begin
        step_ready   = 1'b1;
        emit_needed  = 1'b1;
        emit_kind    = DESC_ERROR;
        emit_address = '0;
        emit_length  = {17'd0, error_status};
        emit_last    = 1'b1;
        step_done    = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // The request for the output queue rests on registered state alone, to
  // keep the grant off the long path through the step logic. A step that
  // emits nothing needs no grant and does not ask, because the output stays
  // with the walker it served last and would lose the cycle. That covers an
  // SGL segment descriptor, a PRP list pointer and a list entry that fails
  // its page offset check.
  logic [7:0] emits_all;
  logic [7:0] emits_next;
  logic       emits_low;
  logic       emits_high;

  // Flags at the position and at the word after it
  assign emits_all    = {emits1, emits0};
  assign emits_next   = {emits0[0], emits1, emits0[3:1]};
  assign emits_low    = emits_all[position[2:0]];
  assign emits_high   = emits_next[position[2:0]];
  assign desc_request = ((state == S_RUN) && (words_left != 5'd0) && have_low &&
                         (chunk_mode_sgl ? (have_high && emits_high) : (prp1_word || (!pointer_word && emits_low)))) ||
                        (state == S_ERROR);
  assign step         = step_ready && (!emit_needed || desc_grant);
  assign emit         = step && emit_needed;
  assign desc_valid   = emit;

  // Bytes left after this step
  logic [31:0] step_remaining;

  assign step_remaining = remaining - emit_length;

  // Descriptor toward the output queue
  assign desc_entry = {emit_kind, emit_last, slot, emit_length, emit_address};

  // Beat buffers freed as the position leaves them
  logic [1:0] freeing;

  always_comb begin
    freeing = 2'b00;
    if ((state == S_RUN) && step && (position_next[3:2] != position[3:2])) begin
      freeing[position[2]] = 1'b1;
    end
  end

  // Staging reads, one beat ahead into the free buffer
  logic read_target;
  logic reads_pending;
  logic read_fire;
  logic first_read;
  logic first_fire;
  logic run_read;

  // The first row is read in the cycle the chunk arrives
  assign first_read    = job_take && (job_kind == JOB_CHUNK) && !job_error;
  assign first_fire    = first_read && read_ready;

  assign read_target   = read_partner ? 1'b1 : read_beat[0];
  assign reads_pending = read_partner || (reads_left != 3'd0);
  assign run_read      = (state == S_RUN) && (words_left != 5'd0) && reads_pending &&
                         !buffer_busy[read_target] && (!buffer_valid[read_target] || freeing[read_target]);
  assign read_valid    = first_read || run_read;
  assign read_row      = first_read ? (job_info[4] ? {job_partner, 2'b11} : {job_id, job_info[8:7]}) :
                         read_partner ? {partner, 2'b11} : {own_id, read_beat};
  assign read_fire     = run_read && read_ready;

  // Chunk requests keep two chunks ahead of the one being walked. The plan of
  // an accepted chunk comes back a cycle later, so the walker waits for it
  // before it asks again or saves its state.
  logic [2:0] outstanding;
  logic       own_spare;
  logic       partner_spare;
  logic       advance;
  logic       request_ready;
  logic       early_ready;
  logic       early_refused;
  logic       rows_read;
  logic       ask_more;
  logic       ask_after;
  logic       want_chunk;
  logic       skip_chunk;
  logic       skip_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= chunk_valid && chunk_accept;
    end
  end

  assign outstanding   = issued - expected;
  assign own_spare     = (kind == JOB_CHUNK) && !tail_split && !own_used;
  assign partner_spare = (kind == JOB_CHUNK) && head_split && !partner_used;
  assign request_ready = (state == S_REQUEST) && !advance;

  // A chunk job asks while it runs, once its rows are all in the buffers, so
  // that it can finish right after its last step. The staging rows of its own
  // ID are free by then and the ID can be reused. After a refusal the job
  // asks again only at its end.
  assign rows_read     = !reads_pending && (buffer_busy == 2'b00);
  assign early_ready   = (state == S_RUN) && (kind == JOB_CHUNK) && rows_read && !early_refused && !advance;
  assign ask_more      = !walk_await && (walk_count != '0) && (outstanding < 3'd2);
  assign want_chunk    = (request_ready || early_ready) && ask_more && !stop;

  // Whether the walk still has a chunk to ask for once the plan that comes
  // back in this cycle is taken, so that the job can finish a cycle sooner
  assign ask_after     = !plan_tail && (plan_count != '0) && (outstanding == 3'd0);

  // The turn already read the first chunk of the new page or segment, so the
  // walker steps over it by planning it without a read. When the turn is over
  // before the pointer is reached, the plan is asked for in the pointer's step.
  assign skip_chunk = (state == S_CHAIN) && !advance && !stop && !turn_open[own_id] && turn_taken[own_id];
  assign skip_now   = (state == S_RUN) && step && step_chain && !starting && !stop &&
                      !turn_open[own_id] && turn_taken[own_id];

  // The request leaves from a register, as the read queue plans the chunk
  // behind a long arbitration path. A request wanted in the step that ends
  // the walk is dropped, because the walk needs no more list data, and a
  // cancel withdraws the request at once.
  logic request_held;
  logic request_dry;
  logic walk_ending;

  assign walk_ending = (state == S_RUN) && step && (step_done || step_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      request_dry  <= 1'b0;
    end else begin
      request_held <= (want_chunk || skip_chunk || skip_now) && !walk_ending &&
                      !(request_held && (chunk_accept || chunk_refuse));
      request_dry  <= skip_chunk || skip_now;
    end
  end

  assign chunk_valid        = request_held && !stop;
  assign chunk_dry          = request_dry;
  assign chunk_slot         = slot;
  assign chunk_seq          = issued;
  assign chunk_address      = walk_address;
  assign chunk_count        = walk_count;
  assign chunk_sgl          = walk_sgl;
  assign chunk_last_segment = walk_last_segment;
  assign chunk_reuse        = ((state == S_REQUEST) || (state == S_RUN)) && rows_read && (own_spare || partner_spare);
  assign chunk_reuse_id     = own_spare ? own_id : partner;
  assign chunk_needed       = outstanding == 3'd0;

  // End of job
  logic finish_ready;

  assign finish_ready = (buffer_busy == 2'b00) && !request_held && !advance;
  assign end_valid    = ((state == S_FINISH) || (state == S_ABORT)) && finish_ready;
  assign end_kind     = (state == S_ABORT) ? END_ABORT : done ? END_DONE : owed ? END_OWED : END_SAVE;
  assign end_expected = expected;
  assign end_state    = {walk_sgl, walk_await, walk_last_segment, issued, remaining, walk_count, walk_address};

  always_comb begin
    end_own     = ID_NONE;
    end_partner = ID_NONE;
    if (kind == JOB_CHUNK) begin
      // A reused ID has a read in flight even when the walk is done. The
      // cancel at the end of the walk frees it at its last beat.
      if (own_used) begin
        end_own = ID_REUSED;
      end else if (done) begin
        end_own = ID_FREE;
      end else if (tail_split) begin
        end_own = ID_KEEP;
      end else begin
        end_own = ID_FREE;
      end
      if (head_split) begin
        end_partner = partner_used ? ID_REUSED : ID_FREE;
      end
    end
  end

  // State machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (job_valid) begin
            if (stop) begin
              state <= S_ABORT;
            end else if ((job_kind == JOB_START) || (job_kind == JOB_REQUEST)) begin
              state <= S_LOAD;
            end else if (job_error) begin
              state <= S_ERROR;
            end else begin
              state <= S_RUN;
            end
          end
        end
        S_LOAD: begin
          if (stop) begin
            state <= S_ABORT;
          end else begin
            state <= starting ? S_START : S_REQUEST;
          end
        end
        S_START: begin
          if (stop) begin
            state <= S_ABORT;
          end else if (step_error) begin
            state <= S_ERROR;
          end else if (step_done) begin
            state <= S_DRAIN;
          end else begin
            state <= S_RUN;
          end
        end
        S_RUN: begin
          if (stop) begin
            state <= S_ABORT;
          end else if (words_left == 5'd0) begin
            state <= S_REQUEST;
          end else if (step) begin
            if (step_error) begin
              state <= S_ERROR;
            end else if (step_done) begin
              state <= S_DRAIN;
            end else if (step_chain) begin
              state <= starting ? S_REQUEST : S_CHAIN;
            end else if (words_next == 5'd0) begin
              state <= (ask_more || request_held || advance) ? S_REQUEST : S_FINISH;
            end
          end
        end
        S_CHAIN: begin
          if (stop) begin
            state <= S_ABORT;
          end else if (!turn_open[own_id] && (!turn_taken[own_id] || chunk_accept)) begin
            state <= S_REQUEST;
          end
        end
        S_ERROR: begin
          if (stop) begin
            state <= S_ABORT;
          end else if (step) begin
            state <= S_DRAIN;
          end
        end
        S_REQUEST: begin
          if (stop) begin
            state <= S_ABORT;
          end else if (request_ready && (!want_chunk || (chunk_valid && chunk_refuse))) begin
            state <= S_FINISH;
          end else if (advance && !ask_after) begin
            state <= S_FINISH;
          end
        end
        S_DRAIN: begin
          state <= stop ? S_ABORT : S_FINISH;
        end
        S_FINISH: begin
          if (end_valid && end_ready) begin
            state <= S_IDLE;
          end else if (stop) begin
            state <= S_ABORT;
          end
        end
        S_ABORT: begin
          if (end_valid && end_ready) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Job and chunk registers, clocked while the walker has work
  logic walk_clk;

  nqe_clkgate u_walk_gate (
    .clk       (clk),
    .enable    ((state != S_IDLE) || job_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      done         <= 1'b0;
      owed         <= 1'b0;
      own_used     <= 1'b0;
      partner_used <= 1'b0;
      buffer_valid <= 2'b00;
      buffer_busy  <= 2'b00;
    end else if (job_take) begin
      kind            <= job_kind;
      slot            <= job_slot;
      own_id          <= job_id;
      partner         <= job_partner;
      psdt            <= job_psdt;
      start_status    <= job_status;
      error_status    <= SC_TRANSFER_ERROR;
      done            <= 1'b0;
      owed            <= 1'b0;
      own_used        <= 1'b0;
      partner_used    <= 1'b0;
      early_refused   <= 1'b0;
      response_buffer <= job_info[4] ? 1'b1 : job_info[7];
      buffer_valid    <= 2'b00;
      expected        <= (job_kind == JOB_CHUNK) ? job_seq + 3'd1 : 3'd0;

      // A start walks its data pointer as a chunk of two words in buffer 0
      if (job_kind == JOB_START) begin
        chunk_mode_sgl <= job_psdt != 2'b00;
        tail           <= 1'b1;
        in_last_segment   <= 1'b0;
        head_split     <= 1'b0;
        tail_split     <= 1'b0;
        position       <= 4'd0;
        words_left     <= 5'd2;
      end else begin
        chunk_mode_sgl <= job_info[0];
        tail           <= job_info[1];
        in_last_segment   <= job_info[2];
        tail_split     <= job_info[3];
        head_split     <= job_info[4];
        position       <= job_info[4] ? job_info[8:5] - 4'd1 : job_info[8:5];
        words_left     <= {1'b0, job_info[12:9] - job_info[8:5]} + 5'd1 + {4'd0, job_info[4]} - {4'd0, job_info[3]};
      end

      // Account for the first row read
      if (job_kind != JOB_CHUNK) begin
        read_partner <= 1'b0;
        reads_left   <= 3'd0;
        buffer_busy  <= 2'b00;
      end else if (first_fire && job_info[4]) begin
        read_partner <= 1'b0;
        read_beat    <= job_info[8:7];
        reads_left   <= {1'b0, job_info[12:11] - job_info[8:7]} + 3'd1;
        buffer_busy  <= 2'b10;
      end else if (first_fire) begin
        read_partner <= 1'b0;
        read_beat    <= job_info[8:7] + 2'd1;
        reads_left   <= {1'b0, job_info[12:11] - job_info[8:7]};
        buffer_busy  <= job_info[7] ? 2'b10 : 2'b01;
      end else begin
        read_partner <= job_info[4];
        read_beat    <= job_info[8:7];
        reads_left   <= {1'b0, job_info[12:11] - job_info[8:7]} + 3'd1;
        buffer_busy  <= 2'b00;
      end
    end else begin
      // A resumed walk counts its outstanding chunks from the saved state
      if (load_state && (kind == JOB_REQUEST)) begin
        expected <= job_state[124:122];
      end

      // Check the transfer size ahead of the start
      if (state == S_LOAD) begin
        mdts_fail <= mdts_over;
      end

      // Progress through the chunk
      if ((state == S_RUN) && step) begin
        position   <= position_next;
        words_left <= words_next;
      end
      if (step && step_error) begin
        error_status <= step_status;
      end
      if (step && step_done) begin
        done <= 1'b1;
      end
      if (chunk_valid && !chunk_dry && chunk_refuse && (state == S_RUN)) begin
        early_refused <= 1'b1;
      end else if (chunk_valid && !chunk_dry && chunk_refuse) begin
        owed <= outstanding == 3'd0;
      end
      if (chunk_valid && !chunk_dry && chunk_accept && chunk_reuse) begin
        if (own_spare) begin
          own_used <= 1'b1;
        end else if (partner_spare) begin
          partner_used <= 1'b1;
        end
      end

      // Beat buffers, with the data pointer of a start in buffer 0
      for (int index = 0; index < 2; index++) begin
        if (load_pointer && (index == 0)) begin
          buffer_valid[index] <= 1'b1;
        end else if (read_rsp_valid && (response_buffer == 1'(index))) begin
          buffer_valid[index] <= 1'b1;
        end else if (freeing[index]) begin
          buffer_valid[index] <= 1'b0;
        end
        if (read_rsp_valid && (response_buffer == 1'(index))) begin
          buffer_busy[index] <= 1'b0;
        end else if (read_fire && (read_target == 1'(index))) begin
          buffer_busy[index] <= 1'b1;
        end
      end
      if (read_rsp_valid) begin
        response_buffer <= !response_buffer;
      end
      if (read_fire) begin
        if (read_partner) begin
          read_partner <= 1'b0;
        end else begin
          read_beat  <= read_beat + 2'd1;
          reads_left <= reads_left - 3'd1;
        end
      end
    end
  end

  // Walk state updates
  always_ff @(posedge walk_clk) begin
    if (load_state) begin
      walk_address      <= job_state[60:0];
      walk_count        <= job_state[89:61];
      remaining         <= job_state[121:90];
      issued            <= job_state[124:122];
      walk_last_segment <= job_state[125];
      walk_await        <= job_state[126];
      walk_sgl          <= job_state[127];
    end else if (job_take && (job_kind == JOB_START)) begin
      remaining         <= job_length;
      issued            <= 3'd0;
      walk_await        <= 1'b0;
      walk_last_segment <= 1'b0;
      walk_sgl          <= job_psdt != 2'b00;
    end else begin
      if (step && !step_error) begin
        remaining <= step_remaining;
      end

      // A new list page or segment, from a data pointer or from list data
      if ((state == S_RUN) && step && step_chain) begin
        walk_address <= word_low[63:3];
        walk_await   <= 1'b0;
        if (chunk_mode_sgl) begin
          walk_count        <= sgl_length[31:3];
          walk_last_segment <= sgl_type == 4'd3;
        end else if (starting) begin
          walk_count <= {8'd0, list_entries};
        end
      end

      // Past each chunk read, or read by the turn
      if (advance) begin
        walk_address <= plan_address;
        walk_count   <= plan_count;
        walk_await   <= plan_tail;
        issued       <= issued + 3'd1;
      end
    end
  end

  // Row buffer clocks
  logic buffer0_clk;
  logic buffer1_clk;

  nqe_clkgate u_buffer0_gate (
    .clk       (clk),
    .enable    ((read_rsp_valid && !response_buffer) || load_pointer || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (buffer0_clk)
  );

  nqe_clkgate u_buffer1_gate (
    .clk       (clk),
    .enable    ((read_rsp_valid && response_buffer) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (buffer1_clk)
  );

  always_ff @(posedge buffer0_clk) begin
    buffer0 <= load_pointer ? {128'd0, job_state} : read_data;
    emits0  <= row_emits(load_pointer ? {128'd0, job_state} : read_data, chunk_mode_sgl);
  end

  always_ff @(posedge buffer1_clk) begin
    buffer1 <= read_data;
    emits1  <= row_emits(read_data, chunk_mode_sgl);
  end

endmodule
