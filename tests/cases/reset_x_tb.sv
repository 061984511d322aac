module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime MAIN_HALF = 4.158ns;
  localparam realtime CTL_HALF = 12.5ns;
  localparam int RESET_CTL_CYCLES = 6;
  localparam int REPORTED = 10;

  localparam logic [7:0] REG_VERSION = 8'h00;
  localparam logic [7:0] REG_LATENCY = 8'h01;
  localparam logic [7:0] REG_DERAND_FILL = 8'h04;
  localparam logic [7:0] REG_CROSSING = 8'h05;
  localparam logic [7:0] REG_ACCEPTS = 8'h19;
  localparam logic [7:0] REG_NODATA_ACCEPTS = 8'h1D;

  logic clk_main = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_main_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic [15:0] fe_data [8];
  logic fc_strobe = 1'b0;
  logic [3:0] fc_cmd = 4'b0000;
  logic ctl_req = 1'b0;
  logic ctl_we = 1'b0;
  logic [7:0] ctl_addr = 8'h00;
  logic [15:0] ctl_wdata = 16'h0000;
  wire ctl_ack;
  wire [15:0] ctl_rdata;
  wire [15:0] up_data;
  wire up_frame;
  wire [7:0] scan_out;

  conc_core dut (
    .clk_main(clk_main),
    .rst_main_n(rst_main_n),
    .fe_data0(fe_data[0]),
    .fe_data1(fe_data[1]),
    .fe_data2(fe_data[2]),
    .fe_data3(fe_data[3]),
    .fe_data4(fe_data[4]),
    .fe_data5(fe_data[5]),
    .fe_data6(fe_data[6]),
    .fe_data7(fe_data[7]),
    .fc_strobe(fc_strobe),
    .fc_cmd(fc_cmd),
    .clk_ctl(clk_ctl),
    .rst_ctl_n(rst_ctl_n),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .up_data(up_data),
    .up_frame(up_frame),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(MAIN_HALF) clk_main = ~clk_main;
  always #(CTL_HALF) clk_ctl = ~clk_ctl;

  int run_cycles;
  bit live = 1'b0;
  int main_samples = 0;
  int ctl_samples = 0;
  int x_samples = 0;
  int transfers = 0;
  int failures = 0;

  // resets
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 600;
    repeat (RESET_CTL_CYCLES) @(negedge clk_ctl);
    rst_ctl_n = 1'b1;
    @(negedge clk_main);
    rst_main_n = 1'b1;
    live = 1'b1;
  end

  // front-end data and fast commands
  function automatic logic [47:0] record(int crossing, int port);
    logic [7:0] strip;
    strip = 8'((crossing * 7 + port * 31) % 255);
    if ((crossing + port) % 5 == 0)
      return {8'hFF, 4'h0, 8'hFF, 4'h0, 8'hFF, 4'h0, 8'hFF, 4'h0};
    return {strip, 4'(crossing), 8'hFF, 4'h0, strip ^ 8'h40, 4'h2, 8'hFF, 4'h0};
  endfunction

  function automatic logic [3:0] command(int crossing);
    if (crossing == 12 || crossing >= 40 && crossing % 12 == 4)
      return 4'b1001;
    return 4'b0000;
  endfunction

  initial begin : front_end
    int crossing;
    int phase;
    logic [47:0] word;
    crossing = 0;
    phase = 0;
    forever begin
      fc_strobe = phase == 0;
      fc_cmd = phase == 0 ? command(crossing) : 4'b0000;
      for (int port = 0; port < 8; port++) begin
        word = record(crossing, port);
        fe_data[port] = word[47 - 16 * phase -: 16];
      end
      @(negedge clk_main);
      phase = phase == 2 ? 0 : phase + 1;
      if (phase == 0)
        crossing++;
    end
  end

  // control transfers, the first right after reset
  task automatic transfer(input bit write, input logic [7:0] address, input logic [15:0] data);
    int edges;
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;
    edges = 0;
    do begin
      @(negedge clk_ctl);
      edges++;
    end while (ctl_ack !== 1'b1 && edges < 40);
    if (ctl_ack !== 1'b1) begin
      $display("no ctl_ack within 40 clk_ctl cycles for %s %h", write ? "write" : "read", address);
      failures++;
    end
    ctl_req = 1'b0;
    edges = 0;
    do begin
      @(negedge clk_ctl);
      edges++;
    end while (ctl_ack !== 1'b0 && edges < 40);
    if (ctl_ack !== 1'b0) begin
      $display("ctl_ack stays high after the request of %h fell", address);
      failures++;
    end
    transfers++;
  endtask

  initial begin : control
    wait (live);
    @(negedge clk_ctl);
    transfer(1'b0, REG_VERSION, 16'h0000);
    transfer(1'b0, REG_CROSSING, 16'h0000);
    transfer(1'b1, REG_LATENCY, 16'd20);
    transfer(1'b0, REG_LATENCY, 16'h0000);
    forever begin
      transfer(1'b0, REG_CROSSING, 16'h0000);
      transfer(1'b0, REG_DERAND_FILL, 16'h0000);
      transfer(1'b0, REG_ACCEPTS, 16'h0000);
      transfer(1'b0, REG_NODATA_ACCEPTS, 16'h0000);
    end
  end

  // outputs, read at the falling edge of their clock
  always @(negedge clk_main)
    if (live) begin
      main_samples++;
      if ($isunknown({up_frame, up_data})) begin
        if (x_samples < REPORTED)
          $display("%t: X on up_frame %b up_data %h", $realtime, up_frame, up_data);
        x_samples++;
      end
    end

  always @(negedge clk_ctl)
    if (live) begin
      ctl_samples++;
      if ($isunknown({ctl_ack, ctl_rdata})) begin
        if (x_samples < REPORTED)
          $display("%t: X on ctl_ack %b ctl_rdata %h", $realtime, ctl_ack, ctl_rdata);
        x_samples++;
      end
    end

  initial begin : finish
    wait (live);
    repeat (run_cycles) @(negedge clk_main);
    $display("%0d clk_main and %0d clk_ctl cycles sampled after reset, %0d control transfers, %0d samples with X",
             main_samples, ctl_samples, transfers, x_samples);
    if (x_samples || failures || transfers == 0) begin
      $display("RESET X FAILED");
      $error("reset check failed");
    end else
      $display("RESET X PASSED");
    $finish;
  end

endmodule
