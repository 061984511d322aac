module readout
  import conc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        acc_valid,
  input  logic [CROSSING_BITS-1:0]    acc_crossing,
  input  logic [COUNT_BITS-1:0]       acc_count,
  input  logic                        acc_first_lap,
  input  logic                        resync,
  input  logic [8:0]                  cfg_latency,

  output logic                        rd_req,
  output logic [COUNT_BITS-1:0]       rd_count,

  input  logic                        cap_valid,
  input  logic [CHIPS*32-1:0]         cap_hit,
  input  logic [STUB_MACROS*64-1:0]   cap_stub,
  input  logic [CHIPS+STUB_MACROS-1:0] cap_match,

  input  logic [2:0]                  write_offset,
  input  logic [11:0]                 derand_fill,
  output logic                        line_valid,
  output logic [2:0]                  line_number,
  output logic [7:0]                  line_mask,
  output logic [127:0]                line_data,
  output logic                        commit,
  output logic [4:0]                  commit_words,

  output logic                        accept_drop,
  output logic                        tag_error,
  output logic                        nodata_accept,
  output logic                        derand_overflow
);

  localparam int START_SPACING = 9;
  localparam int DERAND_WORDS = 2048;
  localparam int RESERVE_WORDS = 8;
  localparam int PACKET_BITS = 16 * PACKET_WORDS;

  // accept decode
  // the latency is taken one cycle late, so that an accept uses the value
  // that the register held at its decode edge, one edge before this one
  logic [8:0]              latency;
  logic [COUNT_BITS:0]     difference;
  logic [COUNT_BITS-1:0]   acc_read_count;
  logic                    acc_nodata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= '0;
    end else begin
      latency <= cfg_latency;
    end
  end

  assign difference = {1'b0, acc_count} - {{(COUNT_BITS-8){1'b0}}, latency};
  assign acc_read_count = difference[COUNT_BITS-1:0];
  assign acc_nodata = acc_first_lap & difference[COUNT_BITS];

  // accept queue, head in entry 0
  logic [2:0]                queue_waiting;
  logic [2:0]                push_index;
  logic                      queue_empty;
  logic                      queue_full;
  logic [COUNT_BITS-1:0]     queue_read_count [QUEUE_DEPTH];
  logic [CROSSING_BITS-1:0]  queue_crossing [QUEUE_DEPTH];
  logic                      queue_nodata [QUEUE_DEPTH];

  logic [3:0]                engine_wait;
  logic                      engine_free;
  logic                      start_queued;
  logic                      start_direct;
  logic                      start;
  logic                      push;

  assign queue_empty = queue_waiting == 3'd0;
  assign queue_full = queue_waiting == 3'(QUEUE_DEPTH);
  assign engine_free = engine_wait == 4'd0;

  // a resync empties the queue and starts its own accept at once
  assign start_queued = engine_free & ~queue_empty & ~resync;
  assign start_direct = acc_valid & (resync | (engine_free & queue_empty));
  assign start = start_queued | start_direct;

  // the release of a crossing comes before its own accept is queued
  assign push = acc_valid & ~start_direct & (~queue_full | start_queued);
  assign push_index = queue_waiting - 3'(start_queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_waiting <= '0;
      engine_wait <= '0;
      accept_drop <= 1'b0;
    end else begin
      if (resync) begin
        queue_waiting <= '0;
      end else begin
        queue_waiting <= push_index + 3'(push);
      end

      if (start) begin
        engine_wait <= 4'(START_SPACING - 1);
      end else if (resync) begin
        engine_wait <= '0;
      end else if (!engine_free) begin
        engine_wait <= engine_wait - 4'd1;
      end

      accept_drop <= acc_valid & ~start_direct & queue_full & ~start_queued;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                      entry_clock;
    logic                      take_accept;
    logic [COUNT_BITS-1:0]     next_read_count;
    logic [CROSSING_BITS-1:0]  next_crossing;
    logic                      next_nodata;
    logic [COUNT_BITS-1:0]     read_count;
    logic [CROSSING_BITS-1:0]  crossing;
    logic                      nodata;

    assign take_accept = push && push_index == 3'(e);

    if (e == QUEUE_DEPTH - 1) begin : g_last
      assign next_read_count = acc_read_count;
      assign next_crossing = acc_crossing;
      assign next_nodata = acc_nodata;
    end else begin : g_shift
      assign next_read_count = take_accept ? acc_read_count : queue_read_count[e+1];
      assign next_crossing = take_accept ? acc_crossing : queue_crossing[e+1];
      assign next_nodata = take_accept ? acc_nodata : queue_nodata[e+1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_accept | start_queued),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_count <= '0;
        crossing <= '0;
        nodata <= 1'b0;
      end else begin
        read_count <= next_read_count;
        crossing <= next_crossing;
        nodata <= next_nodata;
      end
    end

    assign queue_read_count[e] = read_count;
    assign queue_crossing[e] = crossing;
    assign queue_nodata[e] = nodata;
  end

  // engine start and read request
  logic [COUNT_BITS-1:0]     start_read_count;
  logic [CROSSING_BITS-1:0]  start_crossing;
  logic                      start_nodata;

  assign start_read_count = start_queued ? queue_read_count[0] : acc_read_count;
  assign start_crossing = start_queued ? queue_crossing[0] : acc_crossing;
  assign start_nodata = start_queued ? queue_nodata[0] : acc_nodata;

  assign rd_req = start & ~start_nodata;
  assign rd_count = start_read_count;

  // packet in the engine, held from start to compaction
  logic                      engine_clock;
  logic [CROSSING_BITS-1:0]  engine_crossing;
  logic                      engine_nodata;
  logic                      engine_direct;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (engine_clock)
  );

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      engine_crossing <= '0;
      engine_nodata <= 1'b0;
      engine_direct <= 1'b0;
    end else begin
      engine_crossing <= start_crossing;
      engine_nodata <= start_nodata;
      engine_direct <= start_direct;
    end
  end

  // stage valids
  logic stage_read;
  logic stage_macro;
  logic stage_capture;
  logic stage_transport;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read <= 1'b0;
      stage_macro <= 1'b0;
      stage_capture <= 1'b0;
      stage_transport <= 1'b0;
    end else begin
      stage_read <= start;
      stage_macro <= stage_read & ~resync;
      stage_capture <= stage_macro & ~resync;
      stage_transport <= stage_capture & ~resync;
    end
  end

  // transport stage
  logic [11:0]  slot [SLOTS];
  logic [SLOTS-1:0] occupied;
  logic         tags_match;
  logic [5:0]   occupied_count;
  logic [4:0]   packet_length;

  for (genvar c = 0; c < CHIPS; c++) begin : g_chip
    localparam int STUB_TOP = 64 * (c / 2) + ((c % 2 == 0) ? 47 : 23);

    assign slot[4*c] = cap_stub[STUB_TOP -: 12];
    assign slot[4*c+1] = cap_stub[STUB_TOP-12 -: 12];
    assign slot[4*c+2] = cap_hit[32*c+23 -: 12];
    assign slot[4*c+3] = cap_hit[32*c+11 -: 12];
  end

  // crossing number at the write, three bits in each stub macro
  logic [CROSSING_BITS-1:0] written_crossing;

  for (genvar k = 0; k < STUB_MACROS; k++) begin : g_stub_tag
    logic [4:0] pad_unused;

    assign written_crossing[3*k+2 -: 3] = cap_stub[64*k+58 -: 3];
    assign pad_unused = cap_stub[64*k+63 -: 5];
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_occupied
    assign occupied[i] = slot[i][11:4] != 8'hFF;
  end

  // a read lost to a latency-store write counts as a stale tag
  assign tags_match = cap_valid & (&cap_match);

  always_comb begin
    occupied_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      occupied_count = occupied_count + 6'(occupied[i]);
    end
  end

  // 3 + ceil(12k/16) words, and ceil(3k/4) is k - floor(k/4)
  assign packet_length = (engine_nodata | ~tags_match) ? 5'd1
                       : 5'(6'd3 + occupied_count - (occupied_count >> 2));

  logic              transport_clock;
  logic [11:0]       slot_held [SLOTS];
  logic [SLOTS-1:0]  occupied_held;
  logic [CROSSING_BITS-1:0] crossing_held;
  logic [4:0]        length_held;
  logic              header_nodata;

  clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (cap_valid),
    .test_enable (scan_en),
    .gated_clk   (transport_clock)
  );

  always_ff @(posedge transport_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_held[i] <= '0;
      end
      occupied_held <= '0;
      crossing_held <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_held[i] <= slot[i];
      end
      occupied_held <= occupied;
      crossing_held <= written_crossing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_held <= '0;
      header_nodata <= 1'b0;
      tag_error <= 1'b0;
      nodata_accept <= 1'b0;
    end else begin
      length_held <= packet_length;
      header_nodata <= engine_nodata | ~tags_match;
      tag_error <= stage_capture & ~engine_nodata & ~tags_match;
      nodata_accept <= stage_capture & engine_nodata;
    end
  end

  // compaction
  // each slot moves down by the number of empty slots below it, one bit of
  // that distance per level and lowest bit first, so no two slots ever meet.
  // Empty slots are zeroed and end up as the padding of the last word.
  logic [12*SLOTS-1:0] content;

  always_comb begin : compaction
    logic [5:0]  empty_sum [SLOTS];
    logic [5:0]  partial [SLOTS];
    logic [11:0] element [SLOTS];
    logic [4:0]  move [SLOTS];
    logic [11:0] element_moved [SLOTS];
    logic [4:0]  move_moved [SLOTS];

    for (int i = 0; i < SLOTS; i++) begin
      empty_sum[i] = {5'd0, ~occupied_held[i]};
    end
    for (int l = 0; l < 5; l++) begin
      partial = empty_sum;
      for (int i = 2**l; i < SLOTS; i++) begin
        empty_sum[i] = partial[i] + partial[i - 2**l];
      end
    end

    element[0] = occupied_held[0] ? slot_held[0] : 12'd0;
    move[0] = 5'd0;
    for (int i = 1; i < SLOTS; i++) begin
      element[i] = occupied_held[i] ? slot_held[i] : 12'd0;
      move[i] = occupied_held[i] ? empty_sum[i-1][4:0] : 5'd0;
    end

    for (int b = 0; b < 5; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        element_moved[i] = move[i][b] ? 12'd0 : element[i];
        move_moved[i] = move[i][b] ? 5'd0 : move[i];
        if (i + 2**b < SLOTS) begin
          if (move[i + 2**b][b]) begin
            element_moved[i] = element_moved[i] | element[i + 2**b];
            move_moved[i] = move_moved[i] | move[i + 2**b];
          end
        end
      end
      element = element_moved;
      move = move_moved;
    end

    for (int i = 0; i < SLOTS; i++) begin
      content[12*(SLOTS-i)-1 -: 12] = element[i];
    end
  end

  // packet and free space
  logic                   fits;
  logic [4:0]             stored_words;
  logic [13:0]            header_fields;
  logic [5:0]             end_index;

  assign fits = 13'(derand_fill) + 13'(length_held) <= 13'(DERAND_WORDS - RESERVE_WORDS);
  assign stored_words = fits ? length_held : 5'd1;
  // A packet carries the number of its crossing as written. A no-data packet read nothing of
  // its crossing, so it carries the number of the crossing in which the accept arrived.
  assign header_fields = {~fits, header_nodata, header_nodata ? engine_crossing : crossing_held};
  assign end_index = 6'(write_offset) + 6'(stored_words) - 6'd1;

  logic                   packet_clock;
  logic [PACKET_BITS-3:0] packet_body;
  logic [PACKET_BITS-1:0] packet;
  logic [4:0]             packet_words;
  logic [5:0]             packet_end;
  logic                   packet_direct;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (stage_transport),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always_ff @(posedge packet_clock or negedge rst_n) begin
    if (!rst_n) begin
      packet_body <= '0;
      packet_words <= '0;
      packet_end <= '0;
      packet_direct <= 1'b0;
    end else begin
      packet_body <= {header_fields, occupied_held, content};
      packet_words <= stored_words;
      packet_end <= end_index;
      packet_direct <= engine_direct;
    end
  end

  // header bits 15 and 12 are constant
  assign packet = {1'b1, packet_body[PACKET_BITS-3 -: 2], 1'b0, packet_body[PACKET_BITS-5:0]};

  // line writes
  logic line_active;
  logic line_last;

  assign line_last = line_number == packet_end[5:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      line_number <= '0;
      commit <= 1'b0;
      derand_overflow <= 1'b0;
    end else begin
      if (resync) begin
        line_active <= 1'b0;
      end else if (stage_transport) begin
        line_active <= 1'b1;
      end else if (line_last) begin
        line_active <= 1'b0;
      end

      if (stage_transport) begin
        line_number <= '0;
      end else if (line_active) begin
        line_number <= line_number + 3'd1;
      end

      commit <= line_active & line_last & ~resync;
      derand_overflow <= stage_transport & ~fits & ~resync;
    end
  end

  assign line_valid = line_active;
  assign commit_words = packet_words;

  // line n carries packet words 8n - offset to 8n + 7 - offset, which lie
  // in packet blocks n - 1 and n
  logic [255:0] line_window;

  always_comb begin
    case (line_number)
      3'd0:    line_window = {128'd0, packet[PACKET_BITS-1 -: 128]};
      3'd1:    line_window = packet[PACKET_BITS-1 -: 256];
      3'd2:    line_window = packet[PACKET_BITS-129 -: 256];
      3'd3:    line_window = {packet[PACKET_BITS-257:0], 80'd0};
      default: line_window = {packet[PACKET_BITS-385:0], 208'd0};
    endcase
  end

  assign line_data = line_window[{1'b0, write_offset, 4'd0} + 8'd127 -: 128];

  // first line from the write offset, last line up to the end word
  logic [7:0] first_mask;
  logic [7:0] last_mask;

  assign first_mask = 8'hFF >> write_offset;
  assign last_mask = ~(8'h7F >> packet_end[2:0]);
  assign line_mask = (line_number == 3'd0 ? first_mask : 8'hFF) & (line_last ? last_mask : 8'hFF);

  // latency check for accepts that did not wait
  // bit i of direct_age marks an uncommitted direct packet started i+1
  // edges ago. Commits come in start order, so a commit clears the oldest.
  logic [11:0] direct_age;
  logic [10:0] age_kept;
  logic        age_found;

  always_comb begin
    age_kept = direct_age[10:0];
    age_found = !(commit && packet_direct) || direct_age[11];
    for (int i = 10; i >= 0; i--) begin
      if (!age_found && direct_age[i]) begin
        age_kept[i] = 1'b0;
        age_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_age <= '0;
    end else begin
      commit_deadline: assert (!direct_age[11] || (commit && packet_direct));
      line_order: assert (!(stage_transport && (line_active || commit)));
      if (resync) begin
        direct_age <= {11'd0, start_direct};
      end else begin
        direct_age <= {age_kept, start_direct};
      end
    end
  end

endmodule
