module fc_decode (
  input  logic clk,
  input  logic rst_n,
  input  logic fc_strobe,
  input  logic [3:0] fc_cmd,
  output logic [1:0] word_phase,
  output logic run,
  output logic rec_valid,
  output logic [2:0] rec_offset,
  output logic [11:0] rec_crossing,
  output logic [16:0] rec_count,
  output logic rec_resync,
  output logic acc_valid,
  output logic [11:0] acc_crossing,
  output logic [16:0] acc_count,
  output logic acc_first_lap,
  output logic resync,
  output logic parity_error,
  output logic [11:0] crossing_now
);

  // port registers
  logic strobe;
  logic [3:0] command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      command <= '0;
    end else begin
      strobe <= fc_strobe;
      command <= fc_cmd;
    end
  end

  // phase
  logic [1:0] phase;
  logic slot;

  assign word_phase = strobe ? 2'd0 : phase;
  assign slot = word_phase == 2'd0 && (run || strobe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 2'd1;
    end
  end

  // command decode
  logic parity_ok;
  logic do_accept;
  logic do_crossing_reset;
  logic do_resync;

  assign parity_ok = command[3] == ^command[2:0];
  assign do_accept = slot && parity_ok && command[0];
  assign do_crossing_reset = slot && parity_ok && command[1];
  assign do_resync = slot && parity_ok && command[2];

  // crossing counters
  // The counters also serve as the acc_* and rec_* fields. They hold a crossing's values from
  // the edge after its strobe until the next crossing starts, which covers both of its pulses.
  logic [16:0] count;
  logic [11:0] crossing;
  logic [2:0] offset;
  logic lapped;
  logic resync_crossing;
  logic [16:0] count_next;

  assign count_next = count + 17'(run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      count <= '0;
      crossing <= '0;
      offset <= '0;
      lapped <= 1'b0;
      resync_crossing <= 1'b0;
    end else if (slot) begin
      run <= 1'b1;
      count <= count_next;
      crossing <= do_crossing_reset ? 12'd0 : crossing + 12'(run);
      offset <= do_resync ? 3'd0 : offset + 3'(run);
      lapped <= lapped || count_next[9];
      resync_crossing <= do_resync;
    end
  end

  // pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      acc_valid <= 1'b0;
      resync <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      rec_valid <= run && word_phase == 2'd2;
      acc_valid <= do_accept;
      resync <= do_resync;
      parity_error <= slot && !parity_ok;
    end
  end

  assign rec_offset = offset;
  assign rec_crossing = crossing;
  assign rec_count = count;
  assign rec_resync = resync_crossing;
  assign acc_crossing = crossing;
  assign acc_count = count;
  assign acc_first_lap = !lapped;
  assign crossing_now = crossing;

endmodule
