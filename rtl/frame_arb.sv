module frame_arb
  import conc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic send_valid,
  input  logic [4:0] send_count,
  input  logic send_trunc,
  input  logic [8:0] send_crossing,
  input  logic [WINDOW_STUBS*ENTRY_BITS-1:0] send_entries,
  input  logic resync,
  output logic rd_req,
  output logic [7:0] rd_line,
  input  logic rd_grant,
  input  logic rd_valid,
  input  logic [127:0] rd_data,
  input  logic [10:0] commit_ptr,
  output logic [10:0] fetch_ptr,
  output logic [15:0] up_data,
  output logic up_frame
);

  localparam int STREAM_WORDS = (WINDOW_STUBS * ENTRY_BITS + 15) / 16;
  localparam int STREAM_BITS = STREAM_WORDS * 16;
  localparam int BUFFER_WORDS = 16;

  // frame position, 0 outside a frame and in the header cycle
  logic [4:0] position;
  logic [4:0] stub_words;
  logic stub_slot;
  logic readout_slot;

  assign stub_slot = position != 5'd0 && position <= stub_words;
  assign readout_slot = position > stub_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      stub_words <= '0;
    end else begin
      if (resync) begin
        position <= '0;
      end else if (send_valid) begin
        position <= 5'd1;
      end else if (position == 5'(FRAME_WORDS - 1)) begin
        position <= '0;
      end else if (position != 5'd0) begin
        position <= position + 5'd1;
      end
      if (send_valid) begin
        stub_words <= send_count + 5'(send_count != 5'd0) + 5'(send_count > 5'd8);
      end
    end
  end

  // stub words, zero padded after the last entry
  logic [STREAM_BITS-1:0] stream;
  logic [15:0] stub_word;

  assign stream = STREAM_BITS'(send_entries) << (STREAM_BITS - WINDOW_STUBS * ENTRY_BITS);

  always_comb begin
    stub_word = '0;
    for (int k = 0; k < STREAM_WORDS; k++) begin
      if (position == 5'(k + 1)) begin
        stub_word = stream[STREAM_BITS - 1 - 16 * k -: 16];
      end
    end
  end

  // prefetch pointers
  logic [10:0] head;
  logic [10:0] tail;
  logic [10:0] landed;
  logic [3:0] inflight [3];
  logic have_word;
  logic consume;

  assign have_word = landed != head;
  assign consume = readout_slot && have_word && !send_valid;
  assign fetch_ptr = landed;

  // line read
  // A read asks for room up to the end of its line, and the word sent in this cycle counts
  // as room. Without that word a read that waits out a five-cycle write burst lands one cycle
  // late and the buffer runs dry inside a packet.
  logic same_line;
  logic [10:0] next_line;
  logic [4:0] span;
  logic [3:0] read_end;
  logic taken;

  assign same_line = commit_ptr[10:3] == tail[10:3];
  assign next_line = {tail[10:3] + 8'd1, 3'd0};
  assign span = next_line[4:0] - head[4:0];
  assign read_end = same_line ? {1'b0, commit_ptr[2:0]} : 4'd8;
  assign rd_req = !resync && commit_ptr != tail && 6'(span) <= 6'(BUFFER_WORDS) + 6'(consume);
  assign rd_line = tail[10:3];
  assign taken = rd_req && rd_grant;

  // Data of a read granted before a resync places no word if it still arrives, because no read
  // is in flight then.
  logic capture;

  assign capture = rd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      landed <= '0;
      inflight <= '{default: '0};
    end else if (resync) begin
      head <= '0;
      tail <= '0;
      landed <= '0;
      inflight <= '{default: '0};
    end else begin
      if (consume) begin
        head <= head + 11'd1;
      end
      if (taken) begin
        tail <= same_line ? commit_ptr : next_line;
      end
      if (capture) begin
        landed <= inflight[2][3] ? {landed[10:3] + 8'd1, 3'd0} : {landed[10:3], inflight[2][2:0]};
      end
      inflight[0] <= taken ? read_end : 4'd0;
      inflight[1] <= inflight[0];
      inflight[2] <= inflight[1];
    end
  end

  // prefetch buffer, words placed by address
  logic [15:0] buffer [BUFFER_WORDS];
  logic [7:0] capture_mask;

  assign capture_mask = (8'hFF >> landed[2:0]) & ~(8'hFF >> inflight[2]);

  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : g_word
    logic word_enable;
    logic word_clk;
    logic [15:0] word;

    assign word_enable = capture && landed[3] == 1'(i / 8) && capture_mask[7 - i % 8];

    clock_gate u_gate (
      .clk(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= rd_data[127 - 16 * (i % 8) -: 16];
      end
    end

    assign buffer[i] = word;
  end

  // uplink word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_data <= IDLE_WORD;
      up_frame <= 1'b0;
    end else begin
      up_frame <= send_valid && !resync;
      if (resync) begin
        up_data <= IDLE_WORD;
      end else if (send_valid) begin
        up_data <= {send_count, send_trunc, TWO_CLASS, send_crossing};
      end else if (stub_slot) begin
        up_data <= stub_word;
      end else if (consume) begin
        up_data <= buffer[head[3:0]];
      end else begin
        up_data <= IDLE_WORD;
      end
    end
  end

endmodule
