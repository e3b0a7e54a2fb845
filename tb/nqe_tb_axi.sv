// AXI4 subordinate in front of host memory

module nqe_tb_axi
  import nqe_tb_pkg::*;
  import nqe_tb_scoreboard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [63:0]  araddr,
  input  logic [4:0]   arid,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [4:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [63:0]  awaddr,
  input  logic [2:0]   awsize,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp
);

  nqe_read         pending [$];
  longint          ready_at [$];
  nqe_read         presented;
  longint          ar_first_valid;
  bit              ar_waiting;

  longint unsigned aw_address [$];
  int              aw_size [$];
  bit [127:0]      w_data [$];
  bit [15:0]       w_strobe [$];
  nqe_write        responses [$];
  longint          response_due [$];
  longint          last_due;

  function automatic void flush();
    pending.delete();
    ready_at.delete();
    presented = null;
    ar_waiting = 1'b0;
    aw_address.delete();
    aw_size.delete();
    w_data.delete();
    w_strobe.delete();
    responses.delete();
    response_due.delete();
  endfunction

  // Pick the read whose beat goes next: the one in progress unless beats interleave
  function automatic nqe_read next_read();
    nqe_read choices [$];
    nqe_read current;
    foreach (pending[i]) begin
      if (ready_at[i] <= cycle) begin
        choices.push_back(pending[i]);
        if (pending[i].beats_done > 0) begin
          current = pending[i];
        end
      end
    end
    if (choices.size() == 0) begin
      return null;
    end
    if (current != null && (!scoreboard.interleave || chance(50))) begin
      return current;
    end
    if (!scoreboard.interleave && current == null) begin
      return choices[0];
    end
    return choices[random_range(0, choices.size() - 1)];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      flush();
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      scoreboard.ar_waiting = 1'b0;
    end else begin
      step();
    end
  end

  // Run each clock edge in an automatic task, so that block variables start afresh every time
  task automatic step();
    // Accept read requests
    if (arvalid && !ar_waiting) begin
      ar_first_valid = cycle;
    end
    if (arvalid && arready) begin
      nqe_read read = scoreboard.on_read_request(int'(arid), araddr, int'(arlen), ar_first_valid);
      longint latency = random_range(scoreboard.read_latency_min, scoreboard.read_latency_max) +
                        scoreboard.extra_latency(araddr, 32 * (longint'(arlen) + 1));
      pending.push_back(read);
      ready_at.push_back(cycle + latency);
      ar_waiting = 1'b0;
    end else begin
      ar_waiting = arvalid;
    end
    scoreboard.ar_waiting = ar_waiting;
    arready <= !chance(scoreboard.ar_stall_percent);

    // Send read beats
    if (rvalid && rready) begin
      scoreboard.on_read_beat(presented, rlast);
      if (rlast) begin
        foreach (pending[i]) begin
          if (pending[i] == presented) begin
            pending.delete(i);
            ready_at.delete(i);
            break;
          end
        end
        scoreboard.on_read_done(presented);
      end
      presented = null;
    end
    if (presented == null) begin
      nqe_read read = scoreboard.hold_reads ? null : next_read();
      if (read != null) begin
        presented = read;
        rvalid <= 1'b1;
        rdata  <= scoreboard.memory.read_line(read.address + 32 * read.beats_done);
        if (read.zero_failed && read.beat_resp[read.beats_done] != RESP_OKAY) begin
          rdata <= '0;
        end
        rid    <= read.id[4:0];
        rresp  <= read.beat_resp[read.beats_done];
        rlast  <= read.beats_done == read.beats - 1;
      end else begin
        rvalid <= 1'b0;
        rlast  <= 1'b0;
      end
    end

    // Pair write addresses with data
    if (awvalid && awready) begin
      aw_address.push_back(awaddr);
      aw_size.push_back(int'(awsize));
    end
    if (wvalid && wready) begin
      w_data.push_back(wdata);
      w_strobe.push_back(wstrb);
    end
    while (aw_address.size() > 0 && w_data.size() > 0) begin
      nqe_write write = scoreboard.on_write(aw_address.pop_front(), aw_size.pop_front(), w_data.pop_front(),
                                              w_strobe.pop_front());
      longint due = cycle + random_range(scoreboard.write_latency_min, scoreboard.write_latency_max);
      if (due < last_due) begin
        due = last_due;
      end
      last_due = due;
      responses.push_back(write);
      response_due.push_back(due);
    end
    awready <= !chance(scoreboard.aw_stall_percent);
    wready  <= !chance(scoreboard.w_stall_percent);

    // Return write responses in order
    if (bvalid && bready) begin
      scoreboard.on_write_response(responses.pop_front());
      void'(response_due.pop_front());
    end
    if ((!bvalid || bready) && responses.size() > 0 && response_due[0] <= cycle) begin
      bvalid <= 1'b1;
      bid    <= 5'd0;
      bresp  <= responses[0].resp;
    end else if (!bvalid || bready) begin
      bvalid <= 1'b0;
    end
  endtask

endmodule
