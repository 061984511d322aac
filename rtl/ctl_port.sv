module ctl_port (
  input  logic        clk_ctl,
  input  logic        rst_n,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [7:0]  ctl_addr,
  input  logic [15:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [15:0] ctl_rdata,
  output logic        req_level,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        ack_level,
  input  logic [15:0] access_rdata
);

  logic req_port;
  logic ack_synced;
  logic start;
  logic done;
  logic release_ack;

  always_ff @(posedge clk_ctl or negedge rst_n) begin
    if (!rst_n) begin
      req_port <= 1'b0;
    end else begin
      req_port <= ctl_req;
    end
  end

  sync_2ff u_ack_sync (
    .clk(clk_ctl),
    .rst_n(rst_n),
    .d(ack_level),
    .q(ack_synced)
  );

  // four-phase sequence
  // A new access waits for the synchronized acknowledge of the last one to fall, because the main side
  // lowers it only after it has seen the request fall.
  assign start = req_port & ~req_level & ~ctl_ack & ~ack_synced;
  assign done = req_level & ack_synced;
  assign release_ack = ctl_ack & ~req_port;

  // access words, port registers
  // The master holds we, addr and wdata from the request until the acknowledge, so they are taken straight
  // from the ports one cycle after the request is seen and then stay fixed while req_level is high.
  // They have no reset, because the clk_main side may be writing them into a register when rst_ctl_n
  // falls, and a clear at that moment could leave the register with a mix of old and new bits.
  always_ff @(posedge clk_ctl) begin
    if (start) begin
      access_we <= ctl_we;
      access_addr <= ctl_addr;
      access_wdata <= ctl_wdata;
    end
  end

  always_ff @(posedge clk_ctl or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (done) begin
      req_level <= 1'b0;
    end
  end

  // acknowledge and read data
  // access_rdata comes from clk_main and is taken only with the synchronized acknowledge, so it has been
  // stable for two clk_ctl periods by then.
  always_ff @(posedge clk_ctl or negedge rst_n) begin
    if (!rst_n) begin
      ctl_ack <= 1'b0;
      ctl_rdata <= '0;
    end else if (done) begin
      ctl_ack <= 1'b1;
      ctl_rdata <= access_we ? '0 : access_rdata;
    end else if (release_ack) begin
      ctl_ack <= 1'b0;
      ctl_rdata <= '0;
    end
  end

endmodule
