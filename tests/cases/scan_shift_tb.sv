module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam realtime MAIN_HALF = 4.158ns;
  localparam realtime CTL_HALF = 12.5ns;

  logic clk_main = 1'b0;
  logic clk_ctl = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire ctl_ack;
  wire [15:0] ctl_rdata;
  wire [15:0] up_data;
  wire up_frame;

  conc_core dut (
    .clk_main(clk_main),
    .rst_main_n(1'b1),
    .fe_data0(16'h0000),
    .fe_data1(16'h0000),
    .fe_data2(16'h0000),
    .fe_data3(16'h0000),
    .fe_data4(16'h0000),
    .fe_data5(16'h0000),
    .fe_data6(16'h0000),
    .fe_data7(16'h0000),
    .fc_strobe(1'b0),
    .fc_cmd(4'b0000),
    .clk_ctl(clk_ctl),
    .rst_ctl_n(1'b1),
    .ctl_req(1'b0),
    .ctl_we(1'b0),
    .ctl_addr(8'h00),
    .ctl_wdata(16'h0000),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .up_data(up_data),
    .up_frame(up_frame),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // settings
  int chains;
  int tail;
  int unsigned pattern_seed;
  int length [CHAINS];
  int domain [CHAINS];
  int invert [CHAINS];

  // results
  bit pattern [CHAINS][];
  int first_known [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  int checked [CHAINS];
  bit running [2];

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void read_settings();
    if (!$value$plusargs("chains=%d", chains))
      chains = CHAINS;
    if (!$value$plusargs("tail=%d", tail))
      tail = 128;
    if (!$value$plusargs("pattern_seed=%d", pattern_seed))
      pattern_seed = 1;
    if (chains < 1 || chains > CHAINS) begin
      $display("SCAN SHIFT FAILED: %0d chains, the testbench has %0d scan ports", chains, CHAINS);
      $fatal(1);
    end
    for (int k = 0; k < chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("SCAN SHIFT FAILED: no length for chain %0d", k);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("domain%0d=%%d", k), domain[k]))
        domain[k] = 0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k]))
        invert[k] = 0;
    end
  endfunction

  function automatic void make_patterns();
    int unsigned state;
    for (int k = 0; k < chains; k++) begin
      pattern[k] = new[length[k] + tail];
      state = pattern_seed * 32'h9E3779B1 + k * 32'h85EBCA77 + 1;
      for (int i = 0; i < length[k] + tail; i++) begin
        state = next_state(state);
        pattern[k][i] = state[0];
      end
      first_known[k] = -1;
      first_wrong[k] = -1;
    end
  endfunction

  // Shift one clock's chains. Inputs change and outputs are read at the falling edge, so
  // after rising edge n a chain of length L shows bit n - L of its stream.
  task automatic shift(input int clock);
    int edges;
    logic value;
    edges = 0;
    for (int k = 0; k < chains; k++)
      if (domain[k] == clock && length[k] + tail > edges)
        edges = length[k] + tail;
    for (int k = 0; k < chains; k++)
      if (domain[k] == clock)
        scan_in[k] = pattern[k][0];
    for (int n = 1; n <= edges; n++) begin
      if (clock == 0)
        @(negedge clk_main);
      else
        @(negedge clk_ctl);
      for (int k = 0; k < chains; k++) begin
        if (domain[k] != clock)
          continue;
        value = scan_out[k] ^ invert[k][0];
        if (first_known[k] < 0 && !$isunknown(value))
          first_known[k] = n;
        if (n >= length[k] && n - length[k] < tail) begin
          checked[k]++;
          if ($isunknown(value))
            unknown[k]++;
          else if (value !== pattern[k][n - length[k]])
            wrong[k]++;
          if (value !== pattern[k][n - length[k]] && first_wrong[k] < 0)
            first_wrong[k] = n;
        end
        scan_in[k] = n < length[k] + tail ? pattern[k][n] : 1'b0;
      end
    end
  endtask

  initial begin
    running[0] = 1'b1;
    running[1] = 1'b1;
    fork
      while (running[0])
        #(MAIN_HALF) clk_main = ~clk_main;
      while (running[1])
        #(CTL_HALF) clk_ctl = ~clk_ctl;
    join_none
  end

  initial begin : run
    int failed;
    read_settings();
    make_patterns();
    fork
      begin
        shift(0);
        running[0] = 1'b0;
      end
      begin
        shift(1);
        running[1] = 1'b0;
      end
    join

    failed = 0;
    for (int k = 0; k < chains; k++) begin
      $display("chain %0d: length %0d on %s, first known bit %s, %0d of %0d bits wrong, %0d unknown%s",
               k, length[k], domain[k] ? "clk_ctl" : "clk_main",
               first_known[k] < 0 ? "never" : $sformatf("after %0d edges", first_known[k]), wrong[k], checked[k],
               unknown[k], first_wrong[k] < 0 ? "" : $sformatf(", first at edge %0d", first_wrong[k]));
      // Every flip-flop starts at X, so the first known bit marks the length exactly.
      if (wrong[k] || unknown[k] || checked[k] != tail || first_known[k] != length[k])
        failed++;
    end
    if (failed) begin
      $display("SCAN SHIFT FAILED: %0d of %0d chains", failed, chains);
      $error("scan shift failed");
    end else
      $display("SCAN SHIFT PASSED");
    $finish;
  end

endmodule
