// Testbench common definitions

package nqe_tb_pkg;

  // Status word types
  localparam bit [3:0] ST_COMPLETION = 4'h1;
  localparam bit [3:0] ST_CFG_WRITE  = 4'h2;
  localparam bit [3:0] ST_CFG_READ   = 4'h3;
  localparam bit [3:0] ST_WALK       = 4'h4;

  // Command header output types
  localparam bit [3:0] CH_HEADER = 4'h1;
  localparam bit [3:0] CH_REPLY  = 4'h2;
  localparam bit [3:0] CH_EVENT  = 4'h3;

  // Event codes
  localparam bit [3:0] EV_INVALID_DOORBELL = 4'h1;
  localparam bit [3:0] EV_WORDS_LOST       = 4'h2;
  localparam bit [3:0] EV_FETCH_ERROR      = 4'h3;
  localparam bit [3:0] EV_WRITE_ERROR      = 4'h4;
  localparam bit [3:0] EV_BAD_STATUS       = 4'h5;

  // Descriptor kinds
  localparam bit [3:0] DD_DATA   = 4'h1;
  localparam bit [3:0] DD_BUCKET = 4'h2;
  localparam bit [3:0] DD_ERROR  = 4'h3;

  // Register addresses
  localparam bit [15:0] REG_CTRL         = 16'h0000;
  localparam bit [15:0] REG_ARB          = 16'h0004;
  localparam bit [15:0] REG_MSIX_BASE_LO = 16'h0008;
  localparam bit [15:0] REG_MSIX_BASE_HI = 16'h000C;
  localparam bit [15:0] REG_MDTS         = 16'h0010;
  localparam bit [15:0] REG_LBAF         = 16'h0020;
  localparam bit [15:0] REG_CTX_DATA     = 16'h0040;
  localparam bit [15:0] REG_CTX_CMD      = 16'h0050;
  localparam bit [15:0] REG_MSIX_UNMASK  = 16'h0060;
  localparam bit [15:0] REG_PBA          = 16'h0080;
  localparam bit [15:0] REG_SLOT         = 16'h8000;

  // NVMe status values carried by error descriptors
  localparam bit [14:0] SC_INVALID_FIELD     = 15'h0002;
  localparam bit [14:0] SC_DATA_TRANSFER     = 15'h0004;
  localparam bit [14:0] SC_INVALID_NAMESPACE = 15'h000B;
  localparam bit [14:0] SC_SGL_LENGTH        = 15'h000F;
  localparam bit [14:0] SC_SGL_TYPE          = 15'h0011;
  localparam bit [14:0] SC_PRP_OFFSET        = 15'h0013;

  // AXI responses
  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // Engine sizes
  localparam int SLOTS         = 128;
  localparam int READ_IDS      = 32;
  localparam int WALKERS       = 6;
  localparam int ADMIN_SLOTS   = 8;
  localparam int MAX_WRITES    = 8;
  localparam int TURN_LIMIT    = 8;
  localparam int HALF_LIMIT    = 16;

  // Run state
  longint          cycle = 0;
  int unsigned     error_count = 0;
  string           first_error = "";
  bit              trace;

  // Draw random numbers with xorshift64* so that every simulator sees the same sequence
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(longint unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hD134_2543_DE82_EF95);
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    for (int i = 0; i < 8; i++) begin
      void'(random64());
    end
  endfunction

  function automatic bit [63:0] random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic bit [31:0] random32();
    bit [63:0] value = random64();
    return value[63:32];
  endfunction

  // Draw from low to high, both included
  function automatic longint random_range(longint low, longint high);
    bit [63:0] value;
    if (high <= low) begin
      return low;
    end
    value = random64();
    return low + longint'(value[62:0] % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void trace_line(string message);
    if (trace) begin
      $display("[%0d] trace %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic string access_name(bit write);
    string name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  // Coverage points reached in this run
  int coverage [string];

  function automatic void cover_point(string name);
    if (coverage.exists(name)) begin
      coverage[name]++;
    end else begin
      coverage[name] = 1;
    end
  endfunction

  function automatic int covered(string name);
    if (coverage.exists(name)) begin
      return coverage[name];
    end
    return 0;
  endfunction

endpackage
