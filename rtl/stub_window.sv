module stub_window
  import conc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rec_valid,
  input  logic [383:0] rec_data,
  input  logic [2*CHIPS-1:0] rec_high,
  input  logic [2*CHIPS-1:0] rec_low,
  input  logic [2:0] rec_offset,
  input  logic [11:0] rec_crossing,
  input  logic rec_resync,
  input  logic resync,
  output logic send_valid,
  output logic [4:0] send_count,
  output logic send_trunc,
  output logic [8:0] send_crossing,
  output logic [WINDOW_STUBS*ENTRY_BITS-1:0] send_entries,
  output logic [DROP_BITS*CHIPS-1:0] trunc_drops,
  output logic [2*CHIPS-1:0] high_drops
);

  localparam int STUBS = 2 * CHIPS;
  localparam int BODY_BITS = ENTRY_BITS - 3;
  localparam int FILL_BITS = $clog2(WINDOW_STUBS + 1);

  // stubs in window order
  logic [STUBS-1:0] stub_valid;
  logic [BODY_BITS-1:0] stub_body [STUBS];

  always_comb begin
    for (int i = 0; i < STUBS; i++) begin
      stub_body[i] = {3'(i / 2), rec_data[48 * (i / 2) + 47 - 12 * (i % 2) -: 12]};
      stub_valid[i] = stub_body[i][11:4] != 8'hFF;
    end
  end

  // compaction passes
  // The two-class revision compacts each record twice while it is held: its high-class stubs in
  // the cycle of rec_valid and its low-class stubs in the next cycle. The window list is kept in
  // sending order, high-class entries first.
  logic pass;
  logic [STUBS-1:0] pass_valid;
  logic [FILL_BITS-1:0] start;
  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0] window_fill;
  logic [2:0] dense_offset;
  logic dense_valid;
  logic dense_low;

  if (TWO_CLASS) begin : g_two_class_pass
    assign pass = rec_valid || dense_valid;
    assign pass_valid = rec_valid ? rec_high : rec_low;
    assign start = rec_valid ? ((rec_offset == 3'd0) ? '0 : fill) : window_fill;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dense_low <= 1'b0;
      end else begin
        dense_low <= dense_valid && !rec_valid;
      end
    end
  end else begin : g_one_class_pass
    assign pass = rec_valid;
    assign pass_valid = stub_valid;
    assign start = (rec_offset == 3'd0) ? '0 : fill;
    assign dense_low = 1'b0;
  end

  // empty slots before each stub, parallel prefix
  logic [4:0] empty_sum [5][STUBS];
  logic [3:0] empty_before [STUBS];
  logic [3:0] rank [STUBS];

  always_comb begin
    for (int i = 0; i < STUBS; i++) begin
      empty_sum[0][i] = 5'(!pass_valid[i]);
    end
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < STUBS; i++) begin
        empty_sum[l + 1][i] = empty_sum[l][i];
        if (i >= (1 << l)) begin
          empty_sum[l + 1][i] += empty_sum[l][i - (1 << l)];
        end
      end
    end
    empty_before[0] = 4'd0;
    for (int i = 1; i < STUBS; i++) begin
      empty_before[i] = empty_sum[4][i - 1][3:0];
    end
    for (int i = 0; i < STUBS; i++) begin
      rank[i] = 4'(i) - empty_before[i];
    end
  end

  // compaction, one stage per bit of the move distance
  // Each stub moves down by the number of empty slots before it, low distance bit first, and
  // two stubs cannot land on one position.
  logic [BODY_BITS-1:0] move_body [5][STUBS];
  logic [STUBS-1:0] move_valid [5];
  logic [3:0] move_distance [5][STUBS];

  always_comb begin
    for (int i = 0; i < STUBS; i++) begin
      move_body[0][i] = pass_valid[i] ? stub_body[i] : '0;
      move_distance[0][i] = empty_before[i];
    end
    move_valid[0] = pass_valid;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < STUBS; p++) begin
        logic from_above;
        logic stays;
        from_above = 1'b0;
        if (p + (1 << b) < STUBS) begin
          from_above = move_valid[b][p + (1 << b)] && move_distance[b][p + (1 << b)][b];
        end
        stays = move_valid[b][p] && !move_distance[b][p][b];
        move_valid[b + 1][p] = from_above || stays;
        move_body[b + 1][p] = stays ? move_body[b][p] : '0;
        move_distance[b + 1][p] = stays ? move_distance[b][p] : '0;
        if (from_above) begin
          move_body[b + 1][p] = move_body[b][p + (1 << b)];
          move_distance[b + 1][p] = move_distance[b][p + (1 << b)];
        end
      end
    end
  end

  // fill position and drops
  logic [4:0] stub_count;
  logic [5:0] stub_end;
  logic [STUBS-1:0] drop;

  assign stub_count = 5'(STUBS) - empty_sum[4][STUBS - 1];
  assign stub_end = 6'(start) + 6'(stub_count);

  always_comb begin
    for (int i = 0; i < STUBS; i++) begin
      drop[i] = pass_valid[i] && (6'(start) + 6'(rank[i]) >= 6'(WINDOW_STUBS));
    end
  end

  // dense list
  logic dense_clk;
  logic [BODY_BITS-1:0] dense_body [WINDOW_STUBS];
  logic [FILL_BITS-1:0] dense_start;
  logic [FILL_BITS-1:0] dense_end;
  logic [8:0] window_crossing;

  clock_gate u_dense_gate (
    .clk(clk),
    .enable(pass),
    .test_enable(scan_en),
    .gated_clk(dense_clk)
  );

  if (TWO_CLASS) begin : g_two_class_dense
    always_ff @(posedge dense_clk or negedge rst_n) begin
      if (!rst_n) begin
        dense_body <= '{default: '0};
        dense_offset <= '0;
        dense_start <= '0;
        dense_end <= '0;
        window_crossing <= '0;
      end else begin
        for (int j = 0; j < WINDOW_STUBS; j++) begin
          dense_body[j] <= move_body[4][j];
        end
        dense_start <= start;
        dense_end <= (stub_end > 6'(WINDOW_STUBS)) ? FILL_BITS'(WINDOW_STUBS) : FILL_BITS'(stub_end);
        if (rec_valid) begin
          dense_offset <= rec_offset;
          if (rec_offset == 3'd0) begin
            window_crossing <= rec_crossing[8:0];
          end
        end
      end
    end
  end else begin : g_one_class_dense
    always_ff @(posedge dense_clk or negedge rst_n) begin
      if (!rst_n) begin
        dense_body <= '{default: '0};
        dense_offset <= '0;
        dense_start <= '0;
        dense_end <= '0;
        window_crossing <= '0;
      end else begin
        for (int j = 0; j < WINDOW_STUBS; j++) begin
          dense_body[j] <= move_body[4][j];
        end
        dense_offset <= rec_offset;
        dense_start <= start;
        dense_end <= (stub_end > 6'(WINDOW_STUBS)) ? FILL_BITS'(WINDOW_STUBS) : FILL_BITS'(stub_end);
        if (rec_offset == 3'd0) begin
          window_crossing <= rec_crossing[8:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dense_valid <= 1'b0;
    end else begin
      resync_starts_window : assert (!(rec_valid && rec_resync) || rec_offset == 3'd0);
      dense_valid <= rec_valid;
    end
  end

  // window list
  logic [ENTRY_BITS-1:0] list [WINDOW_STUBS];
  logic [ENTRY_BITS-1:0] list_next [WINDOW_STUBS];
  logic trunc;
  logic list_clk;

  // close
  // The resync pulse comes two cycles ahead of the record of its own crossing. A close that is
  // pending while it is high belongs to an older window and is dropped.
  logic close_pending;
  logic close;

  assign close = close_pending && !resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      close_pending <= dense_valid && dense_offset == 3'd7 && !resync;
      send_valid <= close;
    end
  end

  logic send_clk;

  clock_gate u_send_gate (
    .clk(clk),
    .enable(close),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  if (TWO_CLASS) begin : g_two_class_list
    // Every cycle of a crossing moves the list once through the placement shifter. In the record
    // cycle it opens room behind the high-class entries for the stubs of the high pass, pushing
    // low-class entries up and out of the top. The two passes then fill that room and append
    // behind the last entry.
    logic record_first;
    logic [FILL_BITS-1:0] high_fill;
    logic [FILL_BITS-1:0] low_end;
    logic [FILL_BITS-1:0] room;
    logic [FILL_BITS-1:0] amount;
    logic [ENTRY_BITS-1:0] shifted [FILL_BITS + 1][WINDOW_STUBS];
    logic [DROP_BITS-1:0] pushed [CHIPS];
    logic [5:0] grown;

    assign record_first = rec_offset == 3'd0;
    assign high_fill = record_first ? '0 : fill;
    assign low_end = record_first ? '0 : window_fill;
    assign room = ((stub_end > 6'(WINDOW_STUBS)) ? FILL_BITS'(WINDOW_STUBS) : FILL_BITS'(stub_end)) - start;
    assign amount = rec_valid ? room : dense_start;
    assign grown = 6'(low_end) + 6'(room);

    always_comb begin
      for (int j = 0; j < WINDOW_STUBS; j++) begin
        shifted[0][j] = rec_valid ? list[j] : {3'd0, dense_body[j]};
      end
      for (int b = 0; b < FILL_BITS; b++) begin
        for (int w = 0; w < WINDOW_STUBS; w++) begin
          shifted[b + 1][w] = '0;
          if (!amount[b]) begin
            shifted[b + 1][w] = shifted[b][w];
          end else if (w >= (1 << b)) begin
            shifted[b + 1][w] = shifted[b][w - (1 << b)];
          end
        end
      end
      for (int w = 0; w < WINDOW_STUBS; w++) begin
        logic in_range;
        in_range = (FILL_BITS'(w) >= dense_start) && (FILL_BITS'(w) < dense_end);
        if (rec_valid) begin
          list_next[w] = '0;
          if (FILL_BITS'(w) < high_fill) begin
            list_next[w] = list[w];
          end else if (6'(w) >= 6'(high_fill) + 6'(room) && 6'(w) < grown) begin
            list_next[w] = shifted[FILL_BITS][w];
          end
        end else begin
          list_next[w] = list[w] | {in_range ? dense_offset : 3'd0, shifted[FILL_BITS][w][BODY_BITS-1:0]};
        end
      end
      for (int c = 0; c < CHIPS; c++) begin
        pushed[c] = '0;
        for (int p = 0; p < WINDOW_STUBS; p++) begin
          if (FILL_BITS'(p) >= high_fill && FILL_BITS'(p) < low_end && 6'(p) + 6'(room) >= 6'(WINDOW_STUBS) && list[p][14:12] == 3'(c)) begin
            pushed[c] += DROP_BITS'(1);
          end
        end
      end
    end

    clock_gate u_list_gate (
      .clk(clk),
      .enable(rec_valid || dense_valid || dense_low),
      .test_enable(scan_en),
      .gated_clk(list_clk)
    );

    always_ff @(posedge list_clk or negedge rst_n) begin
      if (!rst_n) begin
        list <= '{default: '0};
        fill <= '0;
        window_fill <= '0;
        trunc <= 1'b0;
      end else begin
        list <= list_next;
        if (rec_valid) begin
          window_fill <= (grown > 6'(WINDOW_STUBS)) ? FILL_BITS'(WINDOW_STUBS) : FILL_BITS'(grown);
          trunc <= (trunc && !record_first) || (drop != '0) || grown > 6'(WINDOW_STUBS);
        end else if (dense_valid) begin
          fill <= dense_end;
          trunc <= trunc || (drop != '0);
        end else begin
          window_fill <= dense_end;
        end
      end
    end

    // drops
    logic [2*CHIPS-1:0] pass_drops;
    logic [DROP_BITS*CHIPS-1:0] pushed_drops;
    logic drops_high;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_drops <= '0;
        pushed_drops <= '0;
        drops_high <= 1'b0;
      end else begin
        for (int c = 0; c < CHIPS; c++) begin
          pass_drops[2 * c +: 2] <= pass ? 2'(drop[2 * c]) + 2'(drop[2 * c + 1]) : 2'd0;
          pushed_drops[DROP_BITS * c +: DROP_BITS] <= rec_valid ? pushed[c] : '0;
        end
        drops_high <= rec_valid;
      end
    end

    for (genvar c = 0; c < CHIPS; c++) begin : g_chip
      assign trunc_drops[DROP_BITS * c +: DROP_BITS] = DROP_BITS'(pass_drops[2 * c +: 2]) + pushed_drops[DROP_BITS * c +: DROP_BITS];
      assign high_drops[2 * c +: 2] = drops_high ? pass_drops[2 * c +: 2] : 2'd0;
    end

    // The close falls in the cycle of the low pass of offset 7, so the list is sent with it.
    always_ff @(posedge send_clk or negedge rst_n) begin
      if (!rst_n) begin
        send_entries <= '0;
        send_count <= '0;
        send_trunc <= 1'b0;
        send_crossing <= '0;
      end else begin
        for (int w = 0; w < WINDOW_STUBS; w++) begin
          send_entries[(WINDOW_STUBS - 1 - w) * ENTRY_BITS +: ENTRY_BITS] <= list_next[w];
        end
        send_count <= 5'(dense_end);
        send_trunc <= trunc;
        send_crossing <= window_crossing;
      end
    end
  end else begin : g_one_class_list
    logic dense_first;
    logic [BODY_BITS-1:0] placed [FILL_BITS + 1][WINDOW_STUBS];

    assign dense_first = dense_offset == 3'd0;
    assign window_fill = '0;
    assign high_drops = '0;

    always_comb begin
      placed[0] = dense_body;
      for (int b = 0; b < FILL_BITS; b++) begin
        for (int w = 0; w < WINDOW_STUBS; w++) begin
          placed[b + 1][w] = '0;
          if (!dense_start[b]) begin
            placed[b + 1][w] = placed[b][w];
          end else if (w >= (1 << b)) begin
            placed[b + 1][w] = placed[b][w - (1 << b)];
          end
        end
      end
      for (int w = 0; w < WINDOW_STUBS; w++) begin
        logic appended;
        appended = (FILL_BITS'(w) >= dense_start) && (FILL_BITS'(w) < dense_end);
        list_next[w] = dense_first ? '0 : list[w];
        list_next[w] |= {appended ? dense_offset : 3'd0, placed[FILL_BITS][w]};
      end
    end

    clock_gate u_list_gate (
      .clk(clk),
      .enable(dense_valid),
      .test_enable(scan_en),
      .gated_clk(list_clk)
    );

    always_ff @(posedge list_clk or negedge rst_n) begin
      if (!rst_n) begin
        list <= '{default: '0};
        fill <= '0;
        trunc <= 1'b0;
      end else begin
        list <= list_next;
        fill <= dense_end;
        trunc <= (trunc && !dense_first) || (trunc_drops != '0);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        trunc_drops <= '0;
      end else begin
        for (int c = 0; c < CHIPS; c++) begin
          trunc_drops[2 * c +: 2] <= rec_valid ? 2'(drop[2 * c]) + 2'(drop[2 * c + 1]) : 2'd0;
        end
      end
    end

    always_ff @(posedge send_clk or negedge rst_n) begin
      if (!rst_n) begin
        send_entries <= '0;
        send_count <= '0;
        send_trunc <= 1'b0;
        send_crossing <= '0;
      end else begin
        for (int w = 0; w < WINDOW_STUBS; w++) begin
          send_entries[(WINDOW_STUBS - 1 - w) * ENTRY_BITS +: ENTRY_BITS] <= list[w];
        end
        send_count <= 5'(fill);
        send_trunc <= trunc;
        send_crossing <= window_crossing;
      end
    end
  end

endmodule
