// Testbench scoreboard and host queue model

package nqe_tb_scoreboard_pkg;

  import nqe_tb_pkg::*;
  import nqe_tb_hostmem_pkg::*;
  import nqe_model_pkg::*;

  typedef enum int {READ_SQE, READ_LIST, READ_TABLE} nqe_read_kind_e;
  typedef enum int {WRITE_CQE, WRITE_MSIX, WRITE_OTHER} nqe_write_kind_e;
  typedef enum int {NOTE_HEADER, NOTE_WALK_DONE, NOTE_DESCRIPTOR, NOTE_RELEASED, NOTE_WALK_READY,
                    NOTE_WALK_RELEASED} nqe_note_e;
  typedef enum int {WORD_CONFIG, WORD_COMPLETION, WORD_WALK, WORD_RAW} nqe_word_kind_e;

  typedef struct {
    int        sqid;
    longint    index;
    bit        two;
    bit [1:0]  resp;
  } nqe_fetch_error_t;

  typedef struct {
    longint unsigned low;
    longint unsigned high;
    bit [1:0]        resp;
  } nqe_range_t;

  // Response on one beat of the read that starts at address, or on every beat when beat is negative
  typedef struct {
    longint unsigned address;
    int              beat;
    bit [1:0]        resp;
    bit              zero_data;
    bit              by_line;
  } nqe_beat_error_t;

  typedef struct {
    longint cycle;
    int     sqid;
    int     count;
    int     occupancy;
    bit     contested;
  } nqe_grant_t;

  typedef class nqe_cfg_request;

  class nqe_cmd;
    int         id;
    int         sqid;
    bit [15:0]  cid;
    longint     abs_index = -1;
    bit [511:0] sqe;
    longint     request_length = -1;
    nqe_walk    walk;
    int         slot = -1;
    int         desc_seen;
    int         fail_at = -1;
    bit         walk_done;
    bit         header_seen;
    bit         walk_requested;
    bit         hold_walk;
    bit         fetch_error;
    bit         hold;
    int         complete_after = -1;
    bit         completion_scheduled;
    bit         completion_sent;
    bit [14:0]  status;
    bit [31:0]  dw0;
    longint     head_floor;
    bit         cqe_written;
    bit         done;
    bit         consumed;
    longint     sqhd_abs = -1;
    longint     submit_cycle;
    longint     header_cycle;
    longint     walk_end_cycle = -1;
    bit [15:0]  pointer_cover [int];
    bit         pointer_started [int];
    bit         item_arrived [int];
    int         items_arrived;
    int         ready_upto;

    function new(int id);
      this.id = id;
    endfunction

    function string name();
      return $sformatf("command %0d (SQ %0d CID %04h entry %0d slot %0d)", id, sqid, cid, abs_index, slot);
    endfunction
  endclass

  class nqe_sq;
    int              qid;
    bit              valid;
    longint unsigned base;
    int              size;
    int              cqid;
    int              klass;
    longint          submitted;
    longint          rung;
    longint          doorbelled;
    longint          fetched;
    longint          returned;
    longint          moved;
    longint          reported;
    longint          header_next;
    longint          freed;
    nqe_cmd          entries [longint];
    bit              entry_back [longint];
    longint          read_end [longint];
    nqe_cmd          by_cid [int];
    bit [15:0]       next_cid;
    int              reads_outstanding;
    int              entries_unheaded;
    longint          last_read_done;
    longint          last_header;
    longint          db_cycles [$];
    longint          db_values [$];
    nqe_cfg_request  create_request;

    function longint space();
      return size - 1 - (submitted - freed);
    endfunction

    // Give the cycle at which the doorbell covering an entry was accepted
    function longint doorbell_cycle(longint entry);
      for (int i = 0; i < db_values.size(); i++) begin
        if (db_values[i] > entry) begin
          return db_cycles[i];
        end
      end
      return 0;
    endfunction

    // Count entries doorbelled before a given cycle
    function longint doorbelled_before(longint when);
      longint value = 0;
      for (int i = 0; i < db_cycles.size(); i++) begin
        if (db_cycles[i] <= when) begin
          value = db_values[i];
        end
      end
      return value;
    endfunction
  endclass

  class nqe_cq;
    int              qid;
    bit              valid;
    longint unsigned base;
    int              size;
    bit              ien;
    int              vector;
    int              tail;
    bit              phase = 1'b1;
    longint          written;
    int              consume_index;
    bit              consume_phase = 1'b1;
    longint          consumed;
    longint          head_rung;
    longint          head_accepted;
    bit              hold_head;
    int              batch = 1;
    nqe_cfg_request  create_request;
  endclass

  class nqe_slot;
    nqe_cmd     cmd;
    bit         closed;
    bit [127:0] early [$];
    int         uses;
  endclass

  class nqe_read;
    int              id;
    longint unsigned address;
    int              beats;
    nqe_read_kind_e  kind;
    bit [1:0]        resp;
    bit [1:0]        beat_resp [];
    bit              zero_failed;
    int              sqid;
    longint          first_abs;
    int              count;
    longint          valid_cycle;
    longint          issue_cycle;
    longint          done_cycle = -1;
    int              beats_done;
    int              owners [$];
    int              order;
    bit              reused;
    bit              late;
    nqe_cmd          half_cmd;
    int              half_item = -1;
  endclass

  class nqe_write;
    longint unsigned address;
    int              size;
    bit [127:0]      data;
    bit [15:0]       strobe;
    bit [1:0]        resp;
    nqe_write_kind_e kind;
    nqe_cmd          cmd;
    int              vector = -1;
    longint          cycle;
  endclass

  class nqe_cfg_request;
    int         tag;
    bit         write;
    bit [15:0]  address;
    bit [31:0]  data;
    bit [3:0]   expect_result;
    bit         check_data;
    bit [127:0] expect_data;
    bit [127:0] expect_mask;
    bit         done;
    bit [3:0]   result;
    bit [127:0] reply;
    longint     accept_cycle;
    longint     reply_cycle;
  endclass

  class nqe_doorbell;
    bit [63:0] word;
    bit        invalid;
    bit        optional;
    int        sqid = -1;
    int        cqid = -1;
    longint    abs_value;
  endclass

  class nqe_st_word;
    bit [63:0]       word;
    nqe_word_kind_e  kind;
    longint          due;
    nqe_cmd          cmd;
    nqe_cfg_request  request;
  endclass

  class nqe_note;
    nqe_note_e note;
    nqe_cmd    cmd;
  endclass

  // Next list read awaited, timed from the last beat of its pointer
  class nqe_turn;
    nqe_cmd          cmd;
    longint unsigned target;
    longint          start;
    longint          beats_at_start;
    longint          requests_at_start;
    longint          stalls_at_start;
    int              halves_peak;
    bit              contended;
  endclass

  class nqe_scoreboard;

    nqe_host_memory memory;
    nqe_model       model;

    nqe_sq          sqs [256];
    nqe_cq          cqs [256];
    nqe_slot        slots [SLOTS];
    nqe_cmd         commands [int];
    int             next_cmd_id;
    int             open_count;
    int             sq_page_owner [longint];
    int             cq_page_owner [longint];
    int             line_owner [longint];

    // AXI state seen at the port
    nqe_read        reads [int];
    nqe_read        last_done [int];
    int             read_order;
    int             pending_entries;
    longint         r_beats;
    longint         ar_requests;
    longint         list_requests;
    bit             ar_waiting;
    nqe_range_t     read_errors [$];
    nqe_beat_error_t beat_errors [$];
    nqe_range_t     write_errors [$];
    nqe_range_t     slow_reads [$];
    nqe_range_t     barred_reads [$];
    int             slow_read_cycles;
    int             last_read_id;
    bit             last_read_open;
    bit             all_ids_free;

    // Reads in AR order, for tests that time them
    bit             keep_ar_log;
    nqe_read        ar_log [$];

    // Configuration traffic
    nqe_cfg_request cfg_inflight [$];
    nqe_cfg_request last_request;
    int             next_tag;
    bit [31:0]      ctx_shadow [4];
    bit             ctx_shadow_valid = 1'b1;
    longint         fetch_off_cycle = -1;
    bit             enable_accepted;

    // Words for the status stream and doorbells
    nqe_st_word     st_config [$];
    nqe_st_word     st_backend [$];
    nqe_doorbell    doorbells [$];
    nqe_note        notes [$];
    longint         doorbells_accepted;
    longint         doorbells_refused;

    // Expected events
    bit [63:0]         expect_invalid_db [$];
    bit [63:0]         optional_invalid_db [$];
    bit [63:0]         invalid_db_log [$];
    bit [63:0]         expect_bad_status [$];
    nqe_fetch_error_t  expect_fetch_error [$];
    nqe_range_t        expect_write_error [$];
    int                lost_events_allowed;
    int                lost_events_required;
    int                lost_words_limit;
    int                lost_words_seen;
    int                lost_events_seen;

    // MSI-X
    bit [63:0] msix_address [256];
    bit [31:0] msix_data [256];
    bit        msix_masked [256];
    bit        msix_mask_settled [256];
    bit        msix_pending [256];
    bit        msix_credit [256];
    bit        msix_allowance [256];
    int        msix_uncovered [256];
    longint    msix_last_cause [256];
    int        msix_messages [256];
    int        vector_by_address [longint];
    bit        msix_table_ready;

    // Port policies that the tests set
    int        read_latency_min = 4;
    int        read_latency_max = 40;
    int        ar_stall_percent = 10;
    int        aw_stall_percent = 10;
    int        w_stall_percent = 10;
    int        write_latency_min = 2;
    int        write_latency_max = 20;
    bit        interleave = 1'b1;
    bit        hold_reads;
    int        ch_stall_percent = 10;
    int        dd_stall_percent = 0;
    int        walk_delay_min = 1;
    int        walk_delay_max = 20;
    int        completion_delay_min = 1;
    int        completion_delay_max = 30;
    int        status_error_percent = 10;
    int        doorbell_gap_percent = 20;
    int        st_config_percent = 50;

    // Measurements
    bit        arbitration_check;
    bit        round_robin_check;
    int        arbitration_margin = 32;
    int        arbitration_inversions;
    int        round_robin_last [4];
    nqe_grant_t grants [$];
    bit        record_grants;
    longint    header_cycles [$];
    nqe_turn   turns [$];
    nqe_read   kept_halves [$];
    longint    dd_stall_cycles;
    longint    list_done_cycle [$];
    int        list_done_owner [$];
    int        turn_max = -1;
    int        turn_count;
    int        turn_contended;
    nqe_cmd    onchip_cmd [$];
    bit        onchip_measure;
    longint    onchip_first;
    longint    onchip_last;
    longint    onchip_seen;
    longint    onchip_cycles;
    longint    onchip_descs;
    longint    descriptors_seen;
    int        writes_outstanding;
    longint    cqes_written;
    longint    messages_written;
    int        host_consume_percent = 100;
    int        st_refused_max;

    // A list read of memory that the walk does not need, issued later than this many cycles after the walk's
    // last descriptor, fails. Negative leaves the check off.
    int        late_read_margin = -1;

    function new();
      memory = new();
      model = new();
      foreach (slots[i]) begin
        slots[i] = new();
      end
      foreach (sqs[i]) begin
        sqs[i] = new();
        sqs[i].qid = i;
      end
      foreach (cqs[i]) begin
        cqs[i] = new();
        cqs[i].qid = i;
      end
    endfunction

    // Take commands only once the queue and its CQ exist
    function bit queue_ready(int qid);
      nqe_sq sq = sqs[qid];
      return sq.valid && sq.create_request != null && sq.create_request.done && cqs[sq.cqid].valid &&
             cqs[sq.cqid].create_request != null && cqs[sq.cqid].create_request.done;
    endfunction

    // Forget what a core reset ends
    function void core_reset();
      model.reset();
      foreach (sqs[i]) begin
        sqs[i] = new();
        sqs[i].qid = i;
      end
      foreach (cqs[i]) begin
        cqs[i] = new();
        cqs[i].qid = i;
      end
      foreach (slots[i]) begin
        slots[i] = new();
      end
      commands.delete();
      open_count = 0;
      writes_outstanding = 0;
      sq_page_owner.delete();
      cq_page_owner.delete();
      line_owner.delete();
      reads.delete();
      pending_entries = 0;
      ar_waiting = 1'b0;
      last_read_open = 1'b0;
      cfg_inflight.delete();
      st_config.delete();
      foreach (ctx_shadow[i]) begin
        ctx_shadow[i] = '0;
      end
      ctx_shadow_valid = 1'b1;
      st_backend.delete();
      doorbells.delete();
      notes.delete();
      expect_invalid_db.delete();
      expect_bad_status.delete();
      expect_fetch_error.delete();
      expect_write_error.delete();
      turns.delete();
      kept_halves.delete();
      onchip_cmd.delete();
      fetch_off_cycle = -1;
      enable_accepted = 1'b0;
      for (int v = 0; v < 256; v++) begin
        msix_pending[v] = 1'b0;
        msix_credit[v] = 1'b0;
        msix_allowance[v] = 1'b0;
        msix_uncovered[v] = 0;
      end
      msix_table_ready = 1'b0;
    endfunction

    // Configuration requests

    function nqe_cfg_request config_access(bit write, bit [15:0] address, bit [31:0] data);
      nqe_cfg_request request = new();
      nqe_st_word word = new();
      request.tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      request.write = write;
      request.address = address;
      request.data = data;
      word.kind = WORD_CONFIG;
      word.request = request;
      word.word = {write ? ST_CFG_WRITE : ST_CFG_READ, request.tag[7:0], 4'd0, address, write ? data : 32'd0};
      if (write && address >= REG_CTX_DATA && address < REG_CTX_DATA + 16 && address[1:0] == 0) begin
        ctx_shadow[(address - REG_CTX_DATA) >> 2] = data;
      end
      st_config.push_back(word);
      if (write) begin
        cover_point("config write");
      end else begin
        cover_point("config read");
      end
      last_request = request;
      return request;
    endfunction

    function nqe_cfg_request config_write(bit [15:0] address, bit [31:0] data);
      return config_access(1'b1, address, data);
    endfunction

    // Read a register and check it
    function nqe_cfg_request config_read(bit [15:0] address);
      nqe_cfg_request request = config_access(1'b0, address, 32'd0);
      bit [31:0] value;
      bit [31:0] mask;
      bit        known;
      model.register_value(address, value, mask, known);
      if (known) begin
        request.check_data = 1'b1;
        request.expect_data = {96'd0, value};
        request.expect_mask = {96'd0, mask};
      end
      return request;
    endfunction

    function void raw_status_word(bit [63:0] word_value);
      nqe_st_word word = new();
      word.kind = WORD_RAW;
      word.word = word_value;
      st_config.push_back(word);
      expect_bad_status.push_back(word_value);
    endfunction

    function bit [127:0] sq_row(nqe_sq sq, int tail, int head);
      bit [127:0] row = '0;
      row[51:0]  = sq.base[63:12];
      row[63:52] = sq.size - 1;
      row[75:64] = tail;
      row[87:76] = head;
      row[95:88] = sq.cqid;
      row[97:96] = sq.klass;
      row[98]    = sq.valid;
      return row;
    endfunction

    function bit [127:0] cq_row(nqe_cq cq, int head);
      bit [127:0] row = '0;
      row[51:0]  = cq.base[63:12];
      row[63:52] = cq.size - 1;
      row[75:64] = head;
      row[87:76] = cq.tail;
      row[88]    = cq.phase;
      row[89]    = cq.ien;
      row[90]    = cq.valid;
      row[98:91] = cq.vector;
      return row;
    endfunction

    // Load a row into CTX_DATA. CTX_DATA keeps its words, so only changed words are written, and the
    // last write is returned (null when none was needed).
    function nqe_cfg_request stage_row(bit [127:0] row);
      nqe_cfg_request request;
      for (int i = 0; i < 4; i++) begin
        if (!ctx_shadow_valid || ctx_shadow[i] != row[32 * i +: 32]) begin
          request = config_write(REG_CTX_DATA + 4 * i, row[32 * i +: 32]);
        end
      end
      ctx_shadow_valid = 1'b1;
      return request;
    endfunction

    // Write one context row
    function nqe_cfg_request context_write(int qid, bit cq, bit [127:0] row);
      void'(stage_row(row));
      return config_write(REG_CTX_CMD, {22'd0, 1'b1, cq, qid[7:0]});
    endfunction

    // Read a context row into CTX_DATA
    function nqe_cfg_request context_read(int qid, bit cq);
      ctx_shadow_valid = 1'b0;
      return config_write(REG_CTX_CMD, {22'd0, 1'b0, cq, qid[7:0]});
    endfunction

    // Set up a CQ in the bench without writing its row
    function nqe_cq define_cq(int qid, int size, bit ien, int vector);
      nqe_cq cq = new();
      longint bytes = 16 * size;
      cqs[qid] = cq;
      cq.qid = qid;
      cq.valid = 1'b1;
      cq.base = memory.alloc_pages(int'((bytes + 4095) / 4096));
      cq.size = size;
      cq.ien = ien;
      cq.vector = vector;
      cq.tail = 0;
      cq.phase = 1'b1;
      cq.written = 0;
      cq.consume_index = 0;
      cq.consume_phase = 1'b1;
      cq.consumed = 0;
      cq.head_rung = 0;
      cq.head_accepted = 0;
      cq.hold_head = 1'b0;
      cq.batch = 1;
      memory.fill_zero(cq.base, bytes);
      for (longint page = 0; page < (bytes + 4095) / 4096; page++) begin
        cq_page_owner[(cq.base >> 12) + page] = qid;
      end
      return cq;
    endfunction

    function nqe_cq create_cq(int qid, int size, bit ien, int vector);
      nqe_cq cq = define_cq(qid, size, ien, vector);
      cq.create_request = context_write(qid, 1'b1, cq_row(cq, 0));
      cover_point("queue created");
      return cq;
    endfunction

    // Set up an SQ in the bench without writing its row
    function nqe_sq define_sq(int qid, int size, int cqid, int klass);
      nqe_sq sq = new();
      longint bytes = 64 * size;
      sq.next_cid = sqs[qid].next_cid;
      sqs[qid] = sq;
      sq.qid = qid;
      sq.valid = 1'b1;
      sq.base = memory.alloc_pages(int'((bytes + 4095) / 4096));
      sq.size = size;
      sq.cqid = cqid;
      sq.klass = klass;
      sq.submitted = 0;
      sq.rung = 0;
      sq.doorbelled = 0;
      sq.fetched = 0;
      sq.returned = 0;
      sq.header_next = 0;
      sq.freed = 0;
      sq.reads_outstanding = 0;
      sq.db_cycles.delete();
      sq.db_values.delete();
      for (longint page = 0; page < (bytes + 4095) / 4096; page++) begin
        sq_page_owner[(sq.base >> 12) + page] = qid;
      end
      return sq;
    endfunction

    function nqe_sq create_sq(int qid, int size, int cqid, int klass);
      nqe_sq sq = define_sq(qid, size, cqid, klass);
      sq.create_request = context_write(qid, 1'b0, sq_row(sq, 0, 0));
      return sq;
    endfunction

    // Delete a queue. Its ring stays mapped, so that late accesses are still recognised.
    function nqe_cfg_request delete_queue(int qid, bit cq);
      bit [127:0] row = '0;
      if (cq) begin
        cqs[qid].valid = 1'b0;
      end else begin
        sqs[qid].valid = 1'b0;
      end
      cover_point("queue deleted");
      return context_write(qid, cq, row);
    endfunction

    // Drop commands parked in a deleted CQ
    function int discard_parked(int cqid);
      int count = 0;
      foreach (slots[s]) begin
        nqe_cmd cmd = slots[s].cmd;
        if (cmd != null && !slots[s].closed && cmd.completion_sent && sqs[cmd.sqid].cqid == cqid) begin
          cmd.done = 1'b1;
          cmd.consumed = 1'b1;
          open_count--;
          sqs[cmd.sqid].by_cid.delete(cmd.cid);
          slots[s].cmd = null;
          count++;
        end
      end
      return count;
    endfunction

    // Drop unfetched entries of a deleted SQ
    function int abandon_sq(int qid);
      nqe_sq sq = sqs[qid];
      int count = 0;
      for (longint position = sq.fetched; position < sq.submitted; position++) begin
        if (sq.entries.exists(position) && !sq.entries[position].fetch_error) begin
          sq.entries[position].fetch_error = 1'b1;
          sq.by_cid.delete(int'(sq.entries[position].cid));
          open_count--;
          count++;
        end
      end
      return count;
    endfunction

    // Lay out the MSI-X table, with message addresses spread over the four lanes
    function void setup_msix_table(longint unsigned base, longint unsigned messages);
      vector_by_address.delete();
      for (int v = 0; v < 256; v++) begin
        msix_address[v] = messages + 64'h40 * (v / 4) + 4 * (v % 4);
        msix_data[v] = random32();
        msix_masked[v] = 1'b0;
        msix_mask_settled[v] = 1'b0;
        memory.write32(base + 16 * v, msix_address[v][31:0]);
        memory.write32(base + 16 * v + 4, msix_address[v][63:32]);
        memory.write32(base + 16 * v + 8, msix_data[v]);
        memory.write32(base + 16 * v + 12, 32'd0);
        vector_by_address[msix_address[v]] = v;
      end
      msix_table_ready = 1'b1;
    endfunction

    function void set_mask(int vector, bit masked, bit settled);
      memory.write32(model.msix_base + 16 * vector + 12, {31'd0, masked});
      msix_masked[vector] = masked;
      msix_mask_settled[vector] = settled;
    endfunction

    // Commands

    function nqe_cmd new_command(int sqid, bit [7:0] opcode, bit [1:0] psdt);
      nqe_cmd cmd = new(next_cmd_id);
      nqe_sq sq = sqs[sqid];
      next_cmd_id++;
      cmd.sqid = sqid;
      while (sq.by_cid.exists(int'(sq.next_cid))) begin
        sq.next_cid++;
      end
      cmd.cid = sq.next_cid;
      sq.next_cid++;
      for (int i = 0; i < 16; i++) begin
        cmd.sqe[32 * i +: 32] = random32();
      end
      cmd.sqe[7:0] = opcode;
      cmd.sqe[9:8] = chance(10) ? 2'(random_range(1, 2)) : 2'b00;
      cmd.sqe[13:10] = '0;
      cmd.sqe[15:14] = psdt;
      cmd.sqe[31:16] = cmd.cid;
      cmd.sqe[63:32] = 32'(random_range(1, 8));
      commands[cmd.id] = cmd;
      return cmd;
    endfunction

    // Set NSID and block count of an I/O command
    function longint set_blocks(nqe_cmd cmd, int nsid, int blocks);
      cmd.sqe[63:32] = nsid;
      cmd.sqe[399:384] = blocks - 1;
      if (nsid < 1 || nsid > 8) begin
        return 0;
      end
      return longint'(blocks) << model.lbads[nsid - 1];
    endfunction

    function void set_prp(nqe_cmd cmd, bit [63:0] prp1, bit [63:0] prp2);
      cmd.sqe[255:192] = prp1;
      cmd.sqe[319:256] = prp2;
    endfunction

    function void set_sgl1(nqe_cmd cmd, bit [127:0] desc);
      cmd.sqe[319:192] = desc;
    endfunction

    function bit [63:0] data_page();
      return memory.alloc_pages(1);
    endfunction

    function void own_lines(nqe_cmd cmd, longint unsigned address, longint bytes);
      for (longint line = address >> 5; line <= (address + bytes - 1) >> 5; line++) begin
        line_owner[line] = cmd.id;
      end
    endfunction

    // Build the PRP data pointer, with the list starting at list_offset in its page
    function void build_prp(nqe_cmd cmd, longint length, int prp1_offset, int list_offset);
      bit [63:0] prp1 = data_page() + prp1_offset;
      longint first = 4096 - prp1_offset;
      longint remaining;
      longint unsigned list;
      if (first >= length) begin
        set_prp(cmd, prp1, random64() & ~64'hFFF);
        cover_point("PRP1 only");
        return;
      end
      remaining = length - first;
      if (remaining <= 4096) begin
        set_prp(cmd, prp1, data_page());
        cover_point("PRP1 and PRP2");
        return;
      end
      list = memory.alloc_pages(1) + list_offset;
      set_prp(cmd, prp1, list);
      cover_point("PRP list");
      while (remaining > 0) begin
        longint pages = (remaining + 4095) / 4096;
        if ((list & 4095) == 4088 && pages > 1) begin
          longint unsigned next = memory.alloc_pages(1);
          memory.write64(list, next);
          own_lines(cmd, list, 8);
          list = next;
          cover_point("PRP chained list");
          continue;
        end
        memory.write64(list, data_page());
        own_lines(cmd, list, 8);
        remaining -= (remaining > 4096) ? 4096 : remaining;
        list += 8;
      end
    endfunction

    // Place an SGL segment with the alignment of its layout
    function longint unsigned segment_address(int descriptors, int layout);
      longint unsigned page = memory.alloc_pages(2);
      case (layout)
        1: return page + 32 * random_range(0, 60) + 8;
        2: return page + 4096 - 8 - 16 * random_range(0, descriptors - 1);
        3: return page + 16 * random_range(0, 200);
        4: return page + 4096 - 8 - 16 * (descriptors - 1);
        default: return page + 32 * random_range(0, 100);
      endcase
    endfunction

    // Build an SGL from block lengths, negative ones for bit buckets
    function void build_sgl(nqe_cmd cmd, longint lengths [$], int per_segment, int layout, bit last_type);
      bit [127:0] descs [$];
      longint unsigned addresses [$];
      int segments;
      int count = lengths.size();
      for (int i = 0; i < count; i++) begin
        bit [127:0] desc = '0;
        if (lengths[i] < 0) begin
          desc[95:64] = -lengths[i];
          desc[127:120] = 8'h10;
          desc[63:0] = random64();
          cover_point("SGL bit bucket");
        end else begin
          desc[95:64] = lengths[i];
          desc[127:120] = 8'h00;
          desc[63:0] = random64() & ~64'h3;
          cover_point("SGL data block");
        end
        descs.push_back(desc);
      end
      if (count == 1 && per_segment == 0) begin
        set_sgl1(cmd, descs[0]);
        return;
      end
      if (per_segment < 1) begin
        per_segment = 1;
      end
      segments = (count + per_segment - 1) / per_segment;
      for (int s = 0; s < segments; s++) begin
        int in_segment = (s == segments - 1) ? count - s * per_segment : per_segment + 1;
        addresses.push_back(segment_address(in_segment, layout));
      end
      for (int s = 0; s < segments; s++) begin
        longint unsigned where = addresses[s];
        int first = s * per_segment;
        int last = (s == segments - 1) ? count - 1 : first + per_segment - 1;
        for (int i = first; i <= last; i++) begin
          memory.write_bytes(where, descs[i], 16);
          own_lines(cmd, where, 16);
          where += 16;
        end
        if (s < segments - 1) begin
          int next_count = (s + 1 == segments - 1) ? count - (s + 1) * per_segment : per_segment + 1;
          bit [127:0] pointer = '0;
          pointer[63:0] = addresses[s + 1];
          pointer[95:64] = 16 * next_count;
          pointer[127:120] = (s + 1 == segments - 1 && last_type) ? 8'h30 : 8'h20;
          memory.write_bytes(where, pointer, 16);
          own_lines(cmd, where, 16);
          if (pointer[127:120] == 8'h30) begin
            cover_point("SGL last segment");
          end else begin
            cover_point("SGL segment");
          end
        end
        if (addresses[s] % 32 == 8) begin
          cover_point("SGL segment at 8 mod 32");
        end
        if ((addresses[s] & 4095) + 16 * (last - first + 2) > 4096) begin
          cover_point("SGL segment across a page");
        end
      end
      begin
        bit [127:0] sgl1 = '0;
        int first_count = (segments == 1) ? count : per_segment + 1;
        sgl1[63:0] = addresses[0];
        sgl1[95:64] = 16 * first_count;
        sgl1[127:120] = (segments == 1 && last_type) ? 8'h30 : 8'h20;
        set_sgl1(cmd, sgl1);
      end
    endfunction

    // Write the SQE into its ring
    function void submit(nqe_cmd cmd);
      nqe_sq sq = sqs[cmd.sqid];
      longint unsigned address = sq.base + 64 * (sq.submitted % sq.size);
      if (sq.space() <= 0) begin
        report_error($sformatf("bench submitted to full SQ %0d", cmd.sqid));
      end
      memory.write_line(address, cmd.sqe[255:0]);
      memory.write_line(address + 32, cmd.sqe[511:256]);
      cmd.abs_index = sq.submitted;
      cmd.submit_cycle = cycle;
      sq.entries[sq.submitted] = cmd;
      sq.by_cid[int'(cmd.cid)] = cmd;
      sq.submitted++;
      open_count++;
    endfunction

    function void ring_sq(int qid);
      nqe_sq sq = sqs[qid];
      nqe_doorbell doorbell;
      if (sq.rung == sq.submitted) begin
        return;
      end
      doorbell = new();
      doorbell.word = {32'h1000 + 8 * qid, 32'(sq.submitted % sq.size)};
      doorbell.sqid = qid;
      doorbell.abs_value = sq.submitted;
      sq.rung = sq.submitted;
      doorbells.push_back(doorbell);
    endfunction

    function void ring_cq(int qid);
      nqe_cq cq = cqs[qid];
      nqe_doorbell doorbell = new();
      doorbell.word = {32'h1004 + 8 * qid, 32'(cq.consume_index)};
      doorbell.cqid = qid;
      doorbell.abs_value = cq.consumed;
      cq.head_rung = cq.consumed;
      doorbells.push_back(doorbell);
    endfunction

    // Ring every tail and head again
    function void ring_all();
      foreach (sqs[q]) begin
        if (sqs[q].valid && sqs[q].submitted > 0) begin
          sqs[q].rung = -1;
          ring_sq(q);
        end
      end
      foreach (cqs[q]) begin
        if (cqs[q].valid && cqs[q].consumed > 0 && !cqs[q].hold_head) begin
          ring_cq(q);
        end
      end
    endfunction

    function void ring_invalid(bit [63:0] word);
      nqe_doorbell doorbell = new();
      doorbell.word = word;
      doorbell.invalid = 1'b1;
      doorbells.push_back(doorbell);
      cover_point("invalid doorbell");
    endfunction

    // Send a walk request that was held back
    function void release_walk(nqe_cmd cmd);
      cmd.hold_walk = 1'b0;
      add_note(NOTE_WALK_RELEASED, cmd);
    endfunction

    function void release_cmd(nqe_cmd cmd);
      nqe_note note = new();
      cmd.hold = 1'b0;
      note.note = NOTE_RELEASED;
      note.cmd = cmd;
      notes.push_back(note);
    endfunction

    function void add_note(nqe_note_e kind, nqe_cmd cmd);
      nqe_note note = new();
      note.note = kind;
      note.cmd = cmd;
      notes.push_back(note);
    endfunction

    // Completion queues

    // Take new CQEs by their phase tag
    function void host_poll();
      foreach (cqs[q]) begin
        nqe_cq cq = cqs[q];
        int taken = 0;
        while (cq.size > 0 && cq.written > cq.consumed && taken < 4) begin
          longint unsigned address = cq.base + 16 * cq.consume_index;
          bit [127:0] entry = memory.read_bytes(address, 16);
          nqe_sq sq;
          int sqid = entry[95:80];
          int cid = entry[111:96];
          if (host_consume_percent < 100 && !chance(host_consume_percent)) begin
            break;
          end
          if (entry[112] != cq.consume_phase) begin
            report_error($sformatf("CQ %0d entry %0d holds phase %0d in host memory after its write", q,
                                   cq.consume_index, entry[112]));
            cq.consumed = cq.written;
            break;
          end
          sq = sqs[sqid];
          if (sq.by_cid.exists(cid)) begin
            nqe_cmd cmd = sq.by_cid[cid];
            cmd.consumed = 1'b1;
            open_count--;
            if (cmd.sqhd_abs > sq.freed) begin
              sq.freed = cmd.sqhd_abs;
            end
            sq.by_cid.delete(cid);
          end
          cq.consumed++;
          cq.consume_index++;
          if (cq.consume_index == cq.size) begin
            cq.consume_index = 0;
            cq.consume_phase = !cq.consume_phase;
          end
          taken++;
        end
        if (cq.size > 0 && !cq.hold_head && cq.consumed - cq.head_rung >= cq.batch) begin
          ring_cq(q);
        end
      end
    endfunction

    // Doorbells and status words at the ports

    function void on_doorbell_accepted(nqe_doorbell doorbell);
      doorbells_accepted++;
      trace_line($sformatf("doorbell %016h", doorbell.word));
      if (doorbell.invalid) begin
        expect_invalid_db.push_back(doorbell.word);
        return;
      end
      if (doorbell.optional) begin
        optional_invalid_db.push_back(doorbell.word);
        return;
      end
      if (doorbell.sqid >= 0) begin
        nqe_sq sq = sqs[doorbell.sqid];
        if (doorbell.abs_value > sq.doorbelled) begin
          sq.doorbelled = doorbell.abs_value;
        end
        sq.db_cycles.push_back(cycle);
        sq.db_values.push_back(sq.doorbelled);
        if (sq.db_cycles.size() > 16) begin
          void'(sq.db_cycles.pop_front());
          void'(sq.db_values.pop_front());
        end
      end else if (doorbell.cqid >= 0) begin
        nqe_cq cq = cqs[doorbell.cqid];
        if (doorbell.abs_value > cq.head_accepted) begin
          cq.head_accepted = doorbell.abs_value;
        end
      end
    endfunction

    function void on_st_accepted(nqe_st_word word);
      trace_line($sformatf("status word %016h", word.word));
      case (word.kind)
        WORD_CONFIG: begin
          word.request.accept_cycle = cycle;
          cfg_inflight.push_back(word.request);
          if (word.request.write && word.request.address == REG_CTRL) begin
            enable_accepted = word.request.data[0];
          end
        end
        WORD_COMPLETION: begin
          nqe_cmd cmd = word.cmd;
          nqe_sq sq = sqs[cmd.sqid];
          cmd.completion_sent = 1'b1;
          cmd.status = word.word[52:38];
          cmd.dw0 = word.word[31:0];
          cmd.head_floor = sq.moved;
          if (!cmd.walk_done && cmd.walk != null && cmd.walk.descs.size() > 0) begin
            cover_point("completion during a walk");
          end
        end
        WORD_WALK: begin
          nqe_cmd cmd = word.cmd;
          cmd.walk_requested = 1'b1;
          cmd.walk = model.predict(cmd.sqid, cmd.sqe, cmd.request_length, memory);
          advance_ready(cmd);
          onchip_cmd.push_back(cmd);
          add_note(NOTE_WALK_READY, cmd);
          if (cmd.walk.descs.size() == 0) begin
            cmd.walk_done = 1'b1;
            add_note(NOTE_WALK_DONE, cmd);
            cover_point("walk of length zero");
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Command headers, replies and events at the port

    function void on_ch(bit [191:0] word);
      trace_line($sformatf("ch %048h", word));
      case (word[191:188])
        CH_HEADER: on_header(word);
        CH_REPLY: on_reply(word);
        CH_EVENT: on_event(word);
        default: report_error($sformatf("ch_ word of unknown type %0h: %048h", word[191:188], word));
      endcase
    endfunction

    function void on_header(bit [191:0] word);
      int slot = word[187:181];
      int sqid = word[180:173];
      nqe_sq sq = sqs[sqid];
      nqe_cmd cmd;
      bit [191:0] expected;
      while (sq.header_next < sq.fetched && sq.entries.exists(sq.header_next) &&
             sq.entries[sq.header_next].fetch_error) begin
        sq.header_next++;
      end
      if (sq.header_next >= sq.fetched || !sq.entries.exists(sq.header_next)) begin
        report_error($sformatf("command header for SQ %0d slot %0d with no SQE read outstanding: %048h", sqid, slot,
                               word));
        return;
      end
      cmd = sq.entries[sq.header_next];
      sq.header_next++;
      // The SQEs of a read are in their slots once the header of its last entry leaves, and the reads
      // before it are once the header of its first entry leaves
      if (sq.read_end.exists(cmd.abs_index) && sq.read_end[cmd.abs_index] == cmd.abs_index + 1) begin
        sq.moved = cmd.abs_index + 1;
      end else if (cmd.abs_index > sq.moved) begin
        sq.moved = cmd.abs_index;
      end
      sq.entries_unheaded--;
      sq.last_header = cycle;
      pending_entries--;
      if (!sq.entry_back.exists(cmd.abs_index)) begin
        report_error($sformatf("command header of %s before its SQE read returned", cmd.name()));
      end
      expected = model.header(slot, sqid, cmd.sqe);
      if (word != expected) begin
        report_error($sformatf("command header of %s is %048h, expected %048h", cmd.name(), word, expected));
      end
      if (slots[slot].cmd != null) begin
        report_error($sformatf("slot %0d given to %s while it still holds %s", slot, cmd.name(),
                               slots[slot].cmd.name()));
      end
      cmd.slot = slot;
      cmd.header_seen = 1'b1;
      cmd.header_cycle = cycle;
      slots[slot].cmd = cmd;
      slots[slot].closed = 1'b0;
      slots[slot].uses++;
      if (slots[slot].uses == 2) begin
        cover_point("slot reused");
      end
      header_cycles.push_back(cycle);
      start_walk(cmd);
      add_note(NOTE_HEADER, cmd);
      if (cmd.walk != null) begin
        advance_ready(cmd);
        onchip_cmd.push_back(cmd);
      end
      while (slots[slot].early.size() > 0) begin
        on_descriptor_of(cmd, slots[slot].early.pop_front());
      end
    endfunction

    function void on_reply(bit [191:0] word);
      nqe_cfg_request request;
      if (cfg_inflight.size() == 0) begin
        report_error($sformatf("configuration reply with no request outstanding: %048h", word));
        return;
      end
      request = cfg_inflight.pop_front();
      request.done = 1'b1;
      request.result = word[179:176];
      request.reply = word[127:0];
      request.reply_cycle = cycle;
      if (word[187:180] != request.tag[7:0]) begin
        report_error($sformatf("configuration reply tag %02h, expected %02h (address %04h)", word[187:180], request.tag,
                               request.address));
      end
      if (word[175:128] != 0) begin
        report_error($sformatf("configuration reply bits [175:128] not zero: %048h", word));
      end
      if (request.result != request.expect_result) begin
        report_error($sformatf("configuration %s of %04h gave result %0d, expected %0d", access_name(request.write),
                               request.address, request.result, request.expect_result));
      end
      if (request.write && !(request.address == REG_CTX_CMD && !request.data[9]) && word[127:0] != 0) begin
        report_error($sformatf("reply to write of %04h carries data %032h", request.address, word[127:0]));
      end
      if (request.check_data && ((word[127:0] ^ request.expect_data) & request.expect_mask) != 0) begin
        report_error($sformatf("configuration read of %04h returned %032h, expected %032h under mask %032h",
                               request.address, word[127:0], request.expect_data, request.expect_mask));
      end
      if (request.write && request.result == 0) begin
        if (request.address == REG_CTRL && !request.data[0] && model.enable) begin
          fetch_off_cycle = cycle;
        end
        model.write_register(request.address, request.data);
      end
    endfunction

    function void on_event(bit [191:0] word);
      bit [3:0]  code = word[187:184];
      bit [63:0] info = word[63:0];
      bit        found = 1'b0;
      if (word[183:64] != 0) begin
        report_error($sformatf("event bits [183:64] not zero: %048h", word));
      end
      case (code)
        EV_INVALID_DOORBELL: begin
          invalid_db_log.push_back(info);
          if (expect_invalid_db.size() > 0 && expect_invalid_db[0] == info) begin
            void'(expect_invalid_db.pop_front());
            found = 1'b1;
          end else begin
            for (int i = 0; i < optional_invalid_db.size(); i++) begin
              if (!found && optional_invalid_db[i] == info) begin
                optional_invalid_db.delete(i);
                found = 1'b1;
              end
            end
          end
          if (!found) begin
            report_error($sformatf("invalid doorbell event for %016h, expected %s", info,
                                   expect_invalid_db.size() > 0 ? $sformatf("%016h", expect_invalid_db[0]) : "none"));
          end
          cover_point("invalid doorbell event");
        end
        EV_WORDS_LOST: begin
          if (lost_events_allowed == 0) begin
            report_error($sformatf("doorbell words lost event (%0d words) without a doorbell reset", info[3:0]));
          end else if (info[3:0] > lost_words_limit || info[63:4] != 0) begin
            report_error($sformatf("doorbell words lost event reports %0d words, at most %0d possible (%016h)",
                                   info[3:0], lost_words_limit, info));
          end else begin
            lost_events_allowed--;
            if (lost_events_required > 0) begin
              lost_events_required--;
            end
          end
          lost_words_seen += info[3:0];
          lost_events_seen++;
          cover_point("doorbell words lost event");
        end
        EV_FETCH_ERROR: begin
          int sqid = info[7:0];
          int slot = info[14:8];
          for (int i = 0; i < expect_fetch_error.size(); i++) begin
            if (!found && expect_fetch_error[i].sqid == sqid && expect_fetch_error[i].index[11:0] == info[43:32] &&
                expect_fetch_error[i].two == info[15] && expect_fetch_error[i].resp == info[17:16]) begin
              expect_fetch_error.delete(i);
              found = 1'b1;
            end
          end
          if (!found || info[31:18] != 0 || info[63:44] != 0) begin
            report_error($sformatf("SQE fetch error event %016h (slot %0d) not expected", info, slot));
          end
          cover_point("SQE fetch error event");
        end
        EV_WRITE_ERROR: begin
          for (int i = 0; i < expect_write_error.size(); i++) begin
            if (!found && info >= expect_write_error[i].low && info < expect_write_error[i].high) begin
              expect_write_error.delete(i);
              found = 1'b1;
            end
          end
          if (!found) begin
            report_error($sformatf("write error event for %016h not expected", info));
          end
          cover_point("write error event");
        end
        EV_BAD_STATUS: begin
          if (expect_bad_status.size() > 0 && expect_bad_status[0] == info) begin
            void'(expect_bad_status.pop_front());
          end else begin
            report_error($sformatf("bad status word event for %016h not expected", info));
          end
          cover_point("bad status word event");
        end
        default: report_error($sformatf("event of unknown code %0h: %048h", code, word));
      endcase
    endfunction

    // Descriptors at the port

    function void on_descriptor(bit [127:0] word);
      int slot = word[123:117];
      nqe_slot entry = slots[slot];
      descriptors_seen++;
      trace_line($sformatf("descriptor %s", desc_text(word)));
      if (word[115:111] != 0) begin
        report_error($sformatf("descriptor bits [115:111] not zero: %s", desc_text(word)));
      end
      if (entry.cmd == null) begin
        if (entry.early.size() > 4096) begin
          report_error($sformatf("descriptors for free slot %0d keep coming: %s", slot, desc_text(word)));
          return;
        end
        entry.early.push_back(word);
        return;
      end
      if (entry.closed) begin
        report_error($sformatf("descriptor for slot %0d after the CQE of %s: %s", slot, entry.cmd.name(),
                               desc_text(word)));
        return;
      end
      on_descriptor_of(entry.cmd, word);
    endfunction

    function void on_descriptor_of(nqe_cmd cmd, bit [127:0] word);
      nqe_desc_t  expected;
      bit [127:0] expected_word;
      if (cmd.walk == null) begin
        report_error($sformatf("descriptor for %s before its walk started: %s", cmd.name(), desc_text(word)));
        return;
      end
      if (cmd.walk_done) begin
        report_error($sformatf("descriptor for %s after its last one: %s", cmd.name(), desc_text(word)));
        return;
      end
      if (cmd.fail_at >= 0 && cmd.desc_seen == cmd.fail_at) begin
        expected.kind = DD_ERROR;
        expected.last = 1'b1;
        expected.status = SC_DATA_TRANSFER;
        expected.length = 0;
        expected.address = 0;
      end else if (cmd.desc_seen < cmd.walk.descs.size()) begin
        expected = cmd.walk.descs[cmd.desc_seen];
      end else begin
        report_error($sformatf("descriptor for %s beyond the %0d expected: %s", cmd.name(), cmd.walk.descs.size(),
                               desc_text(word)));
        return;
      end
      expected_word = pack_desc(cmd.slot, expected);
      if (word != expected_word) begin
        report_error($sformatf("descriptor %0d of %s is %s, expected %s", cmd.desc_seen, cmd.name(), desc_text(word),
                               desc_text(expected_word)));
      end
      cmd.desc_seen++;
      if (expected.kind == DD_ERROR) begin
        cover_point($sformatf("error descriptor %04h", expected.status));
      end
      if (word[116]) begin
        cmd.walk_done = 1'b1;
        cmd.walk_end_cycle = cycle;
        count_reads_past_end(cmd);
        add_note(NOTE_WALK_DONE, cmd);
      end else begin
        add_note(NOTE_DESCRIPTOR, cmd);
      end
    endfunction

    // Give the status of a finished walk
    function bit [14:0] walk_status(nqe_cmd cmd);
      if (cmd.fail_at >= 0 && cmd.desc_seen > cmd.fail_at) begin
        return SC_DATA_TRANSFER;
      end
      if (cmd.walk != null && cmd.walk_done) begin
        return cmd.walk.final_status();
      end
      return '0;
    endfunction

    // AXI reads at the port

    function bit [1:0] error_for(nqe_range_t ranges [$], longint unsigned address, longint bytes);
      foreach (ranges[i]) begin
        if (address < ranges[i].high && address + bytes > ranges[i].low) begin
          return ranges[i].resp;
        end
      end
      return RESP_OKAY;
    endfunction

    function int extra_latency(longint unsigned address, longint bytes);
      foreach (slow_reads[i]) begin
        if (address < slow_reads[i].high && address + bytes > slow_reads[i].low) begin
          return slow_read_cycles;
        end
      end
      return 0;
    endfunction

    function nqe_read on_read_request(int id, longint unsigned address, int length, longint valid_cycle);
      nqe_read read = new();
      longint bytes = 32 * (length + 1);
      read.id = id;
      read.address = address;
      read.beats = length + 1;
      read.valid_cycle = valid_cycle;
      read.issue_cycle = cycle;
      read.resp = error_for(read_errors, address, bytes);
      set_beat_responses(read);
      read.order = read_order++;
      ar_requests++;
      trace_line($sformatf("read ID %0d at %016h ARLEN %0d", id, address, length));
      foreach (barred_reads[i]) begin
        if (address < barred_reads[i].high && address + bytes > barred_reads[i].low) begin
          report_error($sformatf("read at %016h (ARLEN %0d) of a list that only a failed read points to", address,
                                 length));
        end
      end
      if (reads.exists(id)) begin
        report_error($sformatf("read ID %0d reused while its read of %016h is outstanding", id, reads[id].address));
      end
      if (all_ids_free && id != 0) begin
        report_error($sformatf("read at %016h took ID %0d while every ID was free", address, id));
      end
      all_ids_free = 1'b0;
      reads[id] = read;
      free_half_of(id);
      if (sq_page_owner.exists(address >> 12)) begin
        classify_sqe_read(read, sq_page_owner[address >> 12], length);
      end else if (msix_table_ready && address >= (model.msix_base & ~64'h1F) && address < model.msix_base + 4096) begin
        read.kind = READ_TABLE;
        cover_point("MSI-X table read");
        if (length != 0) begin
          report_error($sformatf("MSI-X table read at %016h with ARLEN %0d", address, length));
        end
        if (read.resp != RESP_OKAY) begin
          nqe_range_t range;
          range.low = address;
          range.high = address + 32;
          expect_write_error.push_back(range);
          cover_point("error on MSI-X table read");
        end
      end else begin
        classify_list_read(read);
      end
      if (keep_ar_log) begin
        ar_log.push_back(read);
      end
      return read;
    endfunction

    // Give every beat the read's response, then apply the first beat error chosen for this address, or for the
    // line that the read covers if the error is given by line. The read fails if any of its beats fails.
    function void set_beat_responses(nqe_read read);
      read.beat_resp = new[read.beats];
      foreach (read.beat_resp[b]) begin
        read.beat_resp[b] = read.resp;
      end
      foreach (beat_errors[i]) begin
        longint offset = longint'(beat_errors[i].address - read.address);
        if (beat_errors[i].by_line) begin
          if (offset < 0 || offset >= 32 * read.beats) begin
            continue;
          end
          beat_errors[i].beat = int'(offset / 32);
        end else if (offset != 0) begin
          continue;
        end
        if (beat_errors[i].beat < read.beats) begin
          foreach (read.beat_resp[b]) begin
            if (beat_errors[i].beat < 0 || beat_errors[i].beat == b) begin
              read.beat_resp[b] = beat_errors[i].resp;
            end
          end
          read.zero_failed = beat_errors[i].zero_data;
          trace_line($sformatf("read at %016h given beat error %0d on beat %0d", read.address, beat_errors[i].resp,
                               beat_errors[i].beat));
          beat_errors.delete(i);
          break;
        end
      end
      foreach (read.beat_resp[b]) begin
        if (read.beat_resp[b] != RESP_OKAY && read.resp == RESP_OKAY) begin
          read.resp = read.beat_resp[b];
        end
      end
    endfunction

    function void classify_sqe_read(nqe_read read, int sqid, int length);
      nqe_sq sq = sqs[sqid];
      longint index = (read.address - sq.base) / 64;
      int count = (length == 3) ? 2 : 1;
      read.kind = READ_SQE;
      read.sqid = sqid;
      read.count = count;
      read.first_abs = sq.fetched;
      if (!sq.valid) begin
        report_error($sformatf("SQE read at %016h of deleted SQ %0d", read.address, sqid));
      end
      if (length != 1 && length != 3) begin
        report_error($sformatf("SQE read of SQ %0d with ARLEN %0d", sqid, length));
      end
      if (read.address[5:0] != 0 || index != sq.fetched % sq.size) begin
        report_error($sformatf("SQE read of SQ %0d entry %0d, expected entry %0d next", sqid, index,
                               sq.fetched % sq.size));
      end
      if (sq.fetched + count > sq.doorbelled) begin
        report_error($sformatf("SQE read of SQ %0d entry %0d before its tail doorbell (tail entries %0d)", sqid, index,
                               sq.doorbelled));
      end
      if (count == 2 && (index % 2 != 0 || index + 1 >= sq.size)) begin
        report_error($sformatf("two SQEs read from SQ %0d at odd head or ring end (entry %0d of %0d)", sqid, index,
                               sq.size));
      end
      if (count > model.burst()) begin
        report_error($sformatf("SQ %0d read %0d SQEs with arbitration burst %0d", sqid, count, model.burst()));
      end
      // A grant made before fetching was disabled may still send its read while the AR channel is busy
      if (!model.enable && !enable_accepted && (fetch_off_cycle < 0 || cycle > fetch_off_cycle + 500 ||
                                                sq.doorbell_cycle(sq.fetched) > fetch_off_cycle)) begin
        report_error($sformatf("SQE read of SQ %0d while fetching is disabled", sqid));
      end
      if (sqid != 0) begin
        int free_slots = SLOTS - occupancy();
        if (free_slots <= ADMIN_SLOTS - 2) begin
          report_error($sformatf("I/O SQ %0d granted with only %0d of %0d slots free", sqid, free_slots, SLOTS));
        end
      end
      if (record_grants) begin
        nqe_grant_t grant;
        grant.cycle = cycle;
        grant.sqid = sqid;
        grant.count = count;
        grant.occupancy = occupancy();
        grant.contested = class_waiting(1, 64) && class_waiting(2, 64) && class_waiting(3, 64);
        grants.push_back(grant);
      end
      if (arbitration_check) begin
        check_arbitration(sqid);
      end
      for (int i = 0; i < count; i++) begin
        sq.read_end[sq.fetched] = read.first_abs + count;
        if (sq.entries.exists(sq.fetched)) begin
          if (read.resp != RESP_OKAY) begin
            sq.entries[sq.fetched].fetch_error = 1'b1;
            open_count--;
            sq.by_cid.delete(int'(sq.entries[sq.fetched].cid));
          end
        end else begin
          report_error($sformatf("SQE read of SQ %0d entry %0d that the host never wrote", sqid, sq.fetched % sq.size));
        end
        sq.fetched++;
      end
      if (read.resp != RESP_OKAY) begin
        nqe_fetch_error_t expected;
        expected.sqid = sqid;
        expected.index = index;
        expected.two = count == 2;
        expected.resp = read.resp;
        expect_fetch_error.push_back(expected);
        cover_point("error on SQE read");
      end
      pending_entries += count;
      sq.entries_unheaded += count;
      sq.reads_outstanding++;
      if (count == 2) begin
        cover_point("two SQEs in one read");
      end else begin
        cover_point("one SQE in one read");
      end
    endfunction

    function void classify_list_read(nqe_read read);
      longint first_line = read.address >> 5;
      read.kind = READ_LIST;
      list_requests++;
      cover_point("list read");
      if (read.address[4:0] != 0) begin
        report_error($sformatf("list read at %016h with bits [4:0] set", read.address));
      end
      for (longint line = first_line; line < first_line + read.beats; line++) begin
        if (line_owner.exists(line)) begin
          bit known = 1'b0;
          foreach (read.owners[i]) begin
            if (read.owners[i] == line_owner[line]) begin
              known = 1'b1;
            end
          end
          if (!known) begin
            read.owners.push_back(line_owner[line]);
          end
        end
      end
      if (read.owners.size() == 0) begin
        report_error($sformatf("read at %016h (ARLEN %0d) of memory that holds no list of any command", read.address,
                               read.beats - 1));
      end
      if (last_done.exists(read.id) && last_done[read.id].resp != RESP_OKAY) begin
        cover_point("list read on an ID whose last read failed");
        if (read.beats == 1) begin
          cover_point("one-beat list read on an ID whose last read failed");
        end
      end
      if (read.resp != RESP_OKAY && read.beat_resp[0] == RESP_OKAY) begin
        cover_point("list read failed on a later beat alone");
      end
      mark_first_half(read);
      foreach (read.owners[i]) begin
        nqe_cmd cmd = commands[read.owners[i]];
        if (read.resp != RESP_OKAY) begin
          fail_walk(cmd, read);
        end
        check_late_read(cmd, read);
        if (last_done.exists(read.id) && last_done[read.id].kind == READ_LIST) begin
          foreach (last_done[read.id].owners[o]) begin
            if (last_done[read.id].owners[o] == cmd.id) begin
              read.reused = 1'b1;
            end
          end
        end
        for (int t = 0; t < turns.size(); t++) begin
          if (turns[t].cmd == cmd && turns[t].target == read.address) begin
            finish_turn(turns[t], read);
            turns.delete(t);
            break;
          end
        end
      end
    endfunction

    // Note a list read that ends at a page end inside a descriptor. The engine keeps its ID as the first half
    // of a split descriptor until the job of the completing chunk ends. A read of an SGL past the descriptors
    // that the walk uses may end inside one too, and is counted until the walk ends.
    function void mark_first_half(nqe_read read);
      longint unsigned high = read.address + 32 * read.beats;
      if (high[11:0] != 0) begin
        return;
      end
      foreach (read.owners[i]) begin
        nqe_cmd cmd = commands[read.owners[i]];
        bit     clean = 1'b0;
        start_walk(cmd);
        if (cmd.walk == null || cmd.sqe[15:14] == 2'b00) begin
          continue;
        end
        foreach (cmd.walk.items[k]) begin
          if (cmd.walk.items[k].address < high && cmd.walk.items[k].address + cmd.walk.items[k].bytes > high) begin
            read.half_cmd = cmd;
            read.half_item = k;
            kept_halves.push_back(read);
            return;
          end
          if (cmd.walk.items[k].address + cmd.walk.items[k].bytes == high) begin
            clean = 1'b1;
          end
        end
        if (!clean) begin
          read.half_cmd = cmd;
          read.half_item = cmd.walk.items.size();
          kept_halves.push_back(read);
          return;
        end
      end
    endfunction

    // A kept first half is surely freed once its walk has sent a descriptor from a chunk after the completing
    // one, because jobs of one slot run one at a time in chunk order. The completing chunk starts at the page end
    // and holds at most 128 bytes. The job that sends the last descriptor frees its halves when walk control
    // takes its end, up to 15 cycles later.
    function bit half_freed(nqe_read half);
      nqe_cmd          cmd = half.half_cmd;
      longint unsigned page_end = half.address + 32 * half.beats;
      if (cmd.cqe_written || (cmd.walk_done && cycle > cmd.walk_end_cycle + 16)) begin
        return 1'b1;
      end
      if (cmd.walk_done) begin
        return 1'b0;
      end
      for (int d = cmd.desc_seen - 1; d >= 0; d--) begin
        int source = cmd.walk.sources[d];
        if (source >= 0) begin
          return source > half.half_item &&
                 (cmd.walk.items[source].address < page_end || cmd.walk.items[source].address >= page_end + 128);
        end
      end
      return 1'b0;
    endfunction

    // A read ID that reaches AR again was freed, so a first half that held it is no longer kept
    function void free_half_of(int id);
      foreach (kept_halves[i]) begin
        if (kept_halves[i].id == id) begin
          kept_halves.delete(i);
          return;
        end
      end
    endfunction

    // Count the first halves that the engine may still keep
    function int kept_half_count();
      int i = 0;
      while (i < kept_halves.size()) begin
        if (half_freed(kept_halves[i])) begin
          kept_halves.delete(i);
        end else begin
          i++;
        end
      end
      return kept_halves.size();
    endfunction

    // Follow the most first halves kept during each open turn. Call once per cycle.
    function void sample_turns();
      int kept;
      if (turns.size() == 0) begin
        return;
      end
      kept = kept_half_count();
      foreach (turns[t]) begin
        if (kept > turns[t].halves_peak) begin
          turns[t].halves_peak = kept;
        end
      end
    endfunction

    // Tell whether a list read holds any entry or descriptor that the walk uses
    function bit read_needed(nqe_cmd cmd, nqe_read read);
      longint unsigned low = read.address;
      longint unsigned high = read.address + 32 * read.beats;
      foreach (cmd.walk.items[i]) begin
        if (cmd.walk.items[i].address < high && cmd.walk.items[i].address + cmd.walk.items[i].bytes > low) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Count the reads ahead of a walk that are still open at its last descriptor, and check those that
    // reached AR in the same cycle
    function void count_reads_past_end(nqe_cmd cmd);
      foreach (reads[id]) begin
        if (reads[id].kind == READ_LIST && !read_needed(cmd, reads[id])) begin
          foreach (reads[id].owners[o]) begin
            if (reads[id].owners[o] == cmd.id) begin
              check_late_read(cmd, reads[id]);
              cover_point("list read ahead open at the walk end");
              if (reads[id].reused) begin
                cover_point("list read ahead on its walk's last ID open at the walk end");
              end
            end
          end
        end
      end
    endfunction

    // Reads ahead are requested before the walk ends and reach AR within a few cycles. A read of unneeded list
    // memory well after the last descriptor was requested by a walk that had already ended. The walk ends at
    // the step of its last entry, and an error descriptor takes one more step.
    function void check_late_read(nqe_cmd cmd, nqe_read read);
      longint ended;
      if (late_read_margin < 0 || cmd.walk == null || cmd.walk_end_cycle < 0) begin
        return;
      end
      ended = cmd.walk_end_cycle - (cmd.walk.ended_in_error ? 1 : 0);
      if (read.valid_cycle <= ended + late_read_margin || read.late || read_needed(cmd, read)) begin
        return;
      end
      read.late = 1'b1;
      report_error($sformatf("late list read at %016h (ARLEN %0d) of memory that %s does not need, %0d cycles %s",
                             read.address, read.beats - 1, cmd.name(), read.valid_cycle - ended,
                             "after its walk ended"));
    endfunction

    // Predict the walk of an I/O command, which starts before its header may have left
    function void start_walk(nqe_cmd cmd);
      if (cmd.walk == null && model.derives_length(cmd.sqid, cmd.sqe[7:0])) begin
        cmd.walk = model.predict(cmd.sqid, cmd.sqe, -1, memory);
        if (cmd.walk.descs.size() == 0) begin
          cmd.walk_done = 1'b1;
        end
      end
    endfunction

    // End the walk at the first item of a failed read
    function void fail_walk(nqe_cmd cmd, nqe_read read);
      longint unsigned low = read.address;
      longint unsigned high = read.address + 32 * read.beats;
      start_walk(cmd);
      if (cmd.walk == null || cmd.done) begin
        return;
      end
      cover_point("error on list read");
      foreach (cmd.walk.items[i]) begin
        nqe_item_t item = cmd.walk.items[i];
        if (item.address < high && item.address + item.bytes > low && item.first_desc >= cmd.desc_seen) begin
          if (cmd.fail_at < 0 || item.first_desc < cmd.fail_at) begin
            cmd.fail_at = item.first_desc;
          end
          break;
        end
      end
    endfunction

    function void finish_turn(nqe_turn turn, nqe_read read);
      int length = int'(read.valid_cycle - turn.start);
      bit contended = turn.contended || r_beats != turn.beats_at_start || ar_requests - 1 != turn.requests_at_start ||
                      dd_stall_cycles != turn.stalls_at_start;
      // A turn read that would start another first half is refused while first halves sit at their limit, and
      // the walker asks for it about 10 cycles after the last beat instead
      if (!contended && read.half_cmd != null && turn.halves_peak >= HALF_LIMIT) begin
        trace_line($sformatf("turn of %0d cycles to %016h for %s with %0d first halves kept", length, turn.target,
                             turn.cmd.name(), turn.halves_peak));
        cover_point("turn held only by the limit on first halves");
        contended = 1'b1;
      end
      turn_count++;
      if (contended) begin
        turn_contended++;
        return;
      end
      cover_point("turn without contention");
      if (length > turn_max) begin
        turn_max = length;
      end
      // Turn assertion: without contention the next list read leaves within eight cycles
      if (length > TURN_LIMIT) begin
        report_error($sformatf("turn assertion: %0d cycles from the last list beat to the read of %016h for %s",
                               length, turn.target, turn.cmd.name()));
      end
    endfunction

    function void on_read_beat(nqe_read read, bit last);
      r_beats++;
      if (last_read_open && last_read_id != read.id) begin
        cover_point("interleaved read beats");
      end
      read.beats_done++;
      last_read_id = read.id;
      last_read_open = !last;
    endfunction

    function void on_read_done(nqe_read read);
      trace_line($sformatf("read ID %0d done, response %0d", read.id, read.resp));
      read.done_cycle = cycle;
      reads.delete(read.id);
      last_done[read.id] = read;
      foreach (reads[id]) begin
        if (reads[id].order < read.order) begin
          cover_point("read returned out of order");
          break;
        end
      end
      case (read.kind)
        READ_SQE: sqe_read_done(read);
        READ_LIST: list_read_done(read);
        READ_TABLE: begin
          if (read.resp != RESP_OKAY) begin
            int vector = int'((read.address - (model.msix_base & ~64'h1F)) / 16);
            for (int v = vector; v < vector + 2 && v < 256; v++) begin
              msix_uncovered[v] = 0;
              msix_allowance[v] = 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void sqe_read_done(nqe_read read);
      nqe_sq sq = sqs[read.sqid];
      for (int i = 0; i < read.count; i++) begin
        sq.entry_back[read.first_abs + i] = 1'b1;
      end
      while (sq.entry_back.exists(sq.returned)) begin
        sq.returned++;
      end
      sq.reads_outstanding--;
      sq.last_read_done = cycle;
      if (read.resp != RESP_OKAY) begin
        pending_entries -= read.count;
        sq.entries_unheaded -= read.count;
        sq.last_header = cycle;
      end
    endfunction

    function void list_read_done(nqe_read read);
      longint unsigned low = read.address;
      longint unsigned high = read.address + 32 * read.beats;
      foreach (read.owners[o]) begin
        list_done_cycle.push_back(cycle);
        list_done_owner.push_back(read.owners[o]);
      end
      while (list_done_cycle.size() > 0 && list_done_cycle[0] < cycle - 16) begin
        void'(list_done_cycle.pop_front());
        void'(list_done_owner.pop_front());
      end
      foreach (read.owners[o]) begin
        nqe_cmd cmd = commands[read.owners[o]];
        start_walk(cmd);
        if (cmd.walk == null || cmd.cqe_written) begin
          continue;
        end
        foreach (cmd.walk.items[i]) begin
          nqe_item_t item = cmd.walk.items[i];
          if (item.address < high && item.address + item.bytes > low) begin
            cover_item(cmd, i, item, low, high);
          end
        end
        advance_ready(cmd);
      end
    endfunction

    // Count descriptors whose list data has arrived
    function void advance_ready(nqe_cmd cmd);
      while (cmd.item_arrived.exists(cmd.items_arrived)) begin
        cmd.items_arrived++;
      end
      while (cmd.ready_upto < cmd.walk.descs.size() && cmd.walk.sources[cmd.ready_upto] < cmd.items_arrived) begin
        cmd.ready_upto++;
      end
    endfunction

    // Note which bytes of an item have arrived
    function void cover_item(nqe_cmd cmd, int index, nqe_item_t item, longint unsigned low, longint unsigned high);
      bit [15:0] covered_bytes = cmd.pointer_cover.exists(index) ? cmd.pointer_cover[index] : 16'd0;
      bit [15:0] full = (16'd1 << item.bytes) - 1;
      for (int b = 0; b < item.bytes; b++) begin
        if (item.address + b >= low && item.address + b < high) begin
          covered_bytes[b] = 1'b1;
        end
      end
      cmd.pointer_cover[index] = covered_bytes;
      if (covered_bytes == full) begin
        cmd.item_arrived[index] = 1'b1;
        if (item.pointer) begin
          cover_pointer(cmd, index, item);
        end
      end
    endfunction

    // Start timing a turn once every byte of its pointer has arrived
    function void cover_pointer(nqe_cmd cmd, int index, nqe_item_t item);
      nqe_turn turn;
      if (cmd.pointer_started.exists(index)) begin
        return;
      end
      turn = new();
      cmd.pointer_started[index] = 1'b1;
      turn.cmd = cmd;
      turn.target = item.target;
      turn.start = cycle;
      turn.beats_at_start = r_beats;
      turn.requests_at_start = ar_requests;
      turn.stalls_at_start = dd_stall_cycles;
      turn.halves_peak = kept_half_count();
      // Treat another walk with recent or waiting list data as contention
      turn.contended = ar_waiting;
      foreach (list_done_owner[i]) begin
        if (list_done_owner[i] != cmd.id) begin
          turn.contended = 1'b1;
        end
      end
      foreach (onchip_cmd[i]) begin
        nqe_cmd other = onchip_cmd[i];
        if (other != cmd && !other.walk_done && other.desc_seen < other.ready_upto &&
            other.walk.sources[other.desc_seen] >= 0) begin
          turn.contended = 1'b1;
        end
      end
      turns.push_back(turn);
      if (((item.address + item.bytes - 1) >> 12) != (item.address >> 12) ||
          (item.address >> 5) != ((item.address + item.bytes - 1) >> 5)) begin
        cover_point("pointer split over two lines");
      end
    endfunction

    // Count a cycle for the list descriptor rate when some walk has the list data of its next
        // descriptor on chip. Call once per cycle, before the descriptor of that cycle.
    function void onchip_sample(bit descriptor, bit ready);
      bit waiting = 1'b0;
      int i = 0;
      if (!ready) begin
        dd_stall_cycles++;
      end
      while (i < onchip_cmd.size()) begin
        nqe_cmd cmd = onchip_cmd[i];
        if (cmd.walk_done || cmd.cqe_written) begin
          onchip_cmd.delete(i);
          continue;
        end
        if (cmd.desc_seen < cmd.ready_upto && cmd.walk.sources[cmd.desc_seen] >= 0) begin
          waiting = 1'b1;
        end
        i++;
      end
      // Count only the steady state between the first and last descriptors of the measured share
      if (onchip_measure && descriptor) begin
        onchip_seen++;
      end
      if (onchip_measure && onchip_seen > onchip_first && onchip_seen <= onchip_last) begin
        if (ready && waiting && !descriptor) begin
          trace_line("list data on chip and no descriptor");
        end
        if (ready && (waiting || descriptor)) begin
          onchip_cycles++;
          if (descriptor) begin
            onchip_descs++;
          end
        end
      end
    endfunction

    function int occupancy();
      int used = 0;
      foreach (slots[s]) begin
        if (slots[s].cmd != null) begin
          used++;
        end
      end
      return used + pending_entries;
    endfunction

    // Check that a grant skips no waiting queue of its class after the last one granted
    function void check_round_robin(int sqid);
      int klass = sqs[sqid].klass;
      int last = round_robin_last[klass];
      if (last > 0) begin
        for (int q = last % 255 + 1; q != sqid; q = q % 255 + 1) begin
          if (sqs[q].valid && sqs[q].klass == klass && queue_waiting(sqs[q], arbitration_margin)) begin
            report_error($sformatf("SQ %0d of class %0d granted after SQ %0d, skipping waiting SQ %0d", sqid, klass,
                                   last, q));
            break;
          end
        end
      end
      round_robin_last[klass] = sqid;
    endfunction

    // Tell whether a queue has waited margin cycles with entries and no fetch in flight
    function bit queue_waiting(nqe_sq sq, int margin);
      return sq.valid && sq.doorbelled_before(cycle - margin) > sq.fetched && sq.reads_outstanding == 0 &&
             sq.entries_unheaded == 0 && sq.last_read_done <= cycle - margin && sq.last_header <= cycle - margin;
    endfunction

    function bit class_waiting(int klass, int margin);
      for (int q = 1; q < 256; q++) begin
        if (sqs[q].klass == klass && queue_waiting(sqs[q], margin)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void check_arbitration(int sqid);
      int rank = (sqid == 0) ? 0 : (sqs[sqid].klass == 0 ? 1 : 2);
      if (round_robin_check && sqid != 0) begin
        check_round_robin(sqid);
      end
      for (int q = 0; q < 256; q++) begin
        nqe_sq other = sqs[q];
        int other_rank = (q == 0) ? 0 : (other.klass == 0 ? 1 : 2);
        if (!other.valid || other_rank >= rank || q == sqid) begin
          continue;
        end
        // Report a lower class granted past a waiting queue
        if (queue_waiting(other, arbitration_margin)) begin
          arbitration_inversions++;
          if (arbitration_inversions <= 5) begin
            longint since = other.doorbell_cycle(other.fetched);
            if (other.last_header > since) begin
              since = other.last_header;
            end
            if (other.last_read_done > since) begin
              since = other.last_read_done;
            end
            report_error($sformatf("SQ %0d (rank %0d) granted while SQ %0d (rank %0d) had waited %0d cycles %s",
                                   sqid, rank, q, other_rank, cycle - since, "with entries and no fetch in flight"));
          end
        end
      end
    endfunction

    // AXI writes at the port

    function nqe_write on_write(longint unsigned address, int size, bit [127:0] data, bit [15:0] strobe);
      nqe_write write = new();
      write.address = address;
      write.size = size;
      write.data = data;
      write.strobe = strobe;
      write.cycle = cycle;
      write.resp = error_for(write_errors, address, 1);
      trace_line($sformatf("write at %016h size %0d data %032h strobes %04h", address, size, data, strobe));
      if (size == 4 && cq_page_owner.exists(address >> 12)) begin
        write.kind = WRITE_CQE;
        check_cqe(write, cqs[cq_page_owner[address >> 12]]);
      end else if (size == 2 && vector_by_address.exists(address)) begin
        write.kind = WRITE_MSIX;
        check_message(write);
      end else begin
        write.kind = WRITE_OTHER;
        report_error($sformatf("write of size %0d to %016h that is neither a CQE nor an MSI-X message", size, address));
      end
      memory.write_strobed(address, data, strobe);
      writes_outstanding++;
      if (write.resp != RESP_OKAY) begin
        nqe_range_t range;
        range.low = address;
        range.high = address + 1;
        expect_write_error.push_back(range);
        if (write.kind == WRITE_CQE) begin
          cover_point("error on CQE write");
        end else begin
          cover_point("error on MSI-X write");
        end
      end
      return write;
    endfunction

    function void check_cqe(nqe_write write, nqe_cq cq);
      bit [127:0] data = write.data;
      int sqid = data[95:80];
      int sqhd = data[79:64];
      int cid = data[111:96];
      nqe_sq sq = sqs[sqid];
      nqe_cmd cmd;
      longint lowest;
      longint found = -1;
      if (!cq.valid) begin
        report_error($sformatf("CQE write to %016h of deleted CQ %0d", write.address, cq.qid));
      end
      if (write.address != cq.base + 16 * cq.tail) begin
        report_error($sformatf("CQE written to %016h, expected CQ %0d entry %0d at %016h", write.address, cq.qid,
                               cq.tail, cq.base + 16 * cq.tail));
      end
      if (write.strobe != 16'hFFFF) begin
        report_error($sformatf("CQE write strobes %04h", write.strobe));
      end
      if (cq.written - cq.head_accepted >= cq.size - 1) begin
        report_error($sformatf("CQE written to full CQ %0d (%0d entries unread of %0d)", cq.qid,
                               cq.written - cq.head_accepted, cq.size));
      end
      if (!sq.by_cid.exists(cid)) begin
        report_error($sformatf("CQE for SQ %0d CID %04h, which has no command outstanding: %032h", sqid, cid, data));
        advance_cq(cq);
        return;
      end
      cmd = sq.by_cid[cid];
      write.cmd = cmd;
      if (!cmd.completion_sent || cmd.cqe_written) begin
        report_error($sformatf("CQE for %s, which already has one or was not completed by the back end", cmd.name()));
      end
      if (sq.cqid != cq.qid) begin
        report_error($sformatf("CQE for %s written to CQ %0d, its SQ uses CQ %0d", cmd.name(), cq.qid, sq.cqid));
      end
      if (data[31:0] != cmd.dw0 || data[63:32] != 0 || data[127:113] != cmd.status || data[112] != cq.phase) begin
        report_error($sformatf("CQE of %s is %032h, expected DW0 %08h, DW1 0, status %04h, phase %0d", cmd.name(), data,
                               cmd.dw0, cmd.status, cq.phase));
      end
      // Place the reported head between the entries moved into their slots before the completion
      // arrived and the entries returned now, and never behind an earlier CQE of the SQ. The engine
      // moves a read's SQEs into their slots after the read data, and under load much later.
      lowest = cmd.head_floor > sq.reported ? cmd.head_floor : sq.reported;
      for (longint position = lowest; position <= sq.returned; position++) begin
        if (position % sq.size == sqhd) begin
          found = position;
        end
      end
      if (found < 0) begin
        report_error($sformatf("CQE of %s reports SQ head %0d, outside %0d to %0d (%0d moved at completion, %0d %s)",
                               cmd.name(), sqhd, lowest % sq.size, sq.returned % sq.size, cmd.head_floor % sq.size,
                               sq.reported % sq.size, "in the last CQE of the SQ"));
      end else begin
        cmd.sqhd_abs = found;
        sq.reported = found;
        if (found < sq.returned) begin
          cover_point("CQE head behind a returned SQE read");
        end
        if (found < sq.fetched) begin
          cover_point("CQE head behind fetch head");
        end
      end
      cmd.cqe_written = 1'b1;
      slots[cmd.slot].closed = 1'b1;
      if (cq.tail == cq.size - 1) begin
        cover_point("CQ wrap");
      end
      advance_cq(cq);
    endfunction

    function void advance_cq(nqe_cq cq);
      cq.tail++;
      cq.written++;
      cqes_written++;
      if (cq.tail == cq.size) begin
        cq.tail = 0;
        cq.phase = !cq.phase;
      end
    endfunction

    function void check_message(nqe_write write);
      int vector = vector_by_address[write.address];
      int lane = write.address[3:2];
      bit [15:0] strobe = 16'hF << (4 * lane);
      messages_written++;
      cover_point("MSI-X message");
      if (write.strobe != strobe || write.data[32 * lane +: 32] != msix_data[vector]) begin
        report_error($sformatf("MSI-X message of vector %0d to %016h has data %032h strobes %04h, expected %08h %s %0d",
                               vector, write.address, write.data, write.strobe, msix_data[vector], "in lane", lane));
      end
      if (msix_masked[vector] && msix_mask_settled[vector]) begin
        report_error($sformatf("MSI-X message of vector %0d while its entry is masked", vector));
      end
      if (msix_uncovered[vector] == 0 && !msix_credit[vector] && !msix_allowance[vector]) begin
        report_error($sformatf("MSI-X message of vector %0d with no completion or unmask to cause it", vector));
      end
      if (msix_uncovered[vector] == 0 && !msix_credit[vector]) begin
        msix_allowance[vector] = 1'b0;
      end else begin
        msix_allowance[vector] = msix_last_cause[vector] + 16 >= cycle;
      end
      if (msix_credit[vector]) begin
        cover_point("MSI-X message after unmask");
      end
      if (msix_uncovered[vector] > 1) begin
        cover_point("MSI-X message covers two completions");
      end
      msix_uncovered[vector] = 0;
      msix_credit[vector] = 1'b0;
      msix_messages[vector]++;
    endfunction

    function void on_write_response(nqe_write write);
      writes_outstanding--;
      trace_line($sformatf("write response for %016h, response %0d", write.address, write.resp));
      if (write.kind == WRITE_CQE && write.cmd != null) begin
        nqe_cmd cmd = write.cmd;
        nqe_cq cq = cqs[sqs[cmd.sqid].cqid];
        cmd.done = 1'b1;
        if (slots[cmd.slot].cmd == cmd) begin
          slots[cmd.slot].cmd = null;
          slots[cmd.slot].closed = 1'b0;
        end
        if (cq.ien) begin
          int vector = cq.vector;
          if (write.resp != RESP_OKAY) begin
            msix_allowance[vector] = 1'b1;
          end else begin
            msix_uncovered[vector]++;
            msix_last_cause[vector] = cycle;
            if (msix_masked[vector]) begin
              msix_pending[vector] = 1'b1;
              cover_point("completion on a masked vector");
            end
          end
        end
      end
    endfunction

    // Drain and final checks

    function int commands_open();
      return open_count;
    endfunction

    function string busy_reason();
      if (doorbells.size() > 0) begin
        return "doorbells queued";
      end
      if (st_config.size() > 0 || cfg_inflight.size() > 0) begin
        return "configuration requests open";
      end
      if (commands_open() > 0) begin
        return $sformatf("%0d commands open", commands_open());
      end
      if (st_backend.size() > 0) begin
        return "status words queued";
      end
      if (reads.size() > 0) begin
        return $sformatf("%0d reads outstanding", reads.size());
      end
      if (writes_outstanding > 0) begin
        return $sformatf("%0d writes outstanding", writes_outstanding);
      end
      for (int v = 0; v < 256; v++) begin
        if ((msix_uncovered[v] > 0 && !msix_masked[v]) || msix_credit[v]) begin
          return $sformatf("MSI-X message of vector %0d missing", v);
        end
      end
      foreach (slots[s]) begin
        if (slots[s].early.size() > 0) begin
          return $sformatf("descriptors for free slot %0d", s);
        end
      end
      if (expect_invalid_db.size() > 0) begin
        return "invalid doorbell events missing";
      end
      if (expect_bad_status.size() > 0) begin
        return "bad status word events missing";
      end
      if (expect_fetch_error.size() > 0) begin
        return "SQE fetch error events missing";
      end
      if (expect_write_error.size() > 0) begin
        return "write error events missing";
      end
      if (lost_events_required > 0) begin
        return "doorbell words lost event missing";
      end
      return "";
    endfunction

    // List the first open commands
    function void describe_open(int limit);
      int shown = 0;
      foreach (commands[id]) begin
        nqe_cmd cmd = commands[id];
        if (cmd.abs_index >= 0 && !cmd.fetch_error && !cmd.consumed && shown < limit) begin
          nqe_sq sq = sqs[cmd.sqid];
          note($sformatf("  open %s: fetched %0d header %0d walk %0d/%0d done %0d hold %0d", cmd.name(),
                         cmd.abs_index < sq.fetched, cmd.header_seen, cmd.desc_seen,
                         cmd.walk == null ? -1 : cmd.walk.descs.size(), cmd.walk_done, cmd.hold));
          note($sformatf("    completion %0d CQE %0d response %0d", cmd.completion_sent, cmd.cqe_written, cmd.done));
          shown++;
        end
      end
    endfunction

    function void final_check();
      foreach (slots[s]) begin
        if (slots[s].early.size() > 0) begin
          report_error($sformatf("%0d descriptors for slot %0d never matched a command, first %s",
                                 slots[s].early.size(), s, desc_text(slots[s].early[0])));
        end
        if (slots[s].cmd != null) begin
          report_error($sformatf("slot %0d still holds %s at the end", s, slots[s].cmd.name()));
        end
      end
      foreach (commands[id]) begin
        nqe_cmd cmd = commands[id];
        if (cmd.abs_index >= 0 && !cmd.fetch_error && !cmd.consumed) begin
          report_error($sformatf("%s never completed (header %0d, descriptors %0d, completion %0d, CQE %0d)",
                                 cmd.name(), cmd.header_seen, cmd.desc_seen, cmd.completion_sent, cmd.cqe_written));
        end
      end
      for (int v = 0; v < 256; v++) begin
        if (msix_uncovered[v] > 0 && !msix_masked[v]) begin
          report_error($sformatf("no MSI-X message for vector %0d after %0d completions", v, msix_uncovered[v]));
        end
        if (msix_credit[v]) begin
          report_error($sformatf("no MSI-X message for vector %0d after its unmask with the pending bit set", v));
        end
      end
      foreach (expect_invalid_db[i]) begin
        report_error($sformatf("no invalid doorbell event for %016h", expect_invalid_db[i]));
      end
      if (lost_events_required > 0) begin
        report_error($sformatf("%0d doorbell resets without a doorbell words lost event", lost_events_required));
      end
      foreach (expect_bad_status[i]) begin
        report_error($sformatf("no bad status word event for %016h", expect_bad_status[i]));
      end
      foreach (expect_fetch_error[i]) begin
        report_error($sformatf("no SQE fetch error event for SQ %0d entry %0d", expect_fetch_error[i].sqid,
                               expect_fetch_error[i].index));
      end
      foreach (expect_write_error[i]) begin
        report_error($sformatf("no write error event for %016h", expect_write_error[i].low));
      end
      if (cfg_inflight.size() > 0) begin
        report_error($sformatf("%0d configuration requests never answered", cfg_inflight.size()));
      end
    endfunction

  endclass

  nqe_scoreboard scoreboard;

endpackage
