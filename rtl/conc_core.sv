module conc_core
  import conc_pkg::*;
(
  input  logic        clk_main,
  input  logic        rst_main_n,
  input  logic [15:0] fe_data0,
  input  logic [15:0] fe_data1,
  input  logic [15:0] fe_data2,
  input  logic [15:0] fe_data3,
  input  logic [15:0] fe_data4,
  input  logic [15:0] fe_data5,
  input  logic [15:0] fe_data6,
  input  logic [15:0] fe_data7,
  input  logic        fc_strobe,
  input  logic [3:0]  fc_cmd,
  input  logic        clk_ctl,
  input  logic        rst_ctl_n,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [7:0]  ctl_addr,
  input  logic [15:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [15:0] ctl_rdata,
  output logic [15:0] up_data,
  output logic        up_frame,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic main_rst_n;
  logic ctl_rst_n;

  // crossing and command stream
  logic [1:0]  word_phase;
  logic        run;
  logic        rec_valid;
  logic [2:0]  rec_offset;
  logic [11:0] rec_crossing;
  logic [16:0] rec_count;
  logic        rec_resync;
  logic [383:0] rec_data;
  logic [16*CHIPS-1:0] part_data;
  logic [2*CHIPS-1:0] rec_high;
  logic [2*CHIPS-1:0] rec_low;
  logic        acc_valid;
  logic [11:0] acc_crossing;
  logic [16:0] acc_count;
  logic        acc_first_lap;
  logic        resync;
  logic        parity_error;
  logic [11:0] crossing_now;

  // latency store reads
  logic        store_rd_req;
  logic [16:0] store_rd_count;
  logic        cap_valid;
  logic [255:0] cap_hit;
  logic [255:0] cap_stub;
  logic [11:0]  cap_match;

  // readout line writes
  logic         line_valid;
  logic [2:0]   line_number;
  logic [7:0]   line_mask;
  logic [127:0] line_data;
  logic         commit;
  logic [4:0]   commit_words;

  // derandomizer reads
  logic         derand_rd_req;
  logic [7:0]   derand_rd_line;
  logic         derand_rd_grant;
  logic         derand_rd_valid;
  logic [127:0] derand_rd_data;
  logic [10:0]  commit_ptr;
  logic [10:0]  fetch_ptr;
  logic [11:0]  derand_fill;

  // closed window
  logic        send_valid;
  logic [4:0]  send_count;
  logic        send_trunc;
  logic [8:0]  send_crossing;
  logic [WINDOW_STUBS*18-1:0] send_entries;

  // counter events
  logic [DROP_BITS*CHIPS-1:0] trunc_drops;
  logic [2*CHIPS-1:0] high_drops;
  logic        accept_drop;
  logic        tag_error;
  logic        nodata_accept;
  logic        derand_overflow;

  // control
  logic [8:0]  cfg_latency;
  logic [15:0] cfg_fe_delay;
  logic [7:0]  cfg_fe_mask;
  logic [4*CHIPS-1:0] cfg_class;
  logic        req_level;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic        ack_level;
  logic [15:0] access_rdata;

  // reset synchronizers
  reset_sync u_main_reset (
    .clk(clk_main),
    .rst_in_n(rst_main_n),
    .scan_mode(scan_mode),
    .rst_out_n(main_rst_n)
  );

  // Each domain is reset by its own pin alone. The other domain sees the reset only through the
  // handshake levels, which it synchronizes, so a reset never clears a register of the running
  // domain between two of its clock edges.
  reset_sync u_ctl_reset (
    .clk(clk_ctl),
    .rst_in_n(rst_ctl_n),
    .scan_mode(scan_mode),
    .rst_out_n(ctl_rst_n)
  );

  // front end
  fc_decode u_fc_decode (
    .clk(clk_main),
    .rst_n(main_rst_n),
    .fc_strobe(fc_strobe),
    .fc_cmd(fc_cmd),
    .word_phase(word_phase),
    .run(run),
    .rec_valid(rec_valid),
    .rec_offset(rec_offset),
    .rec_crossing(rec_crossing),
    .rec_count(rec_count),
    .rec_resync(rec_resync),
    .acc_valid(acc_valid),
    .acc_crossing(acc_crossing),
    .acc_count(acc_count),
    .acc_first_lap(acc_first_lap),
    .resync(resync),
    .parity_error(parity_error),
    .crossing_now(crossing_now)
  );

  fe_input u_fe_input (
    .clk(clk_main),
    .rst_n(main_rst_n),
    .fe_data0(fe_data0),
    .fe_data1(fe_data1),
    .fe_data2(fe_data2),
    .fe_data3(fe_data3),
    .fe_data4(fe_data4),
    .fe_data5(fe_data5),
    .fe_data6(fe_data6),
    .fe_data7(fe_data7),
    .word_phase(word_phase),
    .run(run),
    .cfg_fe_delay(cfg_fe_delay),
    .cfg_fe_mask(cfg_fe_mask),
    .cfg_class(cfg_class),
    .rec_data(rec_data),
    .part_data(part_data),
    .rec_high(rec_high),
    .rec_low(rec_low)
  );

  // latency store and readout
  lat_store u_lat_store (
    .clk(clk_main),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .word_phase(word_phase),
    .run(run),
    .rec_valid(rec_valid),
    .part_data(part_data),
    .rec_count(rec_count),
    .rec_crossing(rec_crossing),
    .rd_req(store_rd_req),
    .rd_count(store_rd_count),
    .cap_valid(cap_valid),
    .cap_hit(cap_hit),
    .cap_stub(cap_stub),
    .cap_match(cap_match)
  );

  readout u_readout (
    .clk(clk_main),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_crossing(acc_crossing),
    .acc_count(acc_count),
    .acc_first_lap(acc_first_lap),
    .resync(resync),
    .cfg_latency(cfg_latency),
    .rd_req(store_rd_req),
    .rd_count(store_rd_count),
    .cap_valid(cap_valid),
    .cap_hit(cap_hit),
    .cap_stub(cap_stub),
    .cap_match(cap_match),
    .write_offset(commit_ptr[2:0]),
    .derand_fill(derand_fill),
    .line_valid(line_valid),
    .line_number(line_number),
    .line_mask(line_mask),
    .line_data(line_data),
    .commit(commit),
    .commit_words(commit_words),
    .accept_drop(accept_drop),
    .tag_error(tag_error),
    .nodata_accept(nodata_accept),
    .derand_overflow(derand_overflow)
  );

  derand u_derand (
    .clk(clk_main),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_number(line_number),
    .line_mask(line_mask),
    .line_data(line_data),
    .commit(commit),
    .commit_words(commit_words),
    .rd_req(derand_rd_req),
    .rd_line(derand_rd_line),
    .rd_grant(derand_rd_grant),
    .rd_valid(derand_rd_valid),
    .rd_data(derand_rd_data),
    .commit_ptr(commit_ptr),
    .fetch_ptr(fetch_ptr),
    .resync(resync),
    .fill(derand_fill)
  );

  // stub window and uplink
  stub_window u_stub_window (
    .clk(clk_main),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_high(rec_high),
    .rec_low(rec_low),
    .rec_offset(rec_offset),
    .rec_crossing(rec_crossing),
    .rec_resync(rec_resync),
    .resync(resync),
    .send_valid(send_valid),
    .send_count(send_count),
    .send_trunc(send_trunc),
    .send_crossing(send_crossing),
    .send_entries(send_entries),
    .trunc_drops(trunc_drops),
    .high_drops(high_drops)
  );

  frame_arb u_frame_arb (
    .clk(clk_main),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .send_valid(send_valid),
    .send_count(send_count),
    .send_trunc(send_trunc),
    .send_crossing(send_crossing),
    .send_entries(send_entries),
    .resync(resync),
    .rd_req(derand_rd_req),
    .rd_line(derand_rd_line),
    .rd_grant(derand_rd_grant),
    .rd_valid(derand_rd_valid),
    .rd_data(derand_rd_data),
    .commit_ptr(commit_ptr),
    .fetch_ptr(fetch_ptr),
    .up_data(up_data),
    .up_frame(up_frame)
  );

  // control
  ctl_port u_ctl_port (
    .clk_ctl(clk_ctl),
    .rst_n(ctl_rst_n),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .req_level(req_level),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .ack_level(ack_level),
    .access_rdata(access_rdata)
  );

  ctl_regs u_ctl_regs (
    .clk(clk_main),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .req_level(req_level),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .ack_level(ack_level),
    .access_rdata(access_rdata),
    .cfg_latency(cfg_latency),
    .cfg_fe_delay(cfg_fe_delay),
    .cfg_fe_mask(cfg_fe_mask),
    .cfg_class(cfg_class),
    .trunc_drops(trunc_drops),
    .high_drops(high_drops),
    .parity_error(parity_error),
    .accept(acc_valid),
    .accept_drop(accept_drop),
    .derand_overflow(derand_overflow),
    .tag_error(tag_error),
    .nodata_accept(nodata_accept),
    .derand_fill(derand_fill),
    .crossing_now(crossing_now)
  );

  // The layout replaces these ties when it stitches the scan chains.
  assign scan_out = '0;

endmodule
