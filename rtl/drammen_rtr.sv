module drammen_rtr (
  input  logic         core_clk,
  input  logic         lnk_fast_clk,
  input  logic         lnk_slow_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         lnk_rst_n,

  input  logic         rx_clk_xn,
  input  logic         rx_rst_n_xn,
  input  logic [63:0]  phyrx_xn_data,
  input  logic [15:0]  phyrx_xn_ctl,
  output logic         tx_clk_xn,
  output logic [63:0]  phytx_xn_data,
  output logic [15:0]  phytx_xn_ctl,

  input  logic         rx_clk_xp,
  input  logic         rx_rst_n_xp,
  input  logic [63:0]  phyrx_xp_data,
  input  logic [15:0]  phyrx_xp_ctl,
  output logic         tx_clk_xp,
  output logic [63:0]  phytx_xp_data,
  output logic [15:0]  phytx_xp_ctl,

  input  logic         rx_clk_yn,
  input  logic         rx_rst_n_yn,
  input  logic [63:0]  phyrx_yn_data,
  input  logic [15:0]  phyrx_yn_ctl,
  output logic         tx_clk_yn,
  output logic [63:0]  phytx_yn_data,
  output logic [15:0]  phytx_yn_ctl,

  input  logic         rx_clk_yp,
  input  logic         rx_rst_n_yp,
  input  logic [63:0]  phyrx_yp_data,
  input  logic [15:0]  phyrx_yp_ctl,
  output logic         tx_clk_yp,
  output logic [63:0]  phytx_yp_data,
  output logic [15:0]  phytx_yp_ctl,

  output logic         nic_up,
  input  logic         nic_inj_valid,
  input  logic [127:0] nic_inj_flit,
  input  logic [15:0]  nic_inj_side,
  output logic [1:0]   nic_inj_credit,
  output logic         nic_ej_valid,
  output logic [127:0] nic_ej_flit,
  output logic [15:0]  nic_ej_side,
  input  logic         nic_ej_credit,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic                 clk;
  logic                 rst_n;

  logic [3:0]           p2t_valid;
  logic [3:0]           p2t_head;
  logic [3:0]           p2t_tail;
  logic [3:0][2:0]      p2t_vc;
  logic [3:0]           p2t_poison;
  logic [3:0][127:0]    p2t_data;
  logic [3:0][4:0]      p2t_route_min;
  logic [3:0][2:0]      p2t_route_esc;
  logic [3:0][1:0]      p2t_cred_esc;
  logic [3:0][3:0]      p2t_cred_sh;
  logic [3:0]           p2t_tx_stop;
  logic [3:0][1:0]      p2t_link_state;
  logic [3:0]           p2t_rate_now;
  logic [3:0]           p2t_clk_on;
  logic [3:0]           p2t_tx_empty;
  logic [3:0]           p2t_rx_open;
  logic [3:0]           p2t_evt_crc;
  logic [3:0]           p2t_evt_drop;
  logic [3:0]           p2t_evt_lost;

  logic [3:0]           in_valid;
  logic [3:0]           in_head;
  logic [3:0]           in_tail;
  logic [3:0][2:0]      in_vc;
  logic [3:0]           in_poison;
  logic [3:0][127:0]    in_data;
  logic [3:0][4:0]      in_route_min;
  logic [3:0][2:0]      in_route_esc;
  logic                 inj_valid;
  logic                 inj_head;
  logic                 inj_tail;
  logic [2:0]           inj_vc;
  logic                 inj_poison;
  logic [127:0]         inj_data;
  logic [4:0]           inj_route_min;
  logic [2:0]           inj_route_esc;
  logic [3:0][1:0]      cred_esc;
  logic [3:0][3:0]      cred_sh;
  logic [3:0]           tx_stop;
  logic [3:0][1:0]      link_state;
  logic [3:0]           rate_now;
  logic [3:0]           clk_on;
  logic [3:0]           tx_empty;
  logic [3:0]           rx_open;
  logic [3:0]           evt_crc;
  logic [3:0]           evt_drop;
  logic [3:0]           evt_lost;

  logic [4:0][5:0]      head_valid;
  logic [4:0][5:0][4:0] head_min;
  logic [4:0][5:0][2:0] head_esc;
  logic [4:0][5:0]      head_cont;
  logic [4:0][5:0]      head_one_flit;
  logic [4:0]           gnt;
  logic [4:0][5:0]      gnt_vc;
  logic [4:0][4:0]      gnt_out;
  logic [4:0][2:0]      gnt_ovc;
  logic [4:0]           in_ready;
  logic [4:0]           in_tail_next;
  logic [4:0]           in_read;
  logic [4:0]           in_tail_read;
  logic [4:0][4:0]      in_out;
  logic [4:0]           free_esc;
  logic [4:0]           free_sh;
  logic [3:0]           free_esc_q;
  logic [3:0]           free_sh_q;

  logic [4:0]           xb_valid;
  logic [4:0][4:0]      xb_out;
  logic [4:0]           xb_head;
  logic [4:0]           xb_tail;
  logic [4:0][2:0]      xb_vc;
  logic [4:0]           xb_poison;
  logic [4:0][127:0]    xb_data;

  logic [4:0]           out_valid;
  logic [4:0]           out_head;
  logic [4:0]           out_tail;
  logic [4:0][2:0]      out_vc;
  logic [4:0]           out_poison;
  logic [4:0][127:0]    out_data;
  logic [2:0]           out_src_nic;

  logic [3:0]           grant_esc;
  logic [3:0]           grant_sh;
  logic                 grant_nic;
  logic [3:0]           out_busy;
  logic [1:0]           ej_room_next;

  logic [5:0]           cfg_my_x;
  logic [5:0]           cfg_my_y;
  logic [5:0]           cfg_size_x;
  logic [5:0]           cfg_size_y;
  logic [3:0]           cfg_enable;
  logic [3:0]           cfg_rate;
  logic [3:0]           cfg_hold_alloc;

  // core clock root and reset
  rtr_clkmux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk)
  );

  rtr_rst_sync u_core_rst_sync (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (rst_n)
  );

  // chains 0 to 3 are inserted at synthesis
  assign scan_out[3:0] = 4'b0000;

  rtr_port u_port_xn (
    .rx_clk         (rx_clk_xn),
    .rx_rst_n       (rx_rst_n_xn),
    .phyrx_data     (phyrx_xn_data),
    .phyrx_ctl      (phyrx_xn_ctl),
    .tx_clk         (tx_clk_xn),
    .phytx_data     (phytx_xn_data),
    .phytx_ctl      (phytx_xn_ctl),
    .core_clk       (core_clk),
    .lnk_fast_clk   (lnk_fast_clk),
    .lnk_slow_clk   (lnk_slow_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .lnk_rst_n      (lnk_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .port_id        (2'd0),
    .cfg_enable     (cfg_enable[0]),
    .cfg_rate       (cfg_rate[0]),
    .cfg_my_x       (cfg_my_x),
    .cfg_my_y       (cfg_my_y),
    .cfg_size_x     (cfg_size_x),
    .cfg_size_y     (cfg_size_y),
    .t2p_valid      (out_valid[0]),
    .t2p_head       (out_head[0]),
    .t2p_tail       (out_tail[0]),
    .t2p_vc         (out_vc[0]),
    .t2p_poison     (out_poison[0]),
    .t2p_data       (out_data[0]),
    .t2p_grant_esc  (grant_esc[0]),
    .t2p_grant_sh   (grant_sh[0]),
    .t2p_free_esc   (free_esc_q[0]),
    .t2p_free_sh    (free_sh_q[0]),
    .p2t_valid      (p2t_valid[0]),
    .p2t_head       (p2t_head[0]),
    .p2t_tail       (p2t_tail[0]),
    .p2t_vc         (p2t_vc[0]),
    .p2t_poison     (p2t_poison[0]),
    .p2t_data       (p2t_data[0]),
    .p2t_route_min  (p2t_route_min[0]),
    .p2t_route_esc  (p2t_route_esc[0]),
    .p2t_cred_esc   (p2t_cred_esc[0]),
    .p2t_cred_sh    (p2t_cred_sh[0]),
    .p2t_tx_stop    (p2t_tx_stop[0]),
    .p2t_link_state (p2t_link_state[0]),
    .p2t_rate_now   (p2t_rate_now[0]),
    .p2t_clk_on     (p2t_clk_on[0]),
    .p2t_tx_empty   (p2t_tx_empty[0]),
    .p2t_rx_open    (p2t_rx_open[0]),
    .p2t_evt_crc    (p2t_evt_crc[0]),
    .p2t_evt_drop   (p2t_evt_drop[0]),
    .p2t_evt_lost   (p2t_evt_lost[0])
  );

  rtr_port u_port_xp (
    .rx_clk         (rx_clk_xp),
    .rx_rst_n       (rx_rst_n_xp),
    .phyrx_data     (phyrx_xp_data),
    .phyrx_ctl      (phyrx_xp_ctl),
    .tx_clk         (tx_clk_xp),
    .phytx_data     (phytx_xp_data),
    .phytx_ctl      (phytx_xp_ctl),
    .core_clk       (core_clk),
    .lnk_fast_clk   (lnk_fast_clk),
    .lnk_slow_clk   (lnk_slow_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .lnk_rst_n      (lnk_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .port_id        (2'd1),
    .cfg_enable     (cfg_enable[1]),
    .cfg_rate       (cfg_rate[1]),
    .cfg_my_x       (cfg_my_x),
    .cfg_my_y       (cfg_my_y),
    .cfg_size_x     (cfg_size_x),
    .cfg_size_y     (cfg_size_y),
    .t2p_valid      (out_valid[1]),
    .t2p_head       (out_head[1]),
    .t2p_tail       (out_tail[1]),
    .t2p_vc         (out_vc[1]),
    .t2p_poison     (out_poison[1]),
    .t2p_data       (out_data[1]),
    .t2p_grant_esc  (grant_esc[1]),
    .t2p_grant_sh   (grant_sh[1]),
    .t2p_free_esc   (free_esc_q[1]),
    .t2p_free_sh    (free_sh_q[1]),
    .p2t_valid      (p2t_valid[1]),
    .p2t_head       (p2t_head[1]),
    .p2t_tail       (p2t_tail[1]),
    .p2t_vc         (p2t_vc[1]),
    .p2t_poison     (p2t_poison[1]),
    .p2t_data       (p2t_data[1]),
    .p2t_route_min  (p2t_route_min[1]),
    .p2t_route_esc  (p2t_route_esc[1]),
    .p2t_cred_esc   (p2t_cred_esc[1]),
    .p2t_cred_sh    (p2t_cred_sh[1]),
    .p2t_tx_stop    (p2t_tx_stop[1]),
    .p2t_link_state (p2t_link_state[1]),
    .p2t_rate_now   (p2t_rate_now[1]),
    .p2t_clk_on     (p2t_clk_on[1]),
    .p2t_tx_empty   (p2t_tx_empty[1]),
    .p2t_rx_open    (p2t_rx_open[1]),
    .p2t_evt_crc    (p2t_evt_crc[1]),
    .p2t_evt_drop   (p2t_evt_drop[1]),
    .p2t_evt_lost   (p2t_evt_lost[1])
  );

  rtr_port u_port_yn (
    .rx_clk         (rx_clk_yn),
    .rx_rst_n       (rx_rst_n_yn),
    .phyrx_data     (phyrx_yn_data),
    .phyrx_ctl      (phyrx_yn_ctl),
    .tx_clk         (tx_clk_yn),
    .phytx_data     (phytx_yn_data),
    .phytx_ctl      (phytx_yn_ctl),
    .core_clk       (core_clk),
    .lnk_fast_clk   (lnk_fast_clk),
    .lnk_slow_clk   (lnk_slow_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .lnk_rst_n      (lnk_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .port_id        (2'd2),
    .cfg_enable     (cfg_enable[2]),
    .cfg_rate       (cfg_rate[2]),
    .cfg_my_x       (cfg_my_x),
    .cfg_my_y       (cfg_my_y),
    .cfg_size_x     (cfg_size_x),
    .cfg_size_y     (cfg_size_y),
    .t2p_valid      (out_valid[2]),
    .t2p_head       (out_head[2]),
    .t2p_tail       (out_tail[2]),
    .t2p_vc         (out_vc[2]),
    .t2p_poison     (out_poison[2]),
    .t2p_data       (out_data[2]),
    .t2p_grant_esc  (grant_esc[2]),
    .t2p_grant_sh   (grant_sh[2]),
    .t2p_free_esc   (free_esc_q[2]),
    .t2p_free_sh    (free_sh_q[2]),
    .p2t_valid      (p2t_valid[2]),
    .p2t_head       (p2t_head[2]),
    .p2t_tail       (p2t_tail[2]),
    .p2t_vc         (p2t_vc[2]),
    .p2t_poison     (p2t_poison[2]),
    .p2t_data       (p2t_data[2]),
    .p2t_route_min  (p2t_route_min[2]),
    .p2t_route_esc  (p2t_route_esc[2]),
    .p2t_cred_esc   (p2t_cred_esc[2]),
    .p2t_cred_sh    (p2t_cred_sh[2]),
    .p2t_tx_stop    (p2t_tx_stop[2]),
    .p2t_link_state (p2t_link_state[2]),
    .p2t_rate_now   (p2t_rate_now[2]),
    .p2t_clk_on     (p2t_clk_on[2]),
    .p2t_tx_empty   (p2t_tx_empty[2]),
    .p2t_rx_open    (p2t_rx_open[2]),
    .p2t_evt_crc    (p2t_evt_crc[2]),
    .p2t_evt_drop   (p2t_evt_drop[2]),
    .p2t_evt_lost   (p2t_evt_lost[2])
  );

  rtr_port u_port_yp (
    .rx_clk         (rx_clk_yp),
    .rx_rst_n       (rx_rst_n_yp),
    .phyrx_data     (phyrx_yp_data),
    .phyrx_ctl      (phyrx_yp_ctl),
    .tx_clk         (tx_clk_yp),
    .phytx_data     (phytx_yp_data),
    .phytx_ctl      (phytx_yp_ctl),
    .core_clk       (core_clk),
    .lnk_fast_clk   (lnk_fast_clk),
    .lnk_slow_clk   (lnk_slow_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .lnk_rst_n      (lnk_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .port_id        (2'd3),
    .cfg_enable     (cfg_enable[3]),
    .cfg_rate       (cfg_rate[3]),
    .cfg_my_x       (cfg_my_x),
    .cfg_my_y       (cfg_my_y),
    .cfg_size_x     (cfg_size_x),
    .cfg_size_y     (cfg_size_y),
    .t2p_valid      (out_valid[3]),
    .t2p_head       (out_head[3]),
    .t2p_tail       (out_tail[3]),
    .t2p_vc         (out_vc[3]),
    .t2p_poison     (out_poison[3]),
    .t2p_data       (out_data[3]),
    .t2p_grant_esc  (grant_esc[3]),
    .t2p_grant_sh   (grant_sh[3]),
    .t2p_free_esc   (free_esc_q[3]),
    .t2p_free_sh    (free_sh_q[3]),
    .p2t_valid      (p2t_valid[3]),
    .p2t_head       (p2t_head[3]),
    .p2t_tail       (p2t_tail[3]),
    .p2t_vc         (p2t_vc[3]),
    .p2t_poison     (p2t_poison[3]),
    .p2t_data       (p2t_data[3]),
    .p2t_route_min  (p2t_route_min[3]),
    .p2t_route_esc  (p2t_route_esc[3]),
    .p2t_cred_esc   (p2t_cred_esc[3]),
    .p2t_cred_sh    (p2t_cred_sh[3]),
    .p2t_tx_stop    (p2t_tx_stop[3]),
    .p2t_link_state (p2t_link_state[3]),
    .p2t_rate_now   (p2t_rate_now[3]),
    .p2t_clk_on     (p2t_clk_on[3]),
    .p2t_tx_empty   (p2t_tx_empty[3]),
    .p2t_rx_open    (p2t_rx_open[3]),
    .p2t_evt_crc    (p2t_evt_crc[3]),
    .p2t_evt_drop   (p2t_evt_drop[3]),
    .p2t_evt_lost   (p2t_evt_lost[3])
  );

  // p2t capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_head <= '0;
      in_tail <= '0;
      cred_esc <= '0;
      cred_sh <= '0;
      tx_stop <= '0;
      link_state <= '0;
      rate_now <= '0;
      clk_on <= '0;
      tx_empty <= '0;
      rx_open <= '0;
      evt_crc <= '0;
      evt_drop <= '0;
      evt_lost <= '0;
    end else begin
      in_valid <= p2t_valid;
      in_head <= p2t_head;
      in_tail <= p2t_tail;
      cred_esc <= p2t_cred_esc;
      cred_sh <= p2t_cred_sh;
      tx_stop <= p2t_tx_stop;
      link_state <= p2t_link_state;
      rate_now <= p2t_rate_now;
      clk_on <= p2t_clk_on;
      tx_empty <= p2t_tx_empty;
      rx_open <= p2t_rx_open;
      evt_crc <= p2t_evt_crc;
      evt_drop <= p2t_evt_drop;
      evt_lost <= p2t_evt_lost;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      in_vc[p] <= p2t_vc[p];
      in_poison[p] <= p2t_poison[p];
      in_data[p] <= p2t_data[p];
      in_route_min[p] <= p2t_route_min[p];
      in_route_esc[p] <= p2t_route_esc[p];
    end
  end

  // input buffers
  rtr_inbuf #(
    .PORT (0)
  ) u_inbuf_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid[0]),
    .in_head      (in_head[0]),
    .in_tail      (in_tail[0]),
    .in_vc        (in_vc[0]),
    .in_poison    (in_poison[0]),
    .in_data      (in_data[0]),
    .in_route_min (in_route_min[0]),
    .in_route_esc (in_route_esc[0]),
    .head_valid   (head_valid[0]),
    .head_min     (head_min[0]),
    .head_esc     (head_esc[0]),
    .head_cont    (head_cont[0]),
    .head_one_flit (head_one_flit[0]),
    .gnt          (gnt[0]),
    .gnt_vc       (gnt_vc[0]),
    .gnt_out      (gnt_out[0]),
    .gnt_ovc      (gnt_ovc[0]),
    .out_stop     ({1'b0, tx_stop}),
    .ready        (in_ready[0]),
    .tail_next    (in_tail_next[0]),
    .read         (in_read[0]),
    .tail_read    (in_tail_read[0]),
    .rd_out       (in_out[0]),
    .xb_valid     (xb_valid[0]),
    .xb_out       (xb_out[0]),
    .xb_head      (xb_head[0]),
    .xb_tail      (xb_tail[0]),
    .xb_vc        (xb_vc[0]),
    .xb_poison    (xb_poison[0]),
    .xb_data      (xb_data[0]),
    .free_esc     (free_esc[0]),
    .free_sh      (free_sh[0])
  );

  rtr_inbuf #(
    .PORT (1)
  ) u_inbuf_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid[1]),
    .in_head      (in_head[1]),
    .in_tail      (in_tail[1]),
    .in_vc        (in_vc[1]),
    .in_poison    (in_poison[1]),
    .in_data      (in_data[1]),
    .in_route_min (in_route_min[1]),
    .in_route_esc (in_route_esc[1]),
    .head_valid   (head_valid[1]),
    .head_min     (head_min[1]),
    .head_esc     (head_esc[1]),
    .head_cont    (head_cont[1]),
    .head_one_flit (head_one_flit[1]),
    .gnt          (gnt[1]),
    .gnt_vc       (gnt_vc[1]),
    .gnt_out      (gnt_out[1]),
    .gnt_ovc      (gnt_ovc[1]),
    .out_stop     ({1'b0, tx_stop}),
    .ready        (in_ready[1]),
    .tail_next    (in_tail_next[1]),
    .read         (in_read[1]),
    .tail_read    (in_tail_read[1]),
    .rd_out       (in_out[1]),
    .xb_valid     (xb_valid[1]),
    .xb_out       (xb_out[1]),
    .xb_head      (xb_head[1]),
    .xb_tail      (xb_tail[1]),
    .xb_vc        (xb_vc[1]),
    .xb_poison    (xb_poison[1]),
    .xb_data      (xb_data[1]),
    .free_esc     (free_esc[1]),
    .free_sh      (free_sh[1])
  );

  rtr_inbuf #(
    .PORT (2)
  ) u_inbuf_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid[2]),
    .in_head      (in_head[2]),
    .in_tail      (in_tail[2]),
    .in_vc        (in_vc[2]),
    .in_poison    (in_poison[2]),
    .in_data      (in_data[2]),
    .in_route_min (in_route_min[2]),
    .in_route_esc (in_route_esc[2]),
    .head_valid   (head_valid[2]),
    .head_min     (head_min[2]),
    .head_esc     (head_esc[2]),
    .head_cont    (head_cont[2]),
    .head_one_flit (head_one_flit[2]),
    .gnt          (gnt[2]),
    .gnt_vc       (gnt_vc[2]),
    .gnt_out      (gnt_out[2]),
    .gnt_ovc      (gnt_ovc[2]),
    .out_stop     ({1'b0, tx_stop}),
    .ready        (in_ready[2]),
    .tail_next    (in_tail_next[2]),
    .read         (in_read[2]),
    .tail_read    (in_tail_read[2]),
    .rd_out       (in_out[2]),
    .xb_valid     (xb_valid[2]),
    .xb_out       (xb_out[2]),
    .xb_head      (xb_head[2]),
    .xb_tail      (xb_tail[2]),
    .xb_vc        (xb_vc[2]),
    .xb_poison    (xb_poison[2]),
    .xb_data      (xb_data[2]),
    .free_esc     (free_esc[2]),
    .free_sh      (free_sh[2])
  );

  rtr_inbuf #(
    .PORT (3)
  ) u_inbuf_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid[3]),
    .in_head      (in_head[3]),
    .in_tail      (in_tail[3]),
    .in_vc        (in_vc[3]),
    .in_poison    (in_poison[3]),
    .in_data      (in_data[3]),
    .in_route_min (in_route_min[3]),
    .in_route_esc (in_route_esc[3]),
    .head_valid   (head_valid[3]),
    .head_min     (head_min[3]),
    .head_esc     (head_esc[3]),
    .head_cont    (head_cont[3]),
    .head_one_flit (head_one_flit[3]),
    .gnt          (gnt[3]),
    .gnt_vc       (gnt_vc[3]),
    .gnt_out      (gnt_out[3]),
    .gnt_ovc      (gnt_ovc[3]),
    .out_stop     ({1'b0, tx_stop}),
    .ready        (in_ready[3]),
    .tail_next    (in_tail_next[3]),
    .read         (in_read[3]),
    .tail_read    (in_tail_read[3]),
    .rd_out       (in_out[3]),
    .xb_valid     (xb_valid[3]),
    .xb_out       (xb_out[3]),
    .xb_head      (xb_head[3]),
    .xb_tail      (xb_tail[3]),
    .xb_vc        (xb_vc[3]),
    .xb_poison    (xb_poison[3]),
    .xb_data      (xb_data[3]),
    .free_esc     (free_esc[3]),
    .free_sh      (free_sh[3])
  );

  rtr_inbuf #(
    .PORT (4)
  ) u_inbuf_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (inj_valid),
    .in_head      (inj_head),
    .in_tail      (inj_tail),
    .in_vc        (inj_vc),
    .in_poison    (inj_poison),
    .in_data      (inj_data),
    .in_route_min (inj_route_min),
    .in_route_esc (inj_route_esc),
    .head_valid   (head_valid[4]),
    .head_min     (head_min[4]),
    .head_esc     (head_esc[4]),
    .head_cont    (head_cont[4]),
    .head_one_flit (head_one_flit[4]),
    .gnt          (gnt[4]),
    .gnt_vc       (gnt_vc[4]),
    .gnt_out      (gnt_out[4]),
    .gnt_ovc      (gnt_ovc[4]),
    .out_stop     ({1'b0, tx_stop}),
    .ready        (in_ready[4]),
    .tail_next    (in_tail_next[4]),
    .read         (in_read[4]),
    .tail_read    (in_tail_read[4]),
    .rd_out       (in_out[4]),
    .xb_valid     (xb_valid[4]),
    .xb_out       (xb_out[4]),
    .xb_head      (xb_head[4]),
    .xb_tail      (xb_tail[4]),
    .xb_vc        (xb_vc[4]),
    .xb_poison    (xb_poison[4]),
    .xb_data      (xb_data[4]),
    .free_esc     (free_esc[4]),
    .free_sh      (free_sh[4])
  );

  // slot credits to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_esc_q <= '0;
      free_sh_q <= '0;
    end else begin
      free_esc_q <= free_esc[3:0];
      free_sh_q <= free_sh[3:0];
    end
  end

  rtr_alloc u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_min     (head_min),
    .head_esc     (head_esc),
    .head_cont    (head_cont),
    .head_one_flit (head_one_flit),
    .in_ready     (in_ready),
    .in_tail_next (in_tail_next),
    .in_read      (in_read),
    .in_tail_read (in_tail_read),
    .in_out       (in_out),
    .cred_esc     (cred_esc),
    .cred_sh      (cred_sh),
    .link_state_next (p2t_link_state),
    .hold         (cfg_hold_alloc),
    .ej_room_next (ej_room_next),
    .out_stop     ({1'b0, tx_stop}),
    .gnt          (gnt),
    .gnt_vc       (gnt_vc),
    .gnt_out      (gnt_out),
    .gnt_ovc      (gnt_ovc),
    .grant_esc    (grant_esc),
    .grant_sh     (grant_sh),
    .grant_nic    (grant_nic),
    .out_busy     (out_busy)
  );

  rtr_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (xb_valid),
    .in_out      (xb_out),
    .in_head     (xb_head),
    .in_tail     (xb_tail),
    .in_vc       (xb_vc),
    .in_poison   (xb_poison),
    .in_data     (xb_data),
    .out_valid   (out_valid),
    .out_head    (out_head),
    .out_tail    (out_tail),
    .out_vc      (out_vc),
    .out_poison  (out_poison),
    .out_data    (out_data),
    .out_src_nic (out_src_nic)
  );

  rtr_nic u_nic (
    .clk            (clk),
    .rst_n          (rst_n),
    .my_x           (cfg_my_x),
    .my_y           (cfg_my_y),
    .size_x         (cfg_size_x),
    .size_y         (cfg_size_y),
    .nic_up         (nic_up),
    .nic_inj_valid  (nic_inj_valid),
    .nic_inj_flit   (nic_inj_flit),
    .nic_inj_side   (nic_inj_side),
    .nic_inj_credit (nic_inj_credit),
    .nic_ej_valid   (nic_ej_valid),
    .nic_ej_flit    (nic_ej_flit),
    .nic_ej_side    (nic_ej_side),
    .nic_ej_credit  (nic_ej_credit),
    .inj_valid      (inj_valid),
    .inj_head       (inj_head),
    .inj_tail       (inj_tail),
    .inj_vc         (inj_vc),
    .inj_poison     (inj_poison),
    .inj_data       (inj_data),
    .inj_route_min  (inj_route_min),
    .inj_route_esc  (inj_route_esc),
    .inj_free_esc   (free_esc[4]),
    .inj_free_sh    (free_sh[4]),
    .ej_valid       (out_valid[4]),
    .ej_head        (out_head[4]),
    .ej_tail        (out_tail[4]),
    .ej_vc          (out_vc[4]),
    .ej_poison      (out_poison[4]),
    .ej_data        (out_data[4]),
    .ej_src         (out_src_nic),
    .ej_grant       (grant_nic),
    .ej_room_next   (ej_room_next)
  );

  rtr_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_my_x       (cfg_my_x),
    .cfg_my_y       (cfg_my_y),
    .cfg_size_x     (cfg_size_x),
    .cfg_size_y     (cfg_size_y),
    .cfg_enable     (cfg_enable),
    .cfg_rate       (cfg_rate),
    .cfg_hold_alloc (cfg_hold_alloc),
    .link_state     (link_state),
    .rate_now       (rate_now),
    .clk_on         (clk_on),
    .tx_empty       (tx_empty),
    .rx_open        (rx_open),
    .out_busy       (out_busy),
    .evt_crc        (evt_crc),
    .evt_drop       (evt_drop),
    .evt_lost       (evt_lost)
  );

endmodule
