module lat_store
  import conc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [1:0]                  word_phase,
  input  logic                        run,
  input  logic                        rec_valid,
  input  logic [CHIPS*16-1:0]         part_data,
  input  logic [COUNT_BITS-1:0]       rec_count,
  input  logic [CROSSING_BITS-1:0]    rec_crossing,

  input  logic                        rd_req,
  input  logic [COUNT_BITS-1:0]       rd_count,

  output logic                        cap_valid,
  output logic [CHIPS*32-1:0]         cap_hit,
  output logic [STUB_MACROS*64-1:0]   cap_stub,
  output logic [CHIPS+STUB_MACROS-1:0] cap_match
);

  logic [7:0] write_tag;
  logic [7:0] read_lap;
  logic       read_issued;
  logic       read_done;

  assign write_tag = rec_count[COUNT_BITS-1:9];

  assign read_lap = rd_count[COUNT_BITS-1:9];

  // write parts, in phases 1, 2 and 0
  logic [2:0] part_load;

  assign part_load = {rec_valid, run && word_phase == 2'd2, run && word_phase == 2'd1};

  // read tracking for the capture rows
  // with regular strobes a read never meets a write. If one does, the write
  // is kept, and the missing cap_valid makes the readout flag a stale tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      read_issued <= rd_req & ~rec_valid;
      read_done <= read_issued;
      cap_valid <= read_done;
    end
  end

  // hit macros, one per chip
  for (genvar c = 0; c < CHIPS; c++) begin : g_hit
    logic [8:0]  address;
    logic        enable;
    logic        write;
    logic [7:0]  first_part;
    logic [7:0]  second_part;
    logic [15:0] last_part;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [31:0] capture;
    logic [7:0]  expected_lap;
    logic [2:0]  write_clock;
    logic        read_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        address <= rec_valid ? rec_count[8:0] : rd_count[8:0];
        enable <= rec_valid | rd_req;
        write <= rec_valid;
      end
    end

    for (genvar part = 0; part < 3; part++) begin : g_part
      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (part_load[part]),
        .test_enable (scan_en),
        .gated_clk   (write_clock[part])
      );
    end

    // clusters: word 1 bits 7:0, then word 2 bits 15:8 and 7:0 with the tag
    always_ff @(posedge write_clock[0] or negedge rst_n) begin
      if (!rst_n) begin
        first_part <= '0;
      end else begin
        first_part <= part_data[16*c +: 8];
      end
    end

    always_ff @(posedge write_clock[1] or negedge rst_n) begin
      if (!rst_n) begin
        second_part <= '0;
      end else begin
        second_part <= part_data[16*c +: 8];
      end
    end

    always_ff @(posedge write_clock[2] or negedge rst_n) begin
      if (!rst_n) begin
        last_part <= '0;
      end else begin
        last_part <= {write_tag, part_data[16*c +: 8]};
      end
    end

    assign write_data = {last_part[15:8], first_part, second_part, last_part[7:0]};

    sram_512x32 u_sram (
      .clk   (clk),
      .enable(enable),
      .write (write),
      .addr  (address),
      .wdata (write_data),
      .wmask ('1),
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

    // The lap that a read expects is kept beside each macro, so the tag check after the capture
    // is local and only its result travels to the readout.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected_lap <= '0;
      end else if (rd_req) begin
        expected_lap <= read_lap;
      end
    end

    assign cap_hit[32*c+31 -: 32] = capture;
    assign cap_match[c] = capture[31:24] == expected_lap;
  end

  // stub macros, chips 2k and 2k+1
  // Each also keeps three bits of the crossing number that the crossing has when it is written,
  // macro k bits 3k+2 to 3k, so a packet can carry it after a crossing reset.
  for (genvar k = 0; k < STUB_MACROS; k++) begin : g_stub
    logic [8:0]  address;
    logic        enable;
    logic        write;
    logic [15:0] first_part;
    logic [15:0] second_part;
    logic [26:0] last_part;
    logic [58:0] write_data;
    logic [63:0] read_data;
    logic [58:0] capture;
    logic [7:0]  expected_lap;
    logic [4:0]  pad_unused;
    logic [2:0]  write_clock;
    logic        read_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        address <= rec_valid ? rec_count[8:0] : rd_count[8:0];
        enable <= rec_valid | rd_req;
        write <= rec_valid;
      end
    end

    for (genvar part = 0; part < 3; part++) begin : g_part
      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (part_load[part]),
        .test_enable (scan_en),
        .gated_clk   (write_clock[part])
      );
    end

    // stubs of both chips: word 0 bits 15:8 and 7:0, then word 1 bits 15:8 with the tag and
    // the crossing number
    always_ff @(posedge write_clock[0] or negedge rst_n) begin
      if (!rst_n) begin
        first_part <= '0;
      end else begin
        first_part <= {part_data[32*k+8 +: 8], part_data[32*k+24 +: 8]};
      end
    end

    always_ff @(posedge write_clock[1] or negedge rst_n) begin
      if (!rst_n) begin
        second_part <= '0;
      end else begin
        second_part <= {part_data[32*k+8 +: 8], part_data[32*k+24 +: 8]};
      end
    end

    always_ff @(posedge write_clock[2] or negedge rst_n) begin
      if (!rst_n) begin
        last_part <= '0;
      end else begin
        last_part <= {rec_crossing[3*k+2 -: 3], write_tag, part_data[32*k+8 +: 8], part_data[32*k+24 +: 8]};
      end
    end

    assign write_data = {last_part[26:16], first_part[15:8], second_part[15:8], last_part[15:8],
                         first_part[7:0], second_part[7:0], last_part[7:0]};

    sram_512x64 u_sram (
      .clk   (clk),
      .enable(enable),
      .write (write),
      .addr  (address),
      .wdata ({5'h00, write_data}),
      .wmask ('1),
      .rdata (read_data)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    // the zero top bits are written but never read back
    always_ff @(posedge read_clock or negedge rst_n) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= read_data[58:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected_lap <= '0;
      end else if (rd_req) begin
        expected_lap <= read_lap;
      end
    end

    assign pad_unused = read_data[63:59];
    assign cap_stub[64*k+63 -: 64] = {5'h00, capture};
    assign cap_match[CHIPS+k] = capture[55:48] == expected_lap;
  end

endmodule
