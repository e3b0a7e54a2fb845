// Test sequences

module nqe_tb_tests
  import nqe_tb_pkg::*;
  import nqe_tb_hostmem_pkg::*;
  import nqe_model_pkg::*;
  import nqe_tb_scoreboard_pkg::*;
(
  input  logic clk,
  input  logic db_clk,
  output logic rst_n,
  output logic db_rst_n,
  output logic done
);

  // Command kinds for the traffic generator
  localparam int KIND_SHORT     = 0;
  localparam int KIND_LIST      = 1;
  localparam int KIND_CHAIN     = 2;
  localparam int KIND_SGL1      = 3;
  localparam int KIND_SEGMENTS  = 4;
  localparam int KIND_ADMIN     = 5;
  localparam int KIND_NO_DATA   = 6;
  localparam int KIND_ZERO      = 7;
  localparam int KIND_MIXED     = 8;
  localparam int KIND_VIRUS     = 9;
  localparam int KIND_SGL_END   = 10;
  localparam int KIND_PRP_BAD   = 11;
  localparam int KIND_SGL_TYPE  = 12;
  localparam int KIND_EARLY_END = 13;

  longint          msix_table;
  longint          msix_messages;
  longint          lengths [$];
  int              traffic_left;
  int              traffic_kind;
  int              traffic_queues [$];
  int              traffic_depth;
  bit              traffic_on;
  longint          run_start;

  // Host tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_request(nqe_cfg_request request);
    int waited = 0;
    while (!request.done && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!request.done) begin
      report_error($sformatf("no reply to the configuration %s of %04h", access_name(request.write), request.address));
    end
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    wait_request(scoreboard.config_write(address, data));
  endtask

  task automatic read_register(bit [15:0] address);
    wait_request(scoreboard.config_read(address));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value);
    nqe_cfg_request request = scoreboard.config_read(address);
    request.check_data = 1'b1;
    request.expect_data = {96'd0, value};
    request.expect_mask = {96'd0, 32'hFFFF_FFFF};
    wait_request(request);
  endtask

  task automatic expect_unknown(bit write, bit [15:0] address);
    nqe_cfg_request request = scoreboard.config_access(write, address, 32'h1234_5678);
    request.expect_result = 4'd1;
    wait_request(request);
    cover_point("unknown register address");
  endtask

  task automatic make_cq(int qid, int size, bit ien, int vector);
    void'(scoreboard.create_cq(qid, size, ien, vector));
    wait_request(scoreboard.last_request);
  endtask

  task automatic make_sq(int qid, int size, int cqid, int klass);
    void'(scoreboard.create_sq(qid, size, cqid, klass));
    wait_request(scoreboard.last_request);
  endtask

  task automatic delete_queue(int qid, bit cq);
    wait_request(scoreboard.delete_queue(qid, cq));
  endtask

  // Wait until all work has finished and the ports stayed quiet for 64 cycles. The quiet time is
    // needed because an MSI-X table read can follow the last write response.
  task automatic drain(int limit, string what);
    int waited = 0;
    int quiet = 0;
    string reason = scoreboard.busy_reason();
    while (quiet < 64 && waited < limit) begin
      @(posedge clk);
      waited++;
      reason = scoreboard.busy_reason();
      if (reason == "") begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (reason != "" || quiet < 64) begin
      report_error($sformatf("%s did not drain within %0d cycles: %s", what, limit, reason));
      scoreboard.describe_open(8);
    end else begin
      scoreboard.all_ids_free = 1'b1;
    end
  endtask

  task automatic phase(string text);
    note($sformatf("phase: %s", text));
  endtask

  // Set namespaces, MSI-X table and arbitration
  task automatic bring_up(bit [31:0] arb);
    bit [3:0] lbads [8] = '{4'd9, 4'd12, 4'd10, 4'd11, 4'd9, 4'd9, 4'd12, 4'd9};
    for (int n = 0; n < 8; n++) begin
      void'(scoreboard.config_write(REG_LBAF + 4 * n, {28'd0, lbads[n]}));
    end
    msix_table = scoreboard.memory.alloc_pages(1) + 64'h0000_0100_0000_0000;
    msix_messages = scoreboard.memory.alloc_pages(4) + 64'h0000_0200_0000_0000;
    void'(scoreboard.config_write(REG_MSIX_BASE_LO, msix_table[31:0]));
    void'(scoreboard.config_write(REG_MSIX_BASE_HI, msix_table[63:32]));
    void'(scoreboard.config_write(REG_ARB, arb));
    write_register(REG_CTRL, 32'd1);
    scoreboard.setup_msix_table(msix_table, msix_messages);
  endtask

  task automatic set_enable(bit enable);
    write_register(REG_CTRL, {31'd0, enable});
  endtask

  // Command builders

  // Split a length into blocks, some of them bit buckets or empty
  function automatic void split_length(longint total, int parts, bit buckets, bit empties);
    longint left = total;
    lengths.delete();
    for (int i = 0; i < parts - 1 && left > 1; i++) begin
      longint size = random_range(1, left - 1);
      if (parts - i > 2) begin
        size = random_range(1, (left + parts - i - 1) / (parts - i) * 2);
        if (size >= left) begin
          size = left - 1;
        end
      end
      if (empties && chance(10)) begin
        lengths.push_back(0);
        cover_point("SGL descriptor of zero length");
      end
      lengths.push_back((buckets && chance(20)) ? -size : size);
      left -= size;
    end
    // The last block may run past the command length and is then cut
    lengths.push_back(chance(30) ? left + random_range(1, 700) : left);
    if (lengths[lengths.size() - 1] > left) begin
      cover_point("SGL block cut to the command length");
    end
  endfunction

  // Make an I/O command of some blocks
  function automatic nqe_cmd io_command(int sqid, int nsid, int blocks, bit [1:0] psdt);
    bit [7:0] opcodes [3] = '{8'h01, 8'h02, 8'h05};
    nqe_cmd cmd = scoreboard.new_command(sqid, opcodes[random_range(0, 2)], psdt);
    void'(scoreboard.set_blocks(cmd, nsid, blocks));
    return cmd;
  endfunction

  function automatic longint command_length(nqe_cmd cmd);
    bit [14:0] status;
    if (scoreboard.model.derives_length(cmd.sqid, cmd.sqe[7:0])) begin
      return scoreboard.model.derived_length(cmd.sqe, status);
    end
    return cmd.request_length;
  endfunction

  // Pick a list item, not a pointer, at or after index first and before the last item
  function automatic int pick_item(nqe_walk walk, int first);
    int choices [$];
    for (int i = first; i < walk.items.size() - 1; i++) begin
      if (!walk.items[i].pointer) begin
        choices.push_back(i);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[random_range(0, choices.size() - 1)];
  endfunction

  // Build an SGL whose segments hold far more descriptors than the length needs, with the length reached at
  // descriptor end_at (random when negative). With bad_type set, one descriptor past the first chunk, or
  // descriptor end_at, gets an unknown type or subtype, and the length is not reached before it. With
  // one_segment set, the list is a single last segment, so no turn follows its chunks.
  function automatic nqe_cmd long_segment_command(int sqid, bit bad_type, int end_at, bit one_segment, int layout);
    nqe_cmd cmd = io_command(sqid, 1, int'(random_range(24, 64)), chance(50) ? 2'b01 : 2'b10);
    int per_segment;
    int index;
    nqe_walk walk;
    longint unsigned where;
    bit [127:0] desc;
    if (end_at >= 0) begin
      void'(scoreboard.set_blocks(cmd, 1, 64));
    end
    split_length(command_length(cmd), end_at >= 0 ? end_at + 1 : int'(random_range(10, 40)), 1'b1, 1'b0);
    repeat (random_range(10, 30)) begin
      lengths.push_back(random_range(512, 4096));
    end
    per_segment = (one_segment || chance(50)) ? lengths.size() : int'(random_range(12, 24));
    scoreboard.build_sgl(cmd, lengths, per_segment, layout, one_segment || chance(50));
    if (!bad_type) begin
      cover_point("SGL length reached inside a long segment");
      return cmd;
    end
    walk = scoreboard.model.predict(sqid, cmd.sqe, -1, scoreboard.memory);
    index = (end_at >= 0 && end_at < walk.items.size()) ? end_at : pick_item(walk, 8);
    if (index >= 0) begin
      where = walk.items[index].address;
      desc = scoreboard.memory.read_bytes(where, 16);
      desc[127:120] = chance(50) ? 8'h50 : 8'h01;
      scoreboard.memory.write_bytes(where, desc, 16);
      cover_point("SGL descriptor of invalid type late in a segment");
    end
    return cmd;
  endfunction

  // Build a long PRP list, chained when chain is set, with page entry bad_at (random past the first chunk when
  // negative) at a non-zero offset
  function automatic nqe_cmd bad_entry_command(int sqid, int bad_at, bit chain);
    nqe_cmd cmd = scoreboard.new_command(sqid, 8'h81, 2'b00);
    int list_offset = chain ? 4096 - 8 * int'(random_range(20, 60)) : 0;
    nqe_walk walk;
    int index;
    cmd.request_length = random_range(bad_at >= 0 ? bad_at + 16 : 24, 80) * 4096 - 4 * random_range(0, 300);
    scoreboard.build_prp(cmd, cmd.request_length, 4 * random_range(0, 1023), list_offset);
    walk = scoreboard.model.predict(sqid, cmd.sqe, cmd.request_length, scoreboard.memory);
    index = bad_at >= 0 ? bad_at : pick_item(walk, 16);
    if (index >= 0) begin
      scoreboard.memory.write64(walk.items[index].address, scoreboard.data_page() + 8 * random_range(1, 511));
      cover_point("PRP entry at an offset past the first chunk");
    end
    return cmd;
  endfunction

  // Build one command and put it in its ring
  function automatic nqe_cmd make_command(int sqid, int kind);
    nqe_cmd cmd;
    longint length;
    if (kind == KIND_MIXED) begin
      int choices [8] = '{KIND_SHORT, KIND_SHORT, KIND_LIST, KIND_SGL1, KIND_SEGMENTS, KIND_CHAIN, KIND_NO_DATA,
                          KIND_ZERO};
      kind = choices[random_range(0, 7)];
    end
    if (kind == KIND_EARLY_END) begin
      int choices [5] = '{KIND_SGL_END, KIND_SGL_END, KIND_PRP_BAD, KIND_SGL_TYPE, KIND_SHORT};
      kind = choices[random_range(0, 4)];
    end
    if (sqid == 0 && kind != KIND_NO_DATA) begin
      kind = KIND_ADMIN;
    end
    case (kind)
      KIND_SHORT: begin
        int offset = 4 * random_range(0, 1023);
        cmd = io_command(sqid, 1, int'(random_range(1, 8)), 2'b00);
        length = command_length(cmd);
        if (offset + length > 8192) begin
          offset = 4 * random_range(0, (8192 - length) / 4);
        end
        scoreboard.build_prp(cmd, length, offset, 0);
      end
      KIND_LIST: begin
        cmd = io_command(sqid, int'(random_range(1, 4)), int'(random_range(4, 24)), 2'b00);
        length = command_length(cmd);
        scoreboard.build_prp(cmd, length, 4 * random_range(0, 1023), 8 * random_range(0, 400));
      end
      KIND_CHAIN: begin
        cmd = scoreboard.new_command(sqid, 8'h81, 2'b00);
        cmd.request_length = random_range(6, 24) * 4096 - 4 * random_range(0, 300);
        scoreboard.build_prp(cmd, cmd.request_length, 4 * random_range(0, 1023), 4096 - 8 * random_range(2, 5));
      end
      KIND_SGL1: begin
        cmd = io_command(sqid, int'(random_range(1, 8)), int'(random_range(1, 16)), 2'b01);
        length = command_length(cmd);
        split_length(length, 1, 0, 0);
        scoreboard.build_sgl(cmd, lengths, 0, 0, 1'b1);
      end
      KIND_SEGMENTS: begin
        cmd = io_command(sqid, int'(random_range(1, 8)), int'(random_range(1, 16)), chance(50) ? 2'b01 : 2'b10);
        length = command_length(cmd);
        split_length(length, int'(random_range(2, 9)), 1, 1);
        scoreboard.build_sgl(cmd, lengths, int'(random_range(1, 4)), int'(random_range(0, 3)), chance(70));
      end
      KIND_VIRUS: begin
        cmd = io_command(sqid, int'(random_range(1, 8)), int'(random_range(2, 8)), 2'b01);
        length = command_length(cmd);
        split_length(length, int'(random_range(6, 9)), 1'b0, 1'b0);
        scoreboard.build_sgl(cmd, lengths, int'(random_range(2, 3)), int'(random_range(0, 3)), 1'b1);
      end
      KIND_SGL_END, KIND_SGL_TYPE: begin
        cmd = long_segment_command(sqid, kind == KIND_SGL_TYPE, -1, 1'b0, int'(random_range(0, 3)));
      end
      KIND_PRP_BAD: begin
        cmd = bad_entry_command(sqid, -1, chance(50));
      end
      KIND_ADMIN: begin
        cmd = scoreboard.new_command(sqid, chance(50) ? 8'h06 : 8'h02, 2'b00);
        cmd.request_length = chance(20) ? 0 : random_range(1, 4) * 1024;
        scoreboard.build_prp(cmd, cmd.request_length == 0 ? 4 : cmd.request_length, 4 * random_range(0, 1023), 0);
        cover_point("admin command");
      end
      KIND_NO_DATA: begin
        cmd = scoreboard.new_command(sqid, 8'h00, 2'b00);
        cmd.request_length = -1;
        cover_point("command without data");
      end
      KIND_ZERO: begin
        cmd = scoreboard.new_command(sqid, 8'h09, 2'b00);
        cmd.request_length = 0;
        scoreboard.build_prp(cmd, 4, 0, 0);
      end
      default: begin
        cmd = scoreboard.new_command(sqid, 8'h00, 2'b00);
      end
    endcase
    scoreboard.submit(cmd);
    return cmd;
  endfunction

  function automatic nqe_cmd submit_one(int sqid, int kind);
    nqe_cmd cmd = make_command(sqid, kind);
    scoreboard.ring_sq(sqid);
    return cmd;
  endfunction

  // Feed the chosen SQs
  function automatic void feed_queues();
    foreach (traffic_queues[i]) begin
      int qid = traffic_queues[i];
      nqe_sq sq = scoreboard.sqs[qid];
      if (traffic_left > 0 && scoreboard.queue_ready(qid) && sq.space() > 0 &&
          sq.submitted - sq.freed < traffic_depth && chance(70)) begin
        void'(make_command(qid, traffic_kind));
        scoreboard.ring_sq(qid);
        traffic_left--;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && traffic_on && traffic_left > 0) begin
      feed_queues();
    end
  end

  task automatic run_traffic(int count, int kind, int queues [$], int depth, int limit, string name);
    traffic_queues = queues;
    traffic_kind = kind;
    traffic_depth = depth;
    traffic_left = count;
    traffic_on = 1'b1;
    while (traffic_left > 0 && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    traffic_on = 1'b0;
    drain(limit > 4000 ? limit : 4000, name);
  endtask

  // Take CQEs and ring head doorbells
  always @(posedge clk) begin
    if (rst_n) begin
      scoreboard.host_poll();
    end
  end

  function automatic void require(string name);
    if (covered(name) == 0) begin
      report_error($sformatf("coverage point not reached: %s", name));
    end
  endfunction

  // Wait for command headers
  task automatic wait_headers(int mark, int count, int limit, string what);
    while (scoreboard.header_cycles.size() < mark + count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (scoreboard.header_cycles.size() < mark + count) begin
      report_error($sformatf("%s: only %0d of %0d commands fetched (%0d reads outstanding, %0d slots in use)", what,
                             scoreboard.header_cycles.size() - mark, count, scoreboard.reads.size(),
                             scoreboard.occupancy()));
    end
  endtask

  // Held commands fill every slot: I/O commands up to the admin reserve, then admin commands. Two SQEs
  // per read are allowed, so the last I/O grant can leave 7 or 8 slots. Four SQs share the I/O commands
  // because each SQ has only one fetch in flight.
  task automatic fill_all_slots(string what);
    nqe_cmd held [$];
    int mark = scoreboard.header_cycles.size();
    int io_used;
    if (!scoreboard.sqs[250].valid) begin
      make_cq(250, 256, 1'b0, 0);
      for (int q = 250; q < 254; q++) begin
        make_sq(q, 64, 250, 1);
      end
    end
    write_register(REG_ARB, (scoreboard.model.arb & ~32'h7) | 32'h1);
    for (int i = 0; i < SLOTS - ADMIN_SLOTS + 4; i++) begin
      nqe_cmd cmd = make_command(250 + i % 4, KIND_SHORT);
      cmd.hold = 1'b1;
      held.push_back(cmd);
    end
    for (int q = 250; q < 254; q++) begin
      scoreboard.ring_sq(q);
    end
    wait_headers(mark, SLOTS - ADMIN_SLOTS, 6000, what);
    wait_cycles(300);
    io_used = scoreboard.header_cycles.size() - mark;
    if (io_used < SLOTS - ADMIN_SLOTS || io_used > SLOTS - ADMIN_SLOTS + 1) begin
      report_error($sformatf("%s: %0d I/O commands fetched, the admin reserve allows %0d or %0d", what, io_used,
                             SLOTS - ADMIN_SLOTS, SLOTS - ADMIN_SLOTS + 1));
    end
    for (int i = 0; i < ADMIN_SLOTS; i++) begin
      nqe_cmd cmd = make_command(0, KIND_NO_DATA);
      cmd.hold = 1'b1;
      held.push_back(cmd);
    end
    scoreboard.ring_sq(0);
    wait_headers(mark, SLOTS, 3000, what);
    if (scoreboard.occupancy() == SLOTS) begin
      cover_point("all 128 slots in use");
    end
    note($sformatf("%s: %0d slots in use", what, scoreboard.occupancy()));
    foreach (held[i]) begin
      scoreboard.release_cmd(held[i]);
    end
  endtask

  // test=basic

  task automatic test_basic();
    nqe_cmd cmd;
    nqe_cfg_request request;
    int queues [$];
    int tail;

    phase("register reset values");
    expect_register(REG_CTRL, 0);
    expect_register(REG_ARB, 0);
    expect_register(REG_MSIX_BASE_LO, 0);
    expect_register(REG_MSIX_BASE_HI, 0);
    expect_register(REG_MDTS, 0);
    for (int n = 0; n < 8; n++) begin
      expect_register(REG_LBAF + 4 * n, 9);
    end
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_CTX_DATA + 4 * i, 0);
    end
    for (int k = 0; k < 8; k++) begin
      expect_register(REG_PBA + 4 * k, 0);
    end

    phase("unknown register addresses");
    expect_unknown(1'b0, 16'h0014);
    expect_unknown(1'b0, 16'h00C0);
    expect_unknown(1'b1, 16'h0018);
    expect_unknown(1'b0, 16'hA000);

    phase("register write and read back");
    write_register(REG_ARB, 32'h0402_01FA);
    read_register(REG_ARB);
    write_register(REG_MSIX_BASE_LO, 32'h1234_567F);
    read_register(REG_MSIX_BASE_LO);
    write_register(REG_MDTS, 32'hFFFF_FFF5);
    read_register(REG_MDTS);
    write_register(REG_MDTS, 0);
    write_register(REG_CTX_DATA + 8, 32'hDEAD_BEEF);
    expect_register(REG_CTX_DATA + 8, 32'hDEAD_BEEF);

    phase("bad status words");
    scoreboard.raw_status_word(64'h0123_4567_89AB_CDEF);
    scoreboard.raw_status_word(64'h5000_0000_0000_0001);
    scoreboard.raw_status_word(64'hF00D_0000_0000_0002);
    cover_point("bad status word");

    phase("queue creation");
    bring_up(32'h0201_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 4, 1'b1, 1);
    make_sq(1, 8, 1, 2);
    make_cq(2, 64, 1'b0, 0);
    make_sq(2, 64, 2, 1);
    make_cq(3, 32, 1'b1, 5);
    make_sq(3, 33, 3, 3);

    phase("invalid doorbells");
    scoreboard.ring_invalid(64'h0000_0FFC_0000_0000);
    scoreboard.ring_invalid(64'h0000_1800_0000_0001);
    scoreboard.ring_invalid(64'h0000_1002_0000_0000);
    scoreboard.ring_invalid({32'h1000 + 8 * 5, 32'd0});
    scoreboard.ring_invalid({32'h1004 + 8 * 9, 32'd0});
    scoreboard.ring_invalid({32'h1000 + 8 * 1, 32'd8});
    scoreboard.ring_invalid({32'h1004 + 8 * 1, 32'd4});
    drain(3000, "invalid doorbells");

    phase("mixed commands");
    queues = '{0, 1, 2, 3};
    run_traffic(80, KIND_MIXED, queues, 6, 12000, "mixed commands");

    phase("slot read of a held command");
    cmd = make_command(2, KIND_LIST);
    cmd.hold = 1'b1;
    scoreboard.ring_sq(2);
    while (!cmd.header_seen) begin
      @(posedge clk);
    end
    for (int q = 0; q < 4; q++) begin
      request = scoreboard.config_read(REG_SLOT + 64 * cmd.slot + 16 * q);
      request.check_data = 1'b1;
      request.expect_data = cmd.sqe[128 * q +: 128];
      request.expect_mask = '1;
      wait_request(request);
    end
    cover_point("slot read");
    scoreboard.release_cmd(cmd);
    drain(3000, "slot read");

    phase("context rows");
    request = scoreboard.context_read(1, 1'b0);
    request.check_data = 1'b1;
    tail = int'(scoreboard.sqs[1].submitted % 8);
    request.expect_data = scoreboard.sq_row(scoreboard.sqs[1], tail, tail);
    request.expect_mask = '1;
    wait_request(request);
    expect_register(REG_CTX_DATA, request.expect_data[31:0]);
    request = scoreboard.context_read(1, 1'b1);
    request.check_data = 1'b1;
    request.expect_data = scoreboard.cq_row(scoreboard.cqs[1], scoreboard.cqs[1].consume_index);
    request.expect_mask = '1;
    wait_request(request);
    cover_point("context read");

    phase("fetch disabled");
    set_enable(1'b0);
    for (int i = 0; i < 4; i++) begin
      void'(submit_one(3, KIND_SHORT));
    end
    wait_cycles(300);
    if (scoreboard.sqs[3].fetched != scoreboard.sqs[3].submitted - 4) begin
      report_error("SQEs fetched while CTRL.EN is clear");
    end
    set_enable(1'b1);
    drain(3000, "fetch enabled again");

    phase("queue deletion");
    delete_queue(2, 1'b0);
    delete_queue(2, 1'b1);
    scoreboard.ring_invalid({32'h1000 + 8 * 2, 32'd0});
    scoreboard.ring_invalid({32'h1004 + 8 * 2, 32'd0});
    drain(2000, "queue deletion");
    make_cq(2, 8, 1'b1, 9);
    make_sq(2, 16, 2, 0);
    queues = '{1, 2, 3};
    run_traffic(30, KIND_MIXED, queues, 4, 8000, "recreated queue");

    phase("doorbell racing the deletion of its queue");
    begin
      nqe_doorbell doorbell = new();
      doorbell.word = {32'h1000 + 8 * 3, 32'(scoreboard.sqs[3].submitted % scoreboard.sqs[3].size)};
      doorbell.optional = 1'b1;
      scoreboard.doorbells.push_back(doorbell);
    end
    delete_queue(3, 1'b0);
    scoreboard.ring_invalid({32'h1000 + 8 * 3, 32'd0});
    drain(2000, "doorbell racing a deletion");

    require("PRP1 only");
    require("PRP1 and PRP2");
    require("PRP list");
    require("SGL data block");
    require("CQ wrap");
    require("invalid doorbell event");
    require("bad status word event");
    require("admin command");
    require("MSI-X message");
  endtask

  // test=prp

  task automatic test_prp();
    nqe_cmd cmd;
    int queues [$];
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 64, 1'b1, 1);
    make_sq(1, 64, 1, 1);
    make_sq(2, 32, 1, 2);
    make_cq(3, 16, 1'b0, 0);
    make_sq(3, 16, 3, 0);
    scoreboard.read_latency_min = 4;
    scoreboard.read_latency_max = 90;
    scoreboard.dd_stall_percent = 20;

    phase("PRP1, PRP2 and lists");
    queues = '{1, 2, 3};
    run_traffic(60, KIND_SHORT, queues, 8, 8000, "short PRP commands");
    run_traffic(40, KIND_LIST, queues, 6, 10000, "PRP lists");
    run_traffic(16, KIND_CHAIN, queues, 4, 10000, "chained PRP lists");

    phase("two chained list pages");
    cmd = scoreboard.new_command(3, 8'h81, 2'b00);
    cmd.request_length = 4096 * 520;
    scoreboard.build_prp(cmd, cmd.request_length, 512, 4096 - 16);
    scoreboard.submit(cmd);
    scoreboard.ring_sq(3);
    drain(6000, "long chained list");

    phase("last entry of a list page as data and as chain pointer");
    // With k entries left in the list page, k pages after PRP1 fit exactly and k + 1 need a chain
    for (int k = 1; k <= 3; k++) begin
      for (int extra = 0; extra < 2; extra++) begin
        cmd = scoreboard.new_command(3, 8'h81, 2'b00);
        cmd.request_length = 4096 * (k + extra) + 4096 - 1024 - 4 * random_range(0, 100);
        scoreboard.build_prp(cmd, cmd.request_length, 1024, 4096 - 8 * k);
        scoreboard.submit(cmd);
      end
    end
    scoreboard.ring_sq(3);
    drain(4000, "list page edges");

    phase("PRP1 with bits [1:0] set, which are not checked");
    cmd = io_command(3, 1, 4, 2'b00);
    scoreboard.build_prp(cmd, command_length(cmd), 4 * random_range(500, 1000) + 2, 0);
    scoreboard.submit(cmd);
    scoreboard.ring_sq(3);
    drain(2000, "PRP1 with low bits");

    phase("PRP errors");
    cmd = scoreboard.new_command(3, 8'h81, 2'b00);
    cmd.request_length = 20 * 4096;
    scoreboard.build_prp(cmd, cmd.request_length, 0, 0);
    scoreboard.memory.write64(cmd.sqe[319:256] + 8 * 6, scoreboard.data_page() + 12'h200);
    scoreboard.submit(cmd);
    cmd = scoreboard.new_command(3, 8'h81, 2'b00);
    cmd.request_length = 6000;
    scoreboard.build_prp(cmd, cmd.request_length, 2048, 0);
    cmd.sqe[267:256] = 12'h010;
    scoreboard.submit(cmd);
    cmd = scoreboard.new_command(3, 8'h81, 2'b00);
    cmd.request_length = 5 * 4096;
    scoreboard.build_prp(cmd, cmd.request_length, 0, 64);
    cmd.sqe[258:256] = 3'h4;
    scoreboard.submit(cmd);
    scoreboard.ring_sq(3);
    drain(4000, "PRP offset errors");
    require("error descriptor 0013");

    phase("PSDT, namespace and transfer size errors");
    cmd = io_command(1, 1, 2, 2'b11);
    scoreboard.build_prp(cmd, 1024, 0, 0);
    scoreboard.submit(cmd);
    cmd = io_command(1, 0, 2, 2'b00);
    scoreboard.build_prp(cmd, 1024, 0, 0);
    scoreboard.submit(cmd);
    cmd = io_command(1, 9, 2, 2'b00);
    scoreboard.build_prp(cmd, 1024, 0, 0);
    scoreboard.submit(cmd);
    scoreboard.ring_sq(1);
    drain(3000, "PSDT and namespace errors");
    write_register(REG_MDTS, 17);
    cmd = io_command(1, 2, 40, 2'b00);
    scoreboard.build_prp(cmd, 40 * 4096, 0, 0);
    scoreboard.submit(cmd);
    cmd = io_command(1, 2, 32, 2'b00);
    scoreboard.build_prp(cmd, 32 * 4096, 0, 0);
    scoreboard.submit(cmd);
    cmd = scoreboard.new_command(0, 8'h06, 2'b00);
    cmd.request_length = 140000;
    scoreboard.build_prp(cmd, cmd.request_length, 0, 0);
    scoreboard.submit(cmd);
    scoreboard.ring_sq(0);
    scoreboard.ring_sq(1);
    drain(4000, "transfer size limit");
    write_register(REG_MDTS, 0);
    require("error descriptor 0002");
    require("error descriptor 000b");

    phase("completion during a slow list walk");
    scoreboard.slow_read_cycles = 200;
    cmd = scoreboard.new_command(3, 8'h81, 2'b00);
    cmd.request_length = 4096 * 120;
    scoreboard.build_prp(cmd, cmd.request_length, 0, 0);
    begin
      nqe_range_t range;
      range.low = cmd.sqe[319:256] + 128;
      range.high = range.low + 4096;
      scoreboard.slow_reads.push_back(range);
    end
    cmd.complete_after = 4;
    scoreboard.submit(cmd);
    scoreboard.ring_sq(3);
    drain(4000, "completion during a walk");
    scoreboard.slow_reads.delete();
    require("completion during a walk");

    require("PRP chained list");
    require("read returned out of order");
    require("interleaved read beats");
  endtask

  // test=sgl

  // Build a one-segment SGL of four blocks and break one of its rules, chosen by mode
  function automatic nqe_cmd sgl_error(int sqid, int mode);
    nqe_cmd cmd = io_command(sqid, 1, 8, 2'b01);
    bit [127:0] desc;
    longint unsigned segment = scoreboard.memory.alloc_pages(1) + 256;
    lengths = '{1000, 1000, 1000, 1096};
    scoreboard.build_sgl(cmd, lengths, 4, 0, 1'b1);
    desc = cmd.sqe[319:192];
    case (mode)
      0: begin
        // Unknown descriptor type inside the segment
        bit [127:0] bad = scoreboard.memory.read_bytes(desc[63:0] + 16, 16);
        bad[127:120] = 8'h50;
        scoreboard.memory.write_bytes(desc[63:0] + 16, bad, 16);
      end
      1: begin
        // Subtype other than zero on the first descriptor
        bit [127:0] bad = scoreboard.memory.read_bytes(desc[63:0], 16);
        bad[123:120] = 4'h1;
        scoreboard.memory.write_bytes(desc[63:0], bad, 16);
      end
      2: begin
        // Segment descriptor in the middle of a segment
        bit [127:0] bad = '0;
        bad[63:0] = segment;
        bad[95:64] = 32;
        bad[127:120] = 8'h20;
        scoreboard.memory.write_bytes(desc[63:0] + 16, bad, 16);
      end
      3: begin
        // Segment descriptor inside a last segment
        bit [127:0] bad = '0;
        desc[127:120] = 8'h30;
        bad[63:0] = segment;
        bad[95:64] = 32;
        bad[127:120] = 8'h20;
        scoreboard.memory.write_bytes(desc[63:0] + 16 * 3, bad, 16);
        scoreboard.own_lines(cmd, desc[63:0], 64);
      end
      4: begin
        // Segment of zero length
        desc[95:64] = 0;
      end
      5: begin
        // Segment length not a multiple of 16
        desc[95:64] = 40;
      end
      6: begin
        // Segment address with bits [2:0] set
        desc[63:0] = desc[63:0] + 4;
        scoreboard.own_lines(cmd, desc[63:0] - 4, 96);
      end
      7: begin
        // List ends before the length: a last segment of two blocks for a longer command
        desc[95:64] = 32;
        desc[127:120] = 8'h30;
      end
      default: begin
      end
    endcase
    scoreboard.set_sgl1(cmd, desc);
    scoreboard.submit(cmd);
    return cmd;
  endfunction

  task automatic test_sgl();
    int queues [$];
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 64, 1'b1, 2);
    for (int q = 1; q <= 4; q++) begin
      make_sq(q, 32, 1, q % 4);
    end
    scoreboard.read_latency_min = 4;
    scoreboard.read_latency_max = 80;
    scoreboard.dd_stall_percent = 15;

    phase("SGL data blocks, bit buckets and segments");
    queues = '{1, 2, 3, 4};
    run_traffic(30, KIND_SGL1, queues, 6, 8000, "SGL1 data blocks");
    run_traffic(80, KIND_SEGMENTS, queues, 6, 14000, "SGL segments");

    phase("SGL errors");
    for (int mode = 0; mode < 8; mode++) begin
      void'(sgl_error(1 + mode % 4, mode));
    end
    for (int q = 1; q <= 4; q++) begin
      scoreboard.ring_sq(q);
    end
    drain(4000, "SGL errors");
    require("error descriptor 0011");
    require("error descriptor 000f");

    phase("descriptors split over two pages, halves returned in either order");
    scoreboard.read_latency_min = 4;
    scoreboard.read_latency_max = 160;
    for (int i = 0; i < 16; i++) begin
      int sqid = 1 + i % 4;
      nqe_cmd cmd = io_command(sqid, int'(random_range(1, 8)), int'(random_range(2, 6)), 2'b01);
      split_length(command_length(cmd), 5, 1, 0);
      scoreboard.build_sgl(cmd, lengths, 2, 2, 1'b1);
      scoreboard.submit(cmd);
    end
    for (int q = 1; q <= 4; q++) begin
      scoreboard.ring_sq(q);
    end
    drain(8000, "split descriptors");

    phase("32 SGL walks with segments at 8 mod 32 and slow reads");
    set_enable(1'b0);
    for (int i = 0; i < 32; i++) begin
      int sqid = 1 + i % 4;
      nqe_cmd cmd = io_command(sqid, int'(random_range(1, 8)), int'(random_range(2, 6)), 2'b01);
      split_length(command_length(cmd), 6, 1, 0);
      scoreboard.build_sgl(cmd, lengths, 2, 1, 1'b1);
      scoreboard.submit(cmd);
    end
    for (int q = 1; q <= 4; q++) begin
      scoreboard.ring_sq(q);
    end
    scoreboard.read_latency_min = 100;
    scoreboard.read_latency_max = 200;
    wait_cycles(100);
    set_enable(1'b1);
    drain(12000, "32 concurrent SGL walks");

    require("SGL bit bucket");
    require("SGL segment");
    require("SGL last segment");
    require("SGL segment at 8 mod 32");
    require("SGL segment across a page");
    require("SGL descriptor of zero length");
    require("SGL block cut to the command length");
    require("pointer split over two lines");
  endtask

  // test=sgl_drain

  // Build an SGL of one data block per segment, each segment placed across a page end. Every segment is
  // then read in two chunks, and the first keeps the first half of a split descriptor.
  function automatic nqe_cmd make_drain_command(int sqid, int segments);
    nqe_cmd cmd = io_command(sqid, 2, 16, 2'b01);
    split_length(command_length(cmd), segments, 0, 0);
    scoreboard.build_sgl(cmd, lengths, 1, 2, 1'b1);
    scoreboard.submit(cmd);
    return cmd;
  endfunction

  task automatic test_sgl_drain();
    nqe_cmd walks [$];
    int count = SLOTS - ADMIN_SLOTS;
    int segments = 8;
    int chunks;
    int bound;
    int open;
    longint stopped;
    longint last_end;
    longint last_header;
    longint window_start;
    longint window_reads;
    longint fewest = -1;
    void'($value$plusargs("drain_walks=%d", count));
    void'($value$plusargs("drain_segments=%d", segments));
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 256, 1'b0, 0);
    for (int q = 1; q <= 4; q++) begin
      make_sq(q, 64, 1, 1);
    end

    // Ring every command while fetching is off, so that the walks open together once it is on
    phase($sformatf("%0d walks of %0d SGL segments across page ends", count, segments));
    set_enable(1'b0);
    for (int i = 0; i < count; i++) begin
      walks.push_back(make_drain_command(1 + i % 4, segments));
    end
    for (int q = 1; q <= 4; q++) begin
      scoreboard.ring_sq(q);
    end
    drain_doorbells();
    stopped = cycle;
    set_enable(1'b1);

    // Bound the drain from the last doorbell: the fetch at 4 cycles a command, every chunk job at 31 walker
    // cycles shared by the walkers, and one walk whose reads follow one another
    chunks = 2 * segments;
    bound = 4 * count + 31 * count * chunks / WALKERS + chunks * (scoreboard.read_latency_max + 14);
    note($sformatf("sgl_drain: %0d list reads, every walk must end within %0d cycles of the last doorbell",
                   count * chunks, bound));

    // Count list reads in each 1,000 cycles until every walk has ended or the bound has passed
    window_reads = scoreboard.list_requests;
    window_start = cycle;
    open = count;
    while (open > 0 && cycle - stopped <= bound) begin
      @(posedge clk);
      open = 0;
      foreach (walks[i]) begin
        open += !walks[i].walk_done;
      end
      if (cycle - window_start == 1000) begin
        longint reads = scoreboard.list_requests - window_reads;
        note($sformatf("sgl_drain: %0d list reads in 1,000 cycles, %0d of %0d walks open", reads, open, count));
        if (open > 0 && (fewest < 0 || reads < fewest)) begin
          fewest = reads;
        end
        window_reads = scoreboard.list_requests;
        window_start = cycle;
      end
    end

    last_end = stopped;
    last_header = stopped;
    foreach (walks[i]) begin
      if (walks[i].walk_end_cycle > last_end) begin
        last_end = walks[i].walk_end_cycle;
      end
      if (walks[i].header_cycle > last_header) begin
        last_header = walks[i].header_cycle;
      end
    end
    note($sformatf("sgl_drain: last header %0d and last walk end %0d cycles after the last doorbell, bound %0d",
                   last_header - stopped, last_end - stopped, bound));
    if (fewest >= 0) begin
      note($sformatf("sgl_drain: fewest list reads in 1,000 cycles with walks open: %0d", fewest));
    end
    if (open > 0) begin
      report_error($sformatf("sgl drain: %0d of %0d walks still open %0d cycles after the last doorbell", open,
                             count, bound));
      scoreboard.describe_open(4);
    end
    drain(20000, "split SGL walks");
    require("SGL segment across a page");
    require("pointer split over two lines");
  endtask

  // test=errors

  function automatic void error_range(bit write, longint unsigned low, longint unsigned high, bit [1:0] resp);
    nqe_range_t range;
    range.low = low;
    range.high = high;
    range.resp = resp;
    if (write) begin
      scoreboard.write_errors.push_back(range);
    end else begin
      scoreboard.read_errors.push_back(range);
    end
  endfunction

  task automatic test_errors();
    nqe_cmd cmd;
    int queues [$];
    int mark;
    longint unsigned entry;
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 32, 1'b0, 0);
    make_sq(1, 32, 1, 1);
    make_sq(2, 32, 1, 2);
    make_cq(3, 16, 1'b1, 7);
    make_sq(3, 16, 3, 2);
    make_cq(4, 16, 1'b1, 8);
    make_sq(4, 16, 4, 2);

    phase("errors on SQE reads");
    for (int i = 0; i < 8; i++) begin
      void'(make_command(1, KIND_SHORT));
    end
    error_range(1'b0, scoreboard.sqs[1].base + 64 * 2, scoreboard.sqs[1].base + 64 * 3, RESP_SLVERR);
    error_range(1'b0, scoreboard.sqs[1].base + 64 * 5, scoreboard.sqs[1].base + 64 * 6, RESP_DECERR);
    scoreboard.ring_sq(1);
    drain(3000, "SQE read errors");
    scoreboard.read_errors.delete();

    phase("errors on list reads");
    cmd = scoreboard.new_command(2, 8'h81, 2'b00);
    cmd.request_length = 40 * 4096;
    scoreboard.build_prp(cmd, cmd.request_length, 0, 0);
    error_range(1'b0, cmd.sqe[319:256] + 8 * 20, cmd.sqe[319:256] + 8 * 21, RESP_SLVERR);
    scoreboard.submit(cmd);
    cmd = io_command(2, 1, 16, 2'b01);
    split_length(command_length(cmd), 8, 1, 0);
    scoreboard.build_sgl(cmd, lengths, 2, 0, 1'b1);
    error_range(1'b0, cmd.sqe[255:192], cmd.sqe[255:192] + 1, RESP_DECERR);
    scoreboard.submit(cmd);
    cmd = io_command(2, 1, 16, 2'b01);
    split_length(command_length(cmd), 8, 1, 0);
    scoreboard.build_sgl(cmd, lengths, 2, 1, 1'b1);
    begin
      bit [127:0] first = scoreboard.memory.read_bytes(cmd.sqe[255:192] + 32, 16);
      error_range(1'b0, first[63:0], first[63:0] + 1, RESP_SLVERR);
    end
    scoreboard.submit(cmd);
    scoreboard.ring_sq(2);
    drain(4000, "list read errors");
    scoreboard.read_errors.delete();
    require("error descriptor 0004");

    phase("errors on CQE writes, MSI-X table reads and MSI-X writes");
    entry = scoreboard.cqs[1].base + 16 * (scoreboard.cqs[1].tail + 2);
    error_range(1'b1, entry, entry + 16, RESP_SLVERR);
    error_range(1'b0, msix_table + 16 * 7, msix_table + 16 * 7 + 16, RESP_SLVERR);
    error_range(1'b1, scoreboard.msix_address[8], scoreboard.msix_address[8] + 4, RESP_DECERR);
    queues = '{1, 3, 4};
    run_traffic(12, KIND_SHORT, queues, 4, 6000, "write errors");
    scoreboard.read_errors.delete();
    scoreboard.write_errors.delete();
    run_traffic(12, KIND_SHORT, queues, 4, 6000, "traffic after write errors");

    phase("all 32 read IDs free");
    for (int q = 10; q < 10 + READ_IDS + 2; q++) begin
      make_sq(q, 4, 1, 3);
    end
    write_register(REG_ARB, 32'h0000_0000);
    scoreboard.hold_reads = 1'b1;
    for (int q = 10; q < 10 + READ_IDS + 2; q++) begin
      void'(make_command(q, KIND_SHORT));
      scoreboard.ring_sq(q);
    end
    mark = 0;
    while (scoreboard.reads.size() < READ_IDS && mark < 3000) begin
      @(posedge clk);
      mark++;
    end
    wait_cycles(100);
    if (scoreboard.reads.size() != READ_IDS) begin
      report_error($sformatf("%0d reads outstanding with 34 SQs waiting, expected all %0d IDs in use",
                             scoreboard.reads.size(),
                             READ_IDS));
    end else begin
      cover_point("all 32 read IDs in use");
    end
    scoreboard.hold_reads = 1'b0;
    drain(4000, "read ID check");

    phase("all 128 slots free");
    fill_all_slots("slot check");
    drain(8000, "slot check");

    require("error on SQE read");
    require("SQE fetch error event");
    require("error on list read");
    require("error on CQE write");
    require("error on MSI-X table read");
    require("error on MSI-X write");
    require("write error event");
    require("all 32 read IDs in use");
    require("all 128 slots in use");
  endtask

  // test=list_response

  function automatic void beat_error(longint unsigned address, int beat, bit [1:0] resp, bit zero_data);
    nqe_beat_error_t error;
    error.address = address;
    error.beat = beat;
    error.resp = resp;
    error.zero_data = zero_data;
    error.by_line = 1'b0;
    scoreboard.beat_errors.push_back(error);
  endfunction

  // Fail the beat that holds address, in whichever read covers it, with the true data
  function automatic void line_error(longint unsigned address, bit [1:0] resp);
    nqe_beat_error_t error;
    error.address = address;
    error.beat = 0;
    error.resp = resp;
    error.zero_data = 1'b0;
    error.by_line = 1'b1;
    scoreboard.beat_errors.push_back(error);
  endfunction

  // Wait for a condition that the test sets up, or report the setup as failed
  task automatic wait_until_header(nqe_cmd cmd, string what);
    int waited = 0;
    while (!cmd.header_seen && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!cmd.header_seen) begin
      report_error($sformatf("%s: no command header for %s", what, cmd.name()));
    end
  endtask

  // Wait for the failed read, named by its coverage point, and for every read and write to end
  task automatic wait_failed_read(string point, int mark, string what);
    int waited = 0;
    while ((covered(point) == mark || scoreboard.reads.size() > 0 || scoreboard.expect_fetch_error.size() > 0 ||
            scoreboard.expect_write_error.size() > 0 || scoreboard.writes_outstanding > 0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (covered(point) == mark || scoreboard.reads.size() > 0) begin
      report_error($sformatf("%s: no failed read, or %0d reads still outstanding", what, scoreboard.reads.size()));
    end
    wait_cycles(20);
  endtask

  // Fetch a command of 18,944 bytes whose walk waits for its request. PRP1 takes a whole page and the four
  // list entries fill one 32-byte beat, so the list is read with ARLEN 0.
  function automatic nqe_cmd one_beat_command(int sqid);
    nqe_cmd cmd = scoreboard.new_command(sqid, 8'h81, 2'b00);
    cmd.request_length = 18944;
    scoreboard.build_prp(cmd, cmd.request_length, 0, 32 * int'(random_range(0, 100)));
    cmd.hold_walk = 1'b1;
    scoreboard.submit(cmd);
    scoreboard.ring_sq(sqid);
    return cmd;
  endfunction

  // Release the waiting walk, whose list read should take the ID of the failed read, and check that it did
  task automatic walk_after_failure(nqe_cmd waiting, string what);
    int mark = covered("one-beat list read on an ID whose last read failed");
    note($sformatf("%s: walk request for %s", what, waiting.name()));
    scoreboard.release_walk(waiting);
    drain(4000, what);
    if (covered("one-beat list read on an ID whose last read failed") == mark) begin
      report_error($sformatf("%s: the one-beat list read did not take the ID of the failed read", what));
    end
  endtask

  task automatic test_list_response();
    nqe_cmd cmd;
    nqe_cmd waiting;
    longint unsigned entry;
    int mark;
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    // No interrupts on CQ 1, so that no MSI-X table read takes a freed ID
    make_cq(1, 32, 1'b0, 0);
    make_sq(1, 32, 1, 1);
    make_sq(2, 32, 1, 1);
    make_cq(3, 16, 1'b1, 5);
    make_sq(3, 16, 3, 1);
    scoreboard.ar_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.interleave = 1'b0;

    phase("one-beat list read after a failed list read on its ID");
    waiting = one_beat_command(1);
    wait_until_header(waiting, "failed list read");
    cmd = io_command(2, 2, 20, 2'b00);
    scoreboard.build_prp(cmd, command_length(cmd), 0, 0);
    error_range(1'b0, cmd.sqe[319:256], cmd.sqe[319:256] + 4096, RESP_SLVERR);
    mark = covered("error on list read");
    scoreboard.submit(cmd);
    scoreboard.ring_sq(2);
    wait_failed_read("error on list read", mark, "failed list read");
    scoreboard.read_errors.delete();
    walk_after_failure(waiting, "failed list read");

    phase("one-beat list read after a failed SQE read on its ID");
    waiting = one_beat_command(1);
    wait_until_header(waiting, "failed SQE read");
    entry = scoreboard.sqs[2].base + 64 * (scoreboard.sqs[2].submitted % scoreboard.sqs[2].size);
    error_range(1'b0, entry, entry + 64, RESP_DECERR);
    mark = covered("error on SQE read");
    void'(submit_one(2, KIND_SHORT));
    wait_failed_read("error on SQE read", mark, "failed SQE read");
    scoreboard.read_errors.delete();
    walk_after_failure(waiting, "failed SQE read");

    phase("one-beat list read after a failed MSI-X table read on its ID");
    waiting = one_beat_command(1);
    wait_until_header(waiting, "failed MSI-X table read");
    error_range(1'b0, msix_table + 16 * 5, msix_table + 16 * 5 + 16, RESP_DECERR);
    mark = covered("error on MSI-X table read");
    void'(submit_one(3, KIND_SHORT));
    wait_failed_read("error on MSI-X table read", mark, "failed MSI-X table read");
    scoreboard.read_errors.delete();
    walk_after_failure(waiting, "failed MSI-X table read");

    // Read 121 pages, so that the list starts with a chunk of 16 entries
    phase("four-beat list read whose last beat alone fails");
    scoreboard.read_latency_min = 40;
    scoreboard.read_latency_max = 80;
    cmd = io_command(1, 2, 121, 2'b00);
    scoreboard.build_prp(cmd, command_length(cmd), 0, 0);
    beat_error(cmd.sqe[319:256], 3, RESP_SLVERR, 1'b0);
    scoreboard.submit(cmd);
    scoreboard.ring_sq(1);
    drain(6000, "last beat failed");

    // Read 41 pages with the list at F80h, so that the last beat holds the pointer to the next list page
    phase("pointer to the next list page in a failed beat");
    for (int every = 0; every < 2; every++) begin
      cmd = io_command(1, 2, 41, 2'b00);
      scoreboard.build_prp(cmd, command_length(cmd), 0, 4096 - 128);
      beat_error(cmd.sqe[319:256], every ? -1 : 3, RESP_SLVERR, 1'b1);
      scoreboard.submit(cmd);
      scoreboard.ring_sq(1);
      drain(4000, every ? "every beat failed with a list pointer" : "last beat failed with a list pointer");
    end

    // One last segment of eight descriptors, then a segment of seven with the next segment's pointer last
    phase("SGL segment read whose last beat alone fails");
    for (int chained = 0; chained < 2; chained++) begin
      cmd = io_command(1, 1, 32, 2'b01);
      split_length(command_length(cmd), chained ? 12 : 8, 1'b0, 1'b0);
      scoreboard.build_sgl(cmd, lengths, chained ? 7 : 8, 0, 1'b1);
      beat_error(cmd.sqe[255:192], 3, RESP_SLVERR, 1'b1);
      scoreboard.submit(cmd);
      scoreboard.ring_sq(1);
      drain(4000, chained ? "SGL pointer in a failed beat" : "SGL last beat failed");
    end

    // A last segment that crosses a page inside a descriptor, whose first half ends the read before the page end
    phase("SGL descriptor split over two reads, one of them failed");
    for (int partner = 0; partner < 2; partner++) begin
      longint unsigned segment;
      cmd = io_command(1, 1, 32, 2'b01);
      split_length(command_length(cmd), 8, 1'b0, 1'b0);
      scoreboard.build_sgl(cmd, lengths, 8, 2, 1'b1);
      segment = cmd.sqe[255:192];
      if (partner) begin
        beat_error((segment | 64'hFFF) + 1, -1, RESP_SLVERR, 1'b1);
      end else begin
        beat_error(segment & ~64'h1F, (4096 - int'(segment & 64'hFE0)) / 32 - 1, RESP_SLVERR, 1'b1);
      end
      scoreboard.submit(cmd);
      scoreboard.ring_sq(1);
      drain(4000, partner ? "second half failed" : "first half failed");
    end

    if (scoreboard.beat_errors.size() > 0) begin
      report_error($sformatf("%0d chosen beat errors never reached a read, first at %016h",
                             scoreboard.beat_errors.size(), scoreboard.beat_errors[0].address));
    end
    require("list read failed on a later beat alone");
    require("error descriptor 0004");
  endtask

  // test=list_response_split

  // Bar every read of the list at address, which only a failed read points to
  function automatic void bar_list(longint unsigned address, longint bytes);
    nqe_range_t range;
    range.low = address;
    range.high = address + bytes;
    range.resp = RESP_OKAY;
    scoreboard.barred_reads.push_back(range);
    note($sformatf("no read may reach %016h to %016h", address, address + bytes));
  endfunction

  // Check that both halves returned in the chosen order before the walk ended, which the test relies on
  function automatic void check_halves(nqe_cmd cmd, longint unsigned pointer, bit swapped, string what);
    longint done [2] = '{-1, -1};
    foreach (scoreboard.ar_log[i]) begin
      nqe_read read = scoreboard.ar_log[i];
      for (int half = 0; half < 2; half++) begin
        longint unsigned address = pointer + 8 * half;
        if (address >= read.address && address < read.address + 32 * read.beats) begin
          done[half] = read.done_cycle;
        end
      end
    end
    note($sformatf("%s: halves returned at cycles %0d and %0d, walk ended at %0d", what, done[0], done[1],
                   cmd.walk_end_cycle));
    if (done[0] < 0 || done[1] < 0 || (done[0] > done[1]) != swapped || done[0] >= cmd.walk_end_cycle ||
        done[1] >= cmd.walk_end_cycle) begin
      report_error($sformatf("%s: the halves did not both return, in the chosen order, before the walk ended",
                             what));
    end
  endfunction

  // Failed beats return the true memory contents here, so that a pointer in them still looks valid and only
  // the failed response can stop the read of the list that it points to.
  task automatic test_list_response_split();
    nqe_cmd cmd;
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 32, 1'b0, 0);
    make_sq(1, 32, 1, 1);
    make_sq(2, 32, 1, 1);
    scoreboard.ar_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.interleave = 1'b0;
    scoreboard.read_latency_min = 40;
    scoreboard.read_latency_max = 40;
    scoreboard.slow_read_cycles = 30;
    scoreboard.keep_ar_log = 1'b1;

    // Put the segment pointer across the page end, its address half in the last beat of a four-beat read and
    // its length half in a one-beat read. Long PRP walks take every walker first, so that no job of the SGL walk
    // starts before both reads have returned and the turn has run. Each half fails once with the other half
    // returned first, and once with it returned last.
    phase("SGL segment pointer split over two reads, one of them failed with true data");
    for (int variant = 0; variant < 4; variant++) begin
      bit partner = variant[0];
      bit swapped = variant[1];
      string what = $sformatf("%s half failed, %s half returned first", partner ? "length" : "address",
                              swapped ? "length" : "address");
      longint unsigned pointer;
      bit [127:0] next;
      nqe_range_t slow;
      int mark = covered("error on list read");

      // Start a long PRP walk on every walker
      scoreboard.dd_stall_percent = 100;
      for (int i = 0; i < WALKERS; i++) begin
        cmd = io_command(2, 2, 40, 2'b00);
        scoreboard.build_prp(cmd, command_length(cmd), 0, 0);
        scoreboard.submit(cmd);
      end
      scoreboard.ring_sq(2);
      wait_cycles(300);

      cmd = io_command(1, 1, 32, 2'b01);
      split_length(command_length(cmd), 12, 1'b0, 1'b0);
      scoreboard.build_sgl(cmd, lengths, 7, 4, 1'b1);
      pointer = cmd.sqe[255:192] + 16 * 7;
      next = scoreboard.memory.read_bytes(pointer, 16);
      if (pointer[11:0] != 12'hFF8 || next[127:120] != 8'h30) begin
        report_error($sformatf("segment pointer at %016h, type %02h, expected one across the page end", pointer,
                               next[127:120]));
      end
      bar_list(next[63:0], next[95:64]);
      line_error(partner ? pointer + 8 : pointer, RESP_SLVERR);

      // Delay the half that should return last
      slow.low = swapped ? pointer : pointer + 8;
      slow.high = slow.low + 8;
      slow.resp = RESP_OKAY;
      scoreboard.slow_reads.push_back(slow);

      note(what);
      scoreboard.ar_log.delete();
      scoreboard.submit(cmd);
      scoreboard.ring_sq(1);
      wait_cycles(100);
      scoreboard.dd_stall_percent = 0;
      wait_failed_read("error on list read", mark, what);
      drain(6000, what);
      check_halves(cmd, pointer, swapped, what);
      scoreboard.barred_reads.delete();
      scoreboard.slow_reads.delete();
    end

    // Read 41 pages with the list at F80h, so that the failed last beat holds the pointer to the next list page
    phase("pointer to the next list page in a failed beat with true data");
    begin
      longint unsigned next;
      cmd = io_command(1, 2, 41, 2'b00);
      scoreboard.build_prp(cmd, command_length(cmd), 0, 4096 - 128);
      next = scoreboard.memory.read_bytes(cmd.sqe[319:256] + 120, 8);
      bar_list(next, 4096);
      beat_error(cmd.sqe[319:256], 3, RESP_SLVERR, 1'b0);
      scoreboard.submit(cmd);
      scoreboard.ring_sq(1);
      drain(4000, "list pointer in a failed beat");
      scoreboard.barred_reads.delete();
    end

    if (scoreboard.beat_errors.size() > 0) begin
      report_error($sformatf("%0d chosen beat errors never reached a read, first at %016h",
                             scoreboard.beat_errors.size(), scoreboard.beat_errors[0].address));
    end
    require("error descriptor 0004");
  endtask

  // test=stale_walk

  function automatic int walks_running(nqe_cmd long_walks [$]);
    int running = 0;
    foreach (long_walks[i]) begin
      if (!long_walks[i].walk_done) begin
        running++;
      end
    end
    return running;
  endfunction

  // Leave some slots free. Held commands without data take all I/O slots but six, and six PRP list walks take
  // those. With dd_ready held low every walker then holds a descriptor. Held admin commands take the rest of
  // the reserved slots.
  task automatic fill_but(int free_slots, output nqe_cmd held [$], output nqe_cmd long_walks [$]);
    int mark = scoreboard.header_cycles.size();
    held.delete();
    long_walks.delete();
    for (int i = 0; i < SLOTS - ADMIN_SLOTS - WALKERS; i++) begin
      nqe_cmd cmd = make_command(3 + i % 4, KIND_NO_DATA);
      cmd.hold = 1'b1;
      held.push_back(cmd);
    end
    for (int q = 3; q < 7; q++) begin
      scoreboard.ring_sq(q);
    end
    wait_headers(mark, SLOTS - ADMIN_SLOTS - WALKERS, 6000, "held I/O commands");

    scoreboard.dd_stall_percent = 100;
    for (int i = 0; i < WALKERS; i++) begin
      nqe_cmd cmd = io_command(1, 2, 40, 2'b00);
      scoreboard.build_prp(cmd, command_length(cmd), 0, 0);
      scoreboard.submit(cmd);
      long_walks.push_back(cmd);
    end
    scoreboard.ring_sq(1);
    wait_headers(mark, SLOTS - ADMIN_SLOTS, 2000, "long walks");
    wait_cycles(200);

    for (int i = 0; i < ADMIN_SLOTS - free_slots; i++) begin
      nqe_cmd cmd = make_command(0, KIND_NO_DATA);
      cmd.hold = 1'b1;
      held.push_back(cmd);
    end
    scoreboard.ring_sq(0);
    wait_headers(mark, SLOTS - free_slots, 2000, "held admin commands");
    note($sformatf("%0d slots in use, %0d walks running", scoreboard.occupancy(), walks_running(long_walks)));
  endtask

  // Fetch an admin command whose walk waits for its request
  function automatic nqe_cmd request_command(bit [7:0] opcode, longint length, bit hold_walk);
    nqe_cmd cmd = scoreboard.new_command(0, opcode, 2'b00);
    cmd.request_length = length;
    scoreboard.build_prp(cmd, length, 4 * int'(random_range(0, 1023)), 8 * int'(random_range(0, 400)));
    cmd.hold_walk = hold_walk;
    scoreboard.submit(cmd);
    scoreboard.ring_sq(0);
    return cmd;
  endfunction

  // Complete commands just after their walk requests are taken while every walker is busy, then fetch the next
  // command into their slot, the only free one. With other_waiting set, the walk request of another command
  // waits ahead of them. With hold_next set, the next command's walk request waits until the walkers are free.
  task automatic stale_case(int given_up_count, bit other_waiting, bit hold_next, string what);
    nqe_cmd held [$];
    nqe_cmd long_walks [$];
    nqe_cmd given_up;
    nqe_cmd next;
    int waited = 0;
    phase(what);
    fill_but(other_waiting ? 2 : 1, held, long_walks);
    if (other_waiting) begin
      nqe_cmd other = request_command(8'h06, 4096 * int'(random_range(2, 40)), 1'b0);
      wait_until_header(other, what);
      while (!other.walk_requested && waited < 100) begin
        @(posedge clk);
        waited++;
      end
    end
    for (int i = 0; i < given_up_count; i++) begin
      longint lengths_given [2] = '{179652, 132573};
      given_up = request_command(8'h10, lengths_given[i % 2], 1'b0);
      given_up.complete_after = 0;
      waited = 0;
      while (!given_up.done && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!given_up.done || !given_up.walk_requested || walks_running(long_walks) < WALKERS) begin
        report_error($sformatf("%s: %s done %0d with walk request %0d while %0d of %0d walkers were busy", what,
                               given_up.name(), given_up.done, given_up.walk_requested, walks_running(long_walks),
                               WALKERS));
      end
      note($sformatf("%s: CQE of %s written with %0d walkers busy", what, given_up.name(),
                     walks_running(long_walks)));
    end

    next = request_command(8'h0C, 64560 - 4 * int'(random_range(0, 400)), hold_next);
    wait_until_header(next, what);
    if (next.slot != given_up.slot) begin
      report_error($sformatf("%s: %s took slot %0d, not the freed slot %0d", what, next.name(), next.slot,
                             given_up.slot));
    end

    // Free the walkers, and hold the next command's walk request until the walks have ended and then some
    scoreboard.dd_stall_percent = 0;
    if (hold_next) begin
      while (walks_running(long_walks) > 0 && waited < 10000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(300);
      note($sformatf("%s: walk request for %s after %0d descriptors", what, next.name(), next.desc_seen));
      scoreboard.release_walk(next);
    end
    while (!next.done && waited < 12000) begin
      @(posedge clk);
      waited++;
    end
    foreach (held[i]) begin
      scoreboard.release_cmd(held[i]);
    end
    drain(6000, what);
  endtask

  task automatic test_stale_walk();
    bring_up(32'h0000_0000);
    make_cq(0, 32, 1'b1, 0);
    make_sq(0, 32, 0, 0);
    make_cq(1, 256, 1'b0, 0);
    make_sq(1, 32, 1, 1);
    for (int q = 3; q < 7; q++) begin
      make_sq(q, 64, 1, 1);
    end
    scoreboard.walk_delay_min = 1;
    scoreboard.walk_delay_max = 4;
    scoreboard.completion_delay_min = 2;
    scoreboard.completion_delay_max = 2;
    scoreboard.dd_stall_percent = 0;

    stale_case(2, 1'b1, 1'b1, "two walk requests before their completions, next command's request held");
    stale_case(1, 1'b1, 1'b0, "walk request before a completion behind another, next command's request prompt");
  endtask

  // test=arb

  // Fetch a backlog with fetching off, then check the grant order against the classes and weights.
  // Held filler commands on four urgent SQs first take all but two I/O slots, so every later grant
  // waits for a slot and is decided while nearly every queue is idle; the counts must then follow
  // the weights.
  task automatic arbitration_round(bit [31:0] arb, int high_entries, int medium_entries, int low_entries, string name);
    nqe_cmd filler [$];
    nqe_cmd tested [$];
    int entries [4];
    int taken [4];
    int counts [4];
    int totals [4];
    int queue_counts [int];
    int weights [4];
    int window_total;
    int waited;
    phase(name);
    write_register(REG_ARB, arb);
    entries = '{4, high_entries, medium_entries, low_entries};
    for (int i = 0; i < SLOTS - ADMIN_SLOTS - 2; i++) begin
      nqe_cmd cmd = make_command(27 + i % 4, KIND_SHORT);
      cmd.hold = 1'b1;
      filler.push_back(cmd);
    end
    for (int q = 27; q <= 30; q++) begin
      scoreboard.ring_sq(q);
    end
    waited = 0;
    foreach (filler[i]) begin
      while (!filler[i].header_seen && waited < 6000) begin
        @(posedge clk);
        waited++;
      end
    end
    set_enable(1'b0);
    for (int i = 0; i < 4; i++) begin
      tested.push_back(make_command(0, KIND_NO_DATA));
    end
    for (int q = 1; q <= 11; q++) begin
      int klass = scoreboard.sqs[q].klass;
      for (int i = 0; i < entries[klass]; i++) begin
        tested.push_back(make_command(q, KIND_SHORT));
      end
    end
    for (int q = 0; q <= 11; q++) begin
      scoreboard.ring_sq(q);
    end
    drain_doorbells();
    wait_cycles(40);
    scoreboard.grants.delete();
    scoreboard.record_grants = 1'b1;
    scoreboard.arbitration_check = 1'b1;
    scoreboard.round_robin_check = 1'b1;
    set_enable(1'b1);
    waited = 0;
    foreach (tested[i]) begin
      while (!tested[i].consumed && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
    end
    scoreboard.arbitration_check = 1'b0;
    scoreboard.round_robin_check = 1'b0;
    scoreboard.record_grants = 1'b0;
    foreach (filler[i]) begin
      scoreboard.release_cmd(filler[i]);
    end
    drain(8000, name);

    // Count weighted grants after the filler took its slots, until the first class runs dry. The
    // weights count grants, so a grant of two SQEs counts once.
    for (int c = 1; c <= 3; c++) begin
      weights[c] = scoreboard.model.weight(c);
      totals[c] = 3 * entries[c];
      taken[c] = 0;
      counts[c] = 0;
    end
    if (scoreboard.grants.size() == 0 || scoreboard.grants[0].sqid != 0) begin
      report_error($sformatf("%s: first grant went to SQ %0d, not to the admin SQ", name,
                             scoreboard.grants.size() > 0 ? scoreboard.grants[0].sqid : -1));
    end
    foreach (scoreboard.grants[i]) begin
      int sqid = scoreboard.grants[i].sqid;
      int klass = scoreboard.sqs[sqid].klass;
      bit dry = 1'b0;
      if (sqid == 0 || klass == 0) begin
        continue;
      end
      for (int c = 1; c <= 3; c++) begin
        if (taken[c] >= totals[c]) begin
          dry = 1'b1;
        end
      end
      if (dry) begin
        break;
      end
      if (scoreboard.grants[i].occupancy < SLOTS - ADMIN_SLOTS - 4) begin
        report_error($sformatf("%s: SQ %0d granted with only %0d slots in use, the filler should hold more", name, sqid,
                               scoreboard.grants[i].occupancy));
      end
      taken[klass] += scoreboard.grants[i].count;
      counts[klass]++;
      queue_counts[sqid] = (queue_counts.exists(sqid) ? queue_counts[sqid] : 0) + 1;
    end
    window_total = counts[1] + counts[2] + counts[3];
    note($sformatf("%s: weighted window %0d grants, high %0d medium %0d low %0d (weights %0d:%0d:%0d)", name,
                   window_total, counts[1], counts[2], counts[3], weights[1], weights[2], weights[3]));
    for (int c = 1; c <= 3; c++) begin
      int expected = window_total * weights[c] / (weights[1] + weights[2] + weights[3]);
      int slack = (expected / 5 > 3) ? expected / 5 : 3;
      if (counts[c] < expected - slack || counts[c] > expected + slack) begin
        report_error($sformatf("%s: class %0d got %0d of %0d weighted grants, expected %0d +- %0d", name, c,
                               counts[c],
                               window_total, expected, slack));
      end
    end

    // Check round robin inside each class
    for (int c = 1; c <= 3; c++) begin
      int low = 1 << 30;
      int high = 0;
      foreach (queue_counts[q]) begin
        if (scoreboard.sqs[q].klass == c) begin
          if (queue_counts[q] < low) begin
            low = queue_counts[q];
          end
          if (queue_counts[q] > high) begin
            high = queue_counts[q];
          end
        end
      end
      if (high - low > 4) begin
        report_error($sformatf("%s: queues of class %0d got between %0d and %0d grants in the window", name, c,
                               low, high));
      end
    end
    cover_point("weighted round robin window");
  endtask

  task automatic drain_doorbells();
    int waited = 0;
    while (scoreboard.doorbells.size() > 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
  endtask

  task automatic test_arb();
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 1024, 1'b0, 0);
    // SQ 1 and 2 urgent, 3 to 5 high, 6 to 8 medium, 9 to 11 low, 27 to 30 urgent filler
    for (int q = 1; q <= 11; q++) begin
      make_sq(q, 32, 1, (q <= 2) ? 0 : (q <= 5) ? 1 : (q <= 8) ? 2 : 3);
    end
    for (int q = 27; q <= 30; q++) begin
      make_sq(q, 64, 1, 0);
    end
    scoreboard.read_latency_min = 4;
    scoreboard.read_latency_max = 12;
    scoreboard.completion_delay_min = 1;
    scoreboard.completion_delay_max = 4;
    scoreboard.ch_stall_percent = 0;
    arbitration_round({8'd5, 8'd2, 8'd0, 8'h01}, 24, 12, 6, "arbitration burst 2, weights 6:3:1");
    arbitration_round({8'd2, 8'd1, 8'd0, 8'h00}, 18, 12, 8, "arbitration burst 1, weights 3:2:1");

    // Serve one queue at a time over the whole range, so that every position of the grant
    // encoders is taken alone
    phase("every queue position granted alone");
    for (int q = 12; q < 256; q++) begin
      if ((q < 16 || q % 16 == 0 || q % 34 == 17) && !(q >= 27 && q <= 30) && q != 250) begin
        make_sq(q, 8, 1, q % 4);
      end
    end
    for (int q = 1; q < 256; q++) begin
      if (scoreboard.sqs[q].valid && (q < 16 || q % 16 == 0 || q % 34 == 17)) begin
        nqe_cmd cmd = submit_one(q, KIND_SHORT);
        int waited = 0;
        while (!cmd.consumed && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (!cmd.consumed) begin
          report_error($sformatf("command on SQ %0d alone not answered within 2000 cycles", q));
        end
      end
    end
    drain(4000, "single queues");
    require("weighted round robin window");
    require("two SQEs in one read");
    require("one SQE in one read");
  endtask

  // test=arb_burst and arb_burst_ratio

  // Ring a backlog of commands without data on every I/O SQ of the round with fetching off, then
  // record the grants from the enable until every command is answered
  task automatic burst_backlog(bit [31:0] arb, int per_class, int entries, string name);
    nqe_cmd tested [$];
    int waited;
    int missing;
    phase(name);
    set_enable(1'b0);
    write_register(REG_ARB, arb);
    for (int q = 1; q <= 3 * per_class; q++) begin
      for (int i = 0; i < entries; i++) begin
        tested.push_back(make_command(q, KIND_NO_DATA));
      end
      scoreboard.ring_sq(q);
    end
    drain_doorbells();
    scoreboard.grants.delete();
    scoreboard.record_grants = 1'b1;
    set_enable(1'b1);

    // Wait for every command
    waited = 0;
    missing = 0;
    foreach (tested[i]) begin
      while (!tested[i].consumed && waited < 40000) begin
        @(posedge clk);
        waited++;
      end
      missing += !tested[i].consumed;
    end
    scoreboard.record_grants = 1'b0;
    if (missing > 0) begin
      report_error($sformatf("%s: %0d of %0d commands not consumed within 40000 cycles", name, missing, tested.size()));
    end
    drain(8000, name);
  endtask

  // Count the grants of each class of a backlog
  task automatic burst_round(bit [31:0] arb, int per_class, int entries, string name);
    int left [int];
    int counts [4];
    int weights [4];
    bit dry;
    burst_backlog(arb, per_class, entries, name);

    // Count grants until the first SQ runs dry. Up to then every class has entries on all its SQs.
    // Later a class can have a grant in flight on each of its few queues with entries left, and
    // whether it then keeps its turn is not specified.
    for (int c = 1; c <= 3; c++) begin
      weights[c] = scoreboard.model.weight(c);
      counts[c] = 0;
    end
    for (int q = 1; q <= 3 * per_class; q++) begin
      left[q] = entries;
    end
    dry = 1'b0;
    foreach (scoreboard.grants[i]) begin
      int sqid = scoreboard.grants[i].sqid;
      if (dry) begin
        break;
      end
      left[sqid] -= scoreboard.grants[i].count;
      dry = left[sqid] <= 0;
      counts[scoreboard.sqs[sqid].klass]++;
    end
    if (!dry || counts[1] == 0) begin
      report_error($sformatf("%s: no SQ ran dry in %0d recorded grants", name, scoreboard.grants.size()));
    end
    note($sformatf("%s: grants while all SQs had entries, high %0d medium %0d low %0d (weights %0d:%0d:%0d)",
                   name, counts[1], counts[2], counts[3], weights[1], weights[2], weights[3]));

    // Every round of the weighted round robin gives each class its weight in grants, in whatever
    // order. The window can start and end inside a round, so a class may differ from its share of
    // the high grants, counts[1] x weight / high weight, by up to two of its turns. With weights
    // 256:1:1 that allows medium and low 2 grants each for up to 256 high grants.
    for (int c = 2; c <= 3; c++) begin
      int excess = counts[c] * weights[1] - counts[1] * weights[c];
      int limit = 2 * weights[c] * weights[1];
      if (excess > limit || excess < -limit) begin
        report_error($sformatf("%s: class %0d got %0d grants against %0d high grants, expected %0.2f +- %0d", name,
                               c, counts[c], counts[1], real'(counts[1] * weights[c]) / weights[1], 2 * weights[c]));
      end
    end
  endtask

  task automatic burst_setup(bit [31:0] arb, int queues);
    bring_up(arb);
    make_cq(1, 1024, 1'b0, 0);
    // Deal the SQs to high, medium and low in turn
    for (int q = 1; q <= queues; q++) begin
      make_sq(q, 32, 1, 1 + (q - 1) % 3);
    end
    scoreboard.read_latency_min = 10;
    scoreboard.read_latency_max = 10;
    scoreboard.ar_stall_percent = 0;
    scoreboard.aw_stall_percent = 0;
    scoreboard.w_stall_percent = 0;
    scoreboard.write_latency_min = 2;
    scoreboard.write_latency_max = 4;
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.completion_delay_min = 1;
    scoreboard.completion_delay_max = 3;
    scoreboard.doorbell_gap_percent = 0;
  endtask

  task automatic test_arb_burst();
    burst_setup({8'd255, 8'd0, 8'd0, 8'h01}, 72);
    burst_round({8'd255, 8'd0, 8'd0, 8'h01}, 12, 24, "burst 1, weights 256:1:1, 12 SQs a class");
    burst_round({8'd255, 8'd0, 8'd0, 8'h03}, 24, 24, "burst 3, weights 256:1:1, 24 SQs a class");
    require("two SQEs in one read");
  endtask

  // Run other weights on a fresh engine, because a round left over from different weights is
  // outside the bound
  task automatic test_arb_burst_ratio();
    burst_setup({8'd3, 8'd1, 8'd0, 8'h01}, 36);
    burst_round({8'd3, 8'd1, 8'd0, 8'h01}, 12, 24, "burst 1, weights 4:2:1, 12 SQs a class");
    require("two SQEs in one read");
  endtask

  // test=arb_turn

  // Grants are recorded at their SQE read, not at the arbiter, so a loan is allowed 12 cycles after
  // the lending class last took a grant or began its turn. That leaves 4 cycles for the read to
  // be sent earlier after a loan than after an own grant.
  localparam int LOAN_GAP = 12;

  function automatic string priority_name(int klass);
    case (klass)
      1: return "high";
      2: return "medium";
      3: return "low";
      default: return "urgent";
    endcase
  endfunction

  // Replay the grants of a backlog against the weighted turns while every class has SQs with
  // entries left. The class in turn takes its weight in grants and then passes the turn on in the
  // order high, medium, low, even when all its SQs with entries have a grant in flight. Any other
  // grant is a loan from the class in turn.
  task automatic turn_round(bit [31:0] arb, int per_class, int entries, string name);
    int weights [4];
    int left [4];
    int own [4];
    int loans [4];
    int window;
    int violations;
    int turn;
    int taken;
    bit first_turn;
    longint waiting_from;
    longint smallest_gap;
    longint last_cycle;
    burst_backlog(arb, per_class, entries, name);

    // Start the replay
    for (int c = 1; c <= 3; c++) begin
      weights[c] = scoreboard.model.weight(c);
      left[c] = per_class * entries;
      own[c] = 0;
      loans[c] = 0;
    end
    window = 0;
    violations = 0;
    turn = 0;
    taken = 0;
    first_turn = 1'b1;
    waiting_from = 0;
    smallest_gap = -1;
    last_cycle = 0;

    foreach (scoreboard.grants[i]) begin
      nqe_grant_t grant = scoreboard.grants[i];
      int klass = scoreboard.sqs[grant.sqid].klass;
      if (left[1] <= 0 || left[2] <= 0 || left[3] <= 0) begin
        break;
      end
      if (klass == 0) begin
        continue;
      end
      left[klass] -= grant.count;
      window++;

      // Take the first class granted as in turn. Its credit carries over from the reset or the
      // last round, so its first turn can end early.
      if (turn == 0) begin
        turn = klass;
      end else if (first_turn && klass == turn % 3 + 1) begin
        turn = klass;
        taken = 0;
        first_turn = 1'b0;
      end
      trace_line($sformatf("%s: grant %0d at cycle %0d, %s SQ %0d, %s in turn with %0d grants", name, window,
                           grant.cycle, priority_name(klass), grant.sqid, priority_name(turn), taken));

      // Count an own grant and pass the turn on when the credit is spent
      if (klass == turn) begin
        own[klass]++;
        taken++;
        waiting_from = grant.cycle;
        if (taken == weights[turn]) begin
          turn = turn % 3 + 1;
          taken = 0;
          first_turn = 1'b0;
        end
      end else begin
        // Check that the class in turn waited before the loan
        longint gap = grant.cycle - waiting_from;
        loans[klass]++;
        if (smallest_gap < 0 || gap < smallest_gap) begin
          smallest_gap = gap;
        end
        if (gap < LOAN_GAP) begin
          violations++;
          if (violations <= 10) begin
            report_error($sformatf("%s: %s SQ %0d granted at cycle %0d, %0d cycles into the turn of %s before %s %s",
                                   name, priority_name(klass), grant.sqid, grant.cycle, gap, priority_name(turn),
                                   priority_name(turn), "waited 16 cycles"));
          end
        end
      end
      last_cycle = grant.cycle;
    end

    // Report the window
    if (window == 0) begin
      report_error($sformatf("%s: no grants recorded", name));
    end
    note($sformatf("%s: %0d grants while every class had entries, up to cycle %0d (weights %0d:%0d:%0d)", name,
                   window, last_cycle, weights[1], weights[2], weights[3]));
    for (int c = 1; c <= 3; c++) begin
      note($sformatf("%s: %s %0d own grants, %0d loans", name, priority_name(c), own[c], loans[c]));
    end
    note($sformatf("%s: smallest loan gap %0d cycles, %0d loans within %0d cycles", name, smallest_gap, violations,
                   LOAN_GAP));
    if (violations > 10) begin
      report_error($sformatf("%s: %0d loans in all before the class in turn waited", name, violations));
    end
    if (loans[1] + loans[2] + loans[3] > 0) begin
      cover_point("loan from a waiting class");
    end
  endtask

  task automatic test_arb_turn();
    burst_setup({8'd1, 8'd2, 8'd0, 8'h01}, 36);
    turn_round({8'd1, 8'd2, 8'd0, 8'h01}, 12, 12, "burst 1, weights 2:3:1, 12 SQs a class");
    turn_round({8'd0, 8'd1, 8'd0, 8'h02}, 12, 12, "burst 2, weights 1:2:1, 12 SQs a class");
    require("loan from a waiting class");
  endtask

  // test=cqfull

  task automatic test_cqfull();
    nqe_cmd cmd;
    nqe_cfg_request request;
    int queues [$];
    int mark;
    int parked_slot;
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(2, 4, 1'b1, 2);
    make_sq(2, 64, 2, 1);
    make_cq(3, 32, 1'b1, 3);
    make_sq(3, 32, 3, 2);
    make_cq(4, 32, 1'b0, 0);
    make_sq(4, 32, 4, 3);

    phase("one CQ held full while other queues run");
    scoreboard.cqs[2].hold_head = 1'b1;
    for (int i = 0; i < 20; i++) begin
      void'(make_command(2, KIND_SHORT));
    end
    scoreboard.ring_sq(2);
    queues = '{3, 4};
    traffic_queues = queues;
    traffic_kind = KIND_MIXED;
    traffic_depth = 8;
    traffic_left = 80;
    traffic_on = 1'b1;
    mark = 0;
    while (traffic_left > 0 && mark < 20000) begin
      @(posedge clk);
      mark++;
    end
    traffic_on = 1'b0;
    wait_cycles(400);
    if (scoreboard.cqs[2].written != 3) begin
      report_error($sformatf("held CQ 2 of 4 entries got %0d CQEs", scoreboard.cqs[2].written));
    end
    read_register(REG_ARB);
    cover_point("configuration answered with a CQ full");
    // Read back the SQE of a parked command from its slot
    parked_slot = -1;
    foreach (scoreboard.slots[s]) begin
      nqe_slot slot = scoreboard.slots[s];
      if (slot.cmd != null && slot.cmd.sqid == 2 && slot.cmd.completion_sent && !slot.closed) begin
        parked_slot = s;
      end
    end
    if (parked_slot < 0) begin
      report_error("no parked completion found for CQ 2");
    end else begin
      request = scoreboard.config_read(REG_SLOT + 64 * parked_slot + 16);
      request.check_data = 1'b1;
      request.expect_data = scoreboard.slots[parked_slot].cmd.sqe[255:128];
      request.expect_mask = '1;
      wait_request(request);
      cover_point("completion parked");
    end
    // Let the host take one entry at a time
    scoreboard.cqs[2].hold_head = 1'b0;
    scoreboard.host_consume_percent = 5;
    drain(20000, "parked completions");
    scoreboard.host_consume_percent = 100;

    phase("three CQs held full at once, released one at a time");
    for (int q = 6; q <= 8; q++) begin
      make_cq(q, 4, q == 7, q);
      make_sq(q, 16, q, 1);
      scoreboard.cqs[q].hold_head = 1'b1;
      for (int i = 0; i < 10; i++) begin
        void'(make_command(q, KIND_SHORT));
      end
      scoreboard.ring_sq(q);
    end
    mark = 0;
    while ((scoreboard.cqs[6].written < 3 || scoreboard.cqs[7].written < 3 || scoreboard.cqs[8].written < 3 ||
            scoreboard.open_count > 21) && mark < 4000) begin
      @(posedge clk);
      mark++;
    end
    wait_cycles(200);
    for (int q = 8; q >= 6; q--) begin
      scoreboard.cqs[q].hold_head = 1'b0;
      mark = 0;
      while (scoreboard.cqs[q].consumed < 10 && mark < 4000) begin
        @(posedge clk);
        mark++;
      end
      if (scoreboard.cqs[q].consumed < 10) begin
        report_error($sformatf("CQ %0d got %0d of its 10 CQEs after its head doorbells resumed", q,
                               scoreboard.cqs[q].consumed));
      end
    end
    drain(4000, "three parked CQs");

    phase("2-entry CQ with 200 commands, admin command and deletion");
    make_cq(5, 2, 1'b0, 0);
    make_sq(5, 256, 5, 1);
    write_register(REG_ARB, 32'h0000_0000);
    scoreboard.cqs[5].hold_head = 1'b1;
    for (int i = 0; i < 200; i++) begin
      void'(make_command(5, KIND_SHORT));
    end
    scoreboard.ring_sq(5);
    mark = 0;
    while (mark < 6000 && scoreboard.sqs[5].fetched < SLOTS - ADMIN_SLOTS + 1) begin
      @(posedge clk);
      mark++;
    end
    wait_cycles(600);
    note($sformatf("SQ 5 fetched %0d of 200, %0d slots in use", scoreboard.sqs[5].fetched, scoreboard.occupancy()));
    // The one CQE that fits frees its slot, so 121 commands are fetched and 120 stay parked
    if (scoreboard.sqs[5].fetched != SLOTS - ADMIN_SLOTS + 1 || scoreboard.occupancy() != SLOTS - ADMIN_SLOTS) begin
      report_error($sformatf("SQ 5 fetched %0d commands with %0d slots in use, expected %0d and %0d",
                             scoreboard.sqs[5].fetched,
                             scoreboard.occupancy(), SLOTS - ADMIN_SLOTS + 1, SLOTS - ADMIN_SLOTS));
    end
    cmd = submit_one(0, KIND_ADMIN);
    mark = 0;
    while (!cmd.consumed && mark < 3000) begin
      @(posedge clk);
      mark++;
    end
    if (!cmd.consumed) begin
      report_error("admin command not answered while CQ 5 holds every I/O slot");
    end
    read_register(REG_MDTS);
    delete_queue(5, 1'b0);
    void'(scoreboard.abandon_sq(5));
    delete_queue(5, 1'b1);
    note($sformatf("deleting CQ 5 discarded %0d parked completions", scoreboard.discard_parked(5)));
    cover_point("CQ deleted with parked completions");
    drain(4000, "after CQ deletion");

    phase("slots freed by the deletion");
    fill_all_slots("slots after deletion");
    drain(10000, "slots after deletion");

    require("completion parked");
    require("CQ wrap");
  endtask

  // test=msix

  task automatic expect_pba(int vector, bit pending);
    nqe_cfg_request request = scoreboard.config_read(REG_PBA + 4 * (vector / 32));
    request.check_data = 1'b1;
    request.expect_data = {96'd0, 32'(pending) << (vector % 32)};
    request.expect_mask = {96'd0, 32'd1 << (vector % 32)};
    wait_request(request);
    cover_point("PBA read");
  endtask

  task automatic unmask(int vector, bit in_memory);
    if (in_memory) begin
      scoreboard.set_mask(vector, 1'b0, 1'b1);
    end
    if (!scoreboard.msix_masked[vector] && scoreboard.msix_pending[vector]) begin
      scoreboard.msix_credit[vector] = 1'b1;
      scoreboard.msix_pending[vector] = 1'b0;
    end
    write_register(REG_MSIX_UNMASK, vector);
    cover_point("MSIX_UNMASK");
  endtask

  task automatic test_msix();
    int queues [$];
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 16, 1'b1, 3);
    make_sq(1, 32, 1, 1);
    make_cq(2, 16, 1'b1, 3);
    make_sq(2, 32, 2, 2);
    make_cq(3, 16, 1'b1, 170);
    make_sq(3, 32, 3, 1);
    make_cq(4, 16, 1'b1, 33);
    make_sq(4, 32, 4, 3);
    scoreboard.write_latency_min = 10;
    scoreboard.write_latency_max = 60;

    phase("messages and coalescing");
    queues = '{1, 2, 3, 4};
    run_traffic(80, KIND_SHORT, queues, 8, 10000, "messages");

    phase("masked vector");
    scoreboard.set_mask(170, 1'b1, 1'b1);
    queues = '{3};
    run_traffic(5, KIND_SHORT, queues, 5, 4000, "completions on a masked vector");
    expect_pba(170, 1'b1);
    unmask(170, 1'b1);
    drain(2000, "message after unmask");
    expect_pba(170, 1'b0);

    phase("unmask without a pending bit");
    unmask(33, 1'b0);
    wait_cycles(200);
    expect_pba(33, 1'b0);

    phase("unmask while the entry is still masked");
    scoreboard.set_mask(3, 1'b1, 1'b1);
    queues = '{1, 2};
    run_traffic(4, KIND_SHORT, queues, 4, 4000, "completions on masked vector 3");
    expect_pba(3, 1'b1);
    unmask(3, 1'b0);
    wait_cycles(200);
    expect_pba(3, 1'b1);
    unmask(3, 1'b1);
    drain(2000, "message after the second unmask");
    expect_pba(3, 1'b0);

    phase("traffic after unmask");
    queues = '{1, 2, 3, 4};
    run_traffic(40, KIND_SHORT, queues, 8, 8000, "messages after unmask");

    require("MSI-X message");
    require("MSI-X message covers two completions");
    require("completion on a masked vector");
    require("MSI-X message after unmask");
  endtask

  // test=msix_meet

  // Find the AR of an MSI-X table read (sqid -1) or of an SQE read of an SQ, logged from a position on
  function automatic longint logged_ar(int from, int sqid);
    for (int i = from; i < scoreboard.ar_log.size(); i++) begin
      nqe_read read = scoreboard.ar_log[i];
      if (sqid < 0 ? read.kind == READ_TABLE : (read.kind == READ_SQE && read.sqid == sqid)) begin
        return read.issue_cycle;
      end
    end
    return -1;
  endfunction

  function automatic void hold_heads(bit hold);
    for (int q = 1; q <= 4; q++) begin
      scoreboard.cqs[q].hold_head = hold;
    end
  endfunction

  // Ring SQ 2 on an idle engine and give the cycles from the ring to the AR of its SQE read. The shift
  // delays the ring by whole clk cycles, and each one moves it by a ninth of a db_clk period.
  task automatic time_alone(int shift, output longint cycles);
    nqe_cmd cmd = make_command(2, KIND_NO_DATA);
    int from = scoreboard.ar_log.size();
    longint ring_at;
    wait_cycles(shift);
    ring_at = cycle;
    scoreboard.ring_sq(2);
    wait_cycles(100);
    drain(2000, "SQE read alone");
    cycles = logged_ar(from, 2) - ring_at;
  endtask

  // Hold AR low and fill the read queue's two places with the SQE reads of SQs 3 and 4. Complete a held
  // command whose CQ asks for an MSI-X message, so that its table read waits behind them, then ring SQ 2
  // and raise AR after open cycles.
  task automatic meet_trial(int open, int shift, output longint table_ar, output longint sqe_ar,
                            output longint ring_at, output longint opened);
    nqe_cmd held = make_command(1, KIND_NO_DATA);
    nqe_cmd rung;
    int vector = scoreboard.cqs[1].vector;
    int messages = scoreboard.msix_messages[vector];
    int from;
    int waited = 0;
    held.hold = 1'b1;
    scoreboard.ring_sq(1);
    while (!held.header_seen && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);
    hold_heads(1'b1);
    from = scoreboard.ar_log.size();

    // Fill the read queue while AR is held low
    scoreboard.ar_stall_percent = 100;
    wait_cycles(2);
    void'(make_command(3, KIND_NO_DATA));
    void'(make_command(4, KIND_NO_DATA));
    scoreboard.ring_sq(3);
    scoreboard.ring_sq(4);
    wait_cycles(60);

    // Let the table read wait at the read queue's input
    scoreboard.release_cmd(held);
    waited = 0;
    while (!held.done && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(64);

    // Ring SQ 2 and raise AR
    rung = make_command(2, KIND_NO_DATA);
    wait_cycles(shift);
    ring_at = cycle;
    scoreboard.ring_sq(2);
    wait_cycles(open);
    scoreboard.ar_stall_percent = 0;
    opened = cycle + 1;
    wait_cycles(100);
    hold_heads(1'b0);
    drain(2000, "MSI-X table read against an SQE read");

    // Check that both reads were served, with one message for the completion
    table_ar = logged_ar(from, -1);
    sqe_ar = logged_ar(from, 2);
    if (table_ar < 0 || logged_ar(from, 3) < 0 || logged_ar(from, 4) < 0) begin
      report_error($sformatf("msix meet: no MSI-X table read or SQE reads behind AR held low"));
    end
    if (sqe_ar < 0 || !rung.header_seen) begin
      report_error($sformatf("msix meet: %s was not fetched", rung.name()));
    end
    if (scoreboard.msix_messages[vector] != messages + 1) begin
      report_error($sformatf("msix meet: %0d MSI-X messages of vector %0d for one completion",
                             scoreboard.msix_messages[vector] - messages, vector));
    end
  endtask

  localparam int MEET_SHIFTS = 9;

  task automatic test_msix_meet();
    longint cycles;
    longint sqe_low = -1;
    longint sqe_high = -1;
    longint table_ar;
    longint sqe_ar;
    longint ring_at;
    longint opened;
    int meetings = 0;
    int trials = 0;
    bring_up(32'h0000_0000);
    scoreboard.keep_ar_log = 1'b1;
    make_cq(1, 16, 1'b1, 7);
    make_sq(1, 16, 1, 1);
    for (int q = 2; q <= 4; q++) begin
      make_cq(q, 16, 1'b0, 0);
      make_sq(q, 16, q, 1);
    end
    scoreboard.read_latency_min = 24;
    scoreboard.read_latency_max = 24;
    scoreboard.write_latency_min = 12;
    scoreboard.write_latency_max = 12;
    scoreboard.completion_delay_min = 1;
    scoreboard.completion_delay_max = 1;
    scoreboard.ar_stall_percent = 0;
    scoreboard.aw_stall_percent = 0;
    scoreboard.w_stall_percent = 0;
    scoreboard.ch_stall_percent = 0;
    scoreboard.doorbell_gap_percent = 0;

    // Time the SQE read alone, which varies by a cycle with the doorbell clock's phase, at nine phases
    phase("SQE read alone");
    for (int shift = 0; shift < MEET_SHIFTS; shift++) begin
      time_alone(shift, cycles);
      if (sqe_low < 0 || cycles < sqe_low) begin
        sqe_low = cycles;
      end
      if (cycles > sqe_high) begin
        sqe_high = cycles;
      end
    end
    note($sformatf("SQE read alone %0d to %0d cycles after the ring", sqe_low, sqe_high));

    // Step the rise of AR across the arrival of the SQE read. Both reads were pending in one cycle when the
    // SQE read reached AR ahead of the table read, which had waited since before the rise. A place in the
    // read queue comes free in the cycle after the rise, and the SQE read is at the queue's input two cycles
    // before its AR alone. SQE reads go ahead of MSI-X table reads, so the table read must not take that
    // place once the SQE read is there.
    //
    // The phase of db_clk at the ring decides in which cycle the SQE read reaches the queue's input, and
    // only a rise in that cycle tells the two orders apart, so the sweep is repeated at nine phases.
    phase("MSI-X table read against an SQE read");
    for (int shift = 0; shift < MEET_SHIFTS; shift++) begin
      for (longint open = shift == 0 ? sqe_low - 6 : sqe_low - 5; open <= (shift == 0 ? sqe_high + 2 : sqe_high - 2);
           open++) begin
        meet_trial(int'(open), shift, table_ar, sqe_ar, ring_at, opened);
        trials++;
        note($sformatf("AR raised %0d cycles after the ring (shift %0d): SQE read at AR %0d cycles after the rise, table read %0d",
                       opened - ring_at, shift, sqe_ar - opened, table_ar - opened));
        if (sqe_ar < table_ar) begin
          meetings++;
          cover_point("MSI-X table read against an SQE read");
        end else if (ring_at + sqe_high - 2 <= opened + 1) begin
          report_error($sformatf("msix meet: table read at AR ahead of an SQE read rung %0d cycles before AR rose",
                                 opened - ring_at));
        end
      end
    end
    note($sformatf("%0d of %0d trials had both reads pending in one cycle", meetings, trials));
    require("MSI-X table read against an SQE read");
  endtask

  // test=reset

  task automatic reset_traffic_setup();
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 16, 1'b1, 1);
    make_sq(1, 32, 1, 1);
    make_cq(2, 8, 1'b0, 0);
    make_sq(2, 32, 2, 2);
    make_sq(3, 16, 2, 0);
  endtask

  task automatic start_traffic(int count);
    traffic_queues = '{1, 2, 3};
    traffic_kind = KIND_MIXED;
    traffic_depth = 10;
    traffic_left = count;
    traffic_on = 1'b1;
  endtask

  // Check that more than eight words went through the doorbell FIFO, so its pointers wrapped
  task automatic check_fifo_wrapped(longint mark, string what);
    if (scoreboard.doorbells_accepted - mark <= 8) begin
      report_error($sformatf("%s with only %0d doorbell words through the FIFO", what,
                             scoreboard.doorbells_accepted - mark));
    end else begin
      cover_point("reset with the doorbell FIFO pointers past 8");
    end
  endtask

  task automatic test_reset();
    longint accepted_mark;
    nqe_cfg_request first;
    nqe_cmd cmd;
    reset_traffic_setup();

    phase("doorbell reset in mid-traffic");
    scoreboard.doorbell_gap_percent = 0;
    accepted_mark = scoreboard.doorbells_accepted;
    start_traffic(400);
    while (scoreboard.doorbells_accepted - accepted_mark < 24) begin
      @(posedge clk);
    end
    // Keep the FIFO busy with head doorbells right up to the reset
    for (int i = 0; i < 12; i++) begin
      scoreboard.ring_cq(2);
    end
    wait_cycles(6);
    check_fifo_wrapped(accepted_mark, "doorbell reset");
    @(posedge db_clk);
    #0.3;
    // Expect one lost-words event, zero words included
    scoreboard.lost_events_allowed = 1;
    scoreboard.lost_events_required = 1;
    scoreboard.lost_words_limit = 8;
    note($sformatf("doorbell reset after %0d doorbells", scoreboard.doorbells_accepted - accepted_mark));
    db_rst_n = 1'b0;
    cover_point("doorbell reset");
    repeat (5) @(posedge db_clk);
    // The first word offered after the reset is a tail doorbell for new commands
    traffic_on = 1'b0;
    scoreboard.doorbells.delete();
    cmd = make_command(1, KIND_SHORT);
    scoreboard.sqs[1].rung = -1;
    scoreboard.ring_sq(1);
    #0.2;
    db_rst_n = 1'b1;
    wait_cycles(200);
    scoreboard.ring_all();
    traffic_on = 1'b1;
    while (traffic_left > 0) begin
      @(posedge clk);
    end
    traffic_on = 1'b0;
    drain(12000, "traffic after the doorbell reset");
    if (!cmd.consumed) begin
      report_error("doorbell offered in the first cycle after the doorbell reset had no effect");
    end
    note($sformatf("doorbell words lost: %0d in %0d events", scoreboard.lost_words_seen, scoreboard.lost_events_seen));

    scoreboard.lost_events_allowed = 0;

    phase("core reset in mid-traffic");
    accepted_mark = scoreboard.doorbells_accepted;
    start_traffic(300);
    while (scoreboard.doorbells_accepted - accepted_mark < 24) begin
      @(posedge clk);
    end
    for (int i = 0; i < 12; i++) begin
      scoreboard.ring_cq(1);
    end
    wait_cycles(4);
    check_fifo_wrapped(accepted_mark, "core reset");
    #0.37;
    note($sformatf("core reset after %0d doorbells, %0d reads and %0d slots in use",
                   scoreboard.doorbells_accepted - accepted_mark,
                   scoreboard.reads.size(), scoreboard.occupancy()));
    rst_n = 1'b0;
    traffic_on = 1'b0;
    scoreboard.core_reset();
    cover_point("core reset");
    wait_cycles(8);
    // Offer a configuration read and a doorbell in the first cycle after the reset
    first = scoreboard.config_read(REG_CTRL);
    scoreboard.ring_invalid({32'h1000 + 8 * 1, 32'd3});
    #0.29;
    rst_n = 1'b1;
    wait_request(first);
    drain(2000, "first accesses after the core reset");

    phase("state after the core reset");
    expect_register(REG_ARB, 0);
    expect_register(REG_LBAF + 4, 9);
    for (int k = 0; k < 8; k++) begin
      expect_register(REG_PBA + 4 * k, 0);
    end
    scoreboard.ring_invalid({32'h1004 + 8 * 2, 32'd1});
    drain(2000, "doorbell to a queue from before the reset");
    reset_traffic_setup();
    start_traffic(150);
    while (traffic_left > 0) begin
      @(posedge clk);
    end
    traffic_on = 1'b0;
    drain(10000, "traffic after the core reset");
    fill_all_slots("slots after the core reset");
    drain(8000, "slots after the core reset");
    require("doorbell reset");
    require("core reset");
  endtask

  // test=order

  task automatic test_order();
    nqe_cmd first;
    nqe_cmd late;
    nqe_cmd cmd;
    nqe_range_t range;
    bring_up(32'h0000_0000);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 16, 1'b1, 1);
    make_sq(1, 8, 1, 1);
    make_cq(2, 16, 1'b0, 0);
    make_sq(2, 8, 2, 1);
    make_cq(3, 64, 1'b1, 4);
    make_sq(3, 64, 3, 2);
    scoreboard.read_latency_min = 4;
    scoreboard.read_latency_max = 16;

    phase("full SQ with a slow SQE read and fast completions");
    scoreboard.slow_read_cycles = 400;
    range.low = scoreboard.sqs[1].base;
    range.high = range.low + 64;
    scoreboard.slow_reads.push_back(range);
    for (int i = 0; i < 7; i++) begin
      void'(make_command(1, KIND_SHORT));
    end
    scoreboard.ring_sq(1);
    drain(3000, "slow SQE read");
    scoreboard.slow_reads.delete();
    require("CQE head behind fetch head");

    phase("slow command completing last");
    first = make_command(2, KIND_SHORT);
    first.hold = 1'b1;
    for (int i = 0; i < 6; i++) begin
      void'(make_command(2, KIND_SHORT));
    end
    scoreboard.ring_sq(2);
    while (scoreboard.cqs[2].consumed < 6) begin
      @(posedge clk);
    end
    if (scoreboard.sqs[2].space() < 2) begin
      report_error($sformatf("SQ 2 has no room after six CQEs, host head %0d", scoreboard.sqs[2].freed));
    end
    range.low = scoreboard.sqs[2].base + 64 * 7;
    range.high = range.low + 64;
    scoreboard.slow_reads.push_back(range);
    late = make_command(2, KIND_SHORT);
    void'(make_command(2, KIND_SHORT));
    scoreboard.ring_sq(2);
    while (scoreboard.sqs[2].fetched < 9) begin
      @(posedge clk);
    end
    scoreboard.release_cmd(first);
    while (!first.consumed) begin
      @(posedge clk);
    end
    if (first.sqhd_abs < 7) begin
      report_error($sformatf("CQE of the slow command reports SQ head %0d, older than entry 7", first.sqhd_abs));
    end
    drain(3000, "slow command");
    scoreboard.slow_reads.delete();

    phase("completion while the walk is running, then slot reuse");
    scoreboard.slow_read_cycles = 300;
    cmd = scoreboard.new_command(3, 8'h81, 2'b00);
    cmd.request_length = 4096 * 200;
    scoreboard.build_prp(cmd, cmd.request_length, 0, 0);
    range.low = cmd.sqe[319:256] + 256;
    range.high = range.low + 8192;
    scoreboard.slow_reads.push_back(range);
    cmd.complete_after = 3;
    scoreboard.submit(cmd);
    scoreboard.ring_sq(3);
    while (!cmd.done) begin
      @(posedge clk);
    end
    fill_all_slots("slot reuse after an early completion");
    drain(10000, "slot reuse");
    scoreboard.slow_reads.delete();

    phase("consecutive chunks of one list returned in reverse");
    cmd = scoreboard.new_command(3, 8'h81, 2'b00);
    cmd.request_length = 4096 * 64;
    scoreboard.build_prp(cmd, cmd.request_length, 0, 0);
    scoreboard.slow_read_cycles = 150;
    range.low = cmd.sqe[319:256];
    range.high = range.low + 128;
    scoreboard.slow_reads.push_back(range);
    scoreboard.submit(cmd);
    scoreboard.ring_sq(3);
    drain(4000, "reversed chunks");
    scoreboard.slow_reads.delete();

    require("completion during a walk");
    require("slot reused");
    require("read returned out of order");
  endtask

  // test=rate

  task automatic test_rate();
    int queues [$];
    real interval;
    string shown;
    int first;
    int last;
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    for (int q = 1; q <= 16; q++) begin
      make_cq(q, 64, q % 2, q);
      make_sq(q, 64, q, 1 + q % 3);
      queues.push_back(q);
    end
    scoreboard.read_latency_min = 20;
    scoreboard.read_latency_max = 64;
    scoreboard.ar_stall_percent = 0;
    scoreboard.aw_stall_percent = 0;
    scoreboard.w_stall_percent = 0;
    scoreboard.write_latency_min = 4;
    scoreboard.write_latency_max = 16;
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.completion_delay_min = 1;
    scoreboard.completion_delay_max = 4;
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.st_config_percent = 50;

    phase("steady command stream without lists");
    scoreboard.header_cycles.delete();
    run_traffic(700, KIND_SHORT, queues, 16, 20000, "command rate");
    first = 100;
    last = scoreboard.header_cycles.size() - 100;
    if (last - first < 200) begin
      report_error($sformatf("only %0d command headers for the rate measurement", scoreboard.header_cycles.size()));
    end else begin
      interval = real'(scoreboard.header_cycles[last] - scoreboard.header_cycles[first]) / real'(last - first);
      record_figure("cmd_interval_cycles", interval, $sformatf("%0.2f", interval), 1'b1);
      // Judge the figure as printed, since the rate goal reads the printed value
      shown = $sformatf("%0.2f", interval);
      if (shown.atoreal() > 4.0) begin
        report_error($sformatf("rate assertion: command interval %0.2f cycles, above 4.0", interval));
      end
    end
  endtask

  // test=list_rate

  task automatic test_list_rate();
    nqe_cmd cmd;
    nqe_walk walk;
    int expected;
    real rate;
    string shown;
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 64, 1'b0, 0);
    make_sq(1, 64, 1, 1);
    make_sq(2, 64, 1, 1);
    scoreboard.read_latency_min = 20;
    scoreboard.read_latency_max = 20;
    scoreboard.interleave = 1'b0;
    scoreboard.ar_stall_percent = 0;
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.aw_stall_percent = 0;
    scoreboard.w_stall_percent = 0;

    phase("list turns, one walk at a time");
    cmd = scoreboard.new_command(1, 8'h81, 2'b00);
    cmd.request_length = 4096 * 516;
    scoreboard.build_prp(cmd, cmd.request_length, 0, 4096 - 24);
    scoreboard.submit(cmd);
    scoreboard.ring_sq(1);
    drain(4000, "PRP chain turns");
    for (int i = 0; i < 4; i++) begin
      cmd = io_command(1, 2, int'(random_range(4, 8)), 2'b01);
      split_length(command_length(cmd), 14, 0, 0);
      scoreboard.build_sgl(cmd, lengths, 2, i % 4, 1'b1);
      scoreboard.submit(cmd);
      scoreboard.ring_sq(1);
      drain(3000, "SGL segment turns");
    end
    if (scoreboard.turn_max < 0) begin
      report_error("no list turn without contention was measured");
    end else begin
      // Each uncontended turn over TURN_LIMIT already fails in the scoreboard
      record_figure("list_turn_cycles", scoreboard.turn_max, $sformatf("%0d", scoreboard.turn_max), 1'b1);
    end
    note($sformatf("%0d turns, %0d with contention, longest uncontended %0d cycles", scoreboard.turn_count,
                   scoreboard.turn_contended,
                   scoreboard.turn_max));

    phase("descriptor rate with list data on chip");
    scoreboard.read_latency_min = 16;
    scoreboard.read_latency_max = 64;
    scoreboard.interleave = 1'b1;
    set_enable(1'b0);
    expected = 0;
    for (int i = 0; i < 24; i++) begin
      int sqid = 1 + i % 2;
      if (i % 3 == 2) begin
        cmd = io_command(sqid, 2, 16, 2'b01);
        split_length(command_length(cmd), 40, 0, 0);
        scoreboard.build_sgl(cmd, lengths, 6, 0, 1'b1);
      end else begin
        cmd = scoreboard.new_command(sqid, 8'h81, 2'b00);
        cmd.request_length = 4096 * 96;
        scoreboard.build_prp(cmd, cmd.request_length, 0, 0);
      end
      scoreboard.submit(cmd);
      walk = scoreboard.model.predict(cmd.sqid, cmd.sqe, cmd.request_length, scoreboard.memory);
      expected += walk.descs.size();
    end
    // Leave out the first and last 5% of the descriptors, where too few walks run to hide latency
    scoreboard.onchip_first = expected / 20;
    scoreboard.onchip_last = expected - expected / 20;
    scoreboard.ring_sq(1);
    scoreboard.ring_sq(2);
    drain_doorbells();
    scoreboard.onchip_measure = 1'b1;
    set_enable(1'b1);
    drain(12000, "list descriptor rate");
    scoreboard.onchip_measure = 1'b0;
    if (scoreboard.onchip_cycles < 500 || scoreboard.onchip_seen != expected) begin
      report_error($sformatf("%0d cycles with list data on chip and %0d of %0d descriptors seen",
                             scoreboard.onchip_cycles,
                             scoreboard.onchip_seen, expected));
    end else begin
      rate = real'(scoreboard.onchip_descs) / real'(scoreboard.onchip_cycles);
      record_figure("list_desc_per_cycle", rate, $sformatf("%0.3f", rate), 1'b0);
      shown = $sformatf("%0.3f", rate);
      if (shown.atoreal() < 1.0) begin
        report_error($sformatf("rate assertion: %0.3f descriptors per cycle with list data on chip, below 1.0",
                               rate));
      end
      note($sformatf("%0d descriptors in %0d cycles with list data on chip, between descriptors %0d and %0d of %0d",
                     scoreboard.onchip_descs, scoreboard.onchip_cycles, scoreboard.onchip_first,
                     scoreboard.onchip_last, expected));
    end
    require("PRP chained list");
    require("SGL segment");
    require("turn without contention");
  endtask

  // test=early_end

  task automatic test_early_end();
    int queues [$];
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 64, 1'b1, 1);
    for (int q = 1; q <= 6; q++) begin
      make_sq(q, 32, 1, 1 + q % 3);
      queues.push_back(q);
    end
    // Long reads keep the reads ahead open past the walk end
    scoreboard.read_latency_min = 40;
    scoreboard.read_latency_max = 64;
    scoreboard.ar_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;

    // Run single walks on an idle engine, with the end swept over the chunk positions. A read ahead then
    // reaches AR two cycles after its request and the last descriptor leaves a cycle after its step, so
    // a read of unneeded list memory after the last descriptor was asked for in or after the last step.
    phase("single walks ending at each position of a chunk");
    scoreboard.late_read_margin = 0;
    for (int end_at = 6; end_at < 22; end_at++) begin
      nqe_cmd cmd = long_segment_command(1, 1'b0, end_at, 1'b1, end_at % 2);
      scoreboard.submit(cmd);
      scoreboard.ring_sq(1);
      drain(3000, "single SGL early end");
      cmd = long_segment_command(1, 1'b1, end_at, 1'b1, end_at % 2);
      scoreboard.submit(cmd);
      scoreboard.ring_sq(1);
      drain(3000, "single SGL type error");
    end
    for (int bad_at = 16; bad_at < 32; bad_at++) begin
      scoreboard.submit(bad_entry_command(1, bad_at, 1'b0));
      scoreboard.ring_sq(1);
      drain(3000, "single PRP offset error");
    end

    // Under load a read ahead can wait at the read queue, so allow it a wide margin
    scoreboard.late_read_margin = 32;
    scoreboard.dd_stall_percent = 5;

    phase("SGL length reached inside long segments");
    run_traffic(60, KIND_SGL_END, queues, 6, 20000, "SGL early ends");

    phase("PRP entries at an offset past the first chunk");
    run_traffic(40, KIND_PRP_BAD, queues, 4, 20000, "PRP offset errors");

    phase("SGL descriptors of invalid type late in a segment");
    run_traffic(40, KIND_SGL_TYPE, queues, 6, 20000, "SGL type errors");

    phase("all three mixed with short commands");
    run_traffic(120, KIND_EARLY_END, queues, 8, 30000, "mixed early ends");

    // Each walk end with a read ahead still open is a chance for the read's ID to be freed too early
    note($sformatf("%0d list reads ahead open at their walk end, %0d of them on the walk's last ID",
                   covered("list read ahead open at the walk end"),
                   covered("list read ahead on its walk's last ID open at the walk end")));
    if (covered("list read ahead on its walk's last ID open at the walk end") < 20) begin
      report_error("fewer than 20 walks ended with a read ahead open on the walk's last ID");
    end
    require("error descriptor 0013");
    require("error descriptor 0011");
    require("SGL block cut to the command length");
  endtask

  // test=class_order

  longint sqe_rung;
  longint sqe_issued;

  // Ring one command on an idle SQ and give the cycles from its tail doorbell to the AR handshake of its SQE read
  task automatic time_sqe_read(int sqid, output int cycles);
    nqe_cmd cmd = submit_one(sqid, KIND_SHORT);
    longint issued = -1;
    int waited = 0;
    cycles = -1;
    while (issued < 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
      foreach (scoreboard.reads[id]) begin
        nqe_read read = scoreboard.reads[id];
        if (read.kind == READ_SQE && read.sqid == sqid && cmd.abs_index >= read.first_abs &&
            cmd.abs_index < read.first_abs + read.count) begin
          issued = read.issue_cycle;
        end
      end
    end
    if (issued < 0) begin
      report_error($sformatf("no SQE read for %s within 4000 cycles of its doorbell", cmd.name()));
    end else begin
      sqe_rung = scoreboard.sqs[sqid].doorbell_cycle(cmd.abs_index);
      sqe_issued = issued;
      cycles = int'(issued - sqe_rung);
    end
  endtask

  task automatic test_class_order();
    nqe_cmd cmd;
    int cycles;
    int idle_worst = 0;
    int worst = -1;
    int bound;
    int waited;
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 256, 1'b0, 0);
    for (int q = 1; q <= 4; q++) begin
      make_sq(q, 64, 1, 3);
    end
    make_sq(5, 16, 1, 0);
    scoreboard.read_latency_min = 40;
    scoreboard.read_latency_max = 64;
    scoreboard.ar_stall_percent = 0;
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.doorbell_gap_percent = 0;

    phase("SQE reads of the admin and an urgent SQ on an idle engine");
    for (int i = 0; i < 4; i++) begin
      time_sqe_read(i % 2 == 0 ? 5 : 0, cycles);
      if (cycles > idle_worst) begin
        idle_worst = cycles;
      end
      drain(2000, "idle SQE reads");
    end
    note($sformatf("idle engine: up to %0d cycles from tail doorbell to SQE read", idle_worst));

    phase("list walks on four low-priority SQs");
    set_enable(1'b0);
    // Segments of one descriptor each keep every walk waiting on its own list read
    for (int i = 0; i < 64; i++) begin
      int sqid = 1 + i % 4;
      if (i % 4 != 3) begin
        cmd = io_command(sqid, 2, 16, 2'b01);
        split_length(command_length(cmd), 24, 0, 0);
        scoreboard.build_sgl(cmd, lengths, 1, 0, 1'b1);
      end else begin
        cmd = scoreboard.new_command(sqid, 8'h81, 2'b00);
        cmd.request_length = 4096 * 96;
        scoreboard.build_prp(cmd, cmd.request_length, 0, 0);
      end
      scoreboard.submit(cmd);
    end
    for (int q = 1; q <= 4; q++) begin
      scoreboard.ring_sq(q);
    end
    drain_doorbells();
    set_enable(1'b1);

    phase("urgent and admin commands under list traffic");
    for (int i = 0; i < 8; i++) begin
      waited = 0;
      while (scoreboard.reads.size() < READ_IDS / 2 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (scoreboard.reads.size() < READ_IDS / 2) begin
        report_error($sformatf("only %0d reads outstanding before urgent command %0d", scoreboard.reads.size(), i));
        break;
      end
      time_sqe_read(i % 2 == 0 ? 5 : 0, cycles);
      note($sformatf("SQ %0d: SQE read %0d cycles after its doorbell", i % 2 == 0 ? 5 : 0, cycles));
      if (cycles > worst) begin
        worst = cycles;
      end
      wait_cycles(int'(random_range(20, 80)));
    end
    // The AXI4 manager section of the interface bounds the doorbell to AR at 19 cycles on an idle
    // engine and at 218 under list traffic, with AR ready, read latency up to 64 cycles, the
    // streams ready and free slots, as this test keeps them
    bound = 218;
    if (idle_worst > 19) begin
      report_error($sformatf("class order: SQE read %0d cycles after its doorbell on an idle engine, above 19",
                             idle_worst));
    end
    if (worst >= 0) begin
      record_figure("urgent_sqe_ar_cycles", worst, $sformatf("%0d", worst), 1'b1);
      if (worst > bound) begin
        report_error($sformatf("class order: urgent SQE read %0d cycles after its doorbell, above %0d", worst,
                               bound));
      end
    end
    drain(20000, "list walks behind urgent commands");
  endtask

  // test=class_split

  // Build a command whose list reads split descriptors: SGL segments of 25 descriptors placed across a page
  // end, so that every segment read up to the page end leaves a first half kept, and now and then a PRP
  // list chained every two entries
  function automatic nqe_cmd make_split_command(int sqid, int index);
    nqe_cmd cmd;
    if (index % 8 != 7) begin
      cmd = io_command(sqid, 2, 16, 2'b01);
      split_length(command_length(cmd), 60, 0, 0);
      scoreboard.build_sgl(cmd, lengths, 24, 2, 1'b1);
      split_segments += (lengths.size() + 23) / 24;
    end else begin
      cmd = scoreboard.new_command(sqid, 8'h81, 2'b00);
      cmd.request_length = 4096 * 24;
      scoreboard.build_prp(cmd, cmd.request_length, 0, 4096 - 16);
    end
    scoreboard.submit(cmd);
    return cmd;
  endfunction

  int split_segments;
  bit split_feed;
  bit split_quiet;
  int split_waits;
  int split_kept_max;

  function automatic int open_list_commands(int sqid);
    int count = 0;
    foreach (split_commands[i]) begin
      if (split_commands[i].sqid == sqid && !split_commands[i].consumed) begin
        count++;
      end
    end
    return count;
  endfunction

  nqe_cmd split_commands [$];

  // With no other doorbell in flight, the SQE read of SQ 0 or an urgent SQ reaches the read queue's input 17
  // to 20 cycles after its doorbell (AXI4 manager steps), or SQE reads of other SQs wait there ahead of it.
  // With four IDs free an SQE read goes first, and with fewer the hold refuses every list read that needs a
  // fresh ID. So from then until its AR no list read may take a fresh ID, up to 256 cycles after the hold's
  // earliest start, when it may yield. The check starts 6 cycles late and ends 3 cycles before the AR,
  // which leaves room for a list read taken in the cycle before the SQE read arrived.
  function automatic void check_hold(int sqid);
    longint from = sqe_rung + 26;
    longint upto = sqe_issued - 3;
    bit started [longint unsigned];
    int kept = 0;
    if (upto > sqe_rung + 17 + 256) begin
      upto = sqe_rung + 17 + 256;
    end
    if (upto <= from) begin
      return;
    end
    split_waits++;

    // Count the SGL chunks of the last 256 cycles read up to a page end whose next page was not read yet
    foreach (scoreboard.ar_log[i]) begin
      if (scoreboard.ar_log[i].kind == READ_LIST && scoreboard.ar_log[i].issue_cycle < from) begin
        started[scoreboard.ar_log[i].address] = 1'b1;
      end
    end
    foreach (scoreboard.ar_log[i]) begin
      nqe_read read = scoreboard.ar_log[i];
      longint unsigned ends = read.address + 32 * read.beats;
      if (read.kind == READ_LIST && read.issue_cycle < from && read.issue_cycle > from - 256 && ends[11:0] == 0 &&
          !started.exists(ends) && read.owners.size() > 0 && scoreboard.commands[read.owners[0]].sqe[15:14] != 0) begin
        kept++;
      end
    end
    if (kept > split_kept_max) begin
      split_kept_max = kept;
    end
    if (kept >= 4) begin
      cover_point("SQE read waiting with split descriptors open");
    end

    // Check the list reads issued meanwhile
    foreach (scoreboard.ar_log[i]) begin
      nqe_read read = scoreboard.ar_log[i];
      if (read.kind != READ_LIST || read.issue_cycle <= from || read.issue_cycle >= upto || read.reused) begin
        continue;
      end
      report_error($sformatf("class split: list read at %016h%s took fresh ID %0d %0d cycles after the doorbell %s %0d",
                             read.address, read.address[11:0] == 0 ? " (second half of a split descriptor)" : "",
                             read.id, read.issue_cycle - sqe_rung, "of the SQE read waiting for SQ", sqid));
    end
  endfunction

  task automatic test_class_split();
    int cycles;
    int worst = -1;
    int bound;
    int index = 0;
    int depth = 20;
    int waited;
    split_commands.delete();
    bring_up(32'h0000_0001);
    scoreboard.keep_ar_log = 1'b1;
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 256, 1'b0, 0);
    for (int q = 1; q <= 4; q++) begin
      make_sq(q, 64, 1, 3);
    end
    make_sq(5, 16, 1, 0);
    scoreboard.read_latency_min = 56;
    scoreboard.read_latency_max = 64;
    scoreboard.ar_stall_percent = 0;
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.doorbell_gap_percent = 0;

    // Keep the low-priority SQs fed, so that their SQE reads also wait in the fetch unit
    phase("split-descriptor walks on four low-priority SQs");
    split_segments = 0;
    split_waits = 0;
    split_kept_max = 0;
    split_quiet = 1'b0;
    split_feed = 1'b1;
    fork
      while (split_feed) begin
        for (int q = 1; q <= 4; q++) begin
          nqe_sq sq = scoreboard.sqs[q];
          if (sq.space() > 0 && open_list_commands(q) < depth) begin
            split_commands.push_back(make_split_command(q, index));
            index++;
          end
          if (!split_quiet) begin
            scoreboard.ring_sq(q);
          end
        end
        @(posedge clk);
      end
    join_none
    wait_cycles(400);

    // Hold back every other doorbell for 40 cycles and ring once 12 list reads are outstanding
    phase("urgent and admin commands under split-descriptor traffic");
    for (int i = 0; i < 48; i++) begin
      int sqid = i % 2 == 0 ? 5 : 0;
      split_quiet = 1'b1;
      scoreboard.cqs[0].hold_head = 1'b1;
      scoreboard.cqs[1].hold_head = 1'b1;
      waited = 0;
      while ((waited < 40 || scoreboard.reads.size() < 12) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      time_sqe_read(sqid, cycles);
      split_quiet = 1'b0;
      scoreboard.cqs[0].hold_head = 1'b0;
      scoreboard.cqs[1].hold_head = 1'b0;
      note($sformatf("SQ %0d: SQE read %0d cycles after its doorbell (%0d reads outstanding)", sqid, cycles,
                     scoreboard.reads.size()));
      if (cycles >= 0) begin
        check_hold(sqid);
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      wait_cycles(int'(random_range(10, 60)));
    end
    split_feed = 1'b0;
    note($sformatf("%0d commands, %0d segments placed across a page end", index, split_segments));
    note($sformatf("%0d SQE reads waited in the read queue, with up to %0d split descriptors open", split_waits,
                   split_kept_max));

    // Judge against the doorbell-to-AR bound of the AXI4 manager section
    bound = 218;
    if (worst >= 0) begin
      record_figure("urgent_sqe_ar_cycles", worst, $sformatf("%0d", worst), 1'b1);
      if (worst > bound) begin
        report_error($sformatf("class split: urgent SQE read %0d cycles after its doorbell, above %0d", worst, bound));
      end
    end
    drain(20000, "split-descriptor walks behind urgent commands");
    require("SGL segment across a page");
    require("PRP chained list");
    require("SQE read waiting with split descriptors open");
  endtask

  // test=sqe_stream

  // Build a long list command: a PRP list of 384 pages or an SGL of 120 blocks in segments of six
  function automatic nqe_cmd make_list_command(int sqid, int index);
    nqe_cmd cmd;
    if (index % 2 == 0) begin
      cmd = scoreboard.new_command(sqid, 8'h81, 2'b00);
      cmd.request_length = 4096 * 384;
      scoreboard.build_prp(cmd, cmd.request_length, 0, 8 * int'(random_range(0, 400)));
    end else begin
      cmd = scoreboard.new_command(sqid, 8'h81, 2'b01);
      cmd.request_length = 4096 * 120;
      split_length(cmd.request_length, 120, 0, 0);
      scoreboard.build_sgl(cmd, lengths, 6, index % 4, 1'b1);
    end
    scoreboard.submit(cmd);
    scoreboard.ring_sq(sqid);
    return cmd;
  endfunction

  // Count the reads at the port that wait for slow memory
  function automatic int slow_reads_open();
    int count = 0;
    foreach (scoreboard.reads[id]) begin
      if (scoreboard.extra_latency(scoreboard.reads[id].address, 32) > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic test_sqe_stream();
    nqe_cmd lists [$];
    int stream_queues [$];
    int urgent = 2;
    int held_ids = READ_IDS - 3;
    int stream_cycles = 2000;
    int depth = 4;
    int gap_limit;
    int seen;
    int last_seen = 0;
    int gap = 0;
    int longest = 0;
    int finished = 0;
    int index = 0;
    int stream_commands = 0;
    int waited = 0;
    int mark;
    void'($value$plusargs("urgent=%d", urgent));
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b0, 0);
    make_sq(0, 16, 0, 0);
    stream_queues.push_back(0);
    make_cq(1, 256, 1'b0, 0);
    for (int q = 5; q < 5 + urgent; q++) begin
      make_sq(q, 64, 1, 0);
      stream_queues.push_back(q);
    end
    make_cq(2, 64, 1'b0, 0);
    for (int q = 1; q <= 4; q++) begin
      make_sq(q, 16, 2, 3);
    end
    make_cq(3, 64, 1'b0, 0);
    for (int q = 10; q <= 13; q++) begin
      make_sq(q, 16, 3, 3);
    end
    scoreboard.read_latency_min = 40;
    scoreboard.read_latency_max = 64;
    scoreboard.ar_stall_percent = 0;
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.completion_delay_min = 1;
    scoreboard.completion_delay_max = 4;

    // Hold all but three read IDs in list reads that return after 2,500 cycles. An SQE read needs three
    // free IDs while list reads are in flight, so it then goes only when no other read holds an ID, and
    // the stream keeps one waiting with fewer than four IDs free for as long as it lasts.
    phase($sformatf("%0d list reads of slow memory", held_ids));
    scoreboard.slow_read_cycles = 2500;
    for (int i = 0; i < held_ids; i++) begin
      nqe_cmd cmd = scoreboard.new_command(10 + i % 4, 8'h81, 2'b00);
      nqe_range_t range;
      cmd.request_length = 4096 * 17;
      scoreboard.build_prp(cmd, cmd.request_length, 0, 0);
      range.low = cmd.sqe[319:256];
      range.high = range.low + 128;
      scoreboard.slow_reads.push_back(range);
      scoreboard.submit(cmd);
    end
    for (int q = 10; q <= 13; q++) begin
      scoreboard.ring_sq(q);
    end
    while (slow_reads_open() < held_ids && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (slow_reads_open() < held_ids) begin
      report_error($sformatf("sqe stream: only %0d of %0d slow list reads issued", slow_reads_open(), held_ids));
    end
    scoreboard.slow_reads.delete();

    phase("list commands on four low-priority SQs");
    mark = scoreboard.header_cycles.size();
    for (int i = 0; i < 4 * depth; i++) begin
      lists.push_back(make_list_command(1 + i % 4, index));
      index++;
    end
    wait_headers(mark, lists.size(), 2000, "list commands");

    // Keep the admin and urgent SQs full, ringing each new command at once
    phase($sformatf("admin and urgent commands rung back to back for %0d cycles", stream_cycles));
    for (int t = 0; t < stream_cycles; t++) begin
      seen = 0;
      foreach (lists[i]) begin
        seen += lists[i].desc_seen;
      end
      if (seen != last_seen || finished == lists.size()) begin
        gap = 0;
      end else begin
        gap++;
        if (gap > longest) begin
          longest = gap;
        end
      end
      last_seen = seen;
      finished = 0;
      foreach (lists[i]) begin
        finished += lists[i].walk_done;
      end
      foreach (stream_queues[i]) begin
        if (scoreboard.sqs[stream_queues[i]].space() > 0) begin
          void'(submit_one(stream_queues[i], KIND_SHORT));
          stream_commands++;
        end
      end
      @(posedge clk);
    end
    note($sformatf("%0d stream commands, %0d list descriptors, %0d of %0d list walks done, longest gap %0d cycles",
                   stream_commands, last_seen, finished, lists.size(), longest));

    // The hold yields after 256 cycles and lets one list read through, or gives up after 16 cycles when
    // none can go, so two yields are allowed. The read then returns within 64 cycles, and its first
    // descriptor leaves within the 26 cycles of one chunk.
    gap_limit = 2 * (256 + 16) + 64 + 26;
    record_figure("list_gap_cycles", longest, $sformatf("%0d", longest), 1'b1);
    if (longest > gap_limit) begin
      report_error($sformatf("sqe stream: no list descriptor for %0d cycles while SQE reads streamed, above %0d",
                             longest, gap_limit));
    end
    drain(20000, "list commands after the stream");
  endtask

  // test=urgent_stream

  // Admin and urgent SQs ring each new command at once while long list walks keep the walkers busy.
  // Every urgent command has a derived length, so its walk start needs a walker, while the list and
  // admin commands wait for walk requests from the back end. Walk requests and completions share the
  // status port, so a walk request that waits for a walker holds back the completions behind it. The
  // walk starts also hold the mover, so the SQ head of a CQE can trail the SQE reads by thousands of cycles.
  task automatic urgent_round(int urgent, int stream_cycles);
    nqe_cmd lists [$];
    int stream_queues [$];
    int commands = 0;
    int finished = 0;
    int refusal_limit = 120;
    int mark = scoreboard.header_cycles.size();
    longint cqes = scoreboard.cqes_written;

    phase($sformatf("list commands on four low-priority SQs, then %0d urgent SQs", urgent));
    for (int q = 5; q < 5 + urgent; q++) begin
      if (!scoreboard.sqs[q].valid) begin
        make_sq(q, 32, 1 + q % 2, 0);
      end
      stream_queues.push_back(q);
    end
    stream_queues.push_back(0);
    for (int i = 0; i < 16; i++) begin
      lists.push_back(make_list_command(1 + i % 4, i));
    end
    wait_headers(mark, lists.size(), 2000, "urgent_stream lists");

    // Keep every stream SQ full and time the status port
    scoreboard.st_refused_max = 0;
    for (int t = 0; t < stream_cycles; t++) begin
      foreach (stream_queues[i]) begin
        if (scoreboard.sqs[stream_queues[i]].space() > 0) begin
          void'(submit_one(stream_queues[i], KIND_SHORT));
          commands++;
        end
      end
      @(posedge clk);
    end
    foreach (lists[i]) begin
      finished += lists[i].walk_done;
    end
    note($sformatf("urgent_stream: %0d urgent SQs, %0d stream commands, %0d CQEs, %0d of %0d list walks done, %s %0d cycles",
                   urgent, commands, scoreboard.cqes_written - cqes, finished, lists.size(),
                   "longest refusal at the status port", scoreboard.st_refused_max));

    // Hold every status word to the interface's bound while the output channels keep up
    if (scoreboard.st_refused_max > refusal_limit) begin
      report_error($sformatf("urgent_stream: a status word was refused for %0d cycles with %0d urgent SQs, above %0d",
                             scoreboard.st_refused_max, urgent, refusal_limit));
    end
    drain(20000, $sformatf("urgent_stream with %0d urgent SQs", urgent));
  endtask

  task automatic test_urgent_stream();
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b0, 0);
    make_sq(0, 16, 0, 0);
    make_cq(1, 256, 1'b1, 1);
    make_cq(2, 256, 1'b0, 0);
    make_cq(3, 64, 1'b0, 0);
    for (int q = 1; q <= 4; q++) begin
      make_sq(q, 16, 3, 3);
    end
    scoreboard.read_latency_min = 40;
    scoreboard.read_latency_max = 64;
    scoreboard.ar_stall_percent = 0;
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.completion_delay_min = 1;
    scoreboard.completion_delay_max = 4;
    urgent_round(4, 3000);
    urgent_round(8, 3000);
    require("CQE head behind a returned SQE read");
  endtask

  // test=virus

  task automatic test_virus();
    int queues [$];
    bring_up({8'd3, 8'd2, 8'd1, 8'h03});
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.ar_stall_percent = 0;
    scoreboard.aw_stall_percent = 0;
    scoreboard.w_stall_percent = 0;
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.read_latency_min = 8;
    scoreboard.read_latency_max = 48;
    scoreboard.completion_delay_min = 1;
    scoreboard.completion_delay_max = 8;

    // Commands start on each queue as soon as the engine has answered its creation
    phase("create all 256 SQs and CQs, with chained SGL commands on each");
    for (int q = 0; q < 256; q++) begin
      void'(scoreboard.create_cq(q, 8, 1'b1, q));
      void'(scoreboard.create_sq(q, 8, q, $countones(q) % 4));
      queues.push_back(q);
    end
    // Check class order once the creations are answered, with a wide margin, because doorbells wait
    // behind the context writes and take longer to reach the arbiter under this load
    fork
      begin
        nqe_cfg_request last = scoreboard.last_request;
        while (!last.done) begin
          @(posedge clk);
        end
        scoreboard.arbitration_margin = 128;
        scoreboard.arbitration_check = 1'b1;
      end
    join_none
    traffic_queues = queues;
    traffic_kind = KIND_VIRUS;
    traffic_depth = 3;
    traffic_left = 640;
    traffic_on = 1'b1;
    while (traffic_left > 0) begin
      @(posedge clk);
      // Keep the slot RAM and configuration path busy as well
      if (scoreboard.st_config.size() < 2 && chance(20)) begin
        void'(scoreboard.config_read(REG_SLOT + 16 * random_range(0, 511)));
      end
    end
    traffic_on = 1'b0;
    drain(20000, "virus traffic");
    scoreboard.arbitration_check = 1'b0;
    scoreboard.arbitration_margin = 32;
    require("SGL last segment");
    require("MSI-X message");
  endtask

  // Parked completions and doorbell bursts

  task automatic wait_written(nqe_cq cq, longint count, int limit, string what);
    while (cq.written < count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (cq.written < count) begin
      report_error($sformatf("%s: CQ %0d got %0d of %0d CQEs", what, cq.qid, cq.written, count));
    end
  endtask

  // test=park_join

  // A completion that arrives while its CQ holds parked completions is parked as well, even when a head
  // doorbell has just made room. Three parked completions in lower slots take the three free entries,
  // so the late completion in the highest slot must wait for the next head doorbell. Eight CQs hold
  // parked completions at once.
  task automatic test_park_join();
    int delays [8] = '{0, 3, 6, 9, 12, 15, 18, 21};
    bring_up(32'h0000_0000);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    for (int q = 1; q <= 8; q++) begin
      make_cq(q, 4, 1'b0, 0);
      make_sq(q, 64, q, 1);
    end
    scoreboard.completion_delay_min = 1;
    scoreboard.completion_delay_max = 1;
    scoreboard.ch_stall_percent = 0;

    for (int round = 0; round < 2; round++) begin
      nqe_cmd held [8][$];
      nqe_cmd parked [8][$];
      nqe_cmd late [8];
      int mark;

      phase($sformatf("round %0d: fill CQs 1 to 8 and park three completions on each", round));
      mark = scoreboard.header_cycles.size();
      for (int q = 1; q <= 8; q++) begin
        scoreboard.cqs[q].hold_head = 1'b1;
        for (int i = 0; i < 7; i++) begin
          nqe_cmd cmd = make_command(q, KIND_NO_DATA);
          cmd.hold = 1'b1;
          held[q - 1].push_back(cmd);
        end
        scoreboard.ring_sq(q);
      end
      wait_headers(mark, 56, 4000, "park_join");
      for (int q = 1; q <= 8; q++) begin
        longint base = scoreboard.cqs[q].written;
        for (int i = 0; i < 3; i++) begin
          scoreboard.release_cmd(held[q - 1].pop_front());
        end
        wait_written(scoreboard.cqs[q], base + 3, 1000, "park_join fill");
      end

      // Park the three lowest slots of each CQ and keep back the highest
      for (int q = 1; q <= 8; q++) begin
        late[q - 1] = held[q - 1][0];
        foreach (held[q - 1][i]) begin
          if (held[q - 1][i].slot > late[q - 1].slot) begin
            late[q - 1] = held[q - 1][i];
          end
        end
        foreach (held[q - 1][i]) begin
          if (held[q - 1][i] != late[q - 1]) begin
            parked[q - 1].push_back(held[q - 1][i]);
            scoreboard.release_cmd(held[q - 1][i]);
          end
        end
      end
      wait_cycles(400);

      // Free three entries of each CQ in turn, then complete its late command
      for (int q = 1; q <= 8; q++) begin
        nqe_cq cq = scoreboard.cqs[q];
        int delay = delays[(q - 1 + 4 * round) % 8];
        int limit = 1000;
        if (cq.written != 3 + 7 * round) begin
          report_error($sformatf("park_join: CQ %0d holds %0d CQEs before its head doorbell", q, cq.written));
        end
        phase($sformatf("CQ %0d: late completion %0d cycles after the head doorbell", q, delay));
        scoreboard.ring_cq(q);
        while (cq.head_accepted < cq.consumed && limit > 0) begin
          @(posedge clk);
          limit--;
        end
        wait_cycles(delay);
        scoreboard.release_cmd(late[q - 1]);
        wait_cycles(300);
        foreach (parked[q - 1][i]) begin
          if (!parked[q - 1][i].cqe_written) begin
            report_error($sformatf("park_join: %s, parked before the head doorbell, has no CQE",
                                   parked[q - 1][i].name()));
          end
        end
        if (late[q - 1].cqe_written) begin
          report_error($sformatf("park_join: %s, completed %0d cycles after the head doorbell, took an entry %s",
                                 late[q - 1].name(), delay, "ahead of the completions parked before it"));
        end else begin
          cover_point("completion parked behind a retry");
        end
      end

      // Post the late completions
      for (int q = 1; q <= 8; q++) begin
        scoreboard.cqs[q].hold_head = 1'b0;
      end
      drain(4000, "park_join round");
    end
    require("completion parked behind a retry");
  endtask

  // test=park_stall

  // One CQ holds about a hundred parked completions while other CQs post and ring their head doorbells.
  // A head doorbell of a CQ with nothing parked must not start a retry pass, because a pass over every
  // parked slot keeps the poster from parking new completions, and the status port then refuses words.
  task automatic test_park_stall();
    nqe_cmd parked [$];
    nqe_cmd late [$];
    longint released [$];
    longint accepted [$];
    nqe_cmd watched [$];
    nqe_cq parked_cq;
    int mark;
    longint wait_max;
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(30, 2, 1'b0, 0);
    make_sq(30, 128, 30, 0);
    parked_cq = scoreboard.cqs[30];
    for (int q = 1; q <= 4; q++) begin
      make_cq(q, 64, 1'b0, 0);
      make_sq(q, 64, q, 1);
    end
    scoreboard.completion_delay_min = 1;
    scoreboard.completion_delay_max = 1;
    scoreboard.ch_stall_percent = 0;

    phase("park 89 completions on CQ 30");
    parked_cq.hold_head = 1'b1;
    mark = scoreboard.header_cycles.size();
    for (int i = 0; i < 100; i++) begin
      nqe_cmd cmd = make_command(30, KIND_NO_DATA);
      cmd.hold = 1'b1;
      if (i < 90) begin
        parked.push_back(cmd);
      end else begin
        late.push_back(cmd);
      end
    end
    scoreboard.ring_sq(30);
    wait_headers(mark, 100, 8000, "park_stall");
    foreach (parked[i]) begin
      scoreboard.release_cmd(parked[i]);
    end
    wait_written(parked_cq, 1, 2000, "park_stall");
    wait_cycles(2000);

    phase("complete on CQs 1 to 4 while CQ 30 parks more");
    mark = scoreboard.header_cycles.size();
    for (int i = 0; i < 16; i++) begin
      nqe_cmd cmd = make_command(1 + i % 4, KIND_NO_DATA);
      cmd.hold = 1'b1;
      watched.push_back(cmd);
    end
    for (int q = 1; q <= 4; q++) begin
      scoreboard.ring_sq(q);
    end
    wait_headers(mark, 16, 2000, "park_stall");
    wait_cycles(100);

    // Complete half of them, and once their head doorbells arrive, the rest and CQ 30's last ten
    for (int i = 0; i < 8; i++) begin
      late.push_front(watched[i]);
    end
    for (int i = 8; i < 16; i++) begin
      late.push_back(watched[i]);
    end
    watched = late;
    for (int i = 0; i < watched.size(); i++) begin
      scoreboard.release_cmd(watched[i]);
      released.push_back(cycle);
      accepted.push_back(-1);
      if (i == 7) begin
        mark = 500;
        while (scoreboard.cqs[4].head_accepted == 0 && mark > 0) begin
          @(posedge clk);
          mark--;
        end
      end
      wait_cycles(2);
    end

    // Time each completion from its release to its acceptance at the status port
    mark = 3000;
    wait_max = 0;
    while (mark > 0) begin
      bit open = 1'b0;
      foreach (watched[i]) begin
        if (accepted[i] < 0 && watched[i].completion_sent) begin
          accepted[i] = cycle;
          if (cycle - released[i] > wait_max) begin
            wait_max = cycle - released[i];
          end
        end
        open |= accepted[i] < 0;
      end
      if (!open) begin
        break;
      end
      @(posedge clk);
      mark--;
    end
    note($sformatf("longest wait of a completion at the status port: %0d cycles", wait_max));
    if (mark == 0) begin
      report_error("park_stall: completions not accepted within 3000 cycles");
    end else if (wait_max > 120) begin
      report_error($sformatf("park_stall: a completion waited %0d cycles at the status port", wait_max));
    end

    phase("release CQ 30");
    parked_cq.hold_head = 1'b0;
    drain(20000, "parked completions of CQ 30");
  endtask

  // test=park_retry and test=park_retry_other

  // Only a head doorbell of a CQ retries its parked completions, and a status word waits at most 120
  // cycles for st_ready plus 20 for each completion so retried. In both tests no head doorbell of a CQ
  // with parked completions arrives while the status port is timed, so no word may wait longer than
  // 120 cycles. park_retry rings no head doorbell at all. park_retry_other parks completions on sixteen
  // CQs while the head doorbells of CQ 1 follow each of its CQEs.

  // Make CQs of two entries, each with an SQ of a random class, on ports that keep up
  task automatic park_retry_setup(int first, int last, int read_min, int read_max, int delay_max);
    bring_up(32'h0000_0000);
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.ar_stall_percent = 0;
    scoreboard.aw_stall_percent = 0;
    scoreboard.w_stall_percent = 0;
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.read_latency_min = read_min;
    scoreboard.read_latency_max = read_max;
    scoreboard.completion_delay_min = 0;
    scoreboard.completion_delay_max = delay_max;
    for (int q = first; q <= last; q++) begin
      make_cq(q, 2, 1'b0, 0);
      make_sq(q, 16, q, int'(random_range(0, 3)));
    end
  endtask

  // Time the status port until every command has its completion accepted, then free the held CQs
  task automatic park_retry_judge(nqe_cmd commands [$], int first, int last, int limit, string name);
    int open = commands.size();
    int posted [256];
    while (open > 0 && limit > 0) begin
      @(posedge clk);
      limit--;
      open = 0;
      foreach (commands[i]) begin
        open += !commands[i].completion_sent;
      end
    end
    note($sformatf("%s: longest wait of a status word for st_ready %0d cycles, %0d of %0d completions open", name,
                   scoreboard.st_refused_max, open, commands.size()));
    if (open > 0) begin
      report_error($sformatf("%s: %0d completions not accepted at the status port", name, open));
    end else if (scoreboard.st_refused_max > 120) begin
      report_error($sformatf("%s: a status word waited %0d cycles for st_ready with no head doorbell %s", name,
                             scoreboard.st_refused_max, "of a CQ with parked completions"));
    end

    // Check that each held CQ took one CQE and parked the rest
    wait_cycles(100);
    foreach (commands[i]) begin
      posted[commands[i].sqid] += commands[i].cqe_written;
    end
    for (int q = first; q <= last; q++) begin
      if (posted[q] != 1) begin
        report_error($sformatf("%s: CQ %0d took %0d CQEs before its head doorbell, expected 1", name, q, posted[q]));
      end
    end

    phase($sformatf("ring the heads of CQs %0d to %0d", first, last));
    for (int q = first; q <= last; q++) begin
      scoreboard.cqs[q].hold_head = 1'b0;
    end
    drain(20000, $sformatf("%s parked completions", name));
  endtask

  task automatic test_park_retry();
    park_retry_setup(2, 13, 4, 30, 40);

    // Start clear of the setup traffic
    wait_cycles(1000);

    // Repeat the burst, because whether a completion waits behind a retry depends on the drawn timing
    for (int round = 0; round < 3; round++) begin
      nqe_cmd commands [$];
      phase($sformatf("round %0d: five commands on each of SQs 2 to 13, four of them parked", round));
      scoreboard.st_refused_max = 0;
      for (int q = 2; q <= 13; q++) begin
        scoreboard.cqs[q].hold_head = 1'b1;
        for (int i = 0; i < 5; i++) begin
          commands.push_back(make_command(q, KIND_NO_DATA));
        end
      end
      for (int q = 2; q <= 13; q++) begin
        scoreboard.ring_sq(q);
      end
      park_retry_judge(commands, 2, 13, 6000, "park_retry");
    end
  endtask

  task automatic test_park_retry_other();
    nqe_cmd commands [$];
    park_retry_setup(2, 17, 2, 8, 3);
    make_cq(1, 256, 1'b0, 0);
    make_sq(1, 64, 1, int'(random_range(0, 3)));

    // Start clear of the setup traffic
    wait_cycles(1000);
    scoreboard.st_refused_max = 0;
    for (int q = 2; q <= 17; q++) begin
      scoreboard.cqs[q].hold_head = 1'b1;
    end
    for (int round = 0; round < 8; round++) begin
      if (round > 0) begin
        wait_cycles(int'(random_range(40, 100)));
      end
      phase($sformatf("round %0d: one command on each of SQs 2 to 17, four on SQ 1", round));
      for (int q = 2; q <= 17; q++) begin
        commands.push_back(make_command(q, KIND_NO_DATA));
      end
      for (int i = 0; i < 4; i++) begin
        commands.push_back(make_command(1, KIND_NO_DATA));
      end
      for (int q = 1; q <= 17; q++) begin
        scoreboard.ring_sq(q);
      end
    end
    park_retry_judge(commands, 2, 17, 8000, "park_retry_other");
  endtask

  // test=park_pass

  // Completions that arrive for a CQ while its head doorbell's retry pass runs join its parked
  // completions, and the pass must retry them as well. Each round fills four CQs of sixteen entries,
  // parks two completions on each and rings all their head doorbells at once. Twelve late completions
  // for each CQ then arrive while the passes run one after the other, so that other CQs park
  // completions during each pass, and SQE fetches keep the slot SRAM busy. The head doorbells free
  // room for every completion of the round, so all of them must be posted before the next round.
  task automatic test_park_pass();
    nqe_cmd retried [$];
    int streams [$];
    bring_up(32'h0000_0003);
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.ar_stall_percent = 0;
    scoreboard.aw_stall_percent = 0;
    scoreboard.w_stall_percent = 0;
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.read_latency_min = 2;
    scoreboard.read_latency_max = 6;
    scoreboard.completion_delay_min = 0;
    scoreboard.completion_delay_max = 2;

    // Streaming SQs and the retried CQs
    make_cq(1, 256, 1'b0, 0);
    for (int q = 20; q < 28; q++) begin
      make_sq(q, 64, 1, int'(random_range(0, 3)));
      streams.push_back(q);
    end
    for (int q = 2; q <= 5; q++) begin
      make_cq(q, 16, 1'b0, 0);
      make_sq(q, 64, q, int'(random_range(0, 3)));
      scoreboard.cqs[q].hold_head = 1'b1;
    end

    for (int round = 0; round < 8; round++) begin
      nqe_cmd held [$];
      int limit;
      int open;

      phase($sformatf("round %0d: fill CQs 2 to 5 and park two completions on each", round));
      for (int q = 2; q <= 5; q++) begin
        nqe_cq cq = scoreboard.cqs[q];
        int room = 15 - int'(cq.written - cq.head_rung);
        repeat (room + 2) begin
          retried.push_back(make_command(q, KIND_NO_DATA));
        end
        scoreboard.ring_sq(q);
      end
      for (int q = 2; q <= 5; q++) begin
        wait_written(scoreboard.cqs[q], scoreboard.cqs[q].head_rung + 15, 3000, "park_pass fill");
      end
      wait_cycles(100);

      // Hold back twelve more commands for each CQ
      for (int q = 2; q <= 5; q++) begin
        repeat (12) begin
          nqe_cmd cmd = make_command(q, KIND_NO_DATA);
          cmd.hold = 1'b1;
          held.push_back(cmd);
          retried.push_back(cmd);
        end
        scoreboard.ring_sq(q);
      end

      // Wait until every held command is fetched
      limit = 3000;
      do begin
        wait_cycles(1);
        limit--;
        open = 0;
        foreach (held[i]) begin
          open += !held[i].header_seen;
        end
      end while (open > 0 && limit > 0);
      if (open > 0) begin
        report_error($sformatf("park_pass: %0d held commands not fetched", open));
      end
      held.shuffle();

      // Stream SQEs, ring the heads and release the held commands in random order
      phase("ring the heads of CQs 2 to 5 and complete the held commands");
      traffic_queues = streams;
      traffic_kind = KIND_NO_DATA;
      traffic_depth = 8;
      traffic_left = 100000;
      traffic_on = 1'b1;
      wait_cycles(20);
      for (int q = 2; q <= 5; q++) begin
        scoreboard.ring_cq(q);
      end
      foreach (held[i]) begin
        scoreboard.release_cmd(held[i]);
        wait_cycles(int'(random_range(0, 2)));
      end

      // Wait for the CQEs of the round
      limit = 4000;
      do begin
        wait_cycles(1);
        limit--;
        open = 0;
        foreach (retried[i]) begin
          open += !retried[i].cqe_written;
        end
      end while (open > 0 && limit > 0);
      traffic_on = 1'b0;
      traffic_left = 0;
      if (open > 0) begin
        foreach (retried[i]) begin
          if (!retried[i].cqe_written) begin
            report_error($sformatf("park_pass: %s has no CQE after the head doorbell of CQ %0d", retried[i].name(),
                                   retried[i].sqid));
          end
        end
      end
      retried.delete();
    end

    phase("release CQs 2 to 5");
    for (int q = 2; q <= 5; q++) begin
      scoreboard.cqs[q].hold_head = 1'b0;
    end
    drain(20000, "park_pass");
  endtask

  // test=retry_turn and test=retry_pass

  // Each round parks two completions on a CQ of two entries and a stream's completions on CQ 2. The
  // host then serves CQ 2, frees one entry of the other CQ and keeps the stream's commands outstanding
  // for RETRY_STREAM_CYCLES. From each head doorbell that frees an entry of the other CQ while it holds
  // parked completions to its next CQE, CQ 2 may take at most 3 x N + 8 CQEs, with N the commands
  // outstanding on CQ 2. The retry waits for the pass under way and at most two more passes of CQ 2,
  // each posting at most N CQEs once the retry has waited, and 8 more may already be on their way (NQE
  // ports and registers, Completions and interrupts). Both parked completions must be posted before the
  // stream stops.
  // retry_turn: CQs 2 and 3 of one group, CQ 2 of two entries fed by SQ 2, 40 commands outstanding.
  // retry_pass: CQs 2 and 20 of two groups, CQ 2 of eight entries fed by SQs 2, 40, 41 and 42 in turn,
  // 100 commands outstanding.

  localparam int RETRY_STREAM_CYCLES = 10000;

  // Cycles from ringing a doorbell to its acceptance at the doorbell port with db_ready high, so that a
  // head doorbell rung this much earlier reaches the port the stated number of cycles after a CQE
  localparam int DB_OFFER_CYCLES = 2;

  // Make the queues of a retry test on ports that keep up
  task automatic retry_setup(int other, int other_sq, int stream_cq_size, int streams [$]);
    bring_up(32'h0000_0000);
    scoreboard.ch_stall_percent = 0;
    scoreboard.dd_stall_percent = 0;
    scoreboard.ar_stall_percent = 0;
    scoreboard.aw_stall_percent = 0;
    scoreboard.w_stall_percent = 0;
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.read_latency_min = 2;
    scoreboard.read_latency_max = 8;
    scoreboard.completion_delay_min = 0;
    scoreboard.completion_delay_max = 3;
    make_cq(2, stream_cq_size, 1'b0, 0);
    foreach (streams[i]) begin
      make_sq(streams[i], 256, 2, 1);
    end
    make_cq(other, 2, 1'b0, 0);
    make_sq(other_sq, 16, other, 1);
    scoreboard.cqs[2].hold_head = 1'b1;
    scoreboard.cqs[other].hold_head = 1'b1;
    wait_cycles(200);
  endtask

  // Wait until every command has its completion accepted at the status port
  task automatic wait_completions(nqe_cmd commands [$], int limit, string what);
    int open;
    do begin
      @(posedge clk);
      limit--;
      open = 0;
      foreach (commands[i]) begin
        open += !commands[i].completion_sent;
      end
    end while (open > 0 && limit > 0);
    if (open > 0) begin
      report_error($sformatf("%s: %0d of %0d completions not accepted at the status port", what, open,
                             commands.size()));
    end
  endtask

  // One round: park, serve CQ 2 with the stream running, free the other CQ, judge its retries
  task automatic retry_round(int other, int other_sq, int streams [$], int outstanding, int bound, int round,
                             string name);
    nqe_cq stream_cq = scoreboard.cqs[2];
    nqe_cq other_cq = scoreboard.cqs[other];
    nqe_cmd parked [$];
    nqe_cmd stream [$];
    longint other_base = other_cq.written;
    longint stream_base = stream_cq.written;
    longint seen;
    longint submitted;
    longint start;
    longint stream_end = -1;
    longint stream_ring_at [$];
    bit ring_wanted;
    longint other_ring_at;
    longint accepted;
    longint written;
    longint window_cycle = -1;
    longint window_mark;
    longint taken_max = -1;
    longint posted_cycle [2];
    int next = 0;
    int waiting;
    int limit;
    int first_delay;

    phase($sformatf("%s round %0d: park two completions on CQ %0d and %0d on CQ 2", name, round, other,
                    outstanding - (stream_cq.size - 1)));
    for (int i = 0; i < 3; i++) begin
      parked.push_back(make_command(other_sq, KIND_NO_DATA));
    end
    scoreboard.ring_sq(other_sq);
    wait_completions(parked, 3000, $sformatf("%s round %0d, CQ %0d", name, round, other));
    wait_cycles(100);
    for (int i = 0; i < outstanding; i++) begin
      stream.push_back(make_command(streams[i % streams.size()], KIND_NO_DATA));
    end
    foreach (streams[i]) begin
      scoreboard.ring_sq(streams[i]);
    end
    wait_completions(stream, 6000, $sformatf("%s round %0d, CQ 2", name, round));
    wait_cycles(200);
    if (other_cq.written - other_base != 1) begin
      report_error($sformatf("%s round %0d: CQ %0d of 2 entries took %0d CQEs before its head doorbell, expected 1",
                             name, round, other, other_cq.written - other_base));
    end
    if (stream_cq.written - stream_base != stream_cq.size - 1) begin
      report_error($sformatf("%s round %0d: CQ 2 of %0d entries took %0d CQEs before its head doorbell, expected %0d",
                             name, round, stream_cq.size, stream_cq.written - stream_base, stream_cq.size - 1));
    end

    // Serve CQ 2 and keep the stream's commands outstanding; free CQ other's entry 10 to 60 cycles later
    first_delay = int'(random_range(10, 60));
    phase($sformatf("%s round %0d: serve CQ 2 for %0d cycles, head doorbell of CQ %0d after %0d cycles", name,
                    round, RETRY_STREAM_CYCLES, other, first_delay));
    start = cycle;
    seen = stream_base;
    submitted = outstanding;
    other_ring_at = start + first_delay;
    accepted = other_cq.head_accepted;
    written = other_cq.written;
    limit = RETRY_STREAM_CYCLES + 10000;
    while (limit > 0) begin
      // CQ 2's head 2 to 6 cycles after each new CQE, and one new command for each CQE while the stream runs
      while (seen < stream_cq.written) begin
        stream_ring_at.push_back(cycle + random_range(2, 6) - DB_OFFER_CYCLES);
        if (stream_end < 0) begin
          void'(make_command(streams[next], KIND_NO_DATA));
          next = (next + 1) % streams.size();
          submitted++;
        end
        seen++;
      end
      for (int i = stream_ring_at.size() - 1; i >= 0; i--) begin
        if (cycle >= stream_ring_at[i]) begin
          stream_ring_at.delete(i);
          ring_wanted = 1;
        end
      end
      if (ring_wanted && stream_cq.head_rung >= stream_cq.written) begin
        ring_wanted = 0;
      end

      // Hold a due ring until the host model has taken the CQE, because simulators order its process differently
      if (ring_wanted && stream_cq.consumed > stream_cq.head_rung) begin
        scoreboard.ring_cq(2);
        ring_wanted = 0;
      end
      foreach (streams[i]) begin
        scoreboard.ring_sq(streams[i]);
      end

      // CQ other's head 10 cycles after each new CQE
      if (other_ring_at >= 0 && cycle >= other_ring_at && other_cq.consumed > other_cq.head_rung) begin
        scoreboard.ring_cq(other);
        other_ring_at = -1;
      end
      waiting = 0;
      foreach (parked[i]) begin
        waiting += parked[i].completion_sent && !parked[i].cqe_written;
      end
      if (other_cq.head_accepted > accepted) begin
        if (waiting > 0 && other_cq.written - accepted >= other_cq.size - 1 && window_cycle < 0) begin
          window_cycle = cycle;
          window_mark = stream_cq.written;
        end
        accepted = other_cq.head_accepted;
      end
      if (other_cq.written > written) begin
        written = other_cq.written;
        if (written - other_base >= 2 && written - other_base <= 3) begin
          posted_cycle[written - other_base - 2] = cycle;
        end
        other_ring_at = cycle + 10 - DB_OFFER_CYCLES;
        if (window_cycle >= 0) begin
          longint taken = stream_cq.written - window_mark;
          note($sformatf("%s round %0d: parked completion %0d of CQ %0d posted %0d cycles after %s, CQ 2 took %0d CQEs",
                         name, round, written - other_base - 1, other, cycle - window_cycle, "its head doorbell",
                         taken));
          if (taken > taken_max) begin
            taken_max = taken;
          end
          if (taken > bound) begin
            report_error($sformatf("%s round %0d: CQ %0d's parked completion waited %0d cycles after %s %s %0d %s %0d",
                                   name, round, other, cycle - window_cycle, "a head doorbell that freed an entry,",
                                   "while CQ 2 took", taken, "CQEs, above", bound));
          end
          window_cycle = -1;
        end
      end

      // Stop the stream after its cycles, and end once CQ 2 and CQ other are served
      if (stream_end < 0 && cycle - start >= RETRY_STREAM_CYCLES) begin
        stream_end = cycle;
        phase($sformatf("%s round %0d: stream of CQ 2 stopped, %0d CQEs taken, CQ %0d posted %0d of 2 %s", name,
                        round, stream_cq.written - stream_base, other, other_cq.written - other_base - 1,
                        "parked completions"));
        if (other_cq.written - other_base < 3) begin
          report_error($sformatf("%s round %0d: CQ %0d's parked completions %s (%0d of 2 posted, CQ 2 took %0d CQEs)",
                                 name, round, other, "not all posted while CQ 2's stream ran",
                                 other_cq.written - other_base - 1, stream_cq.written - stream_base));
        end
      end
      if (stream_end >= 0 && other_cq.written - other_base == 3 && other_ring_at < 0 &&
          stream_cq.written - stream_base == submitted && stream_ring_at.size() == 0 &&
          stream_cq.head_rung == stream_cq.written) begin
        break;
      end
      @(posedge clk);
      limit--;
    end
    if (other_cq.written - other_base < 3) begin
      report_error($sformatf("%s round %0d: CQ %0d posted %0d of its 2 parked completions", name, round, other,
                             other_cq.written - other_base - 1));
    end else begin
      note($sformatf("%s round %0d: CQ %0d's parked completions posted %0d and %0d cycles after CQ 2's stream %s",
                     name, round, other, posted_cycle[0] - start, posted_cycle[1] - start, "started"));
    end
    if (window_cycle >= 0) begin
      report_error($sformatf("%s round %0d: CQ %0d got no CQE after its head doorbell at cycle %0d", name, round,
                             other, window_cycle));
    end
    note($sformatf("%s round %0d: most CQEs of CQ 2 while CQ %0d's retry waited %0d, bound %0d; %0d CQEs %s", name,
                   round, other, taken_max, bound, stream_cq.written - stream_base, "of CQ 2 in the round"));
    drain(4000, $sformatf("%s round %0d", name, round));
  endtask

  task automatic test_retry_turn();
    int streams [$] = '{2};
    retry_setup(3, 3, 2, streams);
    for (int round = 0; round < 2; round++) begin
      retry_round(3, 3, streams, 40, 3 * 40 + 8, round, "retry_turn");
    end
    scoreboard.cqs[2].hold_head = 1'b0;
    scoreboard.cqs[3].hold_head = 1'b0;
  endtask

  task automatic test_retry_pass();
    int streams [$] = '{2, 40, 41, 42};
    retry_setup(20, 20, 8, streams);
    for (int round = 0; round < 1; round++) begin
      retry_round(20, 20, streams, 100, 3 * 100 + 8, round, "retry_pass");
    end
    scoreboard.cqs[2].hold_head = 1'b0;
    scoreboard.cqs[20].hold_head = 1'b0;
  endtask

  // test=db_burst

  // Doorbells to one queue that reach the core on consecutive cycles issue one per cycle, each taking
  // the row of the one before from the pipeline, so none of them is coalesced. An invalid value at any
  // place in the burst must therefore be reported.
  task automatic burst_doorbells(int qid, bit cq, int place);
    for (int i = 0; i < 8; i++) begin
      bit [31:0] offset = (cq ? 32'h1004 : 32'h1000) + 8 * qid;
      if (i == place) begin
        scoreboard.ring_invalid({offset, 32'd40});
      end else begin
        nqe_doorbell doorbell = new();
        doorbell.word = {offset, 32'd0};
        if (cq) begin
          doorbell.cqid = qid;
          doorbell.abs_value = scoreboard.cqs[qid].consumed;
        end else begin
          doorbell.sqid = qid;
          doorbell.abs_value = scoreboard.sqs[qid].submitted;
        end
        scoreboard.doorbells.push_back(doorbell);
      end
    end
  endtask

  task automatic test_db_burst();
    bring_up(32'h0000_0001);
    make_cq(0, 16, 1'b1, 0);
    make_sq(0, 16, 0, 0);
    make_cq(3, 16, 1'b0, 0);
    make_sq(3, 16, 3, 2);
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.ch_stall_percent = 0;
    for (int cq = 0; cq < 2; cq++) begin
      for (int place = 0; place < 8; place++) begin
        phase($sformatf("burst of %s doorbells with an invalid value at place %0d", cq ? "head" : "tail", place));
        burst_doorbells(3, cq, place);
        drain(1000, "doorbell burst");
      end
    end

    phase("commands after the bursts");
    run_traffic(40, KIND_SHORT, '{3}, 8, 4000, "commands after the bursts");
  endtask

  // test=db_coalesce

  // Two tail doorbells to one SQ, one of them invalid (tail 40 on a 16-entry SQ), reach the core while
  // the first still waits to be applied. Seven value-0 tails to other SQs just ahead of the pair keep it
  // waiting. The invalid tail must be reported, and the valid tail 2 must bring both commands in, in
  // either order. Cases ca and cb also hold ch_ready low with the event path full, which keeps the pair
  // waiting for event room.
  task automatic coalesce_case(string name, int qid, bit valid_first, bit hold_events);
    bit [63:0] invalid_word = {32'h1000 + 8 * qid, 32'd40};
    int errors_before = error_count;
    bit reported = 1'b1;
    bit lost = 1'b0;
    note($sformatf("db_coalesce: case %s, SQ %0d, %s%s", name, qid,
                   valid_first ? "valid tail 2 then invalid tail 40" : "invalid tail 40 then valid tail 2",
                   hold_events ? ", event path full" : ""));

    // Write two commands, not yet rung
    void'(make_command(qid, KIND_SHORT));
    void'(make_command(qid, KIND_SHORT));

    // Fill the event path
    if (hold_events) begin
      scoreboard.ch_stall_percent = 100;
      for (int i = 0; i < 4; i++) begin
        scoreboard.ring_invalid({32'h1000 + 8 * 200, 32'(i)});
      end
      drain_doorbells();
      wait_cycles(30);
    end

    // Ring the filler tails, then the pair
    for (int i = 0; i < 7; i++) begin
      nqe_doorbell doorbell = new();
      doorbell.word = {32'h1000 + 8 * (8 + i), 32'd0};
      doorbell.sqid = 8 + i;
      doorbell.abs_value = 0;
      scoreboard.doorbells.push_back(doorbell);
    end
    if (valid_first) begin
      scoreboard.ring_sq(qid);
      scoreboard.ring_invalid(invalid_word);
    end else begin
      scoreboard.ring_invalid(invalid_word);
      scoreboard.ring_sq(qid);
    end

    // Release the events
    if (hold_events) begin
      drain_doorbells();
      wait_cycles(300);
      scoreboard.ch_stall_percent = 0;
    end
    drain(1500, $sformatf("db_coalesce case %s", name));

    // Check the pair
    foreach (scoreboard.expect_invalid_db[i]) begin
      if (scoreboard.expect_invalid_db[i] == invalid_word) begin
        reported = 1'b0;
      end
    end
    if (!reported) begin
      report_error($sformatf("db_coalesce case %s: invalid tail 40 of SQ %0d not reported", name, qid));
    end
    if (scoreboard.sqs[qid].fetched < scoreboard.sqs[qid].submitted) begin
      lost = 1'b1;
      report_error($sformatf("db_coalesce case %s: valid tail 2 of SQ %0d lost, %0d of %0d commands fetched", name,
                             qid, scoreboard.sqs[qid].fetched, scoreboard.sqs[qid].submitted));
    end

    // Drop the missing event, so that the next case's events do not queue behind it
    for (int i = scoreboard.expect_invalid_db.size() - 1; i >= 0; i--) begin
      if (scoreboard.expect_invalid_db[i] == invalid_word) begin
        scoreboard.expect_invalid_db.delete(i);
      end
    end

    // Ring the tail again to bring the commands in
    if (lost) begin
      scoreboard.sqs[qid].rung = -1;
      scoreboard.ring_sq(qid);
      drain(3000, $sformatf("db_coalesce case %s, tail rung again", name));
    end

    note($sformatf("db_coalesce: case %s %s", name,
                   error_count == errors_before ? "pass" : $sformatf("fail, %0d errors", error_count - errors_before)));
  endtask

  // A CQ of 4 entries, fed by the SQ of the same number, holds three CQEs that the host has read but
  // not released, and two completions parked behind them. Seven value-0 heads to empty CQs just ahead
  // of the pair keep it waiting. The invalid head 40 must be reported, and the valid head 3 must free
  // the CQ, so both parked completions get posted. Cases head_ca and head_cb hold ch_ready low with the
  // event path full, as ca and cb do.
  task automatic head_case(string name, int qid, bit valid_first, bit hold_events);
    nqe_cq cq = scoreboard.cqs[qid];
    bit [63:0] invalid_word = {32'h1004 + 8 * qid, 32'd40};
    int errors_before = error_count;
    int mark = scoreboard.header_cycles.size();
    int waited = 0;
    bit reported = 1'b1;
    bit lost = 1'b0;
    nqe_cmd cmds [$];
    note($sformatf("db_coalesce: case %s, CQ %0d, %s%s", name, qid,
                   valid_first ? "valid head 3 then invalid head 40" : "invalid head 40 then valid head 3",
                   hold_events ? ", event path full" : ""));

    // Fill the CQ and park two completions
    cq.hold_head = 1'b1;
    for (int i = 0; i < 5; i++) begin
      cmds.push_back(make_command(qid, KIND_NO_DATA));
    end
    scoreboard.ring_sq(qid);
    wait_headers(mark, 5, 1000, $sformatf("db_coalesce case %s", name));
    foreach (cmds[i]) begin
      while (waited < 1000 && !cmds[i].completion_sent) begin
        @(posedge clk);
        waited++;
      end
    end
    wait_cycles(100);
    if (cq.written != 3) begin
      report_error($sformatf("db_coalesce case %s: CQ %0d of 4 entries got %0d CQEs before its head doorbell", name,
                             qid, cq.written));
    end

    // Fill the event path
    if (hold_events) begin
      scoreboard.ch_stall_percent = 100;
      for (int i = 0; i < 4; i++) begin
        scoreboard.ring_invalid({32'h1004 + 8 * 200, 32'(i)});
      end
      drain_doorbells();
      wait_cycles(30);
    end

    // Ring the filler heads, then the pair
    for (int i = 0; i < 7; i++) begin
      nqe_doorbell doorbell = new();
      doorbell.word = {32'h1004 + 8 * (16 + i), 32'd0};
      doorbell.cqid = 16 + i;
      doorbell.abs_value = 0;
      scoreboard.doorbells.push_back(doorbell);
    end
    if (valid_first) begin
      scoreboard.ring_cq(qid);
      scoreboard.ring_invalid(invalid_word);
    end else begin
      scoreboard.ring_invalid(invalid_word);
      scoreboard.ring_cq(qid);
    end

    // Release the events
    if (hold_events) begin
      drain_doorbells();
      wait_cycles(300);
      scoreboard.ch_stall_percent = 0;
    end
    drain(1500, $sformatf("db_coalesce case %s", name));

    // Check the pair
    foreach (scoreboard.expect_invalid_db[i]) begin
      if (scoreboard.expect_invalid_db[i] == invalid_word) begin
        reported = 1'b0;
      end
    end
    if (!reported) begin
      report_error($sformatf("db_coalesce case %s: invalid head 40 of CQ %0d not reported", name, qid));
    end
    if (cq.written < 5) begin
      lost = 1'b1;
      report_error($sformatf("db_coalesce case %s: valid head 3 of CQ %0d lost, %0d of 2 parked completions posted",
                             name, qid, cq.written - 3));
    end

    // Drop the missing event
    for (int i = scoreboard.expect_invalid_db.size() - 1; i >= 0; i--) begin
      if (scoreboard.expect_invalid_db[i] == invalid_word) begin
        scoreboard.expect_invalid_db.delete(i);
      end
    end

    // Ring the head again to post the parked completions
    cq.hold_head = 1'b0;
    if (lost) begin
      scoreboard.ring_cq(qid);
    end
    drain(3000, $sformatf("db_coalesce case %s, head released", name));

    note($sformatf("db_coalesce: case %s %s", name,
                   error_count == errors_before ? "pass" : $sformatf("fail, %0d errors", error_count - errors_before)));
  endtask

  // With ch_ready low and the event path full, no invalid tail can be reported, so it waits in the
  // engine, and the words behind it may wait too. Thirty-two words then arrive back to back: for each
  // of SQs 16 to 23, three rising tails and then an invalid tail 40 to the SQ eight above it. That is
  // far more than the FIFO and the pending table hold, and the table may hold several tails of one SQ.
  // The engine must refuse words at db_ready instead of dropping them, and once the events leave, every
  // command must be fetched and every invalid tail reported in order.
  task automatic table_full_case(string name);
    int errors_before = error_count;
    longint accepted_before;
    longint refused_before;
    longint taken;
    note($sformatf("db_coalesce: case %s, 32 tails to 16 SQs with the event path full", name));

    // Fill the event path
    scoreboard.ch_stall_percent = 100;
    for (int i = 0; i < 4; i++) begin
      scoreboard.ring_invalid({32'h1000 + 8 * 200, 32'(i)});
    end
    drain_doorbells();
    wait_cycles(30);

    // Ring 24 valid and 8 invalid tails
    refused_before = scoreboard.doorbells_refused;
    accepted_before = scoreboard.doorbells_accepted;
    for (int q = 16; q < 24; q++) begin
      for (int i = 0; i < 3; i++) begin
        void'(make_command(q, KIND_NO_DATA));
        scoreboard.ring_sq(q);
      end
      scoreboard.ring_invalid({32'h1000 + 8 * (q + 8), 32'd40});
    end

    // Hold the events and watch db_ready
    wait_cycles(300);
    taken = scoreboard.doorbells_accepted - accepted_before;
    note($sformatf("db_coalesce case %s: %0d of 32 words taken, %0d db_clk cycles refused, %0d words waiting",
                   name, taken, scoreboard.doorbells_refused - refused_before, scoreboard.doorbells.size()));
    if (scoreboard.doorbells.size() == 0 || scoreboard.doorbells_refused == refused_before) begin
      report_error($sformatf("db_coalesce case %s: all 32 words taken with the event path full, db_ready never fell",
                             name));
    end else begin
      cover_point("doorbells refused with the pending table full");
    end

    // Release the events and check every word
    scoreboard.ch_stall_percent = 0;
    drain(3000, $sformatf("db_coalesce case %s", name));
    for (int q = 16; q < 24; q++) begin
      if (scoreboard.sqs[q].fetched != 3) begin
        report_error($sformatf("db_coalesce case %s: SQ %0d fetched %0d of its 3 commands", name, q,
                               scoreboard.sqs[q].fetched));
      end
    end
    foreach (scoreboard.expect_invalid_db[i]) begin
      report_error($sformatf("db_coalesce case %s: invalid doorbell %016h not reported", name,
                             scoreboard.expect_invalid_db[i]));
    end
    scoreboard.expect_invalid_db.delete();

    note($sformatf("db_coalesce: case %s %s", name,
                   error_count == errors_before ? "pass" : $sformatf("fail, %0d errors", error_count - errors_before)));
  endtask

  // Hold the events of one table. With ch_ready low, four invalid words to queue 200 leave three events
  // owed, so no later word of that table is judged until ch_ready rises.
  task automatic hold_events(bit cq);
    scoreboard.ch_stall_percent = 100;
    for (int i = 0; i < 4; i++) begin
      scoreboard.ring_invalid({(cq ? 32'h1004 : 32'h1000) + 8 * 200, 32'(i)});
    end
    drain_doorbells();
    wait_cycles(30);
  endtask

  function automatic int events_since(int mark, bit [63:0] word);
    int count = 0;
    for (int i = mark; i < scoreboard.invalid_db_log.size(); i++) begin
      if (scoreboard.invalid_db_log[i] == word) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit drop_expected(bit [63:0] word);
    bit found = 1'b0;
    for (int i = scoreboard.expect_invalid_db.size() - 1; i >= 0; i--) begin
      if (scoreboard.expect_invalid_db[i] == word) begin
        scoreboard.expect_invalid_db.delete(i);
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Words for a queue that does not exist yet wait in its table behind the full event path while the
  // queue is created. Its row is loaded into CTX_DATA beforehand, so that the create is a single CTX_CMD
  // write, because the engine takes the next configuration access only once the reply of the last one
  // has left, and replies wait for ch_ready too. Each word must then be judged against the new row. For
  // CQ 6 a head of 0 is rung, which must raise no event. For SQ 6 two commands are written and tail 2
  // and tail 16 are rung. Tail 2 must be applied, so both commands are fetched without an event, and
  // tail 16, too large for the 16 entries, must be reported.
  task automatic create_case(string name, int qid, bit cq);
    string queue = $sformatf("%s %0d", cq ? "CQ" : "SQ", qid);
    bit [31:0] offset = (cq ? 32'h1004 : 32'h1000) + 8 * qid;
    bit [63:0] early_word = {offset, cq ? 32'd0 : 32'd2};
    bit [63:0] wide_word = {offset, 32'd16};
    int errors_before = error_count;
    int mark = scoreboard.invalid_db_log.size();
    int waited = 0;
    bit lost = 1'b0;
    bit [127:0] row;
    nqe_cq new_cq;
    nqe_sq new_sq;
    nqe_cfg_request staged;
    nqe_cfg_request create;
    string words = "tail 2 and tail 16";
    if (cq) begin
      words = "head 0";
    end
    note($sformatf("db_coalesce: case %s, %s rung before %s is created, event path full", name, words, queue));

    // Load the row, so that the create is one write
    if (cq) begin
      new_cq = scoreboard.define_cq(qid, 16, 1'b0, 0);
      row = scoreboard.cq_row(new_cq, 0);
    end else begin
      new_sq = scoreboard.define_sq(qid, 16, qid, 2);
      row = scoreboard.sq_row(new_sq, 0, 0);
      void'(make_command(qid, KIND_SHORT));
      void'(make_command(qid, KIND_SHORT));
    end
    staged = scoreboard.stage_row(row);
    if (staged != null) begin
      wait_request(staged);
    end

    // Ring the words with the event path full
    hold_events(cq);
    if (cq) begin
      nqe_doorbell doorbell = new();
      doorbell.word = early_word;
      doorbell.cqid = qid;
      doorbell.abs_value = 0;
      scoreboard.doorbells.push_back(doorbell);
    end else begin
      scoreboard.ring_sq(qid);
      scoreboard.ring_invalid(wide_word);
    end
    drain_doorbells();
    wait_cycles(30);

    // Create the queue while the words wait
    create = scoreboard.context_write(qid, cq, row);
    if (cq) begin
      new_cq.create_request = create;
    end else begin
      new_sq.create_request = create;
    end
    while (create.accept_cycle == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(50);
    if (create.accept_cycle == 0) begin
      report_error($sformatf("db_coalesce case %s: CTX_CMD for %s not taken with the event path full", name, queue));
    end else begin
      note($sformatf("db_coalesce case %s: CTX_CMD for %s taken at cycle %0d, %0d invalid doorbell events so far",
                     name, queue, create.accept_cycle, scoreboard.invalid_db_log.size() - mark));
    end

    // Release the events
    scoreboard.ch_stall_percent = 0;
    drain(2000, $sformatf("db_coalesce case %s", name));

    // Check the words
    if (events_since(mark, early_word) != 0) begin
      report_error($sformatf("db_coalesce case %s: %s %0d rung before %s was created reported as invalid", name,
                             cq ? "head" : "tail", early_word[31:0], queue));
    end
    if (!cq) begin
      if (new_sq.fetched != 2) begin
        lost = 1'b1;
        report_error($sformatf("db_coalesce case %s: %0d of the 2 commands of %s fetched", name, new_sq.fetched,
                               queue));
      end
      if (drop_expected(wide_word) || events_since(mark, wide_word) != 1) begin
        report_error($sformatf("db_coalesce case %s: tail 16 of %s not reported", name, queue));
      end
    end

    // Ring the tail again to bring the commands in
    if (lost) begin
      new_sq.rung = -1;
      scoreboard.ring_sq(qid);
      drain(3000, $sformatf("db_coalesce case %s, tail rung again", name));
    end

    note($sformatf("db_coalesce: case %s %s", name,
                   error_count == errors_before ? "pass" : $sformatf("fail, %0d errors", error_count - errors_before)));
  endtask

  // Words that the core has already read from the doorbell FIFO wait in the SQ table behind the full
  // event path when db_rst_n is pulsed: tails 1 and 2 to SQ 24, tail 2 to each of SQs 25 to 27 and an
  // invalid tail 40 to SQ 28. The table must keep them, so once the events leave, all eight commands are
  // fetched and tail 40 is reported. The reset must raise one lost-words event of count 0, because the
  // FIFO was empty.
  task automatic db_reset_case(string name);
    bit [63:0] invalid_word = {32'h1000 + 8 * 28, 32'd40};
    int errors_before = error_count;
    int lost_before = scoreboard.lost_events_seen;
    bit lost = 1'b0;
    nqe_doorbell doorbell = new();
    note($sformatf("db_coalesce: case %s, 6 tails waiting in the SQ table at db_rst_n, event path full", name));

    // Write two commands to each SQ, not yet rung
    for (int q = 24; q < 28; q++) begin
      void'(make_command(q, KIND_NO_DATA));
      void'(make_command(q, KIND_NO_DATA));
    end

    // Ring the words with the event path full
    hold_events(1'b0);
    doorbell.word = {32'h1000 + 8 * 24, 32'd1};
    doorbell.sqid = 24;
    doorbell.abs_value = 1;
    scoreboard.doorbells.push_back(doorbell);
    for (int q = 24; q < 28; q++) begin
      scoreboard.ring_sq(q);
    end
    scoreboard.ring_invalid(invalid_word);
    drain_doorbells();
    wait_cycles(30);
    for (int q = 24; q < 28; q++) begin
      if (scoreboard.sqs[q].fetched != 0) begin
        report_error($sformatf("db_coalesce case %s: SQ %0d fetched before the doorbell reset", name, q));
      end
    end

    // Pulse the doorbell reset, expecting one lost-words event of count 0
    scoreboard.lost_events_allowed = 1;
    scoreboard.lost_events_required = 1;
    scoreboard.lost_words_limit = 0;
    @(posedge db_clk);
    #0.3;
    db_rst_n = 1'b0;
    cover_point("doorbell reset");
    repeat (6) @(posedge db_clk);
    #0.2;
    db_rst_n = 1'b1;
    wait_cycles(20);
    note($sformatf("db_coalesce case %s: db_rst_n pulsed for 6 db_clk cycles with the words waiting", name));

    // Release the events
    scoreboard.ch_stall_percent = 0;
    drain(2000, $sformatf("db_coalesce case %s", name));

    // Check the words
    for (int q = 24; q < 28; q++) begin
      if (scoreboard.sqs[q].fetched != 2) begin
        lost = 1'b1;
        report_error($sformatf("db_coalesce case %s: SQ %0d fetched %0d of its 2 commands after the doorbell reset",
                               name, q, scoreboard.sqs[q].fetched));
      end
    end
    if (drop_expected(invalid_word)) begin
      report_error($sformatf("db_coalesce case %s: invalid tail 40 of SQ 28 not reported after the doorbell reset",
                             name));
    end
    if (scoreboard.lost_events_seen != lost_before + 1) begin
      report_error($sformatf("db_coalesce case %s: %0d lost-words events for one doorbell reset", name,
                             scoreboard.lost_events_seen - lost_before));
    end
    scoreboard.lost_events_allowed = 0;
    scoreboard.lost_events_required = 0;

    // Ring the tails again to bring the commands in
    if (lost) begin
      for (int q = 24; q < 28; q++) begin
        scoreboard.sqs[q].rung = -1;
        scoreboard.ring_sq(q);
      end
      drain(3000, $sformatf("db_coalesce case %s, tails rung again", name));
    end

    note($sformatf("db_coalesce: case %s %s", name,
                   error_count == errors_before ? "pass" : $sformatf("fail, %0d errors", error_count - errors_before)));
  endtask

  // The full case of the CQ head table. CQs 48 to 55 of 4 entries, each fed by the SQ of its number,
  // hold three CQEs that the host has read but not released, and three completions parked behind them.
  // With the event path full, 32 heads then arrive back to back: for each CQ, heads 1, 2 and 3, then an
  // invalid head 40 to the CQ eight above it, which does not exist. The engine must refuse words at
  // db_ready rather than drop them. Once the events leave, head 3 of each CQ must be applied, so all
  // three parked completions are posted, and every invalid head must be reported.
  task automatic head_full_case(string name);
    int errors_before = error_count;
    int mark = scoreboard.header_cycles.size();
    int waited = 0;
    longint accepted_before;
    longint refused_before;
    nqe_cmd cmds [$];
    note($sformatf("db_coalesce: case %s, 32 heads to 16 CQs with the event path full", name));

    // Fill each CQ and park three completions
    for (int q = 48; q < 56; q++) begin
      scoreboard.cqs[q].hold_head = 1'b1;
      for (int i = 0; i < 6; i++) begin
        cmds.push_back(make_command(q, KIND_NO_DATA));
      end
      scoreboard.ring_sq(q);
    end
    wait_headers(mark, 48, 3000, $sformatf("db_coalesce case %s", name));
    foreach (cmds[i]) begin
      while (waited < 3000 && !cmds[i].completion_sent) begin
        @(posedge clk);
        waited++;
      end
    end
    wait_cycles(100);
    for (int q = 48; q < 56; q++) begin
      if (scoreboard.cqs[q].written != 3) begin
        report_error($sformatf("db_coalesce case %s: CQ %0d of 4 entries got %0d CQEs before its head doorbells",
                               name, q, scoreboard.cqs[q].written));
      end
    end

    // Ring 24 valid and 8 invalid heads with the event path full
    hold_events(1'b1);
    refused_before = scoreboard.doorbells_refused;
    accepted_before = scoreboard.doorbells_accepted;
    for (int q = 48; q < 56; q++) begin
      for (int head = 1; head <= 3; head++) begin
        nqe_doorbell doorbell = new();
        doorbell.word = {32'h1004 + 8 * q, 32'(head)};
        doorbell.cqid = q;
        doorbell.abs_value = head;
        scoreboard.doorbells.push_back(doorbell);
      end
      scoreboard.ring_invalid({32'h1004 + 8 * (q + 8), 32'd40});
    end

    // Hold the events and watch db_ready
    wait_cycles(300);
    note($sformatf("db_coalesce case %s: %0d of 32 words taken, %0d db_clk cycles refused, %0d words waiting",
                   name, scoreboard.doorbells_accepted - accepted_before,
                   scoreboard.doorbells_refused - refused_before, scoreboard.doorbells.size()));
    if (scoreboard.doorbells.size() == 0 || scoreboard.doorbells_refused == refused_before) begin
      report_error($sformatf("db_coalesce case %s: all 32 words taken with the event path full, db_ready never fell",
                             name));
    end else begin
      cover_point("doorbells refused with the head table full");
    end

    // Release the events and check every word
    scoreboard.ch_stall_percent = 0;
    drain(3000, $sformatf("db_coalesce case %s", name));
    for (int q = 48; q < 56; q++) begin
      if (scoreboard.cqs[q].written != 6) begin
        report_error($sformatf("db_coalesce case %s: CQ %0d posted %0d of its 3 parked completions", name, q,
                               scoreboard.cqs[q].written - 3));
      end
    end
    foreach (scoreboard.expect_invalid_db[i]) begin
      report_error($sformatf("db_coalesce case %s: invalid doorbell %016h not reported", name,
                             scoreboard.expect_invalid_db[i]));
    end
    scoreboard.expect_invalid_db.delete();

    // Release the heads
    for (int q = 48; q < 56; q++) begin
      scoreboard.cqs[q].hold_head = 1'b0;
      scoreboard.ring_cq(q);
    end
    drain(3000, $sformatf("db_coalesce case %s, heads released", name));

    note($sformatf("db_coalesce: case %s %s", name,
                   error_count == errors_before ? "pass" : $sformatf("fail, %0d errors", error_count - errors_before)));
  endtask

  task automatic test_db_coalesce();
    bring_up(32'h0000_0001);
    make_cq(1, 16, 1'b0, 0);
    for (int q = 1; q <= 4; q++) begin
      make_sq(q, 16, 1, 2);
    end
    for (int q = 8; q < 15; q++) begin
      make_sq(q, 16, 1, 2);
    end
    for (int q = 40; q < 44; q++) begin
      make_cq(q, 4, 1'b0, 0);
      make_sq(q, 16, q, 2);
    end
    for (int q = 16; q < 23; q++) begin
      make_cq(q, 16, 1'b0, 0);
    end
    for (int q = 16; q < 32; q++) begin
      make_sq(q, 16, 1, 2);
    end
    for (int q = 48; q < 56; q++) begin
      make_cq(q, 4, 1'b0, 0);
      make_sq(q, 16, q, 2);
    end
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.ch_stall_percent = 0;
    wait_cycles(50);

    coalesce_case("a", 1, 1'b0, 1'b0);
    coalesce_case("b", 2, 1'b1, 1'b0);
    coalesce_case("ca", 3, 1'b0, 1'b1);
    coalesce_case("cb", 4, 1'b1, 1'b1);
    head_case("head_a", 40, 1'b0, 1'b0);
    head_case("head_b", 41, 1'b1, 1'b0);
    head_case("head_ca", 42, 1'b0, 1'b1);
    head_case("head_cb", 43, 1'b1, 1'b1);
    table_full_case("full");
    create_case("create_cq", 6, 1'b1);
    create_case("create_sq", 6, 1'b0);
    db_reset_case("db_reset");
    head_full_case("head_full");
  endtask

  // test=db_cfg_read

  // A context read of a queue takes the oldest word of that queue that waits in the pending table, and
  // judges it before the read. Seven invalid words to queues that do not exist keep a word of value 4001h
  // waiting behind them, and each trial sends the read one cycle later. The value is larger than any
  // queue size, so the word must be reported and the read must return the row unchanged. A trial in which
  // the word's event leaves ahead of an older filler's shows that the read took the word, because the
  // doorbell request takes the oldest entry of the table.
  task automatic cfg_read_trial(int qid, bit cq, int delay, output bit taken, output bit failed);
    bit [31:0] base = cq ? 32'h1004 : 32'h1000;
    bit [63:0] word = {base + 8 * qid, 32'h0000_4001};
    string queue = $sformatf("%s %0d", cq ? "CQ" : "SQ", qid);
    int errors_before = error_count;
    int mark = scoreboard.invalid_db_log.size();
    int waited = 0;
    int word_at = -1;
    int last_filler_at = -1;
    nqe_cfg_request request;

    // Ring the fillers, then the word
    for (int i = 0; i < 7; i++) begin
      nqe_doorbell filler = new();
      filler.word = {base + 8 * (200 + i), 32'(delay)};
      filler.optional = 1'b1;
      scoreboard.doorbells.push_back(filler);
    end
    scoreboard.ring_invalid(word);

    // Read the row after the delay
    wait_cycles(delay);
    request = scoreboard.context_read(qid, cq);
    request.check_data = 1'b1;
    request.expect_data = cq ? scoreboard.cq_row(scoreboard.cqs[qid], scoreboard.cqs[qid].consume_index) :
                               scoreboard.sq_row(scoreboard.sqs[qid], 0, 0);
    request.expect_mask = '1;
    wait_request(request);

    // Wait for the eight events
    while (scoreboard.invalid_db_log.size() < mark + 8 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);

    // Place the word among the fillers
    for (int i = mark; i < scoreboard.invalid_db_log.size(); i++) begin
      bit [63:0] info = scoreboard.invalid_db_log[i];
      if (info == word) begin
        word_at = i - mark;
      end else if (info[31:0] == delay && info[63:32] >= base + 8 * 200 && info[63:32] < base + 8 * 207) begin
        last_filler_at = i - mark;
      end
    end
    if (scoreboard.invalid_db_log.size() != mark + 8) begin
      report_error($sformatf("db_cfg_read: %0d of 8 invalid doorbell events for the trial on %s at delay %0d",
                             scoreboard.invalid_db_log.size() - mark, queue, delay));
    end
    if (word_at < 0) begin
      report_error($sformatf("db_cfg_read: value 4001h to %s not reported (read at delay %0d)", queue, delay));
    end
    taken = word_at >= 0 && word_at < last_filler_at;

    // Drop the missing event, so that later trials do not queue behind it
    for (int i = scoreboard.expect_invalid_db.size() - 1; i >= 0; i--) begin
      if (scoreboard.expect_invalid_db[i] == word) begin
        scoreboard.expect_invalid_db.delete(i);
      end
    end

    failed = error_count != errors_before;
    note($sformatf("db_cfg_read: %s, read at delay %0d, word event %0d of 8, %s%s", queue, delay, word_at + 1,
                   taken ? "taken by the read" : "not taken by the read", failed ? ", fail" : ""));
  endtask

  task automatic cfg_read_sweep(int qid, bit cq, int first, int last);
    int taken_count = 0;
    bit taken;
    bit failed = 1'b0;
    phase($sformatf("context reads of %s %0d with its word 4001h waiting", cq ? "CQ" : "SQ", qid));
    for (int delay = first; delay <= last; delay++) begin
      cfg_read_trial(qid, cq, delay, taken, failed);
      if (taken) begin
        taken_count++;
        cover_point("context read takes a waiting doorbell word");
      end
      if (failed) begin
        break;
      end
    end
    drain(1000, "context reads with words waiting");
    note($sformatf("db_cfg_read: %s %0d, %0d trials with the word taken by the read", cq ? "CQ" : "SQ", qid,
                   taken_count));
    if (taken_count == 0 && !failed) begin
      report_error($sformatf("db_cfg_read: no context read of %s %0d took its waiting word", cq ? "CQ" : "SQ", qid));
    end
  endtask

  task automatic test_db_cfg_read();
    bring_up(32'h0000_0001);
    make_cq(1, 16, 1'b0, 0);
    make_cq(4, 4, 1'b0, 0);
    make_sq(5, 16, 1, 2);
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.ch_stall_percent = 0;
    wait_cycles(50);

    cfg_read_sweep(4, 1'b1, 4, 22);
    cfg_read_sweep(5, 1'b0, 4, 22);
  endtask

  // test=db_forward

  // Words of one queue that wait together issue on consecutive cycles, each taking the row of the word
  // before it from the pipeline, so the core takes one word per cycle from a burst to one queue. The burst
  // is 31 tails (or heads) of value 0 and then the invalid value 40, whose event at ch_ shows that the last
  // word has been applied. That event reaches ch_ in the cycle in which a valid word's ready flag would
  // update. The bound is counted from the first word at db_ready: 9 cycles through the FIFO, decode and
  // context update, 1 cycle for each later word, and 2 cycles because the test samples both ports at clk
  // edges.
  localparam int FORWARD_WORDS = 32;
  localparam int FORWARD_BOUND = 9 + (FORWARD_WORDS - 1) + 2;

  task automatic forward_burst(int qid, bit cq);
    bit [31:0] offset = (cq ? 32'h1004 : 32'h1000) + 8 * qid;
    string queue = $sformatf("%s %0d", cq ? "CQ" : "SQ", qid);
    int mark = scoreboard.invalid_db_log.size();
    longint accepted_before = scoreboard.doorbells_accepted;
    longint refused_before = scoreboard.doorbells_refused;
    longint first_at = -1;
    longint event_at = -1;
    int waited = 0;
    phase($sformatf("burst of %0d %s doorbells to %s", FORWARD_WORDS, cq ? "head" : "tail", queue));

    // Ring the valid words, then the invalid one
    for (int i = 0; i < FORWARD_WORDS - 1; i++) begin
      nqe_doorbell doorbell = new();
      doorbell.word = {offset, 32'd0};
      if (cq) begin
        doorbell.cqid = qid;
        doorbell.abs_value = scoreboard.cqs[qid].consumed;
      end else begin
        doorbell.sqid = qid;
        doorbell.abs_value = scoreboard.sqs[qid].submitted;
      end
      scoreboard.doorbells.push_back(doorbell);
    end
    scoreboard.ring_invalid({offset, 32'd40});

    // Time the burst from its first word at the port to the last word's event
    while (event_at < 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
      if (first_at < 0 && scoreboard.doorbells_accepted > accepted_before) begin
        first_at = cycle;
      end
      if (scoreboard.invalid_db_log.size() > mark) begin
        event_at = cycle;
      end
    end

    // Check the time against the bound
    if (first_at < 0 || event_at < 0) begin
      report_error($sformatf("db_forward: burst to %s not applied within 1000 cycles (%0d of %0d words taken)", queue,
                             scoreboard.doorbells_accepted - accepted_before, FORWARD_WORDS));
    end else begin
      note($sformatf("db_forward: %s, %0d words applied in %0d cycles (bound %0d), %0d db_clk cycles refused", queue,
                     FORWARD_WORDS, event_at - first_at, FORWARD_BOUND, scoreboard.doorbells_refused - refused_before));
      if (event_at - first_at > FORWARD_BOUND) begin
        report_error($sformatf("db_forward: %0d words to %s took %0d cycles, bound %0d at one word per cycle",
                               FORWARD_WORDS, queue, event_at - first_at, FORWARD_BOUND));
      end
    end
    drain(1000, $sformatf("burst to %s", queue));
  endtask

  task automatic test_db_forward();
    bring_up(32'h0000_0001);
    make_cq(3, 16, 1'b0, 0);
    make_sq(3, 16, 3, 2);
    scoreboard.doorbell_gap_percent = 0;
    scoreboard.ch_stall_percent = 0;
    wait_cycles(50);

    forward_burst(3, 1'b0);
    forward_burst(3, 1'b1);

    phase("commands after the bursts");
    run_traffic(20, KIND_SHORT, '{3}, 8, 4000, "commands after the bursts");
  endtask

  // Figures
  // A figure keeps its worst value over the tests of a run and is printed at the end of the run.

  real   figure_value [string];
  string figure_shown [string];

  function automatic void record_figure(string name, real value, string shown, bit higher_is_worse);
    if (!figure_value.exists(name) || (higher_is_worse ? value > figure_value[name] : value < figure_value[name])) begin
      figure_value[name] = value;
      figure_shown[name] = shown;
    end
  endfunction

  function automatic void print_figures();
    foreach (figure_value[name]) begin
      $display("FIGURE %s %s", name, figure_shown[name]);
    end
  endfunction

  // Run
  // A run holds one test or several, separated by commas, each with an optional seed after a
  // colon (test=list_rate:1,list_rate:4). Each test starts from both resets with a new
  // scoreboard, and a figure that several tests of a run measure is printed once, at its worst.

  task automatic start_engine(longint unsigned seed);
    rst_n = 1'b0;
    db_rst_n = 1'b0;
    seed_random(seed);
    scoreboard = new();
    // Tolerate a lost-words event with no words just after power-up
    scoreboard.lost_events_allowed = 1;
    scoreboard.lost_words_limit = 0;

    // Hold both resets for more than four cycles of their clocks
    wait_cycles(8);
    #0.13;
    db_rst_n = 1'b1;
    wait_cycles(3);
    #0.41;
    rst_n = 1'b1;
    wait_cycles(4);
    run_start = cycle;
    fork
      begin
        automatic nqe_scoreboard started = scoreboard;
        wait_cycles(200);
        if (started == scoreboard && scoreboard.lost_words_limit == 0) begin
          scoreboard.lost_events_allowed = 0;
        end
      end
    join_none
  endtask

  initial begin
    longint unsigned seed;
    string list;
    string items [$];
    int from;
    seed = 1;
    list = "basic";
    done = 1'b0;
    rst_n = 1'b0;
    db_rst_n = 1'b0;
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");

    // Split the test list
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        items.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (items[index]) begin
      string name;
      longint unsigned item_seed;
      name = items[index];
      item_seed = seed;
      for (int i = 0; i < name.len(); i++) begin
        if (name[i] == ":") begin
          item_seed = name.substr(i + 1, name.len() - 1).atoi();
          name = name.substr(0, i - 1);
          break;
        end
      end
      if (index > 0) begin
        wait_cycles(4);
      end
      start_engine(item_seed);
      note($sformatf("test %s, seed %0d", name, item_seed));

      case (name)
        "basic": test_basic();
        "prp": test_prp();
        "sgl": test_sgl();
        "sgl_drain": test_sgl_drain();
        "errors": test_errors();
        "list_response": test_list_response();
        "list_response_split": test_list_response_split();
        "stale_walk": test_stale_walk();
        "arb": test_arb();
        "arb_burst": test_arb_burst();
        "arb_burst_ratio": test_arb_burst_ratio();
        "arb_turn": test_arb_turn();
        "cqfull": test_cqfull();
        "msix": test_msix();
        "msix_meet": test_msix_meet();
        "reset": test_reset();
        "order": test_order();
        "rate": test_rate();
        "list_rate": test_list_rate();
        "class_order": test_class_order();
        "early_end": test_early_end();
        "class_split": test_class_split();
        "sqe_stream": test_sqe_stream();
        "urgent_stream": test_urgent_stream();
        "park_join": test_park_join();
        "park_stall": test_park_stall();
        "park_retry": test_park_retry();
        "park_retry_other": test_park_retry_other();
        "park_pass": test_park_pass();
        "retry_turn": test_retry_turn();
        "retry_pass": test_retry_pass();
        "db_burst": test_db_burst();
        "db_coalesce": test_db_coalesce();
        "db_cfg_read": test_db_cfg_read();
        "db_forward": test_db_forward();
        "virus": test_virus();
        default: report_error($sformatf("unknown test %s", name));
      endcase

      phase("final checks");
      drain(4000, "end of test");
      scoreboard.final_check();
      if (name == "virus") begin
        record_figure("cycles", cycle - run_start, $sformatf("%0d", cycle - run_start), 1'b1);
      end
    end
    print_figures();
    done = 1'b1;
  end

endmodule
