package conc_pkg;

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

  // register reset values
  localparam logic [15:0] VERSION = 16'h0100;
  localparam logic [8:0] LATENCY_RESET = 9'd500;

  // uplink
  localparam logic [15:0] IDLE_WORD = 16'h0000;
  localparam int FRAME_WORDS = 24;

endpackage
