// Pending table age checker

module nqe_tb_age_check
  import nqe_tb_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int QID_WIDTH = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [ENTRIES-1:0]                  valid,
  input  logic [ENTRIES-1:0][QID_WIDTH-1:0]   qid,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]     older,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]     ahead,
  input  logic [ENTRIES-1:0]                  first,
  input  logic [ENTRIES-1:0]                  oldest,
  input  logic [ENTRIES-1:0]                  allocate,
  input  logic [ENTRIES-1:0]                  remove
);

  // Arrival order kept by the checker
  longint unsigned arrivals;
  longint unsigned arrival [ENTRIES];
  bit              armed;
  string           table_name;

  // Count what was checked
  longint unsigned cycles_checked;
  int              most_valid;
  int              most_queued;

  initial begin
    table_name = $sformatf("%m");
  end

  function automatic void violation(string rule);
    report_error($sformatf("pending table %s: %s", table_name, rule));
  endfunction

  // Check the table in the cycle before each edge
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (armed) begin
      check_entries();
      cycles_checked++;
    end

    // Record the arrival of a word
    if (rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate[entry]) begin
          arrivals++;
          arrival[entry] <= arrivals;
        end
      end
    end
  end

  task automatic check_entries();
    int  firsts;
    bit  older_same;
    bit  expect_first;
    int  queued;

    // Check the entries that enter and leave
    if ($isunknown({valid, allocate, remove, first, oldest})) begin
      violation($sformatf("unknown control (valid %b allocate %b remove %b first %b oldest %b)",
                          valid, allocate, remove, first, oldest));
      return;
    end
    if (!$onehot0(allocate) || (allocate & valid) != 0) begin
      violation($sformatf("allocate %b with valid %b", allocate, valid));
    end
    if (!$onehot0(remove) || (remove & ~valid) != 0) begin
      violation($sformatf("remove %b with valid %b", remove, valid));
    end

    // Check the oldest entry
    if (valid != 0 && !$onehot(oldest)) begin
      violation($sformatf("oldest %b is not one entry (valid %b)", oldest, valid));
    end
    if (valid == 0 && oldest != 0) begin
      violation($sformatf("oldest %b with the table empty", oldest));
    end
    if ((oldest & ~first) != 0) begin
      violation($sformatf("oldest %b is not the first of its queue (first %b)", oldest, first));
    end

    if ($countones(valid) > most_valid) begin
      most_valid = $countones(valid);
    end

    for (int a = 0; a < ENTRIES; a++) begin
      // Check the diagonal, valid or not
      if (older[a][a] !== 1'b0 || ahead[a][a] !== 1'b0) begin
        violation($sformatf("entry %0d set on the diagonal (older %b ahead %b)", a, older[a][a], ahead[a][a]));
      end
      if (!valid[a]) begin
        continue;
      end

      if (oldest[a]) begin
        for (int b = 0; b < ENTRIES; b++) begin
          if (b != a && valid[b] && arrival[b] < arrival[a]) begin
            violation($sformatf("oldest is entry %0d but entry %0d came first", a, b));
          end
        end
      end

      older_same = 1'b0;
      firsts = 0;
      for (int b = 0; b < ENTRIES; b++) begin
        if (b == a || !valid[b]) begin
          continue;
        end

        // Check the pair against each other and against arrival
        if (older[a][b] === older[b][a]) begin
          violation($sformatf("entries %0d and %0d: older[%0d][%0d] %b, older[%0d][%0d] %b",
                              a, b, a, b, older[a][b], b, a, older[b][a]));
        end
        if (older[a][b] !== (arrival[a] < arrival[b])) begin
          violation($sformatf("older[%0d][%0d] is %b against the arrival order", a, b, older[a][b]));
        end

        // Check the queue marks
        if (ahead[a][b] && (!older[a][b] || qid[a] != qid[b])) begin
          violation($sformatf("ahead[%0d][%0d] set with older %b, queues %0d and %0d",
                              a, b, older[a][b], qid[a], qid[b]));
        end
        if (qid[a] == qid[b] && older[a][b] && !ahead[a][b]) begin
          violation($sformatf("ahead[%0d][%0d] clear for older entries of queue %0d", a, b, qid[a]));
        end
        if (qid[a] == qid[b]) begin
          if (older[b][a]) begin
            older_same = 1'b1;
          end
          if (first[b]) begin
            firsts++;
          end
        end
      end

      // Count the words of the queue
      if (first[a] && firsts == 0 && !older_same) begin
        queued = 1;
        for (int b = 0; b < ENTRIES; b++) begin
          if (b != a && valid[b] && qid[b] == qid[a]) begin
            queued++;
          end
        end
        if (queued > most_queued) begin
          most_queued = queued;
        end
      end

      // Check the first word of the queue
      expect_first = !older_same;
      if (first[a] != expect_first) begin
        violation($sformatf("first[%0d] is %b for queue %0d", a, first[a], qid[a]));
      end
      if (first[a] && firsts != 0) begin
        violation($sformatf("queue %0d has more than one first entry (first %b)", qid[a], first));
      end
    end

    // Check that free entries are never marked
    if ((first & ~valid) != 0) begin
      violation($sformatf("first %b marks a free entry (valid %b)", first, valid));
    end
  endtask

  final begin
    $display("age check %s: %0d cycles, %0d words, at most %0d entries and %0d of one queue",
             table_name, cycles_checked, arrivals, most_valid, most_queued);
  end

endmodule

// Place a checker in both context pipelines. Netlist builds have no
// nqe_ctx_pipe instance, so the bind places nothing there, and a build
// without the RTL files only warns that the target is missing.
bind nqe_ctx_pipe nqe_tb_age_check #(
  .ENTRIES   (PENDING),
  .QID_WIDTH (nqe_pkg::QID_W)
) u_age_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .valid    (pending_valid),
  .qid      (pending_qid),
  .older    (pending_older),
  .ahead    (pending_ahead),
  .first    (pending_first),
  .oldest   (oldest),
  .allocate (allocate),
  .remove   (remove)
);
