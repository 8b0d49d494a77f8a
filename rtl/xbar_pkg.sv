// ----------------------------------------------------------------------------
// xbar_pkg.sv : shared sizes and codes of the fabric
// ----------------------------------------------------------------------------
package xbar_pkg;

  // Sizes
  localparam int PORTS            = 8;
  localparam int CELLS            = 32;
  localparam int WORDS_PER_CELL   = 8;
  localparam int BEATS_PER_CELL   = 16;
  localparam int SLOTS            = 32;
  localparam int LANDING_WORDS    = 4;
  localparam int TABLE_ENTRIES    = 256;
  localparam int COUNTER_KINDS    = 8;

  // Queue kinds
  localparam logic [1:0] KIND_RESERVED    = 2'd0;
  localparam logic [1:0] KIND_BEST_EFFORT = 2'd1;
  localparam logic [1:0] KIND_MULTICAST   = 2'd2;

  // Stream table entry fields
  localparam int ENTRY_CLASS_BIT = 8;
  localparam int ENTRY_STRIP_BIT = 9;

  // Register map, byte addresses
  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0008;
  localparam logic [15:0] ADDRESS_DOWN_TIMEOUT  = 16'h000C;
  localparam logic [15:0] ADDRESS_STALL_TIMEOUT = 16'h0010;
  localparam logic [15:0] ADDRESS_ZONE_MASK     = 16'h0100;
  localparam logic [15:0] ADDRESS_QUEUE_CAPS    = 16'h0200;
  localparam logic [15:0] ADDRESS_CALENDAR      = 16'h1000;
  localparam logic [15:0] ADDRESS_STREAM        = 16'h2000;
  localparam logic [15:0] ADDRESS_COUNTER       = 16'h3000;

  // Register reset values
  localparam logic [31:0] BLOCK_ID              = 32'h5758_0100;
  localparam logic [15:0] DOWN_TIMEOUT_RESET    = 16'd128;
  localparam logic [15:0] STALL_TIMEOUT_RESET   = 16'd256;
  localparam logic [7:0]  ZONE_MASK_RESET       = 8'hFF;
  localparam logic [31:0] QUEUE_CAPS_RESET      = 32'h0210_1010;

  // Counter kinds, index k of COUNTER[p][k]
  localparam int COUNT_RX_PACKET      = 0;
  localparam int COUNT_RX_DROP_FILTER = 1;
  localparam int COUNT_RX_DROP_CAP    = 2;
  localparam int COUNT_RX_DROP_DOWN   = 3;
  localparam int COUNT_RX_LINK_ERROR  = 4;
  localparam int COUNT_RX_TRUNCATED   = 5;
  localparam int COUNT_TX_PACKET      = 6;
  localparam int COUNT_TX_TRUNCATED   = 7;

  // AXI responses
  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

endpackage
