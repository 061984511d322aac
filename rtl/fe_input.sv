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
  output logic [383:0] rec_data
);

  localparam int LINE_WORDS = 12;

  logic [15:0] port_data [CHIPS];

  assign port_data = '{fe_data0, fe_data1, fe_data2, fe_data3, fe_data4, fe_data5, fe_data6, fe_data7};

  // port register and delay words
  // The line shifts from reset on, before the first strobe, so that a port set to an early
  // delay already holds the words of the first crossing.
  logic [LINE_WORDS-1:0][15:0] line [CHIPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '{default: '0};
    end else begin
      for (int p = 0; p < CHIPS; p++) begin
        line[p] <= {line[p][LINE_WORDS-2:0], port_data[p]};
      end
    end
  end

  // aligned record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (run && word_phase == 2'd2) begin
      for (int p = 0; p < CHIPS; p++) begin
        rec_data[48 * p +: 48] <= {line[p][3 * cfg_fe_delay[2 * p +: 2] + 2],
                                   line[p][3 * cfg_fe_delay[2 * p +: 2] + 1],
                                   line[p][3 * cfg_fe_delay[2 * p +: 2]]};
      end
    end
  end

endmodule
