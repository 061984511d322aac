module ctl_regs
  import conc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_level,
  input  logic        access_we,
  input  logic [7:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic        ack_level,
  output logic [15:0] access_rdata,
  output logic [8:0]  cfg_latency,
  output logic [15:0] cfg_fe_delay,
  output logic [7:0]  cfg_fe_mask,
  output logic [4*CHIPS-1:0] cfg_class,
  input  logic [DROP_BITS*CHIPS-1:0] trunc_drops,
  input  logic [2*CHIPS-1:0] high_drops,
  input  logic        parity_error,
  input  logic        accept,
  input  logic        accept_drop,
  input  logic        derand_overflow,
  input  logic        tag_error,
  input  logic        nodata_accept,
  input  logic [11:0] derand_fill,
  input  logic [11:0] crossing_now
);

  localparam logic [7:0] ADDR_VERSION = 8'h00;
  localparam logic [7:0] ADDR_LATENCY = 8'h01;
  localparam logic [7:0] ADDR_FE_DELAY = 8'h02;
  localparam logic [7:0] ADDR_FE_MASK = 8'h03;
  localparam logic [7:0] ADDR_DERAND_FILL = 8'h04;
  localparam logic [7:0] ADDR_CROSSING = 8'h05;
  localparam logic [7:0] ADDR_CLASS_LOW = 8'h08;
  localparam logic [7:0] ADDR_CLASS_HIGH = 8'h09;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;
  localparam logic [7:0] ADDR_HIGH_DROPS = 8'h20;

  // TRUNC_COUNT[0..7], FC_PARITY_ERRORS, ACCEPTS, ACCEPT_DROPS, DERAND_OVERFLOWS, TAG_ERRORS, NODATA_ACCEPTS,
  // and HIGH_DROPS[0..7] in the two-class revision
  localparam int BASE_COUNTERS = CHIPS + 6;
  localparam int COUNTERS = BASE_COUNTERS + (TWO_CLASS ? CHIPS : 0);

  function automatic logic [7:0] counter_address(int index);
    if (index < BASE_COUNTERS) begin
      return ADDR_COUNTERS + 8'(index);
    end
    return ADDR_HIGH_DROPS + 8'(index - BASE_COUNTERS);
  endfunction

  logic                req_synced;
  logic                access;
  logic                write;
  logic                latency_clk;
  logic                fe_delay_clk;
  logic [COUNTERS-1:0] counter_select;
  logic [DROP_BITS-1:0] increment [COUNTERS];
  logic [15:0]         count [COUNTERS];
  logic [15:0]         count_next [COUNTERS];
  logic [15:0]         read_data;
  logic [15:0]         class_data;

  // handshake half
  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_level),
    .q(req_synced)
  );

  // request hold-off after reset
  // An acknowledge from before a clk_main reset can still load ctl_rdata with its transfer's read
  // data up to two clk_ctl cycles after the reset falls. No request is taken before the 32nd
  // cycle after the reset ends, so those data stay fixed and a transfer acknowledged that way is
  // not carried out again. This covers clk_ctl periods up to 100 ns.
  logic [4:0] holdoff;
  logic       ready;

  assign ready = &holdoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (!ready) begin
      holdoff <= holdoff + 5'd1;
    end
  end

  assign access = ready & req_synced & ~ack_level;
  assign write = access & access_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= ready & req_synced;
    end
  end

  // The read data has no reset, so a clk_main reset cannot change it while clk_ctl takes it.
  always_ff @(posedge clk) begin
    if (access) begin
      access_rdata <= read_data;
    end
  end

  // configuration registers
  // Both gates also open while rst_n is low. The registers then see clock edges during reset and take their
  // reset values in simulation too, where a reset that is already low at the start has no falling edge.
  clock_gate u_latency_gate (
    .clk(clk),
    .enable(!rst_n || (write && access_addr == ADDR_LATENCY)),
    .test_enable(scan_en),
    .gated_clk(latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_latency <= LATENCY_RESET;
    end else begin
      cfg_latency <= access_wdata[8:0];
    end
  end

  clock_gate u_fe_delay_gate (
    .clk(clk),
    .enable(!rst_n || (write && access_addr == ADDR_FE_DELAY)),
    .test_enable(scan_en),
    .gated_clk(fe_delay_clk)
  );

  always_ff @(posedge fe_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fe_delay <= '0;
    end else begin
      cfg_fe_delay <= access_wdata;
    end
  end

  // The mask has a plain enable, not a gated clock, so that its registers can join an existing
  // clock leaf of the layout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fe_mask <= '0;
    end else if (write && access_addr == ADDR_FE_MASK) begin
      cfg_fe_mask <= access_wdata[7:0];
    end
  end

  // class thresholds
  if (TWO_CLASS) begin : g_two_class
    logic class_low_clk;
    logic class_high_clk;
    logic [15:0] class_low;
    logic [15:0] class_high;

    clock_gate u_class_low_gate (
      .clk(clk),
      .enable(!rst_n || (write && access_addr == ADDR_CLASS_LOW)),
      .test_enable(scan_en),
      .gated_clk(class_low_clk)
    );

    always_ff @(posedge class_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        class_low <= CLASS_RESET;
      end else begin
        class_low <= access_wdata;
      end
    end

    clock_gate u_class_high_gate (
      .clk(clk),
      .enable(!rst_n || (write && access_addr == ADDR_CLASS_HIGH)),
      .test_enable(scan_en),
      .gated_clk(class_high_clk)
    );

    always_ff @(posedge class_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        class_high <= CLASS_RESET;
      end else begin
        class_high <= access_wdata;
      end
    end

    assign cfg_class = {class_high, class_low};
    assign class_data = (access_addr == ADDR_CLASS_LOW) ? class_low : (access_addr == ADDR_CLASS_HIGH) ? class_high : '0;

    for (genvar c = 0; c < CHIPS; c++) begin : g_high_drops
      assign increment[BASE_COUNTERS+c] = DROP_BITS'(high_drops[2*c+1:2*c]);
    end
  end else begin : g_one_class
    assign cfg_class = '1;
    assign class_data = '0;
  end

  // event counters
  for (genvar c = 0; c < CHIPS; c++) begin : g_trunc
    assign increment[c] = trunc_drops[DROP_BITS*c +: DROP_BITS];
  end

  assign increment[CHIPS] = DROP_BITS'(parity_error);
  assign increment[CHIPS+1] = DROP_BITS'(accept);
  assign increment[CHIPS+2] = DROP_BITS'(accept_drop);
  assign increment[CHIPS+3] = DROP_BITS'(derand_overflow);
  assign increment[CHIPS+4] = DROP_BITS'(tag_error);
  assign increment[CHIPS+5] = DROP_BITS'(nodata_accept);

  // A clear loads the increment of its own cycle, so an event that meets a clear is not lost.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      logic [16:0] sum;
      counter_select[i] = access_addr == counter_address(i);
      sum = {1'b0, count[i]} + 17'(increment[i]);
      if (write && counter_select[i]) begin
        count_next[i] = 16'(increment[i]);
      end else begin
        count_next[i] = sum[15:0] | {16{sum[16]}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= count_next[i];
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_data = '0;
    case (access_addr)
      ADDR_VERSION: read_data = VERSION;
      ADDR_LATENCY: read_data = 16'(cfg_latency);
      ADDR_FE_DELAY: read_data = cfg_fe_delay;
      ADDR_FE_MASK: read_data = 16'(cfg_fe_mask);
      ADDR_DERAND_FILL: read_data = 16'(derand_fill);
      ADDR_CROSSING: read_data = 16'(crossing_now);
      default: begin
        read_data = class_data;
        for (int i = 0; i < COUNTERS; i++) begin
          if (counter_select[i]) begin
            read_data = count[i];
          end
        end
      end
    endcase
  end

endmodule
