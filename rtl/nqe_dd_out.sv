// Descriptor output

module nqe_dd_out
  import nqe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [NQE_WALKERS-1:0]       request,
  output logic [NQE_WALKERS-1:0]       grant,
  input  logic [NQE_WALKERS-1:0]       valid,
  input  logic [NQE_WALKERS*106-1:0]   entry,

  input  logic [SLOT_W-1:0]            query_slot,
  output logic                         query_hit,

  output logic                         dd_valid,
  input  logic                         dd_ready,
  output logic [127:0]                 dd_data
);

  // Entry fields
  localparam int ENTRY_W    = 106;
  localparam int ENTRY_SLOT = 96;
  localparam int ENTRY_LAST = 103;
  localparam int ENTRY_KIND = 104;

  // Round robin over the walkers that may have a descriptor, one grant per
  // cycle. One queue for all walkers keeps every command's descriptors in the
  // order of their pushes, also when its walk moves from one walker to another.
  //
  // The grant stays with the walker served last while it asks, so walkers take
  // the output a chunk at a time. Walks that share it cycle by cycle advance in
  // step and reach their chunk ends together, and the output then idles while
  // every walker changes chunks.
  logic [NQE_WALKERS-1:0] last_served;
  logic [NQE_WALKERS-1:0] after_last;
  logic [NQE_WALKERS-1:0] pick;
  logic [1:0]             count;
  logic                   offer;
  logic                   push;

  always_comb begin
    after_last = '0;
    for (int walker = 1; walker < NQE_WALKERS; walker++) begin
      after_last[walker] = after_last[walker - 1] | last_served[walker - 1];
    end
  end

  always_comb begin
    pick = '0;
    for (int walker = NQE_WALKERS - 1; walker >= 0; walker--) begin
      if (request[walker]) begin
        pick = '0;
        pick[walker] = 1'b1;
      end
    end
    for (int walker = NQE_WALKERS - 1; walker >= 0; walker--) begin
      if (request[walker] && after_last[walker]) begin
        pick = '0;
        pick[walker] = 1'b1;
      end
    end
    if ((request & last_served) != '0) begin
      pick = last_served;
    end
  end

  assign offer = (request != '0) && (count != 2'd2);
  assign grant = offer ? pick : '0;
  assign push  = (grant & valid) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= '0;
      last_served[NQE_WALKERS-1] <= 1'b1;
    end else if (offer) begin
      last_served <= pick;
    end
  end

  logic [ENTRY_W-1:0] pushed;

  always_comb begin
    pushed = '0;
    for (int walker = 0; walker < NQE_WALKERS; walker++) begin
      if (pick[walker]) begin
        pushed = entry[walker*ENTRY_W +: ENTRY_W];
      end
    end
  end

  // Two-entry queue behind the output register
  logic               write_pointer;
  logic               read_pointer;
  logic [ENTRY_W-1:0] store [2];
  logic               load;
  logic               pop;
  logic               bypass;

  assign load   = !dd_valid || dd_ready;
  assign bypass = push && (count == 2'd0);
  assign pop    = load && (count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count + {1'b0, push && !(bypass && load)} - {1'b0, pop};
      if (push && !(bypass && load)) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_store
    logic               store_clk;
    logic [ENTRY_W-1:0] held;

    nqe_clkgate u_store_gate (
      .clk       (clk),
      .enable    ((push && (write_pointer == 1'(index))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      held <= pushed;
    end

    assign store[index] = held;
  end

  // Output register, loaded from the queue or straight from the walker
  logic [ENTRY_W-1:0] next_entry;
  logic [1:0]         next_kind;
  logic               output_load;
  logic               output_clk;

  assign next_entry  = (count != 2'd0) ? store[read_pointer] : pushed;
  assign next_kind   = next_entry[ENTRY_KIND +: 2];
  assign output_load = load && ((count != 2'd0) || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dd_valid <= 1'b0;
    end else if (output_load) begin
      dd_valid <= 1'b1;
    end else if (dd_ready) begin
      dd_valid <= 1'b0;
    end
  end

  nqe_clkgate u_output_gate (
    .clk       (clk),
    .enable    (output_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Error descriptors carry their status in the length field of the entry
  always_ff @(posedge output_clk) begin
    dd_data[127:124] <= {2'd0, next_kind};
    dd_data[123:117] <= next_entry[ENTRY_SLOT +: SLOT_W];
    dd_data[116]     <= next_entry[ENTRY_LAST];
    dd_data[115:111] <= 5'd0;
    dd_data[110:96]  <= (next_kind == 2'd3) ? next_entry[64 +: 15] : 15'd0;
    dd_data[95:64]   <= (next_kind == 2'd3) ? 32'd0 : next_entry[64 +: 32];
    dd_data[63:0]    <= next_entry[63:0];
  end

  // Any descriptor of the queried slot still queued
  logic [1:0] held_valid;

  assign held_valid[0] = (count == 2'd2) || ((count == 2'd1) && !read_pointer);
  assign held_valid[1] = (count == 2'd2) || ((count == 2'd1) && read_pointer);

  always_comb begin
    query_hit = dd_valid && (dd_data[123:117] == query_slot);
    for (int index = 0; index < 2; index++) begin
      if (held_valid[index] && (store[index][ENTRY_SLOT +: SLOT_W] == query_slot)) begin
        query_hit = 1'b1;
      end
    end
  end

endmodule
