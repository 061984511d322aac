module derand (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          line_valid,
  input  logic [2:0]    line_number,
  input  logic [7:0]    line_mask,
  input  logic [127:0]  line_data,
  input  logic          commit,
  input  logic [4:0]    commit_words,

  input  logic          rd_req,
  input  logic [7:0]    rd_line,
  output logic          rd_grant,
  output logic          rd_valid,
  output logic [127:0]  rd_data,

  output logic [10:0]   commit_ptr,
  input  logic [10:0]   fetch_ptr,
  input  logic          resync,
  output logic [11:0]   fill
);

  logic [7:0]  line_address;
  logic [10:0] fill_words;
  logic        read_issued;
  logic        read_done;

  // a packet is prepared only after the one before it has committed, so
  // the commit pointer is also the write pointer of the packet in flight
  assign line_address = commit_ptr[10:3] + 8'(line_number);

  // line writes go first
  assign rd_grant = rd_req & ~line_valid;

  // the eight-word reserve keeps the fill below 2048
  assign fill = {1'b0, fill_words};

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ptr <= '0;
      fill_words <= '0;
    end else begin
      if (resync) begin
        commit_ptr <= '0;
        fill_words <= '0;
      end else begin
        if (commit) begin
          commit_ptr <= commit_ptr + 11'(commit_words);
        end
        fill_words <= commit_ptr - fetch_ptr;
      end
    end
  end

  // read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= rd_grant & ~resync;
      read_done <= read_issued & ~resync;
      rd_valid <= read_done & ~resync;
    end
  end

  // h = 0 holds words 0 to 3, h = 1 words 4 to 7
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [7:0]  address;
    logic        enable;
    logic        write;
    logic [63:0] write_data;
    logic [3:0]  write_mask;
    logic [63:0] bit_mask;
    logic [63:0] read_data;
    logic [63:0] capture;
    logic        write_clock;
    logic        read_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        address <= line_valid ? line_address : rd_line;
        enable <= line_valid | rd_req;
        write <= line_valid;
      end
    end

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (line_valid),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock or negedge rst_n) begin
      if (!rst_n) begin
        write_data <= '0;
        write_mask <= '0;
      end else begin
        write_data <= line_data[127-64*h -: 64];
        write_mask <= line_mask[7-4*h -: 4];
      end
    end

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign bit_mask[16*w+15 -: 16] = {16{write_mask[w]}};
    end

    sram_256x64 u_sram (
      .clk   (clk),
      .enable(enable),
      .write (write),
      .addr  (address),
      .wdata (write_data),
      .wmask (bit_mask),
      .rdata (read_data)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock or negedge rst_n) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= read_data;
      end
    end

    assign rd_data[127-64*h -: 64] = capture;
  end

endmodule
