module rtr_port
  import rtr_pkg::*;
#(
  parameter int FIFO_DEPTH = 15
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [63:0]  phyrx_data,
  input  logic [15:0]  phyrx_ctl,
  output logic         tx_clk,
  output logic [63:0]  phytx_data,
  output logic [15:0]  phytx_ctl,

  input  logic         core_clk,
  input  logic         lnk_fast_clk,
  input  logic         lnk_slow_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         lnk_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   port_id,

  input  logic         cfg_enable,
  input  logic         cfg_rate,
  input  logic [5:0]   cfg_my_x,
  input  logic [5:0]   cfg_my_y,
  input  logic [5:0]   cfg_size_x,
  input  logic [5:0]   cfg_size_y,

  input  logic         t2p_valid,
  input  logic         t2p_head,
  input  logic         t2p_tail,
  input  logic [2:0]   t2p_vc,
  input  logic         t2p_poison,
  input  logic [127:0] t2p_data,
  input  logic         t2p_grant_esc,
  input  logic         t2p_grant_sh,
  input  logic         t2p_free_esc,
  input  logic         t2p_free_sh,

  output logic         p2t_valid,
  output logic         p2t_head,
  output logic         p2t_tail,
  output logic [2:0]   p2t_vc,
  output logic         p2t_poison,
  output logic [127:0] p2t_data,
  output logic [4:0]   p2t_route_min,
  output logic [2:0]   p2t_route_esc,
  output logic [1:0]   p2t_cred_esc,
  output logic [3:0]   p2t_cred_sh,
  output logic         p2t_tx_stop,
  output logic [1:0]   p2t_link_state,
  output logic         p2t_rate_now,
  output logic         p2t_clk_on,
  output logic         p2t_tx_empty,
  output logic         p2t_rx_open,
  output logic         p2t_evt_crc,
  output logic         p2t_evt_drop,
  output logic         p2t_evt_lost
);

  logic core_clock;
  logic rx_clock;
  logic tx_clock;

  logic core_rst_sync_n;
  logic core_rx_rst_n;
  logic core_tx_rst_n;
  logic rx_side_rst_n;
  logic tx_side_rst_n;
  logic rx_pins_rst_n;
  logic tx_pins_rst_n;

  logic         cfg_enable_q;
  logic         cfg_rate_q;
  logic [5:0]   cfg_my_x_q;
  logic [5:0]   cfg_my_y_q;
  logic [5:0]   cfg_size_x_q;
  logic [5:0]   cfg_size_y_q;
  logic         t2p_valid_q;
  logic         t2p_head_q;
  logic         t2p_tail_q;
  logic [2:0]   t2p_vc_q;
  logic         t2p_poison_q;
  logic [127:0] t2p_data_q;
  logic         t2p_grant_esc_q;
  logic         t2p_grant_sh_q;
  logic         t2p_free_esc_q;
  logic         t2p_free_sh_q;

  // chains are inserted at synthesis
  assign scan_out = 4'b0000;

  // clock roots
  rtr_clkmux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (core_clock)
  );

  rtr_clkmux u_rx_clk_mux (
    .clk0    (rx_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clock)
  );

  rtr_txclk u_txclk (
    .lnk_fast_clk (lnk_fast_clk),
    .lnk_slow_clk (lnk_slow_clk),
    .scan_clk     (scan_clk),
    .core_clk     (core_clock),
    .lnk_rst_n    (lnk_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .cfg_rate     (cfg_rate_q),
    .tx_clock     (tx_clock),
    .rate_now     (p2t_rate_now),
    .clk_on       (p2t_clk_on)
  );

  assign tx_clk = tx_clock;

  // resets
  // both sides of a crossing take the AND of both resets, and either reset clears the FIFO.
  // The receive and transmit clocks can be stopped when a reset arrives, so their
  // synchronizers assert at once.
  assign rx_pins_rst_n = rx_rst_n && core_rst_n;
  assign tx_pins_rst_n = lnk_rst_n && core_rst_n;

  rtr_rst_sync u_rst_core (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_sync_n)
  );

  rtr_rst_sync u_rst_core_rx (
    .clk         (core_clock),
    .rst_n_async (rx_pins_rst_n),
    .rst_n_sync  (core_rx_rst_n)
  );

  rtr_rst_sync u_rst_core_tx (
    .clk         (core_clock),
    .rst_n_async (tx_pins_rst_n),
    .rst_n_sync  (core_tx_rst_n)
  );

  rtr_rst_sync #(
    .CLEAR_ALL_STAGES (1'b1)
  ) u_rst_rx (
    .clk         (rx_clock),
    .rst_n_async (rx_pins_rst_n),
    .rst_n_sync  (rx_side_rst_n)
  );

  rtr_rst_sync #(
    .CLEAR_ALL_STAGES (1'b1)
  ) u_rst_tx (
    .clk         (tx_clock),
    .rst_n_async (tx_pins_rst_n),
    .rst_n_sync  (tx_side_rst_n)
  );

  // configuration and t2p capture
  always_ff @(posedge core_clock) begin
    if (!core_rst_sync_n) begin
      cfg_enable_q <= 1'b0;
      t2p_valid_q <= 1'b0;
      t2p_grant_esc_q <= 1'b0;
      t2p_grant_sh_q <= 1'b0;
      t2p_free_esc_q <= 1'b0;
      t2p_free_sh_q <= 1'b0;
    end else begin
      cfg_enable_q <= cfg_enable;
      t2p_valid_q <= t2p_valid;
      t2p_grant_esc_q <= t2p_grant_esc;
      t2p_grant_sh_q <= t2p_grant_sh;
      t2p_free_esc_q <= t2p_free_esc;
      t2p_free_sh_q <= t2p_free_sh;
    end
  end

  always_ff @(posedge core_clock) begin
    cfg_rate_q <= cfg_rate;
    cfg_my_x_q <= cfg_my_x;
    cfg_my_y_q <= cfg_my_y;
    cfg_size_x_q <= cfg_size_x;
    cfg_size_y_q <= cfg_size_y;
    t2p_head_q <= t2p_head;
    t2p_tail_q <= t2p_tail;
    t2p_vc_q <= t2p_vc;
    t2p_poison_q <= t2p_poison;
    t2p_data_q <= t2p_data;
  end

  // receive
  logic   rx_wr_en;
  entry_t rx_wr_data;
  logic   link_up;
  logic   rx_empty;
  entry_t rx_rd_data;
  logic   rx_rd_en;

  rtr_rx u_rx (
    .clk          (rx_clock),
    .rst_n        (rx_side_rst_n),
    .phyrx_data   (phyrx_data),
    .phyrx_ctl    (phyrx_ctl),
    .link_up      (link_up),
    .fifo_wr_en   (rx_wr_en),
    .fifo_wr_data (rx_wr_data)
  );

  rtr_afifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_rxfifo (
    .wr_clk   (rx_clock),
    .wr_rst_n (rx_side_rst_n),
    .wr_en    (rx_wr_en),
    .wr_data  (rx_wr_data),
    .wr_free  (),
    .rd_clk   (core_clock),
    .rd_rst_n (core_rx_rst_n),
    .rd_en    (rx_rd_en),
    .rd_data  (rx_rd_data),
    .rd_empty (rx_empty)
  );

  // link layer
  logic [5:0] head_dst_x;
  logic [5:0] head_dst_y;
  logic [4:0] route_min;
  logic [2:0] route_esc;
  logic       cred_clear;
  logic       cred_count;
  logic       cred_load;
  logic [1:0] cred_load_esc;
  logic [3:0] cred_load_sh;
  logic       cred_return_esc;
  logic       cred_return_sh;
  logic [3:0] tx_free;
  logic       tx_wr_en;
  entry_t     tx_wr_data;

  rtr_route u_route (
    .dst_x     (head_dst_x),
    .dst_y     (head_dst_y),
    .my_x      (cfg_my_x_q),
    .my_y      (cfg_my_y_q),
    .size_x    (cfg_size_x_q),
    .size_y    (cfg_size_y_q),
    .route_min (route_min),
    .route_esc (route_esc)
  );

  rtr_link #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_link (
    .clk             (core_clock),
    .rst_n           (core_rst_sync_n),
    .rx_side_rst_n   (core_rx_rst_n),
    .tx_side_rst_n   (core_tx_rst_n),
    .cfg_enable      (cfg_enable_q),
    .rx_empty        (rx_empty),
    .rx_data         (rx_rd_data),
    .rx_rd_en        (rx_rd_en),
    .head_dst_x      (head_dst_x),
    .head_dst_y      (head_dst_y),
    .route_min       (route_min),
    .route_esc       (route_esc),
    .tx_valid        (t2p_valid_q),
    .tx_head         (t2p_head_q),
    .tx_tail         (t2p_tail_q),
    .tx_vc           (t2p_vc_q),
    .tx_poison       (t2p_poison_q),
    .tx_data         (t2p_data_q),
    .free_esc        (t2p_free_esc_q),
    .free_sh         (t2p_free_sh_q),
    .tx_free         (tx_free),
    .tx_wr_en        (tx_wr_en),
    .tx_wr_data      (tx_wr_data),
    .cred_clear      (cred_clear),
    .cred_count      (cred_count),
    .cred_load       (cred_load),
    .cred_load_esc   (cred_load_esc),
    .cred_load_sh    (cred_load_sh),
    .cred_return_esc (cred_return_esc),
    .cred_return_sh  (cred_return_sh),
    .link_up         (link_up),
    .p2t_valid       (p2t_valid),
    .p2t_head        (p2t_head),
    .p2t_tail        (p2t_tail),
    .p2t_vc          (p2t_vc),
    .p2t_poison      (p2t_poison),
    .p2t_data        (p2t_data),
    .p2t_route_min   (p2t_route_min),
    .p2t_route_esc   (p2t_route_esc),
    .p2t_tx_stop     (p2t_tx_stop),
    .p2t_link_state  (p2t_link_state),
    .p2t_tx_empty    (p2t_tx_empty),
    .p2t_rx_open     (p2t_rx_open),
    .p2t_evt_crc     (p2t_evt_crc),
    .p2t_evt_drop    (p2t_evt_drop),
    .p2t_evt_lost    (p2t_evt_lost)
  );

  rtr_credit u_credit (
    .clk          (core_clock),
    .rst_n        (core_rst_sync_n),
    .clear        (cred_clear),
    .count_grants (cred_count),
    .load         (cred_load),
    .load_esc     (cred_load_esc),
    .load_sh      (cred_load_sh),
    .return_esc   (cred_return_esc),
    .return_sh    (cred_return_sh),
    .grant_esc    (t2p_grant_esc_q),
    .grant_sh     (t2p_grant_sh_q),
    .cred_esc     (p2t_cred_esc),
    .cred_sh      (p2t_cred_sh)
  );

  // transmit
  logic   tx_empty;
  entry_t tx_rd_data;
  logic   tx_rd_en;

  rtr_afifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_txfifo (
    .wr_clk   (core_clock),
    .wr_rst_n (core_tx_rst_n),
    .wr_en    (tx_wr_en),
    .wr_data  (tx_wr_data),
    .wr_free  (tx_free),
    .rd_clk   (tx_clock),
    .rd_rst_n (tx_side_rst_n),
    .rd_en    (tx_rd_en),
    .rd_data  (tx_rd_data),
    .rd_empty (tx_empty)
  );

  rtr_tx u_tx (
    .clk          (tx_clock),
    .rst_n        (tx_side_rst_n),
    .fifo_empty   (tx_empty),
    .fifo_rd_data (tx_rd_data),
    .fifo_rd_en   (tx_rd_en),
    .phytx_data   (phytx_data),
    .phytx_ctl    (phytx_ctl)
  );

endmodule
