`timescale 1ns/1ps
module xcheck_tb;

  reg core_clk = 0;
  reg lnk_fast_clk = 0;
  reg lnk_slow_clk = 0;
  reg [3:0] rx_clk = 0;
  reg core_rst_n = 1;
  reg lnk_rst_n = 1;
  reg [3:0] rx_rst_n = 4'hF;
  integer unknown = 0;
  integer samples = 0;

  wire [3:0] tx_clk;
  wire [15:0] phytx_ctl [0:3];
  wire [63:0] phytx_data [0:3];
  wire nic_up;
  wire [1:0] nic_inj_credit;
  wire nic_ej_valid;
  wire [127:0] nic_ej_flit;
  wire [15:0] nic_ej_side;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [19:0] scan_out;

  always #0.58825 core_clk = ~core_clk;
  always #0.5 lnk_fast_clk = ~lnk_fast_clk;
  always #0.8 lnk_slow_clk = ~lnk_slow_clk;
  always #0.5001 rx_clk[0] = ~rx_clk[0];
  always #0.4999 rx_clk[1] = ~rx_clk[1];
  always #0.50005 rx_clk[2] = ~rx_clk[2];
  always #0.49995 rx_clk[3] = ~rx_clk[3];

  drammen_rtr dut (
    .core_clk (core_clk), .lnk_fast_clk (lnk_fast_clk), .lnk_slow_clk (lnk_slow_clk), .scan_clk (1'b0),
    .core_rst_n (core_rst_n), .lnk_rst_n (lnk_rst_n),
    .rx_clk_xn (rx_clk[0]), .rx_clk_xp (rx_clk[1]), .rx_clk_yn (rx_clk[2]), .rx_clk_yp (rx_clk[3]),
    .rx_rst_n_xn (rx_rst_n[0]), .rx_rst_n_xp (rx_rst_n[1]), .rx_rst_n_yn (rx_rst_n[2]), .rx_rst_n_yp (rx_rst_n[3]),
    .phyrx_xn_data (64'h0), .phyrx_xn_ctl (16'h0), .phyrx_xp_data (64'h0), .phyrx_xp_ctl (16'h0),
    .phyrx_yn_data (64'h0), .phyrx_yn_ctl (16'h0), .phyrx_yp_data (64'h0), .phyrx_yp_ctl (16'h0),
    .tx_clk_xn (tx_clk[0]), .tx_clk_xp (tx_clk[1]), .tx_clk_yn (tx_clk[2]), .tx_clk_yp (tx_clk[3]),
    .phytx_xn_data (phytx_data[0]), .phytx_xn_ctl (phytx_ctl[0]), .phytx_xp_data (phytx_data[1]), .phytx_xp_ctl (phytx_ctl[1]),
    .phytx_yn_data (phytx_data[2]), .phytx_yn_ctl (phytx_ctl[2]), .phytx_yp_data (phytx_data[3]), .phytx_yp_ctl (phytx_ctl[3]),
    .nic_up (nic_up), .nic_inj_valid (1'b0), .nic_inj_flit (128'h0), .nic_inj_side (16'h0), .nic_inj_credit (nic_inj_credit),
    .nic_ej_valid (nic_ej_valid), .nic_ej_flit (nic_ej_flit), .nic_ej_side (nic_ej_side), .nic_ej_credit (1'b0),
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr (8'h0), .reg_wdata (32'h0), .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (20'h0), .scan_out (scan_out)
  );

  wire [79:0] control = {nic_up, nic_ej_valid, nic_inj_credit, reg_ack, tx_clk,
                         phytx_ctl[0], phytx_ctl[1], phytx_ctl[2], phytx_ctl[3]};

  // every control output is sampled on both core clock edges after the reset has ended
  always @(core_clk)
    if ($realtime > 80.0) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at %0.3f ns: %b", $realtime, control);
      end
    end

  initial begin
    #40;
    core_rst_n = 1;
    lnk_rst_n = 1;
    rx_rst_n = 4'hF;
    #400;
    if (unknown == 0 && samples > 0)
      $display("XCHECK PASS %0d samples", samples);
    else
      $display("XCHECK FAIL %0d of %0d samples unknown", unknown, samples);
    $finish;
  end

endmodule
