module fe_input
  import conc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] fe_data0,
  input  logic [15:0] fe_data1,
  input  logic [15:0] fe_data2,
  input  logic [15:0] fe_data3,
  input  logic [15:0] fe_data4,
  input  logic [15:0] fe_data5,
  input  logic [15:0] fe_data6,
  input  logic [15:0] fe_data7,
  input  logic [1:0] word_phase,
  input  logic run,
  input  logic [15:0] cfg_fe_delay,
  input  logic [7:0] cfg_fe_mask,
  input  logic [4*CHIPS-1:0] cfg_class,
  output logic [383:0] rec_data,
  output logic [16*CHIPS-1:0] part_data,
  output logic [2*CHIPS-1:0] rec_high,
  output logic [2*CHIPS-1:0] rec_low
);

  localparam int LINE_WORDS = 12;

  logic [15:0] port_data [CHIPS];
  logic [15:0] masked_data [CHIPS];

  assign port_data = '{fe_data0, fe_data1, fe_data2, fe_data3, fe_data4, fe_data5, fe_data6, fe_data7};

  // port mask
  // A port takes FE_MASK at the last edge of a crossing slot, so the three words that it
  // delivers in the next slot are all masked or all kept. A masked word is all ones. Before the
  // first strobe the phase is not yet that of the crossings, so the mask waits for it.
  logic [CHIPS-1:0] port_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_mask <= '0;
    end else if (run && word_phase == 2'd1) begin
      port_mask <= cfg_fe_mask;
    end
  end

  always_comb begin
    for (int p = 0; p < CHIPS; p++) begin
      masked_data[p] = port_data[p] | {16{port_mask[p]}};
    end
  end

  // port register and delay words
  // The line shifts from reset on, before the first strobe, so that a port set to an early
  // delay already holds the words of the first crossing. It resets to all ones, the empty slot,
  // because a crossing whose delay reaches back into the reset reads these words as data.
  logic [LINE_WORDS-1:0][15:0] line [CHIPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '{default: '1};
    end else begin
      for (int p = 0; p < CHIPS; p++) begin
        line[p] <= {line[p][LINE_WORDS-2:0], masked_data[p]};
      end
    end
  end

  // delay of the crossing
  // A crossing takes FE_DELAY as it stands at the end of its phase 0, for its record and for all
  // three write parts, so a change between the parts cannot store a crossing other than the one
  // that the stub window gets.
  logic [15:0] crossing_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_delay <= '0;
    end else if (word_phase == 2'd0) begin
      crossing_delay <= cfg_fe_delay;
    end
  end

  // aligned record
  logic [47:0] aligned [CHIPS];
  logic align;

  assign align = run && word_phase == 2'd2;

  always_comb begin
    for (int p = 0; p < CHIPS; p++) begin
      aligned[p] = {line[p][3 * crossing_delay[2 * p +: 2] + 2],
                    line[p][3 * crossing_delay[2 * p +: 2] + 1],
                    line[p][3 * crossing_delay[2 * p +: 2]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (align) begin
      for (int p = 0; p < CHIPS; p++) begin
        rec_data[48 * p +: 48] <= aligned[p];
      end
    end
  end

  // write parts
  // The latency store takes each crossing in three parts, eight bits of a chip's stubs and eight
  // of its clusters in each, so a channel's mouth carries a third of the write words. Part 0 is
  // taken in phase 1 and part 1 in phase 2 from the delay words, part 2 in the next phase 0 from
  // the record, so the macros are still written at the record's usual edge.
  always_comb begin
    for (int p = 0; p < CHIPS; p++) begin
      int base;
      base = 3 * crossing_delay[2 * p +: 2];
      case (word_phase)
        2'd1: part_data[16 * p +: 16] = {line[p][base + 1][15:8], line[p][base][7:0]};
        2'd2: part_data[16 * p +: 16] = {line[p][base + 2][7:0], line[p][base][15:8]};
        default: part_data[16 * p +: 16] = {rec_data[48 * p + 24 +: 8], rec_data[48 * p +: 8]};
      endcase
    end
  end

  // stub classes
  // The classes are registered with the record, because the stub window compacts the record in
  // the next cycle and has no time left for the bend comparison.
  if (TWO_CLASS) begin : g_two_class
    logic [2*CHIPS-1:0] stub_high;
    logic [2*CHIPS-1:0] stub_low;

    always_comb begin
      for (int i = 0; i < 2 * CHIPS; i++) begin
        logic [11:0] slot;
        logic [3:0] magnitude;
        logic filled;
        logic high;
        slot = aligned[i / 2][47 - 12 * (i % 2) -: 12];
        magnitude = slot[3] ? 4'(-slot[3:0]) : slot[3:0];
        filled = slot[11:4] != 8'hFF;
        high = magnitude <= cfg_class[4 * (i / 2) +: 4];
        stub_high[i] = filled && high;
        stub_low[i] = filled && !high;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rec_high <= '0;
        rec_low <= '0;
      end else if (align) begin
        rec_high <= stub_high;
        rec_low <= stub_low;
      end
    end
  end else begin : g_one_class
    assign rec_high = '0;
    assign rec_low = '0;
  end

endmodule
