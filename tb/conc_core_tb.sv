module conc_core_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HISTORY = 32768;
  localparam int PACKETS = 8192;
  localparam int FRAMES = 4096;
  localparam int SENT_LOG = 262144;
  localparam int VECTOR_LINES = 16384;
  localparam int VECTOR_WORDS = 65536;

`ifdef TWO_CLASS
  localparam bit TWO_CLASS = 1'b1;
`else
  localparam bit TWO_CLASS = 1'b0;
`endif

  // Counter index is the register address minus 0x10, and HIGH_DROPS[c] of the two-class revision
  // follows at index 14 + c.
  localparam int COUNTERS = TWO_CLASS ? 22 : 14;
  localparam int CNT_HIGH = 14;
  localparam int CNT_PARITY = 8;
  localparam int CNT_ACCEPTS = 9;
  localparam int CNT_DROPS = 10;
  localparam int CNT_OVERFLOWS = 11;
  localparam int CNT_TAG = 12;
  localparam int CNT_NODATA = 13;

  localparam logic [7:0] REG_VERSION = 8'h00;
  localparam logic [7:0] REG_LATENCY = 8'h01;
  localparam logic [7:0] REG_FE_DELAY = 8'h02;
  localparam logic [7:0] REG_FE_MASK = 8'h03;
  localparam logic [7:0] REG_DERAND_FILL = 8'h04;
  localparam logic [7:0] REG_CROSSING = 8'h05;
  localparam logic [7:0] REG_CLASS_LOW = 8'h08;
  localparam logic [7:0] REG_CLASS_HIGH = 8'h09;
  localparam logic [7:0] REG_COUNTERS = 8'h10;
  localparam logic [7:0] REG_HIGH_DROPS = 8'h20;
  localparam logic [15:0] VERSION_VALUE = TWO_CLASS ? 16'h0202 : 16'h0102;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_VECTORS = 1;
  localparam int DATA_TAGGED = 2;

  localparam int NEVER = -1000000;

  localparam int JOB_TRANSFER = 0;
  localparam int JOB_EXPECT = 1;
  localparam int JOB_COUNTER = 2;
  localparam int JOB_CROSSING = 3;

  // ports
  // Both clocks start low where they are declared. Set at time 0 instead, after an all-ones start, they would
  // make a falling edge that the bench counts as a cycle, one ahead of the edges it derives from time.
  logic clk_main = 1'b0;
  logic rst_main_n;
  logic [15:0] fe_data [8];
  logic fc_strobe;
  logic [3:0] fc_cmd;
  logic clk_ctl = 1'b0;
  logic rst_ctl_n;
  logic ctl_req;
  logic ctl_we;
  logic [7:0] ctl_addr;
  logic [15:0] ctl_wdata;
  wire ctl_ack;
  wire [15:0] ctl_rdata;
  wire [15:0] up_data;
  wire up_frame;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int watchdog_cycles;
  int error_count;
  int error_limit = 40;
  bit trace_uplink;
  int unsigned random_state;

  // crossing engine
  int cycle;
  int xt;
  int phase;
  bit strobe_run;
  bit checks_on;
  bit main_reset_request;
  bit main_release_request;
  bit main_live;
  bit main_live_pending;
  bit epoch_first;
  int main_release_cycle;
  int release_phase;
  realtime main_reset_time;
  int delay_now [8];
  int delay_next [8];
  bit delay_switch_request;

  // stimulus
  int data_mode;
  int stub_percent;
  int cluster_percent;
  int stub_cap;
  int block_length;
  int generated_up_to;
  bit [3:0] plan_command [int];
  bit plan_no_strobe [int];
  logic [383:0] plan_record [int];
  bit auto_accept;
  int auto_next;
  int auto_gap_low;
  int auto_gap_high;

  // tagged data and the FE_DELAY that each crossing takes
  int tag_first;
  int delay_taken [8];
  int delay_edge;
  logic [15:0] delay_value;
  int delay_first_new;
  int delay_phase_writes [3];
  int delay_moves [4][4];

  // crossing history
  logic [47:0] record [HISTORY][8];
  int cross_cycle [HISTORY];
  bit cross_live [HISTORY];
  bit cross_no_strobe [HISTORY];
  bit [3:0] cross_command [HISTORY];
  int cross_count [HISTORY];
  int cross_number [HISTORY];
  bit cross_number_reset [HISTORY];
  int cross_epoch [HISTORY];
  int framed_number [HISTORY];
  int counter_snapshot [HISTORY][COUNTERS];
  int counter_late [HISTORY][COUNTERS];

  // model state
  int write_count;
  int crossing_number;
  int window_offset;
  int latency_reg;
  int fe_delay_reg;
  int counter_total [COUNTERS];
  int counter_base_low [COUNTERS];
  int counter_base_high [COUNTERS];
  logic [17:0] high_entry [16];
  logic [17:0] low_entry [16];
  int high_count;
  int low_count;
  bit window_truncated;
  int window_number;
  int window_first;
  int main_epoch;
  int reset_cycle;

  // drops of one crossing: at s + 5 (TRUNC_COUNT, and HIGH_DROPS of them) and at s + 6
  int step_drops [8];
  int step_high [8];
  int step_late [8];

  // class thresholds and the write that may still be changing them
  localparam int RING = 256;
  localparam int EVENTS = 64;
  localparam int ALT_SLOTS = 64;
  localparam int ALT_MAX = 20;
  logic [15:0] class_value [2];
  bit class_write_open;
  int class_write_id;
  int class_write_register;
  logic [15:0] class_write_value;
  realtime class_write_sample;
  int class_write_crossings;
  int event_crossings [EVENTS];
  int unsigned event_allowed [EVENTS];
  logic [15:0] ring_mask [RING];
  logic [15:0] ring_mask_old [RING];
  logic [15:0] ring_mask_new [RING];
  int ring_event [RING];
  int ring_event_index [RING];
  int ring_drops [RING][8];
  int ring_high [RING][8];
  int ring_late [RING][8];
  int frame_alt [FRAMES];
  int alt_next;
  int alt_event [ALT_SLOTS];
  bit alt_mask [ALT_SLOTS];
  int alt_choices [ALT_SLOTS];
  logic [15:0] alt_word [ALT_SLOTS][ALT_MAX][19];
  int unsigned alt_candidates;
  int class_writes_judged;
  int class_switch_seen [ALT_MAX];

  // FE_MASK
  // Each delivery slot takes a mask, which is the old value of a pending write (slot_old) or, for a slot
  // whose edge s - 2 falls between the clk_ctl edge that samples the write's request and ctl_ack rising,
  // either value: such an open slot has its write's event and its index among the write's open slots.
  // Choice j of an event takes the old value in the open slots before the j-th and the new one from it.
  localparam int MASK_EVENTS = 64;
  localparam int MASK_OLD = 1 << 20;
  logic [7:0] fe_mask_reg;
  logic [7:0] mask_now;
  bit mask_write_open;
  bit mask_write_abandoned;
  int mask_write_id;
  logic [7:0] mask_write_value;
  realtime mask_write_sample;
  int mask_write_slots;
  int mask_write_first;
  logic [7:0] slot_old [HISTORY];
  logic [7:0] slot_new [HISTORY];
  int slot_event [HISTORY];
  int slot_index [HISTORY];
  int cross_source [HISTORY][8];
  int cross_mask_event [HISTORY];
  int mask_event_slots [MASK_EVENTS];
  int mask_event_first [MASK_EVENTS];
  int unsigned mask_allowed [MASK_EVENTS];
  int mask_choice;
  bit [7:0] chip_full;
  int mask_writes_open;
  int mask_frames_judged;
  int mask_packets_judged;
  int mask_switch_seen [ALT_MAX];
  int mask_chips_seen [8];
  int mask_abandoned_old;
  int mask_abandoned_new;

  // packets whose crossing depends on an FE_MASK write, one candidate for each outcome
  localparam int PACKET_ALTS = 64;
  localparam int PACKET_CHOICES = 4;
  int packet_alt [PACKETS];
  int packet_alt_next;
  int packet_alt_count [PACKET_ALTS];
  int packet_alt_event [PACKET_ALTS];
  int unsigned packet_alt_choices [PACKET_ALTS][PACKET_CHOICES];
  int packet_alt_length [PACKET_ALTS][PACKET_CHOICES];
  logic [15:0] packet_alt_word [PACKET_ALTS][PACKET_CHOICES][27];
  int unsigned packet_candidates;

  // latency store
  logic [47:0] store_record [512][8];
  int store_cross [512];
  int store_lap [512];
  int store_number [512];
  int pending_writes [$];

  // accept queue and packets
  int queue_accepts [$];
  int last_start;
  int packet_next;
  logic [15:0] packet_word [PACKETS][27];
  int packet_length [PACKETS];
  int packet_cross [PACKETS];
  int packet_count [PACKETS];
  int packet_number [PACKETS];
  int packet_source [PACKETS];
  int packet_latency [PACKETS];
  int packet_start [PACKETS];
  int packet_stored [PACKETS];
  int packet_position [PACKETS];
  int accept_first_xt;
  realtime accept_first_time;
  realtime accept_last_time;
  int accepts_seen;

  // frames
  int frame_next;
  logic [15:0] frame_word [FRAMES][19];
  int frame_stub_words [FRAMES];
  int frame_header_cycle [FRAMES];
  int frame_last_input [FRAMES];
  int frame_first [FRAMES];

  // uplink parser
  int expected_frames [$];
  int expected_packets [$];
  int cut_cycle [$];
  int cut_cross [$];
  int active_frame;
  int frame_position;
  int seen_stub_words;
  int current_packet;
  int current_word;
  bit hunting;
  bit overflow_allowed;
  int packets_intact;
  int packets_lost;
  int packets_cut;
  int overflow_headers;
  int header_latency_max;
  int stored_words;
  int sent_words;
  int last_cut;
  int sent_log [SENT_LOG];

  // readout stream by structure alone
  logic [15:0] seen_frame_words [$];
  bit seen_frame_header [$];
  logic [15:0] seen_readout_words [$];
  int structure_remaining;
  int structure_map_left;
  int structure_slots;

  // packet numbers against the frame numbering
  int numbering_packets [$];
  int numbering_word [$];
  int numbering_source [$];
  int numbering_checked;
  int numbering_unchecked;

  // frames and packets as the uplink carries them
  localparam int CARRIED = 64;
  bit agreement_on;
  int carried_next;
  int carried_number [CARRIED];
  bit carried_truncated [CARRIED];
  int carried_count [CARRIED];
  logic [17:0] carried_entry [CARRIED][16];
  int carried_position;
  int carried_stub_words;
  logic [15:0] carried_word [19];
  logic [15:0] taken_word [27];
  int taken_length;
  int taken_needed;
  int agreement_packets;
  int agreement_chips;
  int agreement_stubs;
  int agreement_skipped;
  int agreement_masked;

  // control port
  int ctl_request_delay;
  int ctl_hold;
  int ctl_req_cycle;
  int ctl_ack_cycle;
  realtime ctl_ack_time;
  bit monitor_request;
  bit monitor_ack;
  bit monitor_reset;
  bit monitor_pending = 1'b0;
  realtime control_reset_seen = 0;

  // derandomizer fill reads, judged at the end
  int fill_value [$];
  int fill_from [$];
  int fill_to [$];

  // vectors
  logic [400:0] vector_in [VECTOR_LINES];
  logic [16:0] vector_out [VECTOR_WORDS];
  int vector_crossings;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR cycle %0d crossing %0d: %s", cycle, xt, message);
    if (error_count == error_limit)
      $display("ERROR further errors are counted only");
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic int saturate(int value);
    if (value < 0)
      return 0;
    if (value > 65535)
      return 65535;
    return value;
  endfunction

  // clocks
  initial begin : main_clock
    real half;
    period_ns = 8.316;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever #(half) clk_main = ~clk_main;
  end

  // clk_ctl edges fall on odd picoseconds and clk_main edges on even ones, so the two never coincide
  // A lock request stretches one low phase so that the next rising edge comes 1 ps after a clk_main
  // edge. With a half period of two clk_main periods the two clocks then keep that phase.
  real ctl_half_ns = 12.5;
  bit ctl_lock_request = 1'b0;

  initial begin : control_clock
    #3.701;
    forever begin
      #(ctl_half_ns) clk_ctl = ~clk_ctl;
      if (ctl_lock_request && clk_ctl == 1'b0) begin
        #(ctl_half_ns);
        @(posedge clk_main);
        #0.001 clk_ctl = 1'b1;
        ctl_lock_request = 1'b0;
      end
    end
  end

  // record generation
  function automatic logic [11:0] make_slot(bit present);
    logic [11:0] slot;
    slot[3:0] = 4'(random_word());
    if (present)
      slot[11:4] = 8'(random_range(0, 254));
    else
      slot[11:4] = 8'hFF;
    return slot;
  endfunction

  // every slot of every chip filled
  function automatic logic [383:0] full_crossing();
    logic [383:0] value;
    for (int slot = 0; slot < 32; slot++)
      value[12*slot +: 12] = make_slot(1'b1);
    return value;
  endfunction

  function automatic void generate_record(int crossing);
    int h;
    int stubs;
    int stub_chance;
    int cluster_chance;
    bit present;
    logic [47:0] value;
    h = crossing % HISTORY;
    stubs = 0;
    stub_chance = stub_percent;
    cluster_chance = cluster_percent;
    if (block_length > 0 && (crossing / block_length) % 2 == 1)
      stub_chance = 0;
    if (plan_record.exists(crossing)) begin
      for (int chip = 0; chip < 8; chip++)
        record[h][chip] = plan_record[crossing][48*chip +: 48];
      plan_record.delete(crossing);
      return;
    end
    for (int chip = 0; chip < 8; chip++) begin
      if (data_mode == DATA_VECTORS) begin
        if (crossing < vector_crossings)
          record[h][chip] = vector_in[crossing][48*chip +: 48];
        else
          record[h][chip] = '1;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (chip_full[chip]) begin
            present = 1'b1;
          end else if (slot < 2) begin
            present = random_range(0, 99) < stub_chance && (stub_cap < 0 || stubs < stub_cap);
            if (present)
              stubs++;
          end else begin
            present = random_range(0, 99) < cluster_chance;
          end
          value[47 - 12*slot -: 12] = make_slot(present);
        end
        record[h][chip] = value;
      end
    end
  endfunction

  // Tagged data for FE_DELAY writes in traffic. Every byte of a write part carries bits of the crossing
  // that the port sent the words in, so a part taken from another crossing shows in the packet. A chip
  // has both stubs in one crossing of sixteen, and every chip has them in one crossing of 64, which
  // truncates that window.
  function automatic bit tagged_stubs(int source, int chip);
    return (source + 2*chip) % 16 == 0 || source % 64 == 19;
  endfunction

  function automatic logic [47:0] tagged_record(int source, int chip);
    logic [7:0] tag;
    logic [11:0] stub;
    if (source < tag_first)
      return '1;
    tag = {1'b0, 7'(source)};
    stub = tagged_stubs(source, chip) ? {tag, tag[3:0]} : 12'hFFF;
    return {stub, stub, tag, tag, tag};
  endfunction

  // A crossing takes FE_DELAY as it stands at edge s + 1, so a write at edge s or earlier reaches it.
  function automatic void tagged_crossing(int h);
    if (delay_edge != NEVER && delay_edge <= cycle) begin
      delay_phase_writes[(3 - (cycle - delay_edge)) % 3]++;
      for (int port = 0; port < 8; port++) begin
        delay_moves[delay_taken[port]][delay_value[2*port +: 2]]++;
        delay_taken[port] = int'(delay_value[2*port +: 2]);
      end
      delay_edge = NEVER;
      delay_first_new = xt;
    end
    for (int chip = 0; chip < 8; chip++)
      record[h][chip] = tagged_record(xt - delay_taken[chip], chip);
  endfunction

  // FE_MASK
  // The words that a port delivers in slot Y are masked when its bit is 1 in cycle s - 1, that is after a
  // write at edge s - 2 or earlier. The write's edge lies after the clk_ctl edge that samples its request
  // and before ctl_ack rises, so a slot whose edge s - 2 falls between them may take either value. The
  // first crossing after a clk_main reset and the slots before it are unmasked.
  function automatic void mask_slot(int h);
    realtime edge_before;
    edge_before = $realtime - 1.5 * period_ns;
    slot_event[h] = -1;
    slot_old[h] = mask_now;
    slot_new[h] = mask_now;
    if (!main_live || epoch_first || main_live_pending) begin
      slot_old[h] = 8'h00;
      slot_new[h] = 8'h00;
      return;
    end
    if (!mask_write_open || edge_before < mask_write_sample || mask_write_value == mask_now)
      return;
    if (!mask_write_abandoned && ctl_ack === 1'b1 && ack_rise_time > mask_write_sample && ack_rise_time <= edge_before) begin
      slot_old[h] = mask_write_value;
      slot_new[h] = mask_write_value;
      return;
    end
    slot_new[h] = mask_write_value;
    slot_event[h] = mask_write_id;
    slot_index[h] = mask_write_slots;
    if (mask_write_slots == 0)
      mask_write_first = xt;
    mask_write_slots++;
  endfunction

  function automatic int slot_history(int slot);
    return ((slot % HISTORY) + HISTORY) % HISTORY;
  endfunction

  // whether the record of a crossing holds masked words of a chip, with choice j of the open slots
  function automatic bit chip_masked(int h, int chip, int choice);
    int hs;
    hs = slot_history(cross_source[h][chip]);
    if (slot_event[hs] >= 0 && slot_index[hs] >= choice)
      return slot_new[hs][chip];
    return slot_old[hs][chip];
  endfunction

  // the record that the crossing holds for a chip, with the choice in mask_choice
  function automatic logic [47:0] chip_record(int h, int chip);
    return chip_masked(h, chip, mask_choice) ? 48'hFFFF_FFFF_FFFF : record[h][chip];
  endfunction

  function automatic bit record_empty(logic [47:0] value);
    return value[47:40] == 8'hFF && value[35:28] == 8'hFF && value[23:16] == 8'hFF && value[11:4] == 8'hFF;
  endfunction

  // The slot that each chip's record comes from, and the write on which the crossing depends.
  function automatic void mask_crossing(int h);
    int hs;
    cross_mask_event[h] = -1;
    for (int chip = 0; chip < 8; chip++) begin
      cross_source[h][chip] = xt - ((data_mode == DATA_TAGGED) ? delay_taken[chip] : delay_now[chip]);
      hs = slot_history(cross_source[h][chip]);
      if (slot_event[hs] < 0 || slot_old[hs][chip] == slot_new[hs][chip] || record_empty(record[h][chip]))
        continue;
      if (cross_mask_event[h] >= 0 && cross_mask_event[h] != slot_event[hs])
        fail("bench: a crossing depends on two FE_MASK writes");
      cross_mask_event[h] = slot_event[hs];
    end
  endfunction

  // open slots of a write so far, all of them once its ack has been seen
  function automatic int mask_event_count(int event_id);
    if (mask_write_open && mask_write_id == event_id)
      return mask_write_slots;
    return mask_event_slots[event_id % MASK_EVENTS];
  endfunction

  function automatic void mask_write_begin(logic [15:0] data, realtime sample);
    if (mask_write_open)
      fail("bench: an FE_MASK write starts while another is open");
    mask_write_id++;
    mask_write_open = 1'b1;
    mask_write_value = data[7:0];
    mask_write_sample = sample;
    mask_write_slots = 0;
    mask_write_first = -1;
    mask_allowed[mask_write_id % MASK_EVENTS] = '1;
    mask_event_slots[mask_write_id % MASK_EVENTS] = 0;
  endfunction

  function automatic void mask_write_end(logic [7:0] value);
    fe_mask_reg = value;
    mask_now = value;
    if (!mask_write_open)
      return;
    mask_event_slots[mask_write_id % MASK_EVENTS] = mask_write_slots;
    mask_event_first[mask_write_id % MASK_EVENTS] = mask_write_first;
    mask_writes_open += (mask_write_slots > 0);
    mask_write_open = 1'b0;
  endfunction

  // A write whose master was reset has no ack to close its open slots. The first read after the reset
  // gives the value that masking uses: the new one, taken at some slot since the request, or the old one,
  // kept by every slot.
  function automatic void mask_write_settle(logic [15:0] value);
    int e;
    e = mask_write_id % MASK_EVENTS;
    mask_write_abandoned = 1'b0;
    if (value === 16'(mask_write_value)) begin
      mask_abandoned_new++;
      mask_write_end(mask_write_value);
    end else if (value === 16'(mask_now)) begin
      mask_abandoned_old++;
      if ((mask_allowed[e] & ~((32'd1 << mask_write_slots) - 1)) == 0)
        fail($sformatf("FE_MASK reads the old value %h after a write that met a clk_ctl reset, but the traffic took the new value %h",
                       mask_now, mask_write_value));
      mask_allowed[e] &= ~((32'd1 << mask_write_slots) - 1);
      mask_write_end(mask_now);
    end else begin
      fail($sformatf("FE_MASK reads %h after a write of %h met a clk_ctl reset, expected %h or %h", value, mask_write_value, mask_now, mask_write_value));
      mask_write_end(value[7:0]);
    end
  endfunction

  // latency store
  function automatic void apply_writes(int edge_limit);
    int x;
    int hx;
    int address;
    while (pending_writes.size() > 0) begin
      x = pending_writes[0];
      hx = x % HISTORY;
      if (cross_cycle[hx] + 5 >= edge_limit)
        break;
      void'(pending_writes.pop_front());
      address = cross_count[hx] % 512;
      store_cross[address] = x;
      store_lap[address] = cross_count[hx] / 512;
      store_number[address] = cross_number[hx];
      for (int chip = 0; chip < 8; chip++)
        store_record[address][chip] = record[hx][chip];
    end
  endfunction

  // stub window
  // A stub is high class when its bend magnitude is at most the threshold of its chip. The base revision
  // has one class, which is taken as high.
  function automatic logic [15:0] class_mask(int h, logic [15:0] low_register, logic [15:0] high_register);
    logic [15:0] mask;
    logic [31:0] thresholds;
    logic [11:0] slot;
    int bend;
    mask = '1;
    if (!TWO_CLASS)
      return mask;
    thresholds = {high_register, low_register};
    for (int chip = 0; chip < 8; chip++) begin
      for (int stub = 0; stub < 2; stub++) begin
        slot = (stub == 0) ? chip_record(h, chip)[47:36] : chip_record(h, chip)[35:24];
        bend = int'($signed(slot[3:0]));
        if (bend < 0)
          bend = -bend;
        mask[2*chip + stub] = bend <= int'(thresholds[4*chip +: 4]);
      end
    end
    return mask;
  endfunction

  function automatic logic [15:0] stub_present(int h);
    logic [15:0] present;
    for (int chip = 0; chip < 8; chip++) begin
      present[2*chip] = chip_record(h, chip)[47:40] != 8'hFF;
      present[2*chip + 1] = chip_record(h, chip)[35:28] != 8'hFF;
    end
    return present;
  endfunction

  // A crossing whose strobe comes after the clk_ctl edge that samples the request of a threshold write,
  // and before its acknowledge, may take either value. The model goes on with the old one and keeps
  // both classings, and the frame tells which crossing took the new value first.
  function automatic logic [15:0] crossing_classes(int h, int r);
    logic [15:0] old_mask;
    logic [15:0] values [2];
    realtime strobe_edge;
    ring_event[r] = -1;
    old_mask = class_mask(h, class_value[0], class_value[1]);
    if (!class_write_open)
      return old_mask;
    values = class_value;
    values[class_write_register] = class_write_value;
    strobe_edge = $realtime + period_ns / 2.0;
    if (strobe_edge < class_write_sample)
      return old_mask;
    if (ctl_ack === 1'b1)
      return class_mask(h, values[0], values[1]);
    if (((old_mask ^ class_mask(h, values[0], values[1])) & stub_present(h)) == 16'h0000)
      return old_mask;
    ring_event[r] = class_write_id;
    ring_event_index[r] = class_write_crossings;
    ring_mask_old[r] = old_mask;
    ring_mask_new[r] = class_mask(h, values[0], values[1]);
    class_write_crossings++;
    return old_mask;
  endfunction

  function automatic void window_add(int h, logic [15:0] high_mask, int offset);
    logic [11:0] slot;
    logic [17:0] entry;
    for (int chip = 0; chip < 8; chip++) begin
      step_drops[chip] = 0;
      step_high[chip] = 0;
      step_late[chip] = 0;
    end

    // high class first, then low class, each in window order
    for (int pass = 0; pass < 2; pass++) begin
      for (int chip = 0; chip < 8; chip++) begin
        for (int stub = 0; stub < 2; stub++) begin
          slot = (stub == 0) ? chip_record(h, chip)[47:36] : chip_record(h, chip)[35:24];
          if (slot[11:4] == 8'hFF || high_mask[2*chip + stub] != (pass == 0))
            continue;
          entry = {3'(offset), 3'(chip), slot};
          if (pass == 0) begin
            if (high_count == 16) begin
              step_drops[chip]++;
              step_high[chip]++;
              window_truncated = 1'b1;
            end else begin
              high_entry[high_count] = entry;
              high_count++;
              if (high_count + low_count > 16) begin
                low_count--;
                step_drops[int'(low_entry[low_count][14:12])]++;
                window_truncated = 1'b1;
              end
            end
          end else if (high_count + low_count >= 16) begin
            step_late[chip]++;
            window_truncated = 1'b1;
          end else begin
            low_entry[low_count] = entry;
            low_count++;
          end
        end
      end
    end
  endfunction

  logic [15:0] scratch_word [19];
  int scratch_words;

  function automatic void window_frame();
    logic [287:0] bits;
    int count;
    bits = '0;
    count = 0;
    for (int i = 0; i < high_count; i++) begin
      bits[287 - 18*count -: 18] = high_entry[i];
      count++;
    end
    for (int i = 0; i < low_count; i++) begin
      bits[287 - 18*count -: 18] = low_entry[i];
      count++;
    end
    scratch_words = (18 * count + 15) / 16;
    scratch_word[0] = {5'(count), window_truncated, TWO_CLASS, 9'(window_number)};
    for (int k = 1; k < 19; k++)
      scratch_word[k] = (k <= scratch_words) ? bits[287 - 16*(k - 1) -: 16] : 16'h0000;
  endfunction

  // frames of a window for each crossing at which the pending threshold write may take effect
  function automatic int window_alternatives();
    logic [17:0] keep_high [16];
    logic [17:0] keep_low [16];
    int keep_high_count;
    int keep_low_count;
    bit keep_truncated;
    logic [15:0] mask;
    int event_id;
    int choices;
    int slot;
    int r;
    int mask_id;
    bit differs;
    event_id = -1;
    mask_id = -1;
    for (int x = window_first; x <= xt; x++) begin
      r = x % RING;
      if (ring_event[r] >= 0) begin
        if (event_id >= 0 && ring_event[r] != event_id)
          fail("bench: two threshold writes take effect within one window");
        event_id = ring_event[r];
      end
      if (cross_mask_event[x % HISTORY] >= 0) begin
        if (mask_id >= 0 && cross_mask_event[x % HISTORY] != mask_id)
          fail("bench: two FE_MASK writes take effect within one window");
        mask_id = cross_mask_event[x % HISTORY];
      end
    end
    if (event_id >= 0 && mask_id >= 0)
      fail("bench: a threshold write and an FE_MASK write take effect within one window");
    if (mask_id >= 0)
      return mask_alternatives(mask_id);
    if (event_id < 0)
      return -1;
    choices = ((class_write_open && class_write_id == event_id) ? class_write_crossings : event_crossings[event_id % EVENTS]) + 1;
    if (choices > ALT_MAX) begin
      fail($sformatf("bench: a threshold write left %0d crossings open", choices - 1));
      choices = ALT_MAX;
    end
    slot = alt_next % ALT_SLOTS;
    alt_next++;
    alt_event[slot] = event_id;
    alt_mask[slot] = 1'b0;
    alt_choices[slot] = choices;
    keep_high = high_entry;
    keep_low = low_entry;
    keep_high_count = high_count;
    keep_low_count = low_count;
    keep_truncated = window_truncated;
    differs = 1'b0;

    // choice j: the open crossings before the j-th take the old value
    for (int j = 0; j < choices; j++) begin
      high_count = 0;
      low_count = 0;
      window_truncated = 1'b0;
      for (int x = window_first; x <= xt; x++) begin
        r = x % RING;
        mask = ring_mask[r];
        if (ring_event[r] == event_id)
          mask = (ring_event_index[r] < j) ? ring_mask_old[r] : ring_mask_new[r];
        window_add(x % HISTORY, mask, x - window_first);
        for (int chip = 0; chip < 8; chip++)
          if (step_drops[chip] != ring_drops[r][chip] || step_high[chip] != ring_high[r][chip] || step_late[chip] != ring_late[r][chip])
            differs = 1'b1;
      end
      window_frame();
      for (int k = 0; k < 19; k++)
        alt_word[slot][j][k] = scratch_word[k];
    end
    high_entry = keep_high;
    low_entry = keep_low;
    high_count = keep_high_count;
    low_count = keep_low_count;
    window_truncated = keep_truncated;
    if (differs)
      fail($sformatf("bench: the drops of the window from crossing %0d depend on when a threshold write takes effect", window_first));
    return slot;
  endfunction

  // Frames of a window for each choice of the open slots of an FE_MASK write. The drops must not depend
  // on the choice, since the counters are judged against one value.
  function automatic int mask_alternatives(int event_id);
    logic [17:0] keep_high [16];
    logic [17:0] keep_low [16];
    int keep_high_count;
    int keep_low_count;
    bit keep_truncated;
    int choices;
    int slot;
    int r;
    bit differs;
    choices = mask_event_count(event_id) + 1;
    if (choices > ALT_MAX) begin
      fail($sformatf("bench: an FE_MASK write left %0d slots open", choices - 1));
      choices = ALT_MAX;
    end
    slot = alt_next % ALT_SLOTS;
    alt_next++;
    alt_event[slot] = event_id;
    alt_mask[slot] = 1'b1;
    alt_choices[slot] = choices;
    keep_high = high_entry;
    keep_low = low_entry;
    keep_high_count = high_count;
    keep_low_count = low_count;
    keep_truncated = window_truncated;
    differs = 1'b0;
    for (int j = 0; j < choices; j++) begin
      high_count = 0;
      low_count = 0;
      window_truncated = 1'b0;
      mask_choice = j;
      for (int x = window_first; x <= xt; x++) begin
        r = x % RING;
        window_add(x % HISTORY, ring_mask[r], x - window_first);
        for (int chip = 0; chip < 8; chip++)
          if (step_drops[chip] != ring_drops[r][chip] || step_high[chip] != ring_high[r][chip] || step_late[chip] != ring_late[r][chip])
            differs = 1'b1;
      end
      window_frame();
      for (int k = 0; k < 19; k++)
        alt_word[slot][j][k] = scratch_word[k];
    end
    mask_choice = MASK_OLD;
    high_entry = keep_high;
    low_entry = keep_low;
    high_count = keep_high_count;
    low_count = keep_low_count;
    window_truncated = keep_truncated;
    if (differs)
      fail($sformatf("bench: the drops of the window from crossing %0d depend on when an FE_MASK write takes effect", window_first));
    return slot;
  endfunction

  function automatic void close_window(int h);
    int f;
    f = frame_next % FRAMES;
    frame_next++;
    window_frame();
    for (int k = 0; k < 19; k++)
      frame_word[f][k] = scratch_word[k];
    frame_stub_words[f] = scratch_words;
    frame_header_cycle[f] = cross_cycle[h] + 8;
    frame_last_input[f] = cross_cycle[h] + 2;
    frame_first[f] = window_first;
    frame_alt[f] = window_alternatives();
    expected_frames.push_back(f);
  endfunction

  function automatic void window_step(int h);
    int r;
    if (window_offset == 0) begin
      high_count = 0;
      low_count = 0;
      window_truncated = 1'b0;
      window_number = crossing_number;
      window_first = xt;
    end
    r = xt % RING;
    ring_mask[r] = crossing_classes(h, r);
    window_add(h, ring_mask[r], window_offset);
    for (int chip = 0; chip < 8; chip++) begin
      ring_drops[r][chip] = step_drops[chip];
      ring_high[r][chip] = step_high[chip];
      ring_late[r][chip] = step_late[chip];
      counter_total[chip] += step_drops[chip] + step_late[chip];
      if (TWO_CLASS)
        counter_total[CNT_HIGH + chip] += step_high[chip];
    end
    if (window_offset == 7)
      close_window(h);
  endfunction

  // readout engine
  function automatic int new_packet(int crossing);
    int p;
    p = packet_next % PACKETS;
    packet_next++;
    packet_cross[p] = crossing;
    packet_count[p] = write_count;
    packet_number[p] = crossing_number;
    packet_source[p] = crossing;
    packet_latency[p] = latency_reg;
    packet_stored[p] = -1;
    return p;
  endfunction

  function automatic void build_packet(int p, int address);
    logic [383:0] bits;
    logic [31:0] map;
    logic [11:0] value;
    int slots;
    int words;
    int chip;
    int hx;
    bits = '0;
    map = '0;
    slots = 0;
    hx = store_cross[address] % HISTORY;
    for (int slot = 0; slot < 32; slot++) begin
      chip = slot / 4;
      value = store_record[address][chip][47 - 12*(slot % 4) -: 12];
      if (chip_masked(hx, chip, mask_choice))
        value = 12'hFFF;
      if (value[11:4] != 8'hFF) begin
        map[slot] = 1'b1;
        bits[383 - 12*slots -: 12] = value;
        slots++;
      end
    end
    words = (12 * slots + 15) / 16;
    packet_word[p][1] = map[31:16];
    packet_word[p][2] = map[15:0];
    for (int k = 0; k < words; k++)
      packet_word[p][3 + k] = bits[383 - 16*k -: 16];
    packet_length[p] = 3 + words;
  endfunction

  // The packet of a crossing that depends on an FE_MASK write, for each choice that the frames and packets
  // so far allow. Candidates that give the same words are one.
  function automatic void packet_alternatives(int p, int address);
    int event_id;
    int choices;
    int a;
    int k;
    bit same;
    packet_alt[p] = -1;
    event_id = cross_mask_event[store_cross[address] % HISTORY];
    if (event_id < 0) begin
      build_packet(p, address);
      return;
    end
    choices = mask_event_count(event_id) + 1;
    a = packet_alt_next % PACKET_ALTS;
    packet_alt_next++;
    packet_alt_count[a] = 0;
    packet_alt_event[a] = event_id;
    for (int j = 0; j < choices; j++) begin
      if (!mask_allowed[event_id % MASK_EVENTS][j] && !(j == choices - 1 && (mask_allowed[event_id % MASK_EVENTS] >> j) != 0))
        continue;
      mask_choice = j;
      build_packet(p, address);
      k = -1;
      for (int c = 0; c < packet_alt_count[a] && k < 0; c++) begin
        same = packet_alt_length[a][c] == packet_length[p];
        for (int w = 1; w < packet_length[p] && same; w++)
          same = packet_alt_word[a][c][w] === packet_word[p][w];
        if (same)
          k = c;
      end
      if (k < 0) begin
        if (packet_alt_count[a] == PACKET_CHOICES) begin
          fail("bench: a packet has more candidates than the bench keeps");
          break;
        end
        k = packet_alt_count[a];
        packet_alt_count[a]++;
        packet_alt_choices[a][k] = 0;
        packet_alt_length[a][k] = packet_length[p];
        for (int w = 0; w < 27; w++)
          packet_alt_word[a][k][w] = packet_word[p][w];
      end
      packet_alt_choices[a][k] |= (j == choices - 1) ? ~((32'd1 << j) - 1) : 32'd1 << j;
    end
    mask_choice = MASK_OLD;
    if (packet_alt_count[a] == 0) begin
      fail($sformatf("bench: no outcome of the FE_MASK write is left for the packet of crossing %0d", store_cross[address]));
      build_packet(p, address);
      return;
    end
    for (int w = 0; w < 27; w++)
      packet_word[p][w] = packet_alt_word[a][0][w];
    packet_length[p] = packet_alt_length[a][0];
    if (packet_alt_count[a] > 1)
      packet_alt[p] = a;
  endfunction

  // The slot map of a packet with candidates picks one. Its choices must agree with what the frames and
  // packets before it have shown.
  function automatic bit packet_alternative_word(int p, logic [15:0] word);
    int a;
    int e;
    int unsigned choices;
    a = packet_alt[p];
    for (int c = 0; c < packet_alt_count[a]; c++)
      if (packet_alt_word[a][c][current_word] !== word)
        packet_candidates &= ~(32'd1 << c);
    if (packet_candidates == 0) begin
      fail($sformatf("packet of crossing %0d word %0d is %h, which no slot at which the FE_MASK write may take effect explains (%h with the old value)",
                     packet_cross[p], current_word, word, packet_alt_word[a][0][current_word]));
      return 1'b0;
    end
    choices = 0;
    for (int c = packet_alt_count[a] - 1; c >= 0; c--)
      if (packet_candidates[c]) begin
        choices |= packet_alt_choices[a][c];
        for (int w = 0; w < 27; w++)
          packet_word[p][w] = packet_alt_word[a][c][w];
        stored_words += packet_alt_length[a][c] - packet_length[p];
        packet_stored[p] = packet_alt_length[a][c];
        packet_length[p] = packet_alt_length[a][c];
      end
    if (current_word < 2)
      return 1'b1;
    e = packet_alt_event[a] % MASK_EVENTS;
    if ((mask_allowed[e] & choices) == 0) begin
      fail($sformatf("packet of crossing %0d takes the FE_MASK write from another slot than the frames and packets before it", packet_cross[p]));
      return 1'b0;
    end
    mask_allowed[e] &= choices;
    mask_packets_judged++;
    packet_alt[p] = -1;
    return 1'b1;
  endfunction

  function automatic void engine_start(int p, int t);
    int h;
    int target;
    int address;
    int lap;
    h = t % HISTORY;
    last_start = t;
    if (t - packet_cross[p] > longest_wait)
      longest_wait = t - packet_cross[p];
    packet_start[p] = cross_cycle[h];
    packet_word[p][0] = {4'b1000, 12'(packet_number[p])};
    packet_length[p] = 1;
    packet_alt[p] = -1;
    if (packet_count[p] < packet_latency[p]) begin
      packet_word[p][0][13] = 1'b1;
      counter_total[CNT_NODATA]++;
    end else begin
      target = (packet_count[p] - packet_latency[p]) & 32'h1FFFF;
      address = target % 512;
      lap = target / 512;
      apply_writes(cross_cycle[h] + 3);
      if (store_lap[address] < 0)
        fail($sformatf("stimulus: the accept of crossing %0d reads a store entry never written", packet_cross[p]));
      if (store_lap[address] != lap) begin
        packet_word[p][0][13] = 1'b1;
        counter_total[CNT_TAG]++;
      end else begin
        // a packet with data carries the number that its crossing was written with
        packet_word[p][0][11:0] = 12'(store_number[address]);
        packet_source[p] = packet_cross[p] - packet_latency[p];
        packet_alternatives(p, address);
      end
    end
    expected_packets.push_back(p);
    numbering_packets.push_back(p);
  endfunction

  function automatic void model_crossing(int t, bit [3:0] command);
    int h;
    bit parity_good;
    bit accept;
    bit resync;
    int p;
    h = t % HISTORY;
    cross_live[h] = main_live;
    cross_epoch[h] = main_epoch;
    cross_number_reset[h] = 1'b0;
    framed_number[h] = -1;
    if (!main_live)
      return;
    if (epoch_first) begin
      write_count = 0;
      crossing_number = 0;
      window_offset = 0;
      epoch_first = 1'b0;
    end else begin
      write_count = (write_count + 1) & 32'h1FFFF;
      crossing_number = (crossing_number + 1) % 4096;
      window_offset = (window_offset + 1) % 8;
    end

    parity_good = command[3] == ^command[2:0];
    accept = 1'b0;
    resync = 1'b0;
    if (!parity_good) begin
      counter_total[CNT_PARITY]++;
    end else begin
      if (command[1]) begin
        crossing_number = 0;
        cross_number_reset[h] = 1'b1;
      end
      if (command[2]) begin
        window_offset = 0;
        resync = 1'b1;
      end
      accept = command[0];
    end
    cross_count[h] = write_count;
    cross_number[h] = crossing_number;
    pending_writes.push_back(t);
    window_step(h);

    if (resync) begin
      queue_accepts.delete();
      last_start = NEVER;
      cut_cycle.push_back(cross_cycle[h] + 3);
      cut_cross.push_back(t);
    end

    // queue release, then the new accept
    if (queue_accepts.size() > 0 && t - last_start >= 3) begin
      p = queue_accepts.pop_front();
      engine_start(p, t);
    end
    if (accept) begin
      counter_total[CNT_ACCEPTS]++;
      accepts_seen++;
      if (accepts_seen == 1) begin
        accept_first_time = $realtime;
        accept_first_xt = t;
      end
      accept_last_time = $realtime;
      if (queue_accepts.size() == 0 && t - last_start >= 3) begin
        p = new_packet(t);
        engine_start(p, t);
      end else if (queue_accepts.size() >= 4) begin
        counter_total[CNT_DROPS]++;
      end else begin
        p = new_packet(t);
        queue_accepts.push_back(p);
      end
    end
  endfunction

  function automatic void model_main_reset();
    main_live = 1'b0;
    main_epoch++;
    numbering_packets.delete();
    numbering_unchecked += numbering_word.size();
    numbering_word.delete();
    numbering_source.delete();
    main_live_pending = 1'b0;
    apply_writes(cycle);
    pending_writes.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      counter_total[i] = 0;
      counter_base_low[i] = 0;
      counter_base_high[i] = 0;
    end
    latency_reg = 500;
    fe_delay_reg = 0;
    if (mask_write_open)
      fail("bench: an FE_MASK write meets a clk_main reset, which the bench does not model");
    mask_write_end(8'h00);
    if (TWO_CLASS) begin
      class_value[0] = 16'hFFFF;
      class_value[1] = 16'hFFFF;
    end
    class_write_open = 1'b0;
    reset_cycle = cycle;
    for (int port = 0; port < 8; port++) begin
      delay_now[port] = 0;
      delay_next[port] = 0;
    end
    delay_switch_request = 1'b0;
    queue_accepts.delete();
    last_start = NEVER;
    expected_frames.delete();
    expected_packets.delete();
    cut_cycle.delete();
    cut_cross.delete();
    active_frame = -1;
    current_packet = -1;
    hunting = 1'b0;
    structure_remaining = 0;
    structure_map_left = 0;
    stored_words = 0;
    sent_words = 0;
    last_cut = cycle;
  endfunction

  // main-domain pins, one call per clk_main cycle
  function automatic void new_crossing();
    int h;
    bit [3:0] command;
    h = xt % HISTORY;
    command = 4'b0000;
    apply_writes(cycle);
    while (generated_up_to < xt + 3) begin
      generated_up_to++;
      generate_record(generated_up_to);
    end
    cross_cycle[h] = cycle;
    cross_no_strobe[h] = plan_no_strobe.exists(xt);
    if (cross_no_strobe[h])
      plan_no_strobe.delete(xt);

    // The synchronizer lets go at the second edge after the pin rises, so a strobe sampled at that edge or
    // earlier is still ignored and the first one sampled at the third edge opens crossing 0.
    if (main_live_pending && !cross_no_strobe[h] && cycle >= main_release_cycle + 2) begin
      main_live = 1'b1;
      epoch_first = 1'b1;
      main_live_pending = 1'b0;
    end
    if (data_mode == DATA_VECTORS) begin
      if (xt < vector_crossings)
        command = vector_in[xt][387:384];
    end else if (plan_command.exists(xt)) begin
      command = plan_command[xt];
      plan_command.delete(xt);
    end else if (auto_accept && xt >= auto_next) begin
      command = 4'b1001;
      auto_next = xt + random_range(auto_gap_low, auto_gap_high);
    end
    cross_command[h] = command;
    mask_slot(h);
    if (data_mode == DATA_TAGGED)
      tagged_crossing(h);
    mask_crossing(h);
    model_crossing(xt, command);
    for (int i = 0; i < COUNTERS; i++) begin
      counter_snapshot[h][i] = counter_total[i];
      counter_late[h][i] = counter_total[i];
    end
    if (cross_live[h])
      for (int chip = 0; chip < 8; chip++)
        counter_snapshot[h][chip] -= ring_late[xt % RING][chip];
  endfunction

  function automatic void drive_crossing();
    int h;
    logic [47:0] words;
    phase = (phase == 2) ? 0 : phase + 1;
    if (main_release_request && rst_main_n === 1'b0 && phase == release_phase) begin
      rst_main_n = 1'b1;
      main_release_request = 1'b0;
      main_release_cycle = cycle;
      main_live_pending = 1'b1;
    end
    if (phase == 0) begin
      if (delay_switch_request) begin
        for (int port = 0; port < 8; port++)
          delay_now[port] = delay_next[port];
        delay_switch_request = 1'b0;
      end
      xt = xt + 1;
      new_crossing();
    end
    h = xt % HISTORY;
    for (int port = 0; port < 8; port++) begin
      words = (data_mode == DATA_TAGGED) ? tagged_record(xt, port) : record[(xt + delay_now[port]) % HISTORY][port];
      fe_data[port] = words[47 - 16*phase -: 16];
    end
    fc_strobe = phase == 0 && !cross_no_strobe[h];
    fc_cmd = (phase == 0) ? cross_command[h] : 4'(random_word());
  endfunction

  // uplink parser
  function automatic bit header_matches(logic [15:0] word, int p);
    if (word === packet_word[p][0])
      return 1'b1;
    return word[14] === 1'b1 && (word & 16'hBFFF) === packet_word[p][0];
  endfunction

  function automatic void occupancy_check(int p, bit overflow);
    int decision;
    int occupancy;
    int size;
    decision = packet_start[p] + 1;
    if (decision < last_cut)
      decision = last_cut;
    if (cycle - decision >= SENT_LOG)
      return;
    size = packet_length[p];
    occupancy = stored_words - sent_log[decision % SENT_LOG];
    if (overflow && occupancy <= 2040 - size)
      fail($sformatf("overflow header for crossing %0d with %0d words held and %0d to store", packet_cross[p], occupancy, size));
    if (!overflow && occupancy > 2040 - size + 32)
      fail($sformatf("packet of crossing %0d stored with %0d words held, past the reserve", packet_cross[p], occupancy));
  endfunction

  function automatic void begin_packet(int p, logic [15:0] word);
    bit overflow;
    overflow = word !== packet_word[p][0];
    occupancy_check(p, overflow);
    sent_words++;
    if (overflow) begin
      counter_total[CNT_OVERFLOWS]++;
      overflow_headers++;
      packets_lost++;
      packet_position[p] = stored_words;
      packet_stored[p] = 1;
      stored_words += 1;
      if (!overflow_allowed)
        fail($sformatf("overflow header %h for the accept of crossing %0d", word, packet_cross[p]));
      return;
    end
    packet_position[p] = stored_words;
    packet_stored[p] = packet_length[p];
    stored_words += packet_length[p];
    if (packet_length[p] == 1) begin
      packets_intact++;
    end else begin
      current_packet = p;
      current_word = 1;
      packet_candidates = '1;
    end
  endfunction

  // Headers are taken in accept order by structure alone, so a packet whose header differs from the
  // bench's own expectation is still judged against the numbers that the frames give.
  function automatic void numbering_header(logic [15:0] word);
    int p;
    if (numbering_packets.size() == 0)
      return;
    p = numbering_packets.pop_front();
    numbering_word.push_back(int'(word));
    numbering_source.push_back(word[13] === 1'b1 ? packet_cross[p] : packet_cross[p] - packet_latency[p]);
    numbering_resolve();
  endfunction

  function automatic void numbering_resolve();
    int keep_word [$];
    int keep_source [$];
    int h;
    foreach (numbering_word[i]) begin
      h = numbering_source[i] % HISTORY;
      if (framed_number[h] >= 0) begin
        numbering_checked++;
        if (numbering_word[i] % 512 != framed_number[h])
          fail($sformatf("packet header %h, but the frames give crossing %0d the number %0d (bits 8:0)", 16'(numbering_word[i]), numbering_source[i], framed_number[h]));
      end else if (numbering_source[i] < xt - 64) begin
        numbering_unchecked++;
      end else begin
        keep_word.push_back(numbering_word[i]);
        keep_source.push_back(numbering_source[i]);
      end
    end
    numbering_word = keep_word;
    numbering_source = keep_source;
  endfunction

  // a frame header numbers every nearby crossing of its epoch that no crossing reset separates from it
  function automatic void numbering_frame(int first, int number);
    int h;
    int base;
    bit reset_between;
    base = first % HISTORY;
    for (int x = first - 16; x <= first + 16 && x <= xt; x++) begin
      if (x < 0)
        continue;
      h = x % HISTORY;
      if (!cross_live[h] || cross_epoch[h] != cross_epoch[base])
        continue;
      reset_between = 1'b0;
      for (int y = (x < first ? x : first) + 1; y <= (x < first ? first : x); y++)
        if (cross_number_reset[y % HISTORY])
          reset_between = 1'b1;
      if (!reset_between)
        framed_number[h] = (number + x - first + 4096) % 512;
    end
    numbering_resolve();
  endfunction

  function automatic void structure_word(logic [15:0] word);
    if (structure_remaining == 0 && structure_map_left == 0) begin
      if (word === 16'h0000)
        return;
      seen_readout_words.push_back(word);
      numbering_header(word);
      if (word[14] !== 1'b1 && word[13] !== 1'b1)
        structure_map_left = 2;
      structure_slots = 0;
      return;
    end
    seen_readout_words.push_back(word);
    if (structure_map_left > 0) begin
      structure_slots += $countones(word);
      structure_map_left--;
      if (structure_map_left == 0)
        structure_remaining = (12 * structure_slots + 15) / 16;
      return;
    end
    structure_remaining--;
  endfunction

  function automatic void readout_word(logic [15:0] word);
    int p;
    int found;
    int depth;
    int committed;
    structure_word(word);
    if (current_packet >= 0) begin
      p = current_packet;
      if (packet_alt[p] >= 0 && !packet_alternative_word(p, word)) begin
        packets_lost++;
        current_packet = -1;
        hunting = 1'b1;
        return;
      end
      if (word !== packet_word[p][current_word]) begin
        fail($sformatf("packet of crossing %0d word %0d is %h, expected %h", packet_cross[p], current_word, word, packet_word[p][current_word]));
        packets_lost++;
        current_packet = -1;
        hunting = 1'b1;
        return;
      end
      sent_words++;
      current_word++;
      if (current_word == packet_length[p]) begin
        packets_intact++;
        current_packet = -1;
      end
      return;
    end
    if (word === 16'h0000) begin
      if (expected_packets.size() > 0) begin
        p = expected_packets[0];
        committed = packet_start[p] + 7 + (stored_words % 8 + packet_length[p] + 7) / 8;
        if (cycle > committed + 12)
          fail($sformatf("idle readout word while the packet of crossing %0d, committed by cycle %0d, waits", packet_cross[p], committed));
      end
      return;
    end
    found = -1;
    depth = hunting ? 8 : 1;
    for (int j = 0; j < expected_packets.size() && j < depth; j++) begin
      if (header_matches(word, expected_packets[j])) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      if (!hunting) begin
        if (expected_packets.size() == 0)
          fail($sformatf("readout word %h with no packet outstanding", word));
        else
          fail($sformatf("readout word %h, expected the header %h of crossing %0d", word, packet_word[expected_packets[0]][0], packet_cross[expected_packets[0]]));
      end
      hunting = 1'b1;
      return;
    end
    for (int j = 0; j < found; j++) begin
      packets_lost++;
      void'(expected_packets.pop_front());
    end
    hunting = 1'b0;
    p = expected_packets.pop_front();
    begin_packet(p, word);
  endfunction

  function automatic void apply_cut(int resync_cross, int at_cycle);
    int keep [$];
    while (expected_frames.size() > 0 && frame_header_cycle[expected_frames[expected_frames.size() - 1]] >= at_cycle)
      void'(expected_frames.pop_back());
    foreach (expected_packets[j])
      if (packet_cross[expected_packets[j]] >= resync_cross)
        keep.push_back(expected_packets[j]);
    expected_packets = keep;
    keep.delete();
    foreach (numbering_packets[j])
      if (packet_cross[numbering_packets[j]] >= resync_cross)
        keep.push_back(numbering_packets[j]);
    numbering_packets = keep;
    active_frame = -1;
    if (current_packet >= 0)
      packets_cut++;
    current_packet = -1;
    hunting = 1'b0;
    structure_remaining = 0;
    structure_map_left = 0;
    stored_words = 0;
    sent_words = 0;
    last_cut = at_cycle;
  endfunction

  // frames whose classes depend on a threshold write
  function automatic void alternatives_header(int f, logic [15:0] word);
    int slot;
    slot = frame_alt[f];
    alt_candidates = 0;
    for (int j = 0; j < alt_choices[slot]; j++)
      if (alt_word[slot][j][0] === word)
        alt_candidates |= 32'd1 << j;
    if (alt_candidates == 0)
      fail($sformatf("frame header %h, expected %h", word, frame_word[f][0]));
  endfunction

  function automatic void alternatives_resolve(int f);
    int slot;
    int event_index;
    int last;
    int first;
    int unsigned allowed;
    slot = frame_alt[f];
    event_index = alt_event[slot] % (alt_mask[slot] ? MASK_EVENTS : EVENTS);
    last = alt_choices[slot] - 1;
    if (alt_candidates == 0)
      return;
    allowed = 0;
    first = -1;
    for (int j = 0; j <= last; j++) begin
      if (alt_candidates[j] && first < 0)
        first = j;
      if (alt_candidates[j])
        allowed |= (j < last) ? 32'd1 << j : ~((32'd1 << last) - 1);
    end
    if (alt_mask[slot]) begin
      if ((mask_allowed[event_index] & allowed) == 0) begin
        fail($sformatf("frame %h takes the FE_MASK write from another slot than the frames and packets before it", frame_word[f][0]));
        return;
      end
      mask_allowed[event_index] &= allowed;
      if (alt_candidates != (32'd1 << alt_choices[slot]) - 1)
        mask_frames_judged++;
      return;
    end
    if ((event_allowed[event_index] & allowed) == 0) begin
      fail($sformatf("frame %h takes the new thresholds from another crossing than the frame before it", frame_word[f][0]));
      return;
    end
    event_allowed[event_index] &= allowed;
    class_writes_judged++;
    class_switch_seen[first]++;
  endfunction

  function automatic void alternatives_word(int f, logic [15:0] word);
    int slot;
    int unsigned earlier;
    slot = frame_alt[f];
    earlier = alt_candidates;
    for (int j = 0; j < alt_choices[slot]; j++)
      if (alt_word[slot][j][frame_position] !== word)
        alt_candidates &= ~(32'd1 << j);
    if (earlier != 0 && alt_candidates == 0)
      fail($sformatf("stub word %0d of frame %h is %h, which no crossing at which the %s write may take effect explains (%h with the old value throughout)",
                     frame_position, frame_word[f][0], word, alt_mask[slot] ? "FE_MASK" : "threshold", frame_word[f][frame_position]));
    if (frame_position == seen_stub_words)
      alternatives_resolve(f);
  endfunction

  // packets against the frames, from the uplink alone
  // Each accepted crossing's packet must show for every chip the stubs that the frame listed for that
  // crossing, and clusters from the same crossing of the port as those stubs. A truncated window is
  // judged only for the chips before its last entry, and only while its list is in window order.
  function automatic void carried_frame();
    logic [287:0] bits;
    int f;
    f = carried_next % CARRIED;
    carried_next++;
    bits = '0;
    for (int k = 1; k <= carried_stub_words; k++)
      bits[287 - 16*(k - 1) -: 16] = carried_word[k];
    carried_number[f] = int'(carried_word[0][8:0]);
    carried_truncated[f] = carried_word[0][10];
    carried_count[f] = int'(carried_word[0][15:11]);
    if (carried_count[f] > 16)
      carried_count[f] = 16;
    for (int i = 0; i < carried_count[f]; i++)
      carried_entry[f][i] = bits[287 - 18*i -: 18];
  endfunction

  function automatic string slot_text(logic [11:0] values [2], int count);
    string text;
    if (count == 0)
      return "none";
    text = $sformatf("%h", values[0]);
    for (int i = 1; i < count; i++)
      text = $sformatf("%s %h", text, values[i]);
    return text;
  endfunction

  function automatic void judge_chip(int number, int f, int offset, int chip, logic [31:0] map, logic [11:0] slot [32], bit covered);
    logic [11:0] packet_stubs [2];
    logic [11:0] frame_stubs [2];
    logic [11:0] source_stubs [2];
    logic [7:0] parts [3];
    int packet_count;
    int frame_count;
    int source_count;
    bit differ;

    // stubs of the packet and of the frame
    packet_count = 0;
    for (int stub = 0; stub < 2; stub++)
      if (map[4*chip + stub]) begin
        packet_stubs[packet_count] = slot[4*chip + stub];
        packet_count++;
      end
    frame_count = 0;
    for (int i = 0; i < carried_count[f]; i++)
      if (int'(carried_entry[f][i][17:15]) == offset && int'(carried_entry[f][i][14:12]) == chip) begin
        if (frame_count < 2)
          frame_stubs[frame_count] = carried_entry[f][i][11:0];
        frame_count++;
      end
    if (covered) begin
      agreement_chips++;
      if (frame_count > 0)
        agreement_stubs++;
      differ = packet_count != frame_count;
      for (int i = 0; i < packet_count && !differ; i++)
        differ = packet_stubs[i] !== frame_stubs[i];
      if (differ)
        fail($sformatf("packet of crossing %0d, chip %0d: stubs %s, but the frame listed %s for that crossing",
                       number, chip, slot_text(packet_stubs, packet_count), slot_text(frame_stubs, frame_count > 2 ? 2 : frame_count)));
    end else begin
      agreement_skipped++;
    end

    // A chip with no slot at all was masked. Its stubs are judged above against the frame, and the bench
    // judges against the FE_MASK writes whether it should have been.
    if (map[4*chip +: 4] == 4'b0000) begin
      agreement_masked++;
      return;
    end

    // the three write parts of the clusters, each naming its source crossing
    if (!map[4*chip + 2] || !map[4*chip + 3]) begin
      fail($sformatf("packet of crossing %0d, chip %0d: a cluster is missing, and tagged data has both", number, chip));
      return;
    end
    parts[0] = slot[4*chip + 2][11:4];
    parts[1] = {slot[4*chip + 2][3:0], slot[4*chip + 3][11:8]};
    parts[2] = slot[4*chip + 3][7:0];
    if (parts[0] !== parts[1] || parts[1] !== parts[2] || parts[0][7] !== 1'b0) begin
      fail($sformatf("packet of crossing %0d, chip %0d: its cluster parts carry crossing tags %h, %h and %h, so the stored words mix crossings",
                     number, chip, parts[0], parts[1], parts[2]));
      return;
    end
    if ((number - int'(parts[0]) + 4096) % 128 > 3)
      fail($sformatf("packet of crossing %0d, chip %0d: its data was sent at crossing tag %h, more than three crossings earlier",
                     number, chip, parts[0]));

    // stubs of the same source crossing as the clusters
    source_count = tagged_stubs(int'(parts[0]), chip) ? 2 : 0;
    source_stubs[0] = {parts[0], parts[0][3:0]};
    source_stubs[1] = source_stubs[0];
    differ = packet_count != source_count;
    for (int i = 0; i < packet_count && !differ; i++)
      differ = packet_stubs[i] !== source_stubs[i];
    if (differ)
      fail($sformatf("packet of crossing %0d, chip %0d: stubs %s, but its clusters come from crossing tag %h, whose stubs are %s",
                     number, chip, slot_text(packet_stubs, packet_count), parts[0], slot_text(source_stubs, source_count)));
  endfunction

  function automatic void judge_packet();
    logic [383:0] bits;
    logic [31:0] map;
    logic [11:0] slot [32];
    logic [5:0] last;
    int number;
    int f;
    int offset;
    int position;
    bit ordered;
    number = int'(taken_word[0][11:0]);
    map = {taken_word[1], taken_word[2]};
    bits = '0;
    for (int k = 3; k < taken_length; k++)
      bits[383 - 16*(k - 3) -: 16] = taken_word[k];
    position = 0;
    for (int s = 0; s < 32; s++) begin
      slot[s] = 12'hFFF;
      if (map[s]) begin
        slot[s] = bits[383 - 12*position -: 12];
        position++;
      end
    end

    // the frame of the crossing, newest first
    f = -1;
    offset = 0;
    for (int k = 0; k < CARRIED && k < carried_next && f < 0; k++) begin
      offset = (number % 512 - carried_number[(carried_next - 1 - k) % CARRIED] + 512) % 512;
      if (offset < 8)
        f = (carried_next - 1 - k) % CARRIED;
    end
    if (f < 0) begin
      fail($sformatf("packet of crossing %0d, but no frame carried that crossing", number));
      return;
    end
    agreement_packets++;

    ordered = 1'b1;
    for (int i = 1; i < carried_count[f]; i++)
      if (carried_entry[f][i][17:12] < carried_entry[f][i - 1][17:12])
        ordered = 1'b0;
    last = (carried_count[f] > 0) ? carried_entry[f][carried_count[f] - 1][17:12] : 6'd0;
    for (int chip = 0; chip < 8; chip++)
      judge_chip(number, f, offset, chip, map, slot, !carried_truncated[f] || (ordered && {3'(offset), 3'(chip)} < last));
  endfunction

  // Headers with the overflow or no-data flag stand alone and are not judged.
  function automatic void taken_step(logic [15:0] word);
    if (taken_length == 0 && word === 16'h0000)
      return;
    taken_word[taken_length] = word;
    taken_length++;
    if (taken_length == 1)
      taken_needed = (word[14] === 1'b1 || word[13] === 1'b1) ? 1 : 3;
    else if (taken_length == 3)
      taken_needed = 3 + (12 * $countones({taken_word[1], taken_word[2]}) + 15) / 16;
    if (taken_length == taken_needed) begin
      if (taken_needed > 1)
        judge_packet();
      taken_length = 0;
    end
  endfunction

  function automatic void carried_step(logic [15:0] word, logic frame);
    if (frame === 1'b1) begin
      carried_position = 0;
      carried_word[0] = word;
      carried_stub_words = (18 * int'(word[15:11]) + 15) / 16;
      if (carried_stub_words > 18)
        carried_stub_words = 18;
      if (carried_stub_words == 0)
        carried_frame();
      return;
    end
    if (carried_position < 0 || carried_position >= 23)
      return;
    carried_position++;
    if (carried_position <= carried_stub_words) begin
      carried_word[carried_position] = word;
      if (carried_position == carried_stub_words)
        carried_frame();
      return;
    end
    taken_step(word);
  endfunction

  function automatic void uplink_step();
    logic [15:0] word;
    logic frame;
    int f;
    word = up_data;
    frame = up_frame;
    if (trace_uplink)
      $display("uplink cycle %0d frame %b word %h", cycle, frame, word);
    if (rst_main_n !== 1'b1) begin
      if (word !== 16'h0000 || frame !== 1'b0)
        fail($sformatf("uplink sends %h with up_frame %b during a main reset", word, frame));
      return;
    end
    if (agreement_on)
      carried_step(word, frame);
    while (cut_cycle.size() > 0 && cut_cycle[0] <= cycle) begin
      apply_cut(cut_cross[0], cut_cycle[0]);
      void'(cut_cycle.pop_front());
      void'(cut_cross.pop_front());
    end
    while (expected_frames.size() > 0 && frame_header_cycle[expected_frames[0]] + 3 < cycle) begin
      fail($sformatf("no frame header at cycle %0d (expected %h)", frame_header_cycle[expected_frames[0]], frame_word[expected_frames[0]][0]));
      void'(expected_frames.pop_front());
    end

    // frame header
    if (frame === 1'b1) begin
      if (expected_frames.size() > 0 && frame_header_cycle[expected_frames[0]] <= cycle + 3) begin
        f = expected_frames.pop_front();
        if (cycle - frame_last_input[f] > header_latency_max)
          header_latency_max = cycle - frame_last_input[f];
        if (cycle != frame_header_cycle[f])
          fail($sformatf("frame header %0d cycles after the last input word, expected 6", cycle - frame_last_input[f]));
        if (frame_alt[f] >= 0)
          alternatives_header(f, word);
        else if (word !== frame_word[f][0])
          fail($sformatf("frame header %h, expected %h", word, frame_word[f][0]));
        active_frame = f;
        frame_position = 0;
        seen_frame_words.push_back(word);
        seen_frame_header.push_back(1'b1);
        numbering_frame(frame_first[f], int'(word[8:0]));
        seen_stub_words = (18 * int'(word[15:11]) + 15) / 16;
        if (frame_alt[f] >= 0 && seen_stub_words == 0)
          alternatives_resolve(f);
      end else begin
        fail($sformatf("unexpected frame header %h", word));
        active_frame = -1;
      end
      return;
    end
    if (frame !== 1'b0) begin
      fail("up_frame is unknown");
      return;
    end

    // stub words, readout words and idle outside frames
    if (active_frame >= 0) begin
      frame_position++;
      if (frame_position >= 24)
        active_frame = -1;
    end
    if (active_frame < 0) begin
      if (word !== 16'h0000)
        fail($sformatf("uplink word %h outside a frame", word));
      return;
    end
    if (frame_position <= seen_stub_words) begin
      seen_frame_words.push_back(word);
      seen_frame_header.push_back(1'b0);
    end
    // Each outcome of an FE_MASK write has its own entry count, and the header has chosen among them.
    if (frame_position <= (frame_alt[active_frame] >= 0 ? (seen_stub_words > 18 ? 18 : seen_stub_words) : frame_stub_words[active_frame])) begin
      if (frame_alt[active_frame] >= 0)
        alternatives_word(active_frame, word);
      else if (word !== frame_word[active_frame][frame_position])
        fail($sformatf("stub word %0d of frame %h is %h, expected %h", frame_position, frame_word[active_frame][0], word, frame_word[active_frame][frame_position]));
      return;
    end
    readout_word(word);
  endfunction

  // The parser may have been switched off in the middle of a frame, so it starts again at the next header.
  function automatic void start_agreement();
    carried_position = -1;
    taken_length = 0;
    agreement_on = 1'b1;
  endfunction

  always @(negedge clk_main) begin
    cycle = cycle + 1;
    if (checks_on)
      uplink_step();
    sent_log[cycle % SENT_LOG] = sent_words;
    if (main_reset_request && rst_main_n === 1'b1) begin
      rst_main_n = 1'b0;
      main_reset_request = 1'b0;
      main_reset_time = $realtime;
      model_main_reset();
    end
    if (strobe_run) begin
      drive_crossing();
    end else begin
      if (main_release_request && rst_main_n === 1'b0) begin
        rst_main_n = 1'b1;
        main_release_request = 1'b0;
        main_release_cycle = cycle;
        main_live = 1'b1;
        epoch_first = 1'b1;
      end
      fc_strobe = 1'b0;
      fc_cmd = 4'(random_word());
      for (int port = 0; port < 8; port++)
        fe_data[port] = 16'(random_word());
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      $display("BENCH FAIL");
      $error("watchdog expired");
      $finish;
    end
  end

  // One process runs every control handshake and judges its result, which keeps the build small.
  int ctl_job_posted = 0;
  int ctl_job_done = 0;
  int ctl_job_kind;
  bit ctl_job_write;
  logic [7:0] ctl_job_address;
  logic [15:0] ctl_job_data;
  logic [15:0] ctl_job_value;
  logic [15:0] ctl_job_expected;
  int ctl_job_pulse;
  realtime ctl_job_sample;
  bit ctl_job_exact;
  int transfers_timed = 0;
  int transfers_before_reset = 0;
  int transfers_after_reset = 0;
  int abandoned_old = 0;
  int abandoned_new = 0;
  int longest_wait = 0;
  realtime ctl_ack_fall_time = 0;

  initial begin : control_agent
    int count;
    int pulse;
    bit quiet;
    bit timed;
    forever begin
      wait (ctl_job_posted != ctl_job_done);
      if (ctl_request_delay < 0)
        repeat (random_range(0, 8))
          @(negedge clk_ctl);
      @(negedge clk_ctl);
      ctl_we = ctl_job_write;
      ctl_addr = ctl_job_address;
      ctl_wdata = ctl_job_data;
      if (ctl_request_delay < 0 ? random_range(0, 1) == 1 : ctl_request_delay > 0)
        @(negedge clk_ctl);
      // The clk_main side takes no request before the 32nd edge after its release, about 283 ns
      // after rst_main_n rises, so a transfer is timed only from 300 ns after the last reset.
      quiet = $realtime - ctl_ack_fall_time > 6 * 25.0 && $realtime - control_reset_seen > 300.0;
      ctl_req = 1'b1;
      ctl_req_cycle = cycle;
      ctl_job_sample = $realtime + 12.5;
      if (TWO_CLASS && ctl_job_write && (ctl_job_address == REG_CLASS_LOW || ctl_job_address == REG_CLASS_HIGH))
        class_write_begin(ctl_job_address, ctl_job_data, ctl_job_sample);
      if (data_mode == DATA_TAGGED && ctl_job_write && ctl_job_address == REG_FE_DELAY)
        delay_write_begin(ctl_job_data, ctl_job_sample, quiet);
      if (ctl_job_write && ctl_job_address == REG_FE_MASK)
        mask_write_begin(ctl_job_data, ctl_job_sample);

      // wait for the ack, or drop the request early when asked to
      pulse = ctl_job_pulse;
      count = 0;
      do begin
        @(negedge clk_ctl);
        count++;
        if (pulse > 0 && count == pulse)
          ctl_req = 1'b0;
      end while (ctl_ack !== 1'b1 && count < 400);
      if (count >= 400)
        fail($sformatf("no ctl_ack for address %h", ctl_job_address));
      // count is the clk_ctl edge of the ack, the edge that samples ctl_req being the first
      timed = quiet && $realtime - control_reset_seen > 300.0 && count < 400;
      ctl_job_exact = timed;
      if (timed)
        transfers_timed++;
      if (timed && count != 5)
        fail($sformatf("ctl_ack rose at clk_ctl edge %0d from the one that samples ctl_req, expected 5", count));
      ctl_job_value = ctl_rdata;
      ctl_ack_cycle = cycle;
      ctl_ack_time = $realtime;
      if (ctl_job_write) begin
        if (ctl_job_value !== 16'h0000)
          fail($sformatf("ctl_rdata %h with the ack of a write", ctl_job_value));
        register_written(ctl_job_address, ctl_job_data);
      end

      // release
      if (pulse == 0)
        repeat (ctl_hold < 0 ? random_range(0, 2) : ctl_hold)
          @(negedge clk_ctl);
      ctl_req = 1'b0;
      ctl_we = 1'(random_word());
      ctl_addr = 8'(random_word());
      ctl_wdata = 16'(random_word());
      count = 0;
      do begin
        @(negedge clk_ctl);
        count++;
      end while (ctl_ack !== 1'b0 && count < 400);
      if (count >= 400)
        fail("ctl_ack stays high after ctl_req fell");
      if (pulse > 0 && count != 1)
        fail($sformatf("ctl_ack high for %0d cycles after a request that fell early", count));
      ctl_ack_fall_time = $realtime;
      judge_job();
      ctl_job_done++;
    end
  end

  task automatic post_job(int kind, bit write, logic [7:0] address, logic [15:0] data, logic [15:0] expected);
    ctl_job_pulse = 0;
    ctl_job_kind = kind;
    ctl_job_write = write;
    ctl_job_address = address;
    ctl_job_data = data;
    ctl_job_expected = expected;
    ctl_job_posted++;
    wait (ctl_job_done == ctl_job_posted);
  endtask

  task automatic ctl_read(input logic [7:0] address, output logic [15:0] value);
    post_job(JOB_TRANSFER, 1'b0, address, 16'h0000, 16'h0000);
    value = ctl_job_value;
  endtask

  task automatic ctl_write(input logic [7:0] address, input logic [15:0] data);
    post_job(JOB_TRANSFER, 1'b1, address, data, 16'h0000);
  endtask

  function automatic int total_at(int index, int at_cycle);
    int h;
    for (int x = xt; x >= 0 && x > xt - 200; x--) begin
      h = x % HISTORY;
      if (cross_cycle[h] <= at_cycle)
        return counter_snapshot[h][index];
    end
    return 0;
  endfunction

  function automatic logic [7:0] counter_address(int index);
    if (index < CNT_HIGH)
      return REG_COUNTERS + 8'(index);
    return REG_HIGH_DROPS + 8'(index - CNT_HIGH);
  endfunction

  function automatic int counter_index(int address);
    if (address >= int'(REG_COUNTERS) && address < int'(REG_COUNTERS) + CNT_HIGH)
      return address - int'(REG_COUNTERS);
    if (TWO_CLASS && address >= int'(REG_HIGH_DROPS) && address < int'(REG_HIGH_DROPS) + 8)
      return CNT_HIGH + address - int'(REG_HIGH_DROPS);
    return -1;
  endfunction

  function automatic bit drop_counter(int index);
    return index < 8 || index >= CNT_HIGH;
  endfunction

  // Drops shown at clk_main edges up to at_edge. A crossing shows its high-class drops and push-outs at
  // edge s + 5 and its low-class drops at s + 6.
  function automatic int drops_at(int index, int at_edge);
    int h;
    for (int x = xt; x >= 0 && x > xt - 200; x--) begin
      h = x % HISTORY;
      if (cross_cycle[h] + 5 > at_edge)
        continue;
      if (at_edge >= reset_cycle && cross_cycle[h] < reset_cycle)
        return 0;
      return (cross_cycle[h] + 6 <= at_edge) ? counter_late[h][index] : counter_snapshot[h][index];
    end
    return 0;
  endfunction

  // The main side reads or writes at the third clk_main edge after the clk_ctl edge that follows the one
  // that samples ctl_req. A transfer near a reset or another transfer is only known to fall between
  // the request and the acknowledge.
  function automatic int exact_edge(realtime sample);
    return int'($ceil((sample + 25.0 + 2.0 * period_ns) / period_ns - 0.5));
  endfunction

  function automatic void access_edges(output int first, output int last);
    if (ctl_job_exact) begin
      first = exact_edge(ctl_job_sample);
      last = first;
    end else begin
      first = ctl_req_cycle;
      last = ctl_ack_cycle + 7;
    end
  endfunction

  // The model gives each crossing its delay when the crossing starts, so it needs the edge of the write
  // from the request on.
  function automatic void delay_write_begin(logic [15:0] data, realtime sample, bit exact);
    if (!exact)
      fail("bench: an FE_DELAY write in tagged traffic is too close to another transfer or a reset for its edge to be known");
    delay_edge = exact_edge(sample);
    delay_value = data;
  endfunction

  function automatic void class_write_begin(logic [7:0] address, logic [15:0] data, realtime sample);
    class_write_id++;
    class_write_open = 1'b1;
    class_write_register = (address == REG_CLASS_LOW) ? 0 : 1;
    class_write_value = data;
    class_write_sample = sample;
    class_write_crossings = 0;
    event_allowed[class_write_id % EVENTS] = '1;
    event_crossings[class_write_id % EVENTS] = 0;
  endfunction

  function automatic void register_written(logic [7:0] address, logic [15:0] data);
    int index;
    int first;
    int last;
    if (address == REG_LATENCY)
      latency_reg = int'(data[8:0]);
    if (address == REG_FE_DELAY)
      fe_delay_reg = int'(data);
    if (address == REG_FE_MASK)
      mask_write_end(data[7:0]);
    if (TWO_CLASS && (address == REG_CLASS_LOW || address == REG_CLASS_HIGH)) begin
      class_value[(address == REG_CLASS_LOW) ? 0 : 1] = data;
      if (class_write_open)
        event_crossings[class_write_id % EVENTS] = class_write_crossings;
      class_write_open = 1'b0;
    end
    index = counter_index(int'(address));
    if (index >= 0 && drop_counter(index)) begin
      access_edges(first, last);
      counter_base_low[index] = drops_at(index, first - 1);
      counter_base_high[index] = drops_at(index, last - 1);
    end else if (index >= 0) begin
      counter_base_low[index] = total_at(index, ctl_req_cycle - 6);
      counter_base_high[index] = total_at(index, ctl_ack_cycle);
    end
  endfunction

  // port timing
  // Outputs change only in the time step of a rising edge of their own clock, except that their own
  // domain's reset may clear them at once.
  realtime ctl_edge_time = -1.0;
  realtime main_edge_time = -1.0;
  int ctl_edges_after_main_reset = 1000;
  realtime ack_rise_time = -1.0;
  int ack_rise_edges = 0;

  always @(posedge clk_ctl) begin
    ctl_edge_time = $realtime;
    if (ctl_edges_after_main_reset < 1000)
      ctl_edges_after_main_reset++;
  end

  always @(posedge clk_main)
    main_edge_time = $realtime;

  always @(negedge rst_main_n)
    ctl_edges_after_main_reset = 0;

  always @(ctl_ack or ctl_rdata) begin
    if (checks_on && $realtime != ctl_edge_time && !(rst_ctl_n === 1'b0 && ctl_ack === 1'b0 && ctl_rdata === 16'h0000))
      fail($sformatf("ctl_ack %b and ctl_rdata %h changed %0.3f ns after a clk_ctl edge, with rst_ctl_n %b and rst_main_n %b",
                     ctl_ack, ctl_rdata, $realtime - ctl_edge_time, rst_ctl_n, rst_main_n));
  end

  always @(up_data or up_frame) begin
    if (checks_on && $realtime != main_edge_time && !(rst_main_n === 1'b0 && up_data === 16'h0000 && up_frame === 1'b0))
      fail($sformatf("up_data %h and up_frame %b changed %0.3f ns after a clk_main edge, with rst_main_n %b",
                     up_data, up_frame, $realtime - main_edge_time, rst_main_n));
  end

  // During a clk_main reset only a transfer that the main side finished before it may still be acknowledged,
  // and its acknowledge rises within two clk_ctl edges of the fall of rst_main_n.
  always @(posedge ctl_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edges = ctl_edges_after_main_reset;
    if (checks_on && rst_ctl_n !== 1'b1)
      fail("ctl_ack rose during a clk_ctl reset");
    if (checks_on && rst_main_n === 1'b0 && ctl_edges_after_main_reset > 2)
      fail($sformatf("ctl_ack rose at clk_ctl edge %0d of a clk_main reset", ctl_edges_after_main_reset));
  end

  always @(negedge clk_ctl) begin
    #1;
    if (checks_on) begin
      if (rst_ctl_n !== 1'b1 && ctl_ack !== 1'b0)
        fail("ctl_ack is not low during a clk_ctl reset");
      if (ctl_ack !== 1'b0 && ctl_ack !== 1'b1)
        fail("ctl_ack is unknown");
      if (ctl_ack === 1'b0 && ctl_rdata !== 16'h0000)
        fail($sformatf("ctl_rdata %h while ctl_ack is low", ctl_rdata));
      if (ctl_ack === 1'b1 && !monitor_ack && !monitor_pending)
        fail("ctl_ack rose without a request");
      if (ctl_ack === 1'b0 && monitor_ack && monitor_request && !monitor_reset && rst_ctl_n === 1'b1 && rst_main_n === 1'b1)
        fail("ctl_ack fell while ctl_req was high");
    end
    monitor_request = ctl_req === 1'b1;
    monitor_ack = ctl_ack === 1'b1;
    monitor_reset = rst_ctl_n !== 1'b1 || rst_main_n !== 1'b1;
    if (monitor_ack || monitor_reset)
      monitor_pending = 1'b0;
    if (monitor_request && !monitor_ack)
      monitor_pending = 1'b1;
    if (monitor_reset)
      control_reset_seen = $realtime;
  end

  // register checks
  function automatic bit crossing_in_window(int value, int from_cycle, int to_cycle);
    int h;
    bit any;
    any = 1'b0;
    for (int x = xt; x >= 0 && x > xt - 400; x--) begin
      h = x % HISTORY;
      if (cross_cycle[h] > to_cycle)
        continue;
      if (cross_cycle[h] < main_release_cycle)
        break;
      if (cross_live[h])
        any = 1'b1;
      if (cross_live[h] && cross_number[h] == value)
        return 1'b1;
      if (cross_cycle[h] < from_cycle)
        break;
    end
    return !any && value == 0;
  endfunction

  function automatic void judge_counter(int index, logic [15:0] value);
    int low;
    int high;
    int first;
    int last;
    if (drop_counter(index)) begin
      access_edges(first, last);
      low = saturate(drops_at(index, first - 1) - counter_base_high[index]);
      high = saturate(drops_at(index, last - 1) - counter_base_low[index]);
    end else begin
      low = saturate(total_at(index, ctl_req_cycle - 6) - counter_base_high[index]);
      high = saturate(total_at(index, ctl_ack_cycle) - counter_base_low[index]);
    end
    if (int'(value) < low || int'(value) > high || $isunknown(value)) begin
      if (low == high)
        fail($sformatf("counter %h reads %0d, expected %0d", counter_address(index), value, low));
      else
        fail($sformatf("counter %h reads %0d, expected %0d to %0d", counter_address(index), value, low, high));
    end
  endfunction

  function automatic void judge_job();
    logic [15:0] value;
    value = ctl_job_value;
    case (ctl_job_kind)
      JOB_EXPECT:
        if (value !== ctl_job_expected)
          fail($sformatf("register %h reads %h, expected %h", ctl_job_address, value, ctl_job_expected));
      JOB_COUNTER:
        judge_counter(counter_index(int'(ctl_job_address)), value);
      JOB_CROSSING:
        if ($isunknown(value) || value[15:12] != 0 || !crossing_in_window(int'(value), ctl_req_cycle - 6, ctl_ack_cycle))
          fail($sformatf("CROSSING reads %h, no crossing of that number during the read", value));
      default: ;
    endcase
  endfunction

  task automatic pulse_job(int pulse, bit write, logic [7:0] address, logic [15:0] data, logic [15:0] expected);
    ctl_job_kind = JOB_EXPECT;
    ctl_job_write = write;
    ctl_job_address = address;
    ctl_job_data = data;
    ctl_job_expected = expected;
    ctl_job_pulse = pulse;
    ctl_job_posted++;
    wait (ctl_job_done == ctl_job_posted);
  endtask

  task automatic check_counter(int index);
    post_job(JOB_COUNTER, 1'b0, counter_address(index), 16'h0000, 16'h0000);
  endtask

  task automatic check_counters();
    for (int index = 0; index < COUNTERS; index++)
      check_counter(index);
  endtask

  task automatic clear_counter(int index);
    ctl_write(counter_address(index), 16'(random_word()));
  endtask

  task automatic check_read(logic [7:0] address, logic [15:0] expected);
    post_job(JOB_EXPECT, 1'b0, address, 16'h0000, expected);
  endtask

  task automatic check_crossing_register();
    post_job(JOB_CROSSING, 1'b0, REG_CROSSING, 16'h0000, 16'h0000);
  endtask

  function automatic int register_job(int address);
    if (counter_index(address) >= 0)
      return JOB_COUNTER;
    if (address == int'(REG_CROSSING))
      return JOB_CROSSING;
    return JOB_EXPECT;
  endfunction

  function automatic logic [15:0] register_value(int address);
    if (address == int'(REG_VERSION))
      return VERSION_VALUE;
    if (address == int'(REG_CLASS_LOW))
      return class_value[0];
    if (address == int'(REG_CLASS_HIGH))
      return class_value[1];
    if (address == int'(REG_LATENCY))
      return 16'(latency_reg);
    if (address == int'(REG_FE_DELAY))
      return 16'(fe_delay_reg);
    if (address == int'(REG_FE_MASK))
      return 16'(fe_mask_reg);
    return 16'h0000;
  endfunction

  task automatic check_register(int address);
    post_job(register_job(address), 1'b0, 8'(address), 16'h0000, register_value(address));
  endtask

  // checking tasks
  task automatic wait_crossings(int count);
    int target;
    target = xt + count;
    wait (xt >= target);
  endtask

  task automatic wait_until_crossing(int target);
    wait (xt >= target);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_main);
  endtask

  function automatic bit [3:0] command_bits(bit accept, bit crossing_reset, bit resync);
    return {accept ^ crossing_reset ^ resync, resync, crossing_reset, accept};
  endfunction

  function automatic void plan(int at, bit accept, bit crossing_reset, bit resync);
    plan_command[at] = command_bits(accept, crossing_reset, resync);
  endfunction

  function automatic void plan_accepts(int crossings [$]);
    foreach (crossings[i])
      plan_command[crossings[i]] = 4'b1001;
  endfunction

  function automatic void plan_spaced(int first, int count, int spacing);
    int crossings [$];
    for (int i = 0; i < count; i++)
      crossings.push_back(first + i * spacing);
    plan_accepts(crossings);
  endfunction

  task automatic start_strobes();
    phase = 2;
    strobe_run = 1'b1;
    wait (xt >= 0);
  endtask

  task automatic set_data(int stubs, int clusters, int cap);
    stub_percent = stubs;
    cluster_percent = clusters;
    stub_cap = cap;
  endtask

  task automatic start_accepts(int first, int low, int high);
    auto_gap_low = low;
    auto_gap_high = high;
    auto_next = first;
    auto_accept = 1'b1;
  endtask

  task automatic pause_accepts();
    auto_accept = 1'b0;
    wait_crossings(2);
  endtask

  task automatic write_latency(int value);
    bit was_on;
    was_on = auto_accept;
    pause_accepts();
    ctl_write(REG_LATENCY, 16'(value));
    wait_crossings(1);
    if (was_on)
      start_accepts(xt + 3, auto_gap_low, auto_gap_high);
  endtask

  task automatic main_reset(int hold_cycles);
    main_reset_request = 1'b1;
    wait (rst_main_n === 1'b0);
    wait_cycles(hold_cycles);
    main_release_request = 1'b1;
    wait (main_release_request == 1'b0);
  endtask

  task automatic drain(int limit);
    int start;
    start = cycle;
    auto_accept = 1'b0;
    while ((queue_accepts.size() > 0 || expected_packets.size() > 0 || current_packet >= 0) && cycle - start < limit)
      @(negedge clk_main);
    if (queue_accepts.size() > 0 || expected_packets.size() > 0 || current_packet >= 0) begin
      fail($sformatf("%0d packets still missing after %0d cycles", queue_accepts.size() + expected_packets.size() + (current_packet >= 0), limit));
      packets_lost += queue_accepts.size() + expected_packets.size() + (current_packet >= 0 ? 1 : 0);
      queue_accepts.delete();
      expected_packets.delete();
      current_packet = -1;
    end
    wait_cycles(30);
  endtask

  task automatic quiesce(int limit);
    set_data(0, 0, -1);
    block_length = 0;
    drain(limit);
    wait_crossings(10);
  endtask

  task automatic power_up();
    rst_main_n = 1'b0;
    rst_ctl_n = 1'b0;
    fc_strobe = 1'b0;
    fc_cmd = 4'b0000;
    for (int port = 0; port < 8; port++)
      fe_data[port] = 16'hFFFF;
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    ctl_addr = 8'h00;
    ctl_wdata = 16'h0000;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    wait_cycles(6);
    checks_on = 1'b1;
    wait_cycles(4);
    @(negedge clk_ctl);
    #2;
    rst_ctl_n = 1'b1;
    main_release_request = 1'b1;
    wait (main_release_request == 1'b0);
    wait_cycles(4);
  endtask

  // workload
  // Accepts from crossing `first` with gaps of at least three crossings averaging 52, with bursts of eight
  // at spacing 3. Returns the crossing of the last accept.
  function automatic int plan_workload(int first, int count);
    int gaps [];
    bit in_burst [];
    int bursts;
    int total;
    int target;
    int crossing;
    int index;
    int difference;
    int mean;
    int burst_gaps;
    gaps = new[count - 1];
    in_burst = new[count - 1];
    bursts = count / 40;
    if (bursts < 1)
      bursts = 1;
    for (int i = 0; i < count - 1; i++)
      in_burst[i] = 1'b0;
    for (int b = 0; b < bursts; b++) begin
      index = b * ((count - 1) / bursts) + random_range(0, (count - 1) / bursts - 8);
      for (int i = 0; i < 7; i++)
        in_burst[index + i] = 1'b1;
    end
    target = (count - 1) * 52;
    burst_gaps = 0;
    for (int i = 0; i < count - 1; i++)
      if (in_burst[i])
        burst_gaps++;
    mean = (target - 3 * burst_gaps) / (count - 1 - burst_gaps);
    total = 0;
    for (int i = 0; i < count - 1; i++) begin
      gaps[i] = in_burst[i] ? 3 : random_range(3, 2 * mean - 3);
      total += gaps[i];
    end
    difference = target - total;
    while (difference != 0) begin
      index = random_range(0, count - 2);
      if (in_burst[index])
        continue;
      if (difference > 0) begin
        gaps[index]++;
        difference--;
      end else if (gaps[index] > 3) begin
        gaps[index]--;
        difference++;
      end
    end
    crossing = first;
    plan(crossing, 1'b1, 1'b0, 1'b0);
    for (int i = 0; i < count - 1; i++) begin
      crossing += gaps[i];
      plan(crossing, 1'b1, 1'b0, 1'b0);
    end
    return crossing;
  endfunction

  // The workload runs twice, with FE_MASK at 0 and with one chip masked, every port sending full records.
  // The masked chip fills every slot of every crossing, so it would overflow every window. The figures
  // are the worse of the two: the sign-off takes bench_accept_khz and bench_lost_packets from this run
  // alone, so a masked workload in another run would not be judged by them.
  task automatic test_workload();
    int count;
    int masked_count;
    int chip;
    int last;
    int intact;
    int lost_before;
    int accepts_before;
    realtime first_time;
    real span_ns;
    real khz;
    real masked_khz;
    int lost;
    int masked_lost;
    count = 760;
    masked_count = 240;
    void'($value$plusargs("accepts=%d", count));
    void'($value$plusargs("masked_accepts=%d", masked_count));
    if (count < 20)
      count = 20;
    if (masked_count < 20)
      masked_count = 20;
    watchdog_cycles = (count + masked_count) * 52 * 3 * 2 + 40000;
    set_data(100, 100, -1);
    start_strobes();

    // accepts from crossing 505, once every accept reads a crossing written after reset
    last = plan_workload(505, count);
    wait_until_crossing(last + 1);
    $display("FIGURE workload_start_ns %0.1f", accept_first_time);
    $display("FIGURE workload_end_ns %0.1f", accept_last_time);
    quiesce(40000);
    check_counters();
    check_read(REG_DERAND_FILL, 16'h0000);

    span_ns = accept_last_time - accept_first_time;
    khz = (span_ns > 0.0) ? packets_intact / span_ns * 1.0e6 : 0.0;
    lost = packets_lost;
    $display("workload with FE_MASK 0: %0d accepts, %0.1f kHz, %0d packets lost", accepts_seen, khz, lost);
    if (khz < 750.0)
      fail($sformatf("accept rate %0.1f kHz is below 750", khz));
    if (lost != 0)
      fail($sformatf("%0d packets lost", lost));

    // one chip masked, its counters cleared, and accepts once every accept reads a crossing written masked
    chip = random_range(0, 7);
    ctl_write(REG_FE_MASK, 16'(1 << chip));
    check_register(REG_FE_MASK);
    clear_counter(chip);
    if (TWO_CLASS)
      clear_counter(CNT_HIGH + chip);
    intact = packets_intact;
    lost_before = packets_lost;
    accepts_before = accepts_seen;
    set_data(100, 100, -1);
    wait_crossings(4);
    last = plan_workload(xt + 505, masked_count);
    wait_until_crossing(xt + 506);
    first_time = accept_last_time;
    wait_until_crossing(last + 1);
    quiesce(40000);
    check_counters();
    check_read(counter_address(chip), 16'h0000);
    if (TWO_CLASS)
      check_read(counter_address(CNT_HIGH + chip), 16'h0000);
    check_read(REG_DERAND_FILL, 16'h0000);
    span_ns = accept_last_time - first_time;
    masked_khz = (span_ns > 0.0) ? (packets_intact - intact) / span_ns * 1.0e6 : 0.0;
    masked_lost = packets_lost - lost_before;
    $display("workload with chip %0d masked: %0d accepts, %0.1f kHz, %0d packets lost", chip, accepts_seen - accepts_before, masked_khz, masked_lost);
    if (masked_khz < 750.0)
      fail($sformatf("accept rate %0.1f kHz with chip %0d masked is below 750", masked_khz, chip));
    if (masked_lost != 0)
      fail($sformatf("%0d packets lost with chip %0d masked", masked_lost, chip));

    $display("FIGURE accepts %0d", accepts_seen);
    $display("FIGURE accept_khz %0.1f", masked_khz < khz ? masked_khz : khz);
    $display("FIGURE lost_packets %0d", lost + masked_lost);
  endtask

  // crossing reset once per orbit
  task automatic test_orbit();
    int orbit_start;
    int orbits;
    int last;
    int at;
    orbit_start = 620;
    orbits = 2;
    void'($value$plusargs("orbits=%d", orbits));
    last = orbit_start + 3564 * (orbits - 1) + 560;
    watchdog_cycles = last * 3 + 20000;
    set_data(6, 60, -1);
    for (int k = 0; k < orbits; k++)
      plan(orbit_start + 3564 * k, k == orbits - 1, 1'b1, 1'b0);

    // a few crossings without a strobe, one of them carrying an accept
    for (int k = 0; k < 8; k++) begin
      at = random_range(40, last - 40);
      if (!plan_command.exists(at))
        plan_no_strobe[at] = 1'b1;
    end
    plan_no_strobe[orbit_start + 40] = 1'b1;
    plan(orbit_start + 40, 1'b1, 1'b0, 1'b0);

    start_strobes();
    start_accepts(505, 3, 40);
    wait_until_crossing(orbit_start + 30);
    auto_accept = 1'b0;
    wait_until_crossing(orbit_start + 44);
    start_accepts(orbit_start + 47, 3, 40);
    wait_until_crossing(last);
    quiesce(20000);
    check_counters();
    check_read(REG_DERAND_FILL, 16'h0000);

    // packet numbers against the frames
    numbering_resolve();
    if (numbering_checked == 0 || numbering_unchecked + numbering_word.size() != 0)
      fail($sformatf("%0d packet numbers checked against the frames, %0d not", numbering_checked, numbering_unchecked + numbering_word.size()));
  endtask

  // latency at and beyond its limits
  task automatic test_latency_limits();
    watchdog_cycles = 30000;
    ctl_write(REG_LATENCY, 16'd1);
    set_data(8, 50, -1);
    start_strobes();
    start_accepts(2, 3, 9);
    wait_until_crossing(120);
    pause_accepts();
    plan_spaced(xt + 5, 6, 1);
    wait_crossings(30);
    plan_spaced(xt + 5, 10, 2);
    wait_crossings(40);
    check_counter(CNT_TAG);
    check_counter(CNT_NODATA);

    // the upper limit, with queued accepts that wait the longest, twelve crossings
    write_latency(500);
    wait_until_crossing(530);
    for (int k = 0; k < 2; k++) begin
      plan_spaced(xt + 5, 14, 1);
      wait_crossings(50);
      plan_spaced(xt + 5, 10, 2);
      wait_crossings(50);
    end
    start_accepts(xt + 3, 3, 9);
    wait_crossings(60);
    pause_accepts();
    wait_crossings(20);
    check_counter(CNT_TAG);
    check_counter(CNT_NODATA);
    check_counter(CNT_DROPS);

    // outside the limits a late read finds the entry of the next lap
    write_latency(501);
    plan_spaced(xt + 5, 7, 1);
    wait_crossings(40);
    write_latency(504);
    plan_spaced(xt + 5, 6, 1);
    wait_crossings(40);
    write_latency(511);
    plan_spaced(xt + 5, 1, 1);
    wait_crossings(10);
    plan_spaced(xt + 5, 2, 1);
    wait_crossings(20);
    write_latency(0);
    plan_spaced(xt + 5, 3, 5);
    wait_crossings(30);
    check_counter(CNT_TAG);
    write_latency(3);
    plan_spaced(xt + 5, 4, 3);
    wait_crossings(20);
    quiesce(5000);
    check_counters();
    clear_counter(CNT_TAG);
    check_counter(CNT_TAG);
    check_read(REG_DERAND_FILL, 16'h0000);
  endtask

  // scan mode, where either reset pin acts and ends at once
  // Call it before the strobes start. In scan mode a strobe at the first edge after the release already
  // counts, which the crossing model does not follow.
  task automatic set_scan_mode(bit value);
    @(negedge clk_ctl);
    #2;
    rst_ctl_n = 1'b0;
    main_reset_request = 1'b1;
    wait (rst_main_n === 1'b0);
    scan_mode = value;
    wait_cycles(4);
    @(negedge clk_ctl);
    #2;
    rst_ctl_n = 1'b1;
    main_release_request = 1'b1;
    wait (main_release_request == 1'b0);
    wait_cycles(4);
  endtask

  // The pulse comes after the third clk_ctl edge, when the main side may already have acknowledged. With
  // the synchronizers bypassed the main side also restarts at once, so after a rst_main_n pulse the
  // acknowledge may belong to the transfer before or after the pulse, and LATENCY is 500 or the new value.
  task automatic transfer_across_scan_reset(bit main_pin, bit write, logic [15:0] data);
    int edges;
    int previous;
    int read_expected;
    int after;
    logic [15:0] value;
    string pin;
    pin = main_pin ? "rst_main_n" : "rst_ctl_n";
    previous = latency_reg;
    @(negedge clk_ctl);
    ctl_we = write;
    ctl_addr = REG_LATENCY;
    ctl_wdata = data;
    ctl_req = 1'b1;
    repeat (3) @(negedge clk_ctl);
    #2;
    if (ctl_ack !== 1'b0)
      fail("ctl_ack high three clk_ctl edges after ctl_req rose");

    // short pulse between clk_ctl edges
    if (main_pin) begin
      rst_main_n = 1'b0;
      main_reset_time = $realtime;
      model_main_reset();
    end else begin
      rst_ctl_n = 1'b0;
    end
    #4;
    rst_main_n = 1'b1;
    rst_ctl_n = 1'b1;
    control_reset_seen = $realtime;
    if (main_pin) begin
      main_release_cycle = cycle;
      main_live = 1'b1;
      epoch_first = 1'b1;
    end

    edges = 0;
    do begin
      @(negedge clk_ctl);
      edges++;
    end while (ctl_ack !== 1'b1 && edges < 40);
    read_expected = (main_pin && ctl_rdata === 16'(previous)) ? previous : (main_pin ? 500 : previous);
    after = write ? int'(data[8:0]) : (main_pin ? 500 : previous);
    if (edges > 5)
      fail($sformatf("ctl_ack rose at clk_ctl edge %0d after a %s pulse in scan mode, expected 5 at most", edges, pin));
    if (ctl_rdata !== (write ? 16'h0000 : 16'(read_expected)))
      fail($sformatf("ctl_rdata %h after a %s pulse in scan mode, expected %h", ctl_rdata, pin, write ? 16'h0000 : 16'(read_expected)));

    ctl_req = 1'b0;
    edges = 0;
    do begin
      @(negedge clk_ctl);
      edges++;
    end while (ctl_ack !== 1'b0 && edges < 40);
    if (edges >= 40)
      fail("ctl_ack stays high after ctl_req fell");
    ctl_ack_fall_time = $realtime;
    if (main_pin) begin
      ctl_read(REG_LATENCY, value);
      if (value !== 16'd500 && value !== 16'(after))
        fail($sformatf("LATENCY reads %h after a rst_main_n pulse in scan mode, expected 01f4 or %h", value, 16'(after)));
      after = int'(value[8:0]);
    end
    latency_reg = after;
    check_read(REG_LATENCY, 16'(after));
  endtask

  task automatic scan_resets(bit main_pin);
    set_scan_mode(1'b1);
    ctl_write(REG_LATENCY, 16'd123);
    if (main_pin) begin
      transfer_across_scan_reset(1'b1, 1'b0, 16'h0000);
      ctl_write(REG_LATENCY, 16'd123);
      transfer_across_scan_reset(1'b1, 1'b1, 16'd77);
    end else begin
      transfer_across_scan_reset(1'b0, 1'b0, 16'h0000);
      transfer_across_scan_reset(1'b0, 1'b1, 16'd77);
    end
    check_register(REG_VERSION);
    set_scan_mode(1'b0);
    check_read(REG_LATENCY, 16'd500);
  endtask

  // main reset in traffic and across control transfers
  task automatic main_reset_after(real offset_ns, int hold_cycles);
    wait (ctl_req === 1'b1);
    #(offset_ns);
    if (clk_main === 1'b1)
      apply_writes(cycle + 1);
    rst_main_n = 1'b0;
    main_reset_time = $realtime;
    model_main_reset();
    wait_cycles(hold_cycles);
    main_release_request = 1'b1;
    wait (main_release_request == 1'b0);
  endtask

  // The old and new values differ in every bit, so a register that takes a mix of them is seen.
  function automatic int old_latency(real offset_ns);
    return (int'(offset_ns * 10.0) % 2 == 0) ? 'h0AA : 'h155;
  endfunction

  // A transfer that the main side finished before the reset is acknowledged within two clk_ctl edges of
  // the fall of rst_main_n. Any later acknowledge belongs to the transfer carried out after the reset.
  task automatic held_across_main_reset(bit write, real offset_ns);
    logic [15:0] value;
    int previous;
    int data;
    bit early;
    previous = old_latency(offset_ns);
    data = previous ^ 'h1FF;
    ctl_write(REG_LATENCY, 16'(previous));
    fork
      if (write)
        ctl_write(REG_LATENCY, 16'(data));
      else
        ctl_read(REG_LATENCY, value);
      main_reset_after(offset_ns, 4 + int'(offset_ns) % 5);
    join
    early = ack_rise_time < main_reset_time || ack_rise_edges <= 2;
    if (early)
      transfers_before_reset++;
    else
      transfers_after_reset++;
    if (write) begin
      latency_reg = early ? 500 : data;
    end else if (value !== 16'(early ? previous : 500)) begin
      fail($sformatf("LATENCY read across a clk_main reset %0.2f ns into the request gives %h, expected %h",
                     offset_ns, value, 16'(early ? previous : 500)));
    end
    check_read(REG_LATENCY, 16'(latency_reg));
  endtask

  // master reset too, while rst_main_n is still low
  task automatic abandoned_across_main_reset(bit write, real offset_ns);
    int previous;
    previous = old_latency(offset_ns);
    ctl_write(REG_LATENCY, 16'(previous));
    @(negedge clk_ctl);
    ctl_we = write;
    ctl_addr = REG_LATENCY;
    ctl_wdata = 16'(previous ^ 'h1FF);
    ctl_req = 1'b1;
    fork
      main_reset_after(offset_ns, 6);
      begin
        #(offset_ns + 3.3);
        rst_ctl_n = 1'b0;
        ctl_req = 1'b0;
        ctl_we = 1'(random_word());
        ctl_addr = 8'(random_word());
        ctl_wdata = 16'(random_word());
        repeat (2) @(negedge clk_ctl);
        #2;
        rst_ctl_n = 1'b1;
      end
    join
    check_read(REG_LATENCY, 16'd500);
  endtask

  // short clk_main resets across a read
  int short_reads_old = 0;
  int short_reads_new = 0;

  // any period other than 25 ns is locked to clk_main
  task automatic set_ctl_period(real value_ns);
    @(negedge clk_ctl);
    ctl_half_ns = value_ns / 2.0;
    ctl_lock_request = value_ns != 25.0;
    wait (ctl_lock_request == 1'b0);
    repeat (2) @(negedge clk_ctl);
  endtask

  // Fall times and lengths on a 0.5 ns grid offset by 0.25 ns from ctl_req never meet an edge of either
  // clock. The old value 0x00B differs from the reset value 500 in every bit.
  task automatic read_across_short_reset(real fall_ns, real length_ns);
    logic [15:0] value;
    logic [15:0] expected;
    bit early;
    ctl_write(REG_LATENCY, 16'h000B);
    fork
      ctl_read(REG_LATENCY, value);
      begin
        wait (ctl_req === 1'b1);
        #(fall_ns);
        if (clk_main === 1'b1)
          apply_writes(cycle + 1);
        rst_main_n = 1'b0;
        main_reset_time = $realtime;
        model_main_reset();
        #(length_ns);
        rst_main_n = 1'b1;
        main_release_cycle = (clk_main === 1'b1) ? cycle + 1 : cycle;
        main_live_pending = 1'b1;
      end
    join
    early = ack_rise_time < main_reset_time || ack_rise_edges <= 2;
    expected = early ? 16'h000B : 16'd500;
    if (early)
      short_reads_old++;
    else
      short_reads_new++;
    if (value !== expected)
      fail($sformatf("LATENCY read with clk_ctl at %0.3f ns and a %0.1f ns clk_main reset %0.2f ns into the request gives %h, expected %h",
                     2.0 * ctl_half_ns, length_ns, fall_ns, value, expected));
  endtask

  // fall times over the whole transfer, two reset lengths each
  task automatic short_resets_across_read(real ctl_period_ns);
    real fall_ns;
    int step;
    watchdog_cycles += int'(5.0 * ctl_period_ns / 0.5) * 2 * 160;
    set_ctl_period(ctl_period_ns);
    step = 0;
    for (fall_ns = 0.25; fall_ns < 5.0 * ctl_period_ns; fall_ns += 0.5) begin
      read_across_short_reset(fall_ns, 5.0 + 0.5 * (step % 18));
      read_across_short_reset(fall_ns, 14.0 + 0.5 * ((step * 7) % 53));
      step++;
    end
    set_ctl_period(25.0);
  endtask

  task automatic test_main_reset();
    logic [15:0] value;
    int first;
    watchdog_cycles = 40000;
    scan_resets(1'b1);
    ctl_write(REG_LATENCY, 16'd20);
    set_data(20, 60, -1);
    start_strobes();
    start_accepts(22, 3, 10);
    wait_until_crossing(600);
    check_counters();

    // reset alone in traffic, then accepts in the first 500 crossings
    wait_cycles(random_range(0, 2));
    main_reset(7);
    plan(xt + 1, 1'b1, 1'b0, 1'b0);
    start_accepts(xt + 4, 3, 10);
    wait_crossings(60);
    check_counters();
    wait_crossings(480);
    check_counters();
    pause_accepts();
    wait_crossings(20);

    // resets across a read and a write, stepping through both clock periods
    // The master lowers ctl_req as soon as it sees ctl_ack, because a request still high at a reset is carried out again.
    // Each check read is requested in the first clk_ctl cycle after the transfer or the reset has ended.
    ctl_hold = 0;
    ctl_request_delay = 0;
    for (int step = 0; step < 100; step++)
      held_across_main_reset(1'b0, step * 1.37);
    for (int step = 0; step < 100; step++)
      held_across_main_reset(1'b1, step * 1.37);
    for (int step = 0; step < 60; step++)
      abandoned_across_main_reset(step % 2 == 1, step * 2.29);
    short_resets_across_read(25.0);
    short_resets_across_read(4.0 * period_ns);
    $display("short clk_main resets across a read: %0d returned the value from before the reset, %0d the value after it",
             short_reads_old, short_reads_new);
    check_read(REG_LATENCY, 16'd500);

    // an access in the first cycle after the reset
    ctl_request_delay = 0;
    main_reset(5);
    check_read(REG_LATENCY, 16'd500);
    main_reset(5);
    ctl_write(REG_LATENCY, 16'd77);
    check_read(REG_LATENCY, 16'd77);
    main_reset(5);
    check_read(REG_VERSION, VERSION_VALUE);
    ctl_request_delay = -1;
    ctl_hold = -1;
    check_counters();

    // FE_MASK across clk_main resets in traffic
    // At most two stubs a crossing, so no window's drops depend on when a mask write takes effect. The
    // reset unmasks every port from the first crossing after it, and the first access after a reset
    // reads FE_MASK as 0 or writes it.
    set_data(20, 60, 2);
    ctl_write(REG_LATENCY, 16'd20);
    ctl_write(REG_FE_MASK, 16'h00C3);
    start_accepts(xt + 3, 3, 10);
    wait_crossings(40);
    pause_accepts();
    ctl_request_delay = 0;
    main_reset(5);
    check_read(REG_FE_MASK, 16'h0000);
    ctl_request_delay = -1;
    ctl_write(REG_LATENCY, 16'd20);
    start_accepts(xt + 24, 3, 10);
    wait_crossings(50);
    pause_accepts();
    ctl_request_delay = 0;
    main_reset(4);
    ctl_write(REG_FE_MASK, 16'h005A);
    check_read(REG_FE_MASK, 16'h005A);
    ctl_request_delay = -1;
    ctl_write(REG_LATENCY, 16'd20);
    start_accepts(xt + 24, 3, 10);
    wait_crossings(50);
    pause_accepts();

    // A mask written after a reset and before its first strobe leaves that first crossing unmasked and
    // masks the next. Both crossings are full in every slot of every chip, and both are read.
    first = xt + 45;
    for (int x = xt + 1; x < first; x++)
      plan_no_strobe[x] = 1'b1;
    plan_record[first] = full_crossing();
    plan_record[first + 1] = full_crossing();
    ctl_request_delay = 0;
    main_reset(4);
    ctl_write(REG_FE_MASK, 16'h00A5);
    ctl_write(REG_LATENCY, 16'd5);
    ctl_request_delay = -1;
    if (xt >= first - 2)
      fail("bench: the mask and latency writes after the reset came too late for its first crossing");
    plan(first + 5, 1'b1, 1'b0, 1'b0);
    plan(first + 6, 1'b1, 1'b0, 1'b0);
    wait_until_crossing(first + 30);
    if (!cross_live[first % HISTORY] || cross_count[first % HISTORY] != 0 || cross_live[(first - 1) % HISTORY])
      fail($sformatf("bench: crossing %0d is not the first crossing after the reset", first));
    check_read(REG_FE_MASK, 16'h00A5);
    check_counters();
    ctl_write(REG_LATENCY, 16'd20);
    start_accepts(xt + 3, 3, 10);
    wait_crossings(40);
    pause_accepts();
    set_data(20, 60, -1);

    // release against each phase of the strobe
    // Released in phase 2 the next strobe is sampled at the second edge, still in reset, and in phase 1 at
    // the third, which opens crossing 0.
    for (int round = 0; round < 6; round++) begin
      release_phase = round % 3;
      main_reset(3 + round);
      plan(xt + 1, 1'b1, 1'b0, 1'b0);
      plan(xt + 2, 1'b1, 1'b0, 1'b0);
      start_accepts(xt + 6, 3, 6);
      wait_crossings(26);
      check_crossing_register();
    end
    release_phase = 0;

    // accepts right after a reset
    main_reset(4);
    plan(xt + 1, 1'b1, 1'b0, 1'b0);
    plan(xt + 4, 1'b1, 1'b1, 1'b0);
    start_accepts(xt + 8, 3, 6);
    wait_crossings(40);
    quiesce(4000);
    check_counters();
    check_read(REG_DERAND_FILL, 16'h0000);
    check_read(REG_LATENCY, 16'd500);
  endtask

  // The master is reset with rst_ctl_n and drops an FE_MASK write in traffic. The first read after the
  // reset must give the old or the new value, and masking must use that value from then on.
  task automatic mask_write_across_control_reset(real offset_ns, logic [7:0] data);
    logic [15:0] value;
    settle_control();
    wait_crossings(10);
    @(negedge clk_ctl);
    ctl_we = 1'b1;
    ctl_addr = REG_FE_MASK;
    ctl_wdata = 16'(data);
    ctl_req = 1'b1;
    ctl_req_cycle = cycle;
    mask_write_begin(16'(data), $realtime + 12.5);
    mask_write_abandoned = 1'b1;
    #(offset_ns);
    rst_ctl_n = 1'b0;
    ctl_req = 1'b0;
    ctl_we = 1'(random_word());
    ctl_addr = 8'(random_word());
    ctl_wdata = 16'(random_word());
    repeat (2) @(negedge clk_ctl);
    #2;
    rst_ctl_n = 1'b1;
    ctl_request_delay = 0;
    ctl_read(REG_FE_MASK, value);
    ctl_request_delay = -1;
    mask_write_settle(value);
    check_register(REG_FE_MASK);
  endtask

  // control reset in traffic
  task automatic read_across_control_reset(real delay_ns);
    logic [15:0] value;
    realtime reset_time;
    int release_cycle;
    int from_cycle;
    fork
      ctl_read(REG_CROSSING, value);
      begin
        wait (ctl_req === 1'b1);
        #(delay_ns);
        rst_ctl_n = 1'b0;
        reset_time = $realtime;
        repeat (3) @(negedge clk_ctl);
        #2;
        rst_ctl_n = 1'b1;
        release_cycle = cycle;
      end
    join
    from_cycle = (ctl_ack_time < reset_time) ? ctl_req_cycle : release_cycle;
    if ($isunknown(value) || !crossing_in_window(int'(value), from_cycle - 6, ctl_ack_cycle))
      fail($sformatf("CROSSING read across a control reset %0.1f ns into the request gives %h", delay_ns, value));
  endtask

  task automatic write_across_control_reset(real delay_ns, int data);
    bit was_on;
    was_on = auto_accept;
    pause_accepts();
    fork
      ctl_write(REG_LATENCY, 16'(data));
      begin
        wait (ctl_req === 1'b1);
        #(delay_ns);
        rst_ctl_n = 1'b0;
        repeat (2) @(negedge clk_ctl);
        #2;
        rst_ctl_n = 1'b1;
      end
    join
    check_read(REG_LATENCY, 16'(data));
    wait_crossings(1);
    if (was_on)
      start_accepts(xt + 3, auto_gap_low, auto_gap_high);
  endtask

  // a held request is carried out again after the reset
  task automatic held_across_control_reset(bit write, real offset_ns);
    logic [15:0] value;
    int previous;
    previous = old_latency(offset_ns);
    ctl_write(REG_LATENCY, 16'(previous));
    fork
      if (write)
        ctl_write(REG_LATENCY, 16'(previous ^ 'h1FF));
      else
        ctl_read(REG_LATENCY, value);
      begin
        wait (ctl_req === 1'b1);
        #(offset_ns);
        rst_ctl_n = 1'b0;
        repeat (2 + int'(offset_ns) % 2) @(negedge clk_ctl);
        #2;
        rst_ctl_n = 1'b1;
      end
    join
    if (!write && value !== 16'(previous))
      fail($sformatf("LATENCY read across a clk_ctl reset %0.2f ns into the request gives %h, expected %h", offset_ns, value, 16'(previous)));
    check_read(REG_LATENCY, 16'(latency_reg));
  endtask

  // The master is reset with rst_ctl_n and drops its write. The main side may still finish it, and LATENCY
  // then holds the old or the new value, never a mix.
  task automatic abandoned_across_control_reset(real offset_ns);
    logic [15:0] value;
    int previous;
    int data;
    previous = old_latency(offset_ns);
    data = previous ^ 'h1FF;
    ctl_write(REG_LATENCY, 16'(previous));
    @(negedge clk_ctl);
    ctl_we = 1'b1;
    ctl_addr = REG_LATENCY;
    ctl_wdata = 16'(data);
    ctl_req = 1'b1;
    #(offset_ns);
    rst_ctl_n = 1'b0;
    ctl_req = 1'b0;
    ctl_we = 1'(random_word());
    ctl_addr = 8'(random_word());
    ctl_wdata = 16'(random_word());
    repeat (2) @(negedge clk_ctl);
    #2;
    rst_ctl_n = 1'b1;
    ctl_read(REG_LATENCY, value);
    if (value !== 16'(previous) && value !== 16'(data))
      fail($sformatf("LATENCY reads %h after a write abandoned %0.2f ns into the request, expected %h or %h",
                     value, offset_ns, 16'(previous), 16'(data)));
    latency_reg = int'(value[8:0]);
    if (value === 16'(data))
      abandoned_new++;
    else
      abandoned_old++;
  endtask

  task automatic control_reset_alone(int hold);
    @(negedge clk_ctl);
    #2;
    rst_ctl_n = 1'b0;
    repeat (hold) @(negedge clk_ctl);
    #2;
    rst_ctl_n = 1'b1;
  endtask

  task automatic test_ctl_reset();
    logic [15:0] value;
    watchdog_cycles = 60000;
    scan_resets(1'b0);
    ctl_write(REG_LATENCY, 16'd40);
    ctl_write(REG_FE_DELAY, 16'h0000);
    set_data(12, 50, -1);
    start_strobes();
    start_accepts(45, 3, 12);
    wait_until_crossing(80);
    check_counters();

    ctl_hold = 0;
    for (int delay = 0; delay < 24; delay++)
      read_across_control_reset(delay * 7.3);
    for (int delay = 0; delay < 20; delay++)
      write_across_control_reset(delay * 9.1, 41 + delay);

    // LATENCY across resets, stepping through both clock periods
    pause_accepts();
    ctl_request_delay = 0;
    for (int step = 0; step < 100; step++)
      held_across_control_reset(1'b0, step * 1.37);
    for (int step = 0; step < 100; step++)
      held_across_control_reset(1'b1, step * 1.37);
    for (int step = 0; step < 100; step++)
      abandoned_across_control_reset(step * 1.37);
    ctl_request_delay = -1;
    ctl_write(REG_LATENCY, 16'd40);
    start_accepts(xt + 3, 3, 12);

    // a request held through a whole control reset
    fork
      begin
        ctl_request_delay = 0;
        check_read(REG_VERSION, VERSION_VALUE);
      end
      begin
        wait (ctl_req === 1'b1);
        rst_ctl_n = 1'b0;
        repeat (4) @(negedge clk_ctl);
        #2;
        rst_ctl_n = 1'b1;
      end
    join

    // an access in the first cycle after the reset
    control_reset_alone(3);
    check_read(REG_LATENCY, 16'(latency_reg));
    control_reset_alone(2);
    check_crossing_register();
    pause_accepts();
    control_reset_alone(3);
    ctl_write(REG_LATENCY, 16'd40);
    start_accepts(xt + 3, 3, 12);
    control_reset_alone(2);
    ctl_request_delay = -1;
    ctl_hold = -1;
    check_counters();
    check_read(REG_FE_DELAY, 16'h0000);

    // FE_MASK across clk_ctl resets in traffic: masking goes on unchanged, and the first transfer after a
    // reset reads the value that masking uses or writes a new one. At most two stubs a crossing, so no
    // window's drops depend on when a mask write takes effect.
    set_data(12, 50, 2);
    ctl_write(REG_FE_MASK, 16'h0099);
    wait_crossings(30);
    ctl_request_delay = 0;
    control_reset_alone(3);
    check_read(REG_FE_MASK, 16'h0099);
    wait_crossings(30);
    control_reset_alone(2);
    ctl_write(REG_FE_MASK, 16'h0066);
    check_read(REG_FE_MASK, 16'h0066);
    wait_crossings(30);
    control_reset_alone(4);
    check_read(REG_FE_MASK, 16'h0066);
    ctl_request_delay = -1;

    // FE_MASK writes dropped at a clk_ctl reset, stepping through the transfer
    for (int step = 0; step < 16; step++)
      mask_write_across_control_reset(step * 6.7, mask_now ^ (8'(random_word()) | 8'(1 << (step % 8))));
    $display("FE_MASK writes dropped at a clk_ctl reset: %0d left the old value, %0d the new one", mask_abandoned_old, mask_abandoned_new);
    if (mask_abandoned_old == 0 || mask_abandoned_new == 0)
      fail("bench: the FE_MASK writes dropped at a clk_ctl reset did not leave both the old and the new value");
    ctl_write(REG_FE_MASK, 16'h0000);
    wait_crossings(30);
    check_counters();
    set_data(12, 50, -1);
    wait_crossings(40);
    quiesce(5000);
    check_counters();
    check_read(REG_DERAND_FILL, 16'h0000);
  endtask

  // resync against packets in flight
  task automatic test_resync();
    int accept_at;
    int resync_at;
    int at;
    watchdog_cycles = 30000;
    ctl_write(REG_LATENCY, 16'd16);
    set_data(10, 80, 2);
    start_strobes();
    wait_until_crossing(40);
    for (int variant = 0; variant < 4; variant++) begin
      for (int k = 0; k <= 5; k++) begin
        accept_at = xt + 10 + random_range(0, 7);
        resync_at = accept_at + k;
        if (variant >= 1) begin
          plan(accept_at - 6, 1'b1, 1'b0, 1'b0);
          plan(accept_at - 3, 1'b1, 1'b0, 1'b0);
        end
        plan(accept_at, 1'b1, 1'b0, 1'b0);
        $display("resync case %0d.%0d: accept at crossing %0d, resync at %0d", variant, k, accept_at, resync_at);
        if (variant == 2)
          plan(accept_at + 1, 1'b1, 1'b0, 1'b0);
        plan(resync_at, resync_at == accept_at || (variant == 2 && k == 1), 1'b0, 1'b1);
        if (variant == 3) begin
          plan(resync_at + 3, 1'b1, 1'b0, 1'b0);
          plan(resync_at + 6, 1'b1, 1'b0, 1'b0);
        end
        wait_until_crossing(resync_at + 14);
      end
    end

    // crossing reset at each offset of a window
    for (int offset = 0; offset < 8; offset++) begin
      at = xt + 8 + ((offset - window_offset - 8 + 64) % 8);
      plan(at, offset % 2 == 1, 1'b1, 1'b0);
      plan(at + 3, 1'b1, 1'b0, 1'b0);
      wait_until_crossing(at + 12);
    end

    // commands that combine resync and crossing reset
    at = xt + 11;
    plan(at, 1'b0, 1'b1, 1'b1);
    wait_until_crossing(at + 16);
    at = xt + 13;
    plan(at, 1'b1, 1'b1, 1'b1);
    wait_until_crossing(at + 16);

    // resync with bad parity is not executed
    at = xt + 9;
    plan_command[at] = 4'b0100;
    plan(at + 2, 1'b1, 1'b0, 1'b0);
    wait_until_crossing(at + 16);
    at = xt + 7;
    plan_command[at] = 4'b1101;
    wait_until_crossing(at + 16);

    // two resyncs inside one window
    at = xt + 9;
    plan(at, 1'b1, 1'b0, 1'b1);
    plan(at + 4, 1'b0, 1'b0, 1'b1);
    plan(at + 5, 1'b1, 1'b0, 1'b0);
    wait_until_crossing(at + 20);
    quiesce(5000);
    check_counters();
    check_read(REG_DERAND_FILL, 16'h0000);
  endtask

  // derandomizer filled at the trigger rule
  task automatic test_overflow();
    int count;
    int first;
    int low;
    int high;
    int committed_low;
    int committed_high;
    int commit;
    int p;
    logic [15:0] value;
    count = 170;
    first = 12;
    watchdog_cycles = 40000;
    overflow_allowed = 1'b1;
    ctl_write(REG_LATENCY, 16'd10);
    set_data(100, 100, -1);
    start_strobes();
    for (int i = 0; i < count; i++)
      plan(first + 3 * i, 1'b1, 1'b0, 1'b0);
    for (int k = 0; k < 8; k++) begin
      wait_until_crossing(first + 60 * k + 30);
      ctl_read(REG_DERAND_FILL, value);
      fill_value.push_back(int'(value));
      fill_from.push_back(ctl_req_cycle);
      fill_to.push_back(ctl_ack_cycle);
    end
    wait_until_crossing(first + 3 * count + 1);
    quiesce(12000);
    check_counters();
    check_read(REG_DERAND_FILL, 16'h0000);
    if (overflow_headers == 0)
      fail("the derandomizer never overflowed");
    $display("overflow headers %0d of %0d accepts", overflow_headers, count);

    // each fill read against the words committed and sent around it
    foreach (fill_value[i]) begin
      committed_low = 0;
      committed_high = 0;
      for (int id = 0; id < packet_next && id < PACKETS; id++) begin
        p = id;
        if (packet_stored[p] < 0)
          continue;
        commit = packet_start[p] + 7 + (packet_position[p] % 8 + packet_stored[p] + 7) / 8;
        if (commit <= fill_from[i])
          committed_low += packet_stored[p];
        if (commit <= fill_to[i])
          committed_high += packet_stored[p];
      end
      low = committed_low - sent_log[fill_to[i] % SENT_LOG] - 24;
      high = committed_high - sent_log[fill_from[i] % SENT_LOG];
      if (fill_value[i] < low || fill_value[i] > high)
        fail($sformatf("DERAND_FILL read %0d, expected %0d to %0d", fill_value[i], low, high));
    end
  endtask

  // Full packets A, B and C from accepts 1, 2 or 3 crossings apart, each triple after the derandomizer
  // has run empty. A triple moves the next free word on by 81 words, one word of a line, so 24 triples
  // start A in every word of a line at every spacing. Blocks of 100 crossings alternate between full
  // crossings and windows without stubs, where the readout drains at 23 words per frame, and with
  // LATENCY 500 an accept in a block without stubs reads a full crossing.
  task automatic start_word_triples();
    int first_full;
    int at;
    int spacing;
    int p;
    int word;
    int triple_packet [24];
    bit covered [8][3];
    write_latency(500);
    block_length = 100;
    set_data(100, 100, -1);
    first_full = xt + 4;
    for (int triple = 0; triple < 24; triple++) begin
      spacing = triple % 3 + 1;
      wait (expected_packets.size() == 0 && current_packet < 0 && queue_accepts.size() == 0);
      wait_crossings(2);
      at = xt + 3;
      while ((at / 100) % 2 == 0 || at % 100 > 88 - 2 * spacing || at - 500 < first_full)
        at++;
      wait_until_crossing(at - 3);
      plan_spaced(at, 3, spacing);
      wait_until_crossing(at + 1);
      triple_packet[triple] = -1;
      for (int id = packet_next - 1; id >= 0 && id >= packet_next - 4; id--)
        if (packet_cross[id % PACKETS] == at)
          triple_packet[triple] = id % PACKETS;
      wait_until_crossing(at + 2 * spacing + 1);
    end
    drain(4000);

    // the setup itself: full packets, and every start word at every spacing
    foreach (triple_packet[triple]) begin
      p = triple_packet[triple];
      if (p < 0 || packet_stored[p] < 0) begin
        fail($sformatf("bench: packet A of start-word triple %0d was not seen", triple));
        continue;
      end
      if (packet_length[p] != 27)
        fail($sformatf("bench: packet A of start-word triple %0d has %0d words, not 27", triple, packet_length[p]));
      word = packet_position[p] % 8;
      covered[word][triple % 3] = 1'b1;
      $display("start-word triple %0d: accepts at crossing %0d, spacing %0d, packet A from word %0d", triple, packet_cross[p], triple % 3 + 1, word);
    end
    for (int w = 0; w < 8; w++)
      for (int k = 0; k < 3; k++)
        if (!covered[w][k])
          fail($sformatf("bench: no packet A started in word %0d of a line at spacing %0d", w, k + 1));
    block_length = 0;
  endtask

  // accepts closer than the trigger rule
  task automatic test_close_accepts();
    int base;
    int crossings [$];
    int at;
    watchdog_cycles = 60000;
    ctl_write(REG_LATENCY, 16'd32);
    block_length = 32;
    set_data(100, 100, -1);
    start_strobes();
    for (int block = 1; block < 16; block += 2) begin
      base = block * 32 + 1;
      crossings.delete();
      case (block % 8)
        1: for (int i = 0; i < 14; i++) crossings.push_back(base + i);
        3: for (int i = 0; i < 14; i++) crossings.push_back(base + 2 * i);
        5: begin
          at = base;
          for (int i = 0; i < 16 && at < base + 28; i++) begin
            crossings.push_back(at);
            at += random_range(1, 2);
          end
        end
        default: begin
          for (int i = 0; i < 6; i++) crossings.push_back(base + i);
          for (int i = 0; i < 5; i++) crossings.push_back(base + 10 + 2 * i);
        end
      endcase
      wait_until_crossing(base - 4);
      plan_accepts(crossings);
      wait_until_crossing(base + 30);
    end
    quiesce(8000);
    start_word_triples();
    quiesce(8000);
    check_counters();
    check_read(REG_DERAND_FILL, 16'h0000);
  endtask

  // FE_MASK in traffic
  // Three windows of planned records with two stubs a crossing, so no window holds more than sixteen.
  // The chips in `chips` take turns to send stub 0, one chip alone in every crossing, so the frames show
  // in which crossing it starts or stops, and another chip sends the second stub.
  function automatic void plan_mask_windows(int first, logic [7:0] chips);
    logic [383:0] value;
    int list [$];
    int pick;
    for (int chip = 0; chip < 8; chip++)
      if (chips[chip])
        list.push_back(chip);
    for (int x = first; x < first + 24; x++) begin
      value = '1;
      for (int chip = 0; chip < 8; chip++) begin
        value[48*chip + 23 -: 12] = make_slot(random_range(0, 99) < 70);
        value[48*chip + 11 -: 12] = make_slot(random_range(0, 99) < 70);
      end
      if (list.size() > 0)
        value[48*list[(list.size() == 1) ? 0 : x % list.size()] + 47 -: 12] = make_slot(1'b1);
      pick = random_range(0, 7);
      if (list.size() != 1 || pick != list[0])
        value[48*pick + 35 -: 12] = make_slot(random_range(0, 3) > 0);
      plan_record[x] = value;
    end
  endfunction

  // Writes FE_MASK so that its request rises near the given offset of the second planned window, and
  // accepts every crossing that one changed chip takes from an open slot.
  int mask_changes_within;
  int mask_changes_across;

  task automatic mask_change(logic [7:0] value, int offset);
    logic [7:0] changed;
    int first;
    int e;
    int chip;
    int from;
    int count;
    changed = value ^ mask_now;
    first = window_start(xt + 5);
    plan_mask_windows(first, changed);
    settle_control();
    ctl_request_delay = 0;
    wait_until_crossing(first + 8 + offset - 1);
    ctl_write(REG_FE_MASK, 16'(value));
    ctl_request_delay = -1;
    e = mask_write_id % MASK_EVENTS;
    count = mask_event_slots[e];
    if (changed != 8'h00 && count == 0)
      fail("bench: an FE_MASK write in traffic left no slot open");
    chip = -1;
    for (int c = 0; c < 8; c++)
      if (changed[c] && chip < 0)
        chip = c;
    if (chip >= 0 && count > 0) begin
      mask_chips_seen[chip]++;
      from = mask_event_first[e] + delay_now[chip];
      if ((window_offset + from - xt + 64) % 8 + count > 8)
        mask_changes_across++;
      else
        mask_changes_within++;
      if (from + latency_reg <= xt + 1)
        fail("bench: the crossings around an FE_MASK write cannot be accepted");
      plan_spaced(from + latency_reg - 3, 1, 1);
      plan_spaced(from + latency_reg, count < 5 ? count : 5, 1);
      plan_spaced(from + latency_reg + 16, 1, 1);
    end
    wait_until_crossing(first + 26);
    wait (expected_packets.size() == 0 && current_packet < 0 && queue_accepts.size() == 0);
  endtask

  // Ports masked and unmasked in traffic, with the delays of the last setting, so every port but 3 and 4
  // delivers its crossings one to three slots early. Between the changes the windows are over capacity.
  task automatic mask_toggles();
    logic [7:0] value;
    int offsets [8];
    mask_changes_within = 0;
    mask_changes_across = 0;
    offsets = '{1, 6, 3, 7, 0, 4, 2, 5};
    pause_accepts();

    // two ports masked, with windows over capacity
    value = 8'h24;
    mask_change(value, 2);
    set_data(40, 60, -1);
    start_accepts(xt + 3, 3, 10);
    wait_crossings(120);
    pause_accepts();
    check_counters();
    check_register(REG_FE_MASK);

    // each port masked within a window and unmasked at the next window's start
    for (int k = 0; k < 8; k++) begin
      value[k] = ~value[k];
      mask_change(value, offsets[k]);
      set_data(40, 60, -1);
      start_accepts(xt + 3, 3, 10);
      wait_crossings(30);
      pause_accepts();
      check_counters();
      value[k] = ~value[k];
      mask_change(value, (offsets[k] + 5) % 8);
    end
    mask_change(8'hFF, 3);
    set_data(40, 60, -1);
    start_accepts(xt + 3, 3, 10);
    wait_crossings(60);
    pause_accepts();
    check_counters();
    mask_change(8'h00, 6);
    set_data(25, 60, -1);
    $display("FE_MASK changes in traffic: %0d within a window, %0d across a window's start; chips changed %0d %0d %0d %0d %0d %0d %0d %0d",
             mask_changes_within, mask_changes_across, mask_chips_seen[0], mask_chips_seen[1], mask_chips_seen[2], mask_chips_seen[3],
             mask_chips_seen[4], mask_chips_seen[5], mask_chips_seen[6], mask_chips_seen[7]);
    if (mask_changes_within == 0 || mask_changes_across == 0)
      fail("bench: the FE_MASK changes did not fall both within windows and across their starts");
  endtask

  // FE_MASK and FE_DELAY writes in tagged traffic
  // Each round writes FE_MASK for one to three ports, among them one with a delay, and then FE_DELAY for
  // two to four ports, among them a masked one. The crossings that the ports take from the mask write's
  // open slots and the two on each side of the delay change are accepted. The mask writes keep their
  // open slots out of windows that hold the crossing where every chip sends stubs (tag 19 of 64), which
  // are over capacity.
  task automatic mask_delay_writes(int count);
    logic [15:0] delays;
    logic [7:0] value;
    int port;
    int pick;
    int e;
    int from;
    int slots;
    int packets_before;
    delays = 16'(fe_delay_reg);
    packets_before = agreement_packets;
    start_agreement();
    wait_crossings(20);
    for (int w = 0; w < count; w++) begin
      // the mask write
      value = mask_now;
      do
        port = random_range(0, 7);
      while (delays[2*port +: 2] == 2'd0);
      for (int k = random_range(0, 2); k > 0; k--) begin
        pick = random_range(0, 7);
        value[pick] = ~value[pick];
      end
      value[port] = ~mask_now[port];
      settle_control();
      wait (xt % 64 >= 30 && xt % 64 <= 52);
      ctl_request_delay = 0;
      ctl_write(REG_FE_MASK, 16'(value));
      ctl_request_delay = -1;
      e = mask_write_id % MASK_EVENTS;
      slots = mask_event_slots[e];
      if (slots > 0) begin
        from = mask_event_first[e] + int'(delays[2*port +: 2]);
        if (from + latency_reg <= xt + 1)
          fail("bench: the crossings around an FE_MASK write cannot be accepted");
        plan_spaced(from + latency_reg, slots < 5 ? slots : 5, 1);
      end else begin
        fail("bench: an FE_MASK write in tagged traffic left no slot open");
      end
      wait_crossings(random_range(14, 20));

      // the delay write, for the port just changed and one to three others
      delays[2*port +: 2] = 2'(int'(delays[2*port +: 2]) + random_range(1, 3));
      for (int k = random_range(1, 3); k > 0; k--) begin
        port = random_range(0, 7);
        delays[2*port +: 2] = 2'(int'(delays[2*port +: 2]) + random_range(1, 3));
      end
      settle_control();
      ctl_write(REG_FE_DELAY, delays);
      if (delay_edge != NEVER || delay_first_new - 2 + latency_reg <= xt + 1)
        fail("bench: the crossings around an FE_DELAY write cannot be accepted");
      plan_spaced(delay_first_new - 2 + latency_reg, 4, 1);
      wait_crossings(random_range(24, 32));
    end
    ctl_write(REG_FE_MASK, 16'h0000);
    quiesce(5000);
    check_read(REG_FE_DELAY, delays);
    check_read(REG_FE_MASK, 16'h0000);
    agreement_on = 1'b0;
    $display("FE_MASK and FE_DELAY writes in tagged traffic: %0d packets judged against their frames, %0d chips in them masked",
             agreement_packets - packets_before, agreement_masked);
    if (agreement_masked == 0 || mask_packets_judged == 0)
      fail("bench: no packet in tagged traffic showed a masked chip, or none decided an open FE_MASK write");
  endtask

  // FE_DELAY requested during a clk_main reset
  // The first records of a delayed port can reach back into the reset, and must then hold empty slots. The
  // crossing that first takes the delay is only known to fall before ctl_ack, so the delayed ports send all
  // ones throughout, and only ports without a delay send stubs, one in each of crossings 3 to 7.
  task automatic delay_from_reset(logic [15:0] delays, int phase_at_release);
    logic [383:0] value;
    int first;
    int next_phase_zero;
    int stubs;
    bit found;
    watchdog_cycles += 3000;
    auto_accept = 1'b0;
    set_data(0, 0, -1);
    for (int x = xt + 4; x < xt + 60; x++)
      plan_record[x] = '1;
    release_phase = phase_at_release;
    ctl_request_delay = 0;
    fork
      begin
        main_reset(24);
        next_phase_zero = cycle + ((phase == 0) ? 3 : 3 - phase);
        first = xt + ((next_phase_zero < main_release_cycle + 2) ? 2 : 1);
        for (int x = first + 3; x < first + 8; x++) begin
          value = '1;
          for (int port = 0; port < 8; port++)
            if (delays[2*port +: 2] == 2'd0)
              value[48*port + 47 -: 12] = make_slot(1'b1);
          plan_record[x] = value;
        end
      end
      begin
        wait (rst_main_n === 1'b0);
        ctl_write(REG_FE_DELAY, delays);
      end
    join
    ctl_request_delay = -1;
    release_phase = 0;
    for (int x = 0; x < 3; x++)
      plan(first + 500 + x, 1'b1, 1'b0, 1'b0);
    wait_until_crossing(first + 8);
    if (!cross_live[first % HISTORY] || cross_count[first % HISTORY] != 0 || cross_live[(first - 1) % HISTORY])
      fail($sformatf("bench: crossing %0d is not the first crossing after the reset", first));

    // the setup itself: window 0 holds the stubs of the ports without a delay
    stubs = 0;
    for (int port = 0; port < 8; port++)
      if (delays[2*port +: 2] == 2'd0)
        stubs += 5;
    found = 1'b0;
    for (int k = frame_next - 1; k >= 0 && k >= frame_next - 4; k--)
      if (frame_first[k % FRAMES] == first) begin
        found = 1'b1;
        if (frame_word[k % FRAMES][0][15:10] != {5'(stubs), 1'b0})
          fail($sformatf("bench: window 0 after the reset is expected with header %h", frame_word[k % FRAMES][0]));
      end
    if (!found)
      fail("bench: no frame expected for window 0 after the reset");

    wait_until_crossing(first + 504);
    drain(2000);
    check_counters();
    check_read(REG_FE_DELAY, delays);
  endtask

  // front-end delays
  task automatic test_align();
    int settings [4][8];
    logic [15:0] value;
    int first;
    watchdog_cycles = 40000;
    settings = '{'{0, 0, 0, 0, 0, 0, 0, 0},
                 '{3, 3, 3, 3, 3, 3, 3, 3},
                 '{0, 3, 1, 2, 3, 0, 2, 1},
                 '{3, 2, 1, 0, 0, 1, 2, 3}};
    set_data(0, 0, -1);
    start_strobes();

    // delays written during a reset, every port at 3 and mixed
    delay_from_reset(16'hFFFF, 0);
    delay_from_reset(16'hFFFF, 1);
    delay_from_reset(16'hFFFF, 2);
    delay_from_reset(16'h639C, 1);

    // The tagged data below expects crossing numbers and windows to follow the bench's own count, so the
    // last reset starts crossing 0 at a multiple of 128.
    first = ((xt + 16) / 128 + 1) * 128;
    for (int x = xt + 1; x < first; x++)
      plan_no_strobe[x] = 1'b1;
    main_reset(5);
    wait_until_crossing(first + 1);
    if (!cross_live[first % HISTORY] || cross_count[first % HISTORY] != 0)
      fail($sformatf("bench: crossing %0d is not the first crossing after the reset", first));

    ctl_write(REG_LATENCY, 16'd20);
    for (int s = 0; s < 4; s++) begin
      auto_accept = 1'b0;
      set_data(0, 0, -1);
      wait_crossings(6);
      value = 16'h0000;
      for (int port = 0; port < 8; port++) begin
        value[2*port +: 2] = 2'(settings[s][port]);
        delay_next[port] = settings[s][port];
      end
      ctl_write(REG_FE_DELAY, value);
      wait_crossings(1);
      delay_switch_request = 1'b1;
      wait_crossings(5);
      set_data(s % 2 == 0 ? 12 : 25, 60, -1);
      start_accepts(xt + 24, 3, 12);
      wait_crossings(90);
      check_read(REG_FE_DELAY, value);
    end
    mask_toggles();
    quiesce(5000);
    check_counters();
    delay_writes(60);
    check_counters();
    mask_delay_writes(16);
    check_counters();
    check_read(REG_DERAND_FILL, 16'h0000);
  endtask

  // FE_DELAY writes in traffic
  // The ports keep their timing while two to four of their delays change, and the two crossings on each
  // side of the change are accepted. The clk_ctl edges drift against the crossings by 52 ps a cycle, so
  // the writes fall in every phase. The data stays tagged to the end of the run, because the ports no
  // longer match the delays that the random data assumes.
  task automatic delay_writes(int count);
    logic [15:0] value;
    int port;
    int moves;
    value = 16'(fe_delay_reg);
    for (port = 0; port < 8; port++)
      delay_taken[port] = int'(value[2*port +: 2]);
    tag_first = xt + 8;
    data_mode = DATA_TAGGED;
    start_agreement();
    wait_crossings(40);
    for (int w = 0; w < count; w++) begin
      for (int k = random_range(2, 4); k > 0; k--) begin
        port = random_range(0, 7);
        value[2*port +: 2] = 2'(int'(value[2*port +: 2]) + random_range(1, 3));
      end
      settle_control();
      ctl_write(REG_FE_DELAY, value);
      if (delay_edge != NEVER || delay_first_new - 2 + latency_reg <= xt + 1)
        fail("bench: the crossings around an FE_DELAY write cannot be accepted");
      plan_spaced(delay_first_new - 2 + latency_reg, 4, 1);
      wait_crossings(random_range(24, 40));
    end
    quiesce(5000);
    check_read(REG_FE_DELAY, value);
    agreement_on = 1'b0;

    // the setup itself
    moves = 0;
    for (int from = 0; from < 4; from++)
      for (int to = 0; to < 4; to++)
        if (from != to && delay_moves[from][to] > 0)
          moves++;
    $display("FE_DELAY writes in traffic: %0d at edge s, %0d at s + 1, %0d at s + 2 of a crossing; %0d of 12 changes of one port's delay",
             delay_phase_writes[0], delay_phase_writes[1], delay_phase_writes[2], moves);
    $display("packets judged against their frames: %0d, chips %0d, with stubs %0d, after a truncated window's last entry %0d",
             agreement_packets, agreement_chips, agreement_stubs, agreement_skipped);
    for (int k = 0; k < 3; k++)
      if (delay_phase_writes[k] < 3)
        fail($sformatf("bench: only %0d FE_DELAY writes at edge s + %0d of a crossing", delay_phase_writes[k], k));
    if (moves < 12)
      fail($sformatf("bench: only %0d of the 12 changes of one port's delay were made", moves));
    if (agreement_packets != 4 * count || taken_length != 0)
      fail($sformatf("bench: %0d packets judged against their frames, expected %0d", agreement_packets, 4 * count));
    if (agreement_skipped == 0 || agreement_stubs == 0)
      fail("bench: no packet met a truncated window, or none had stubs");
  endtask

  // registers and counters
  task automatic test_registers();
    logic [15:0] pattern;
    int addresses [$];
    int at;
    watchdog_cycles = 60000;

    // reset values, before the first strobe
    for (int address = 0; address < 256; address++)
      check_register(address);

    // writes
    addresses = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h07, 'h08, 'h09, 'h0A, 'h0F,
                  'h10, 'h13, 'h17, 'h18, 'h19, 'h1A, 'h1B, 'h1C, 'h1D, 'h1E, 'h1F,
                  'h20, 'h23, 'h27, 'h28, 'h40, 'h81, 'h82, 'hC5, 'hFF};
    foreach (addresses[i]) begin
      pattern = (i % 2 == 0) ? 16'hFFFF : 16'(random_word());
      ctl_write(8'(addresses[i]), pattern);
      check_register(addresses[i]);
    end
    foreach (addresses[i])
      check_register(addresses[i]);
    ctl_write(REG_LATENCY, 16'h5555);
    check_read(REG_LATENCY, 16'h0155);
    ctl_write(REG_LATENCY, 16'hAAAA);
    check_read(REG_LATENCY, 16'h00AA);
    ctl_write(REG_FE_DELAY, 16'h5555);
    check_read(REG_FE_DELAY, 16'h5555);
    ctl_write(REG_FE_DELAY, 16'hAAAA);
    check_read(REG_FE_DELAY, 16'hAAAA);
    ctl_write(REG_FE_DELAY, 16'h0000);
    check_read(REG_FE_DELAY, 16'h0000);

    // FE_MASK keeps bits 7:0, and the version is that of release 1.1
    ctl_write(REG_FE_MASK, 16'hFFFF);
    check_read(REG_FE_MASK, 16'h00FF);
    ctl_write(REG_FE_MASK, 16'h5555);
    check_read(REG_FE_MASK, 16'h0055);
    ctl_write(REG_FE_MASK, 16'hAAAA);
    check_read(REG_FE_MASK, 16'h00AA);
    ctl_write(REG_FE_MASK, 16'hFF00);
    check_read(REG_FE_MASK, 16'h0000);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      ctl_write(REG_FE_MASK, 16'(1 << bit_index));
      check_register(REG_FE_MASK);
    end
    ctl_write(REG_FE_MASK, 16'h00FF);
    ctl_write(REG_FE_DELAY, 16'hFFFF);
    ctl_write(REG_LATENCY, 16'hFFFF);
    ctl_write(8'h07, 16'h0000);
    check_read(REG_FE_MASK, 16'h00FF);
    ctl_write(REG_FE_MASK, 16'h0000);
    ctl_write(8'h02, 16'h0000);
    ctl_write(8'h04, 16'hFFFF);
    ctl_write(8'h43, 16'hFFFF);
    ctl_write(8'h83, 16'hFFFF);
    check_read(REG_FE_MASK, 16'h0000);
    check_read(REG_VERSION, VERSION_VALUE);
    check_read(REG_FE_DELAY, 16'h0000);
    ctl_write(REG_LATENCY, 16'd500);

    // requests that fall before their ack
    pulse_job(1, 1'b1, REG_LATENCY, 16'd321, 16'h0000);
    check_read(REG_LATENCY, 16'd321);
    pulse_job(2, 1'b0, REG_LATENCY, 16'h0000, 16'd321);
    pulse_job(4, 1'b1, REG_FE_DELAY, 16'h00FF, 16'h0000);
    pulse_job(3, 1'b0, REG_FE_DELAY, 16'h0000, 16'h00FF);
    pulse_job(1, 1'b0, REG_VERSION, 16'h0000, VERSION_VALUE);
    pulse_job(2, 1'b1, REG_FE_MASK, 16'h3C5A, 16'h0000);
    check_read(REG_FE_MASK, 16'h005A);
    pulse_job(1, 1'b0, REG_FE_MASK, 16'h0000, 16'h005A);
    ctl_write(REG_FE_DELAY, 16'h0000);
    ctl_write(REG_LATENCY, 16'd500);
    ctl_write(REG_FE_MASK, 16'h0000);

    // truncation, bad parity, accepts before the first lap and drops in traffic
    set_data(100, 100, -1);
    start_strobes();
    for (int v = 0; v < 8; v++)
      plan_command[10 + 4 * v] = {~(^v[2:0]), 3'(v)};
    plan_no_strobe[45] = 1'b1;
    for (int i = 0; i < 6; i++)
      plan(50 + 3 * i, 1'b1, 1'b0, 1'b0);
    wait_until_crossing(74);
    plan_spaced(80, 9, 1);
    wait_until_crossing(60);
    check_counters();
    for (int i = 0; i < 6; i++)
      check_crossing_register();
    wait_until_crossing(100);
    check_counters();

    // clears while the counter counts
    for (int i = 0; i < 80; i++)
      plan_command[xt + 3 + i] = 4'b1000;
    for (int i = 0; i < 5; i++) begin
      clear_counter(CNT_PARITY);
      check_counter(CNT_PARITY);
      clear_counter(i);
      check_counter(i);
      check_counter(CNT_PARITY);
    end
    wait_crossings(85);
    check_counters();

    // good commands with several bits, with the window free of stubs
    set_data(0, 60, -1);
    wait_crossings(12);
    at = xt + 10;
    plan_command[at] = 4'b0011;
    plan_command[at + 5] = 4'b0110;
    plan_command[at + 20] = 4'b1111;
    plan_command[at + 40] = 4'b1101;
    plan_command[at + 46] = 4'b1010;
    wait_until_crossing(at + 60);

    quiesce(4000);
    check_counters();
    check_read(REG_DERAND_FILL, 16'h0000);
    for (int index = 0; index < COUNTERS; index++) begin
      clear_counter(index);
      check_counter(index);
    end

    // values after a main reset
    ctl_write(REG_LATENCY, 16'd123);
    ctl_write(REG_FE_DELAY, 16'h1234);
    ctl_write(REG_FE_MASK, 16'h00A5);
    check_read(REG_FE_MASK, 16'h00A5);
    main_reset(5);
    for (int address = 0; address < 48; address++)
      check_register(address);
    check_crossing_register();
  endtask

  // planned records for the class tests
  function automatic void plan_stub(int crossing, int chip, int stub, int bend);
    logic [383:0] value;
    if (!plan_record.exists(crossing))
      plan_record[crossing] = '1;
    value = plan_record[crossing];
    value[48*chip + 47 - 12*stub -: 12] = {8'(random_range(0, 254)), 4'(bend)};
    plan_record[crossing] = value;
  endfunction

  function automatic int nonzero_bend();
    int value;
    value = random_range(1, 15);
    return (value > 7) ? value - 16 : value;
  endfunction

  function automatic int window_start(int from);
    int x;
    x = from;
    while ((window_offset + x - xt) % 8 != 0)
      x++;
    return x;
  endfunction

  function automatic void fill_window(int first);
    for (int x = first; x < first + 8; x++)
      if (!plan_record.exists(x))
        plan_record[x] = '1;
  endfunction

  // stubs at random places of a window, with random bends
  function automatic void plan_window(int first, int stubs);
    int position [128];
    int pick;
    int keep;
    for (int i = 0; i < 128; i++)
      position[i] = i;
    for (int i = 0; i < stubs && i < 128; i++) begin
      pick = random_range(i, 127);
      keep = position[i];
      position[i] = position[pick];
      position[pick] = keep;
      plan_stub(first + position[i] / 16, (position[i] % 16) / 2, position[i] % 2, random_range(-8, 7));
    end
    fill_window(first);
  endfunction

  // Chip 0 holds two high-class entries, chip 7 fills the window with fourteen low-class ones (threshold 0),
  // and sixteen high-class stubs arrive at offset 7. They push out all fourteen, and the last two are
  // dropped, so TRUNC_COUNT[7] adds 16 and HIGH_DROPS[7] adds 2 in one cycle.
  function automatic void plan_full_pushout(int first);
    plan_stub(first, 0, 0, 0);
    plan_stub(first, 0, 1, 0);
    for (int offset = 0; offset < 7; offset++)
      for (int stub = 0; stub < 2; stub++)
        plan_stub(first + offset, 7, stub, nonzero_bend());
    for (int chip = 0; chip < 8; chip++)
      for (int stub = 0; stub < 2; stub++)
        plan_stub(first + 7, chip, stub, 0);
    fill_window(first);
  endfunction

  // With every threshold 0, a window holds a given number of high-class entries (bend 0) at offset 0 and
  // is filled with low-class ones by offset 6. Sixteen high-class stubs at offset 7 push out every
  // low-class entry and drop the rest.
  function automatic void plan_pushout_all(int first, int held);
    int position;
    int slots [$];
    int pick;
    for (int i = 0; i < held; i++)
      plan_stub(first, i / 2, i % 2, 0);
    for (int i = held; i < 7 * 16; i++)
      slots.push_back(i);
    for (int i = 0; i < 16 - held; i++) begin
      pick = random_range(0, slots.size() - 1);
      position = slots[pick];
      slots.delete(pick);
      plan_stub(first + position / 16, (position % 16) / 2, position % 2, nonzero_bend());
    end
    for (int chip = 0; chip < 8; chip++)
      for (int stub = 0; stub < 2; stub++)
        plan_stub(first + 7, chip, stub, 0);
    fill_window(first);
  endfunction

  // With thresholds 3 and 5 in turn, a bend of magnitude 4 or 5 changes class at each write, in
  // opposite directions for even and odd chips. Every crossing of chips 4g to 4g + 3 carries such stubs,
  // and a low-class stub at offset 0 and a high-class one at offset 7 mark where the classes meet.
  function automatic void plan_flip_window(int first, int group);
    int bends [4];
    bends = '{4, 5, -4, -5};
    plan_stub(first, 0, 0, -8);
    plan_stub(first + 7, 7, 1, 0);
    for (int offset = 0; offset < 8; offset++) begin
      if (offset < 7)
        plan_stub(first + offset, 4*group + 1 + 2*random_range(0, 1), 1, bends[random_range(0, 3)]);
      if (offset > 0)
        plan_stub(first + offset, 4*group + 2*random_range(0, 1), 0, bends[random_range(0, 3)]);
    end
    fill_window(first);
  endfunction

  task automatic write_classes(logic [15:0] low, logic [15:0] high);
    ctl_write(REG_CLASS_LOW, low);
    ctl_write(REG_CLASS_HIGH, high);
    check_register(REG_CLASS_LOW);
    check_register(REG_CLASS_HIGH);
  endtask

  // Leaves the control port idle long enough that the next transfer has its exact timing.
  task automatic settle_control();
    while ($realtime - ctl_ack_fall_time <= 6 * 25.0)
      @(negedge clk_ctl);
  endtask

  // Clears a counter at the given clk_main edge if a clk_ctl edge before it allows, else returns at once.
  task automatic clear_meeting(int index, int target, output bit done);
    realtime request;
    int access;
    done = 1'b0;
    settle_control();
    ctl_request_delay = 0;
    forever begin
      @(negedge clk_ctl);
      request = $realtime + 25.0;
      access = int'($ceil((request + 12.5 + 25.0 + 2.0 * period_ns) / period_ns - 0.5));
      if (access > target)
        break;
      if (access == target) begin
        clear_counter(index);
        done = 1'b1;
        break;
      end
    end
    ctl_request_delay = -1;
  endtask

  task automatic check_drop_counters();
    for (int chip = 0; chip < 8; chip++) begin
      check_counter(chip);
      if (TWO_CLASS)
        check_counter(CNT_HIGH + chip);
    end
  endtask

  // class thresholds, window order, drops and their counters
  task automatic test_classes();
    int levels [4];
    int sizes [$];
    int first;
    int last;
    int resync_at;
    int index;
    int needed;
    int count;
    bit done;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] value;
    watchdog_cycles = 200000;
    levels = '{0, 7, 8, 15};
    set_data(0, 0, -1);

    // reset values, and writes before the first strobe
    check_register(REG_CLASS_LOW);
    check_register(REG_CLASS_HIGH);
    for (int chip = 0; chip < 8; chip++)
      check_register(int'(REG_HIGH_DROPS) + chip);
    write_classes(16'h1234, 16'hFEDC);
    for (int chip = 0; chip < 8; chip++) begin
      ctl_write(REG_HIGH_DROPS + 8'(chip), 16'(random_word()));
      check_register(int'(REG_HIGH_DROPS) + chip);
    end
    start_strobes();

    // every chip at thresholds 0, 7, 8 and 15, in windows of 0 to 128 stubs
    for (int rotation = 0; rotation < 4; rotation++) begin
      for (int chip = 0; chip < 4; chip++) begin
        low[4*chip +: 4] = 4'(levels[(chip + rotation) % 4]);
        high[4*chip +: 4] = 4'(levels[(7 - chip + rotation) % 4]);
      end
      wait_crossings(8);
      write_classes(low, high);
      sizes = '{0, 15, 16, 17, 32, 33, 48, 64, 96, 128, 1, 2};
      sizes[10] = random_range(1, 14);
      sizes[11] = random_range(18, 40);
      first = window_start(xt + 6);
      foreach (sizes[i])
        plan_window(first + 8*i, sizes[i]);
      wait_until_crossing(first + 8*sizes.size() + 2);
      check_drop_counters();
    end

    // push-outs of other chips: chips 0 and 1 fill the window with low-class entries by offset 3
    write_classes(16'hFF00, 16'hFF8F);
    first = window_start(xt + 6);
    for (int offset = 0; offset < 4; offset++)
      for (int chip = 0; chip < 2; chip++)
        for (int stub = 0; stub < 2; stub++)
          plan_stub(first + offset, chip, stub, nonzero_bend());
    plan_stub(first + 4, 5, 0, -8);
    plan_stub(first + 4, 5, 1, 7);
    plan_stub(first + 5, 4, 1, random_range(-8, 7));
    plan_stub(first + 5, 5, 0, random_range(-8, 7));
    plan_stub(first + 6, 0, 0, nonzero_bend());
    plan_stub(first + 6, 0, 1, nonzero_bend());
    plan_stub(first + 6, 6, 1, random_range(-8, 7));
    plan_stub(first + 7, 1, 1, nonzero_bend());
    plan_stub(first + 7, 7, 0, random_range(-8, 7));
    fill_window(first);
    wait_until_crossing(first + 10);
    check_drop_counters();

    // fourteen push-outs and two high-class drops of one chip in one cycle
    write_classes(16'hFFFF, 16'h0FFF);
    first = window_start(xt + 6);
    plan_full_pushout(first);
    plan_full_pushout(first + 8);
    wait_until_crossing(first + 18);
    check_drop_counters();

    // every number of high-class entries held when a crossing pushes out all low-class ones
    write_classes(16'h0000, 16'h0000);
    first = window_start(xt + 6);
    for (int held = 0; held < 16; held++)
      plan_pushout_all(first + 8*held, held);
    wait_until_crossing(first + 8*16 + 2);
    check_drop_counters();

    // resync right after a crossing with every kind of drop
    write_classes(16'h3333, 16'h3333);
    for (int k = 2; k <= 8; k++) begin
      first = window_start(xt + 6);
      resync_at = first + k;
      for (int chip = 0; chip < 8; chip++)
        for (int stub = 0; stub < 2; stub++)
          plan_stub(first, chip, stub, (chip == 7) ? 4 + random_range(0, 4) : random_range(-3, 3));
      for (int x = first + 1; x < resync_at; x++)
        plan_record[x] = '1;
      for (int stub = 0; stub < 2; stub++) begin
        plan_stub(resync_at - 1, 3, stub, random_range(-3, 3));
        plan_stub(resync_at - 1, 4, stub, random_range(-3, 3));
        plan_stub(resync_at - 1, 5, stub, random_range(-3, 3));
        plan_stub(resync_at - 1, 0, stub, -4 - random_range(0, 4));
        plan_stub(resync_at - 1, 1, stub, 4 + random_range(0, 3));
      end
      plan(resync_at, 1'b0, 1'b0, 1'b1);
      plan_stub(resync_at, 2, 0, 1);
      plan_stub(resync_at, 6, 1, -7);
      plan_stub(resync_at + 1, 7, 0, 0);
      plan_stub(resync_at + 1, 1, 1, 5);
      fill_window(resync_at);
      wait_until_crossing(resync_at + 10);
      check_drop_counters();
    end

    // threshold writes inside windows, each taking effect at one crossing
    write_classes(16'h5353, 16'h5353);
    for (int group = 0; group < 2; group++) begin
      first = window_start(xt + 6);
      last = first + 8 * 24;
      for (int w = 0; w < 24; w++)
        plan_flip_window(first + 8*w, group);
      wait_until_crossing(first + 2);
      value = 16'h5353;
      while (xt < last - 24) begin
        value = (value == 16'h5353) ? 16'h3535 : 16'h5353;
        ctl_write(group == 0 ? REG_CLASS_LOW : REG_CLASS_HIGH, value);
        wait_crossings(random_range(8, 12));
      end
      wait_until_crossing(last + 2);
      write_classes(16'h5353, 16'h5353);
    end
    if (TWO_CLASS && class_writes_judged == 0)
      fail("bench: no frame depended on the crossing at which a threshold write took effect");

    // clears meeting increments, in windows of about 58 stubs of both classes
    write_classes(16'hF870, 16'h078F);
    set_data(45, 0, -1);
    wait_crossings(6);
    for (int i = 0; i < 24; i++) begin
      index = random_range(0, 7);
      if (TWO_CLASS && i % 2 == 1)
        index += CNT_HIGH;
      settle_control();
      clear_counter(index);
      settle_control();
      check_counter(index);
    end
    set_data(0, 0, -1);
    wait_crossings(8);
    check_drop_counters();

    // saturation: every stub high class, so offsets 1 to 7 drop all sixteen
    write_classes(16'hFFFF, 16'hFFFF);
    settle_control();
    clear_counter(7);
    if (TWO_CLASS) begin
      settle_control();
      clear_counter(CNT_HIGH + 7);
    end
    set_data(100, 0, -1);
    while (counter_total[7] - counter_base_high[7] < 32768 + 100)
      wait_crossings(8);
    check_drop_counters();
    while (counter_total[7] - counter_base_high[7] < 65535 - 46)
      wait_crossings(8);
    set_data(0, 0, -1);
    wait_crossings(8);

    // chip 7 alone up to 65526, then sixteen and two more in one cycle
    write_classes(16'hFFFF, 16'h0FFF);
    needed = (65526 - (counter_total[7] - counter_base_high[7])) / 2;
    first = window_start(xt + 6);
    while (needed > 0) begin
      for (int chip = 0; chip < 8; chip++)
        for (int stub = 0; stub < 2; stub++)
          plan_stub(first, chip, stub, 0);
      for (int offset = 1; offset < 8 && needed > 0; offset++) begin
        plan_stub(first + offset, 7, 0, 0);
        plan_stub(first + offset, 7, 1, 0);
        needed--;
      end
      fill_window(first);
      first += 8;
    end
    wait_until_crossing(first + 2);
    check_counter(7);
    if (TWO_CLASS)
      check_counter(CNT_HIGH + 7);
    count = 0;
    for (int w = 0; w < 5; w++)
      plan_full_pushout(window_start(xt + 6) + 8*w);
    wait_crossings(14);
    check_counter(7);
    if (TWO_CLASS)
      check_counter(CNT_HIGH + 7);
    wait_crossings(40);
    check_drop_counters();

    // clears that meet the sixteen drops of chip 7 at edge s + 5 of offset 7
    first = window_start(xt + 6);
    for (int w = 0; w < 80; w++)
      plan_full_pushout(first + 8*w);
    wait_until_crossing(first + 1);
    count = 0;
    for (int w = 0; w < 80 && count < 4; w++) begin
      index = (TWO_CLASS && count % 2 == 1) ? CNT_HIGH + 7 : 7;
      clear_meeting(index, cross_cycle[xt % HISTORY] + 3 * (first + 8*w + 7 - xt) + 5, done);
      if (done) begin
        count++;
        settle_control();
        check_counter(index);
      end
    end
    $display("clears at the edge of sixteen drops: %0d", count);
    if (count < 2)
      fail($sformatf("bench: only %0d clears met the drops of a window", count));
    wait_until_crossing(first + 8*80 + 2);
    check_counters();
  endtask

  // reference model vectors
  task automatic test_vectors();
    int frames;
    int readout;
    int start;
    int mismatches;
    logic [15:0] expected;
    watchdog_cycles = 200000;
    for (int i = 0; i < VECTOR_LINES; i++)
      vector_in[i] = {1'b1, 400'b0};
    for (int i = 0; i < VECTOR_WORDS; i++)
      vector_out[i] = 17'h10000;
    $readmemh("tests/cases/model_in.hex", vector_in);
    $readmemh("tests/cases/model_out.hex", vector_out);
    vector_crossings = 0;
    while (vector_crossings < VECTOR_LINES && vector_in[vector_crossings][400] === 1'b0)
      vector_crossings++;
    if (vector_crossings == 0 || vector_out[0][16] !== 1'b0 || vector_out[1][16] !== 1'b0) begin
      fail("tests/cases/model_in.hex or model_out.hex is missing or empty");
      return;
    end
    frames = int'(vector_out[1][15:0]);
    if (2 + frames >= VECTOR_WORDS || vector_out[2 + frames][16] !== 1'b0) begin
      fail("tests/cases/model_out.hex is cut short");
      return;
    end
    readout = int'(vector_out[2 + frames][15:0]);
    if (vector_out[2 + frames + readout][16] !== 1'b0) begin
      fail("tests/cases/model_out.hex is cut short");
      return;
    end
    $display("vectors: %0d crossings, %0d frame words, %0d readout words", vector_crossings, frames, readout);
    watchdog_cycles = vector_crossings * 3 + 40000;

    ctl_write(REG_LATENCY, vector_out[0][15:0]);
    data_mode = DATA_VECTORS;
    start_strobes();
    wait_until_crossing(vector_crossings);
    start = cycle;
    while ((seen_frame_words.size() < frames || seen_readout_words.size() < readout) && cycle - start < 30000)
      @(negedge clk_main);
    if (seen_frame_words.size() < frames || seen_readout_words.size() < readout)
      fail($sformatf("uplink carried %0d frame words and %0d readout words, expected %0d and %0d", seen_frame_words.size(), seen_readout_words.size(), frames, readout));
    mismatches = 0;
    for (int i = 0; i < frames && i < seen_frame_words.size(); i++) begin
      expected = vector_out[2 + i][15:0];
      if (i < seen_frame_header.size() && seen_frame_header[i] && TWO_CLASS)
        expected[9] = 1'b1;
      if (seen_frame_words[i] !== expected) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("frame word %0d is %h, the model gives %h", i, seen_frame_words[i], expected));
      end
    end
    for (int i = 0; i < readout && i < seen_readout_words.size(); i++) begin
      if (seen_readout_words[i] !== vector_out[3 + frames + i][15:0]) begin
        mismatches++;
        if (mismatches <= 20)
          fail($sformatf("readout word %0d is %h, the model gives %h", i, seen_readout_words[i], vector_out[3 + frames + i][15:0]));
      end
    end
    $display("vectors: %0d words differ", mismatches);
    drain(20000);
  endtask

  task automatic finish_run();
    if (header_latency_max >= 0)
      $display("FIGURE header_latency %0d", header_latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("packets %0d intact, %0d lost, %0d cut by resync, %0d overflow headers", packets_intact, packets_lost, packets_cut, overflow_headers);
    numbering_unchecked += numbering_word.size();
    $display("packet numbers %0d checked against the frames, %0d not", numbering_checked, numbering_unchecked);
    $display("control transfers %0d, %0d of them timed; longest queue wait %0d crossings", ctl_job_done, transfers_timed, longest_wait);
    if (transfers_before_reset + transfers_after_reset > 0)
      $display("transfers across a clk_main reset: %0d finished before it, %0d carried out after it", transfers_before_reset, transfers_after_reset);
    if (abandoned_old + abandoned_new > 0)
      $display("writes abandoned at a clk_ctl reset: %0d left the old value, %0d the new one", abandoned_old, abandoned_new);
    $display("model counts since the last main reset: accepts %0d, drops %0d, tag errors %0d, no data %0d, parity errors %0d",
             counter_total[CNT_ACCEPTS], counter_total[CNT_DROPS], counter_total[CNT_TAG], counter_total[CNT_NODATA], counter_total[CNT_PARITY]);
    // where each FE_MASK write with open slots took effect, as far as frames and packets decided it
    for (int id = (mask_write_id > MASK_EVENTS ? mask_write_id - MASK_EVENTS + 1 : 1); id <= mask_write_id; id++) begin
      int n;
      int found;
      n = mask_event_slots[id % MASK_EVENTS];
      if (n == 0)
        continue;
      found = -1;
      for (int j = 0; j <= n; j++)
        if (mask_allowed[id % MASK_EVENTS] == ((j == n) ? ~((32'd1 << n) - 1) : 32'd1 << j))
          found = j;
      if (found >= 0)
        mask_switch_seen[found]++;
    end
    if (mask_writes_open > 0) begin
      $display("FE_MASK writes with open slots: %0d; frames that decided among their outcomes %0d, packets %0d", mask_writes_open, mask_frames_judged, mask_packets_judged);
      for (int j = 0; j < ALT_MAX; j++)
        if (mask_switch_seen[j] > 0)
          $display("  %0d of the last %0d took the new value after %0d open slots", mask_switch_seen[j], MASK_EVENTS, j);
    end
    if (class_writes_judged > 0) begin
      $display("frames judged against a threshold write: %0d", class_writes_judged);
      for (int j = 0; j < ALT_MAX; j++)
        if (class_switch_seen[j] > 0)
          $display("  %0d of them took the new thresholds after %0d open crossings", class_switch_seen[j], j);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", error_count);
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  task automatic setup();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_uplink = $test$plusargs("trace_uplink");
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 1;
    watchdog_cycles = 400000;
    error_count = 0;
    cycle = 0;
    xt = -1;
    phase = 2;
    strobe_run = 1'b0;
    checks_on = 1'b0;
    main_reset_request = 1'b0;
    main_release_request = 1'b0;
    main_live = 1'b0;
    main_live_pending = 1'b0;
    epoch_first = 1'b0;
    main_release_cycle = 0;
    release_phase = 0;
    main_reset_time = 0;
    delay_switch_request = 1'b0;
    for (int port = 0; port < 8; port++) begin
      delay_now[port] = 0;
      delay_next[port] = 0;
    end
    data_mode = DATA_RANDOM;
    stub_percent = 0;
    cluster_percent = 0;
    stub_cap = -1;
    block_length = 0;
    generated_up_to = -1;
    auto_accept = 1'b0;
    auto_next = 0;
    auto_gap_low = 3;
    auto_gap_high = 10;
    tag_first = 0;
    delay_edge = NEVER;
    delay_first_new = 0;
    for (int port = 0; port < 8; port++)
      delay_taken[port] = 0;
    for (int k = 0; k < 3; k++)
      delay_phase_writes[k] = 0;
    for (int from = 0; from < 4; from++)
      for (int to = 0; to < 4; to++)
        delay_moves[from][to] = 0;
    agreement_on = 1'b0;
    carried_next = 0;
    carried_position = -1;
    carried_stub_words = 0;
    taken_length = 0;
    taken_needed = 0;
    agreement_packets = 0;
    agreement_chips = 0;
    agreement_stubs = 0;
    agreement_skipped = 0;
    agreement_masked = 0;
    mask_changes_within = 0;
    mask_changes_across = 0;
    fe_mask_reg = 8'h00;
    mask_now = 8'h00;
    mask_write_open = 1'b0;
    mask_write_abandoned = 1'b0;
    mask_abandoned_old = 0;
    mask_abandoned_new = 0;
    mask_write_id = 0;
    mask_write_slots = 0;
    mask_write_first = -1;
    mask_choice = MASK_OLD;
    chip_full = 8'h00;
    mask_writes_open = 0;
    mask_frames_judged = 0;
    mask_packets_judged = 0;
    for (int j = 0; j < ALT_MAX; j++)
      mask_switch_seen[j] = 0;
    for (int chip = 0; chip < 8; chip++)
      mask_chips_seen[chip] = 0;
    for (int e = 0; e < MASK_EVENTS; e++) begin
      mask_event_slots[e] = 0;
      mask_event_first[e] = -1;
      mask_allowed[e] = '1;
    end
    packet_alt_next = 0;
    for (int p = 0; p < PACKETS; p++)
      packet_alt[p] = -1;
    for (int h = 0; h < HISTORY; h++) begin
      slot_old[h] = 8'h00;
      slot_new[h] = 8'h00;
      slot_event[h] = -1;
      slot_index[h] = 0;
      cross_mask_event[h] = -1;
      for (int chip = 0; chip < 8; chip++)
        cross_source[h][chip] = h;
    end
    for (int h = 0; h < HISTORY; h++) begin
      cross_cycle[h] = NEVER;
      cross_live[h] = 1'b0;
      cross_no_strobe[h] = 1'b0;
      cross_command[h] = 4'b0000;
      cross_count[h] = 0;
      cross_number[h] = 0;
      cross_number_reset[h] = 1'b0;
      cross_epoch[h] = -1;
      framed_number[h] = -1;
      for (int i = 0; i < COUNTERS; i++)
        counter_snapshot[h][i] = 0;
    end
    write_count = 0;
    crossing_number = 0;
    window_offset = 0;
    latency_reg = 500;
    fe_delay_reg = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_total[i] = 0;
      counter_base_low[i] = 0;
      counter_base_high[i] = 0;
    end
    high_count = 0;
    low_count = 0;
    window_truncated = 1'b0;
    reset_cycle = 0;
    class_value[0] = TWO_CLASS ? 16'hFFFF : 16'h0000;
    class_value[1] = TWO_CLASS ? 16'hFFFF : 16'h0000;
    class_write_open = 1'b0;
    class_write_id = 0;
    class_write_crossings = 0;
    for (int r = 0; r < RING; r++)
      ring_event[r] = -1;
    for (int f = 0; f < FRAMES; f++)
      frame_alt[f] = -1;
    alt_next = 0;
    alt_candidates = 0;
    class_writes_judged = 0;
    for (int j = 0; j < ALT_MAX; j++)
      class_switch_seen[j] = 0;
    window_number = 0;
    window_first = 0;
    main_epoch = 0;
    numbering_checked = 0;
    numbering_unchecked = 0;
    for (int a = 0; a < 512; a++) begin
      store_lap[a] = -1;
      store_cross[a] = 0;
    end
    last_start = NEVER;
    packet_next = 0;
    for (int p = 0; p < PACKETS; p++)
      packet_stored[p] = -1;
    accepts_seen = 0;
    accept_first_xt = 0;
    accept_first_time = 0;
    accept_last_time = 0;
    frame_next = 0;
    active_frame = -1;
    frame_position = 0;
    seen_stub_words = 0;
    current_packet = -1;
    current_word = 0;
    hunting = 1'b0;
    overflow_allowed = 1'b0;
    packets_intact = 0;
    packets_lost = 0;
    packets_cut = 0;
    overflow_headers = 0;
    header_latency_max = -1;
    stored_words = 0;
    sent_words = 0;
    last_cut = 0;
    for (int i = 0; i < SENT_LOG; i++)
      sent_log[i] = 0;
    structure_remaining = 0;
    structure_map_left = 0;
    structure_slots = 0;
    ctl_request_delay = -1;
    ctl_hold = -1;
    ctl_req_cycle = 0;
    ctl_ack_cycle = 0;
    ctl_ack_time = 0;
    monitor_request = 1'b0;
    monitor_ack = 1'b0;
    monitor_reset = 1'b1;
    vector_crossings = 0;
  endtask

  initial begin : run
    setup();
    power_up();
    case (test_name)
      "workload": test_workload();
      "orbit": test_orbit();
      "latency_limits": test_latency_limits();
      "main_reset": test_main_reset();
      "ctl_reset": test_ctl_reset();
      "resync": test_resync();
      "overflow": test_overflow();
      "close_accepts": test_close_accepts();
      "align": test_align();
      "registers": test_registers();
      "vectors": test_vectors();
      "classes": test_classes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
