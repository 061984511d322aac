package conc_pkg;

  // revision
`ifdef TWO_CLASS
  localparam bit TWO_CLASS = 1'b1;
`else
  localparam bit TWO_CLASS = 1'b0;
`endif

  // sizes
  localparam int CHIPS = 8;
  localparam int STUB_MACROS = 4;
  localparam int WINDOW_STUBS = 16;
  localparam int ENTRY_BITS = 18;
  localparam int COUNT_BITS = 17;
  localparam int CROSSING_BITS = 12;
  localparam int SLOTS = 32;
  localparam int PACKET_WORDS = 27;
  localparam int QUEUE_DEPTH = 4;

  // Per-chip drops counted in one cycle. In the two-class revision one crossing can push up to 14
  // low-class entries of one chip out of the window and drop 2 of its own stubs.
  localparam int DROP_BITS = TWO_CLASS ? 5 : 2;

  // register reset values
  localparam logic [15:0] VERSION = TWO_CLASS ? 16'h0202 : 16'h0102;
  localparam logic [8:0] LATENCY_RESET = 9'd500;
  localparam logic [15:0] CLASS_RESET = 16'hFFFF;

  // uplink
  localparam logic [15:0] IDLE_WORD = 16'h0000;
  localparam int FRAME_WORDS = 24;

endpackage
