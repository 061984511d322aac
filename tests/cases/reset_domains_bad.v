module two_domains_bad (clk_main, rst_main_n, clk_ctl, rst_ctl_n, scan_mode, scan_en, d, q);
  input clk_main;
  input rst_main_n;
  input clk_ctl;
  input rst_ctl_n;
  input scan_mode;
  input scan_en;
  input [1:0] d;
  output [1:0] q;
  wire [1:0] main_stage;
  wire main_bypass;
  wire main_rst_n;
  wire main_rst_buf;
  wire ctl_stage;
  wire ctl_rst_n;
  wire ctl_clk_n;
  wire ctl_clk;
  wire gated_clk;
  wire enable;
  wire high;
  wire \u_main.hold[0] ;

  sg13g2_tiehi u_high (.L_HI(high));

  // main domain, reset synchronizer with its scan bypass
  sg13g2_dfrbpq_1 \u_main_sync.stage[0]  (.CLK(clk_main), .D(high), .RESET_B(rst_main_n), .Q(main_stage[0]));
  sg13g2_dfrbpq_1 \u_main_sync.stage[1]  (.CLK(clk_main), .D(main_stage[0]), .RESET_B(rst_main_n), .Q(main_stage[1]));
  sg13g2_and2_1 u_main_and (.A(scan_mode), .B(rst_main_n), .X(main_bypass));
  sg13g2_or2_1 u_main_or (.A(main_stage[1]), .B(q[1]), .X(main_rst_n));
  sg13g2_buf_1 u_main_buf (.A(main_rst_n), .X(main_rst_buf));
  sg13g2_slgcp_1 u_gate (.CLK(clk_main), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 \u_main.hold[0]$reg  (.CLK(gated_clk), .D(d[0]), .RESET_B(main_rst_buf), .Q(\u_main.hold[0] ));
  sg13g2_dfrbpq_1 u_main_enable (.CLK(clk_main), .D(d[1]), .RESET_B(main_rst_buf), .Q(enable));

  // control domain, clocked through two inverters and an assign
  sg13g2_inv_1 u_ctl_inv0 (.A(clk_ctl), .Y(ctl_clk_n));
  sg13g2_inv_1 u_ctl_inv1 (.A(ctl_clk_n), .Y(ctl_clk));
  wire both_n;
  sg13g2_and2_1 u_both (.A(rst_ctl_n), .B(rst_main_n), .X(both_n));
  sg13g2_dfrbpq_1 u_ctl_stage (.CLK(ctl_clk), .D(high), .RESET_B(both_n), .Q(ctl_stage));
  sg13g2_dfrbpq_1 u_ctl_flop (.CLK(ctl_clk), .D(\u_main.hold[0] ), .RESET_B(ctl_rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 u_ctl_plain (.CLK(ctl_clk), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
  assign ctl_rst_n = ctl_stage;
endmodule
