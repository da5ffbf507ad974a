module rtr_link
  import rtr_pkg::*;
#(
  parameter int FIFO_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_side_rst_n,
  input  logic         tx_side_rst_n,
  input  logic         cfg_enable,

  input  logic         rx_empty,
  input  entry_t       rx_data,
  output logic         rx_rd_en,

  output logic [5:0]   head_dst_x,
  output logic [5:0]   head_dst_y,
  input  logic [4:0]   route_min,
  input  logic [2:0]   route_esc,

  input  logic         tx_valid,
  input  logic         tx_head,
  input  logic         tx_tail,
  input  logic [2:0]   tx_vc,
  input  logic         tx_poison,
  input  logic [127:0] tx_data,
  input  logic         free_esc,
  input  logic         free_sh,

  input  logic [3:0]   tx_free,
  output logic         tx_wr_en,
  output entry_t       tx_wr_data,

  output logic         cred_clear,
  output logic         cred_count,
  output logic         cred_load,
  output logic [1:0]   cred_load_esc,
  output logic [3:0]   cred_load_sh,
  output logic         cred_return_esc,
  output logic         cred_return_sh,

  output logic         link_up,
  output logic         p2t_valid,
  output logic         p2t_head,
  output logic         p2t_tail,
  output logic [2:0]   p2t_vc,
  output logic         p2t_poison,
  output logic [127:0] p2t_data,
  output logic [4:0]   p2t_route_min,
  output logic [2:0]   p2t_route_esc,
  output logic         p2t_tx_stop,
  output logic [1:0]   p2t_link_state,
  output logic         p2t_tx_empty,
  output logic         p2t_rx_open,
  output logic         p2t_evt_crc,
  output logic         p2t_evt_drop,
  output logic         p2t_evt_lost
);

  localparam int VCS = 6;
  localparam int DOWN_HOLD_CYCLES = 1023;

  // FIFO read register
  logic         read_valid;
  entry_t       read_entry;

  assign rx_rd_en = !rx_empty;

  always_ff @(posedge clk) begin
    if (!rx_side_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= !rx_empty;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= rx_data;
  end

  assign head_dst_x = read_entry.data[5:0];
  assign head_dst_y = read_entry.data[13:8];

  // link state
  logic [1:0] state;
  logic [2:0] own_epoch;
  logic       peer_known;
  logic [2:0] peer_epoch;
  logic       loaded;
  logic       snap_sent;

  logic       port_reset;
  logic       is_error;
  logic       is_init;
  logic       is_flit;
  logic [2:0] init_epoch;
  logic       init_ack;
  logic [2:0] init_ack_epoch;
  logic       init_ack_ok;
  logic       init_new_peer;
  logic       up_init_bad;
  logic       down_cause;
  logic       go_down;
  logic       go_init;
  logic       go_up;
  logic       restart;
  logic       load_now;
  logic       loaded_next;
  logic       snap_sent_next;
  logic       count_returns;
  logic       take_snapshot;
  logic       any_open;
  logic       init_stale;
  logic [9:0] down_hold;
  logic       down_notice;

  assign port_reset = !rx_side_rst_n || !tx_side_rst_n;
  assign is_error = read_valid && (read_entry.kind == KIND_ERROR);
  assign is_init = read_valid && (read_entry.kind == KIND_INIT);
  assign is_flit = read_valid && (read_entry.kind == KIND_FLIT);
  assign init_epoch = read_entry.data[2:0];
  assign init_ack = read_entry.data[3];
  assign init_ack_epoch = read_entry.data[6:4];
  assign init_ack_ok = init_ack && (init_ack_epoch == own_epoch);
  assign init_new_peer = !peer_known || (init_epoch != peer_epoch);
  assign up_init_bad = is_init && (init_new_peer || !init_ack_ok);
  assign init_stale = (state == LINK_INIT) && loaded && is_init && !init_new_peer && !init_ack_ok;

  assign down_cause = port_reset || !cfg_enable || is_error || ((state == LINK_UP) && up_init_bad) || init_stale;
  assign go_down = (state != LINK_DOWN) && down_cause;
  assign go_init = (state == LINK_DOWN) && !port_reset && cfg_enable && !any_open && (down_hold == 10'd0);

  // DOWN lasts longer than a link round trip and ignores all it receives, so no INIT or
  // flit sent before the peer could see this DOWN survives into the next exchange. The
  // epoch alone cannot ensure that, because a core reset returns it to 0.
  always_ff @(posedge clk) begin
    if (!rst_n || go_down || port_reset) begin
      down_hold <= 10'(DOWN_HOLD_CYCLES);
    end else if (down_hold != 10'd0) begin
      down_hold <= down_hold - 10'd1;
    end
  end

  // A port that leaves UP or INIT tells the peer with INIT pairs through the hold, because
  // idle pairs alone would leave an UP peer holding a cut packet open while this port
  // stays disabled. A reset of the transmit side tells it by its all-zero words instead.
  always_ff @(posedge clk) begin
    if (!rst_n || !tx_side_rst_n) begin
      down_notice <= 1'b0;
    end else if (go_down) begin
      down_notice <= 1'b1;
    end else if (down_hold == 10'd0) begin
      down_notice <= 1'b0;
    end
  end

  assign restart = (state == LINK_INIT) && !go_down && is_init && init_new_peer;
  assign load_now = (state == LINK_INIT) && !go_down && is_init && init_ack_ok && (init_new_peer || !loaded);
  assign loaded_next = restart ? load_now : (loaded || load_now);
  assign snap_sent_next = !restart && (snap_sent || take_snapshot);

  // UP is taken in the cycle of the load, to accept a flit read right behind that INIT
  assign go_up = (state == LINK_INIT) && !go_down && loaded_next && snap_sent_next;

  // returns count only in entries after the one that loaded the credits
  assign count_returns = (state != LINK_DOWN) && !go_down && !restart && loaded && read_valid && !is_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      own_epoch <= '0;
      link_up <= 1'b0;
    end else if (go_down) begin
      state <= LINK_DOWN;
      own_epoch <= own_epoch + 3'd1;
      link_up <= 1'b0;
    end else if (go_init) begin
      state <= LINK_INIT;
    end else if (go_up) begin
      state <= LINK_UP;
      link_up <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || go_down) begin
      peer_known <= 1'b0;
      peer_epoch <= '0;
      loaded <= 1'b0;
      snap_sent <= 1'b0;
    end else begin
      if (restart) begin
        peer_known <= 1'b1;
        peer_epoch <= init_epoch;
      end
      loaded <= loaded_next;
      snap_sent <= snap_sent_next;
    end
  end

  // neighbor credits
  assign cred_clear = (state == LINK_DOWN) || go_down || (restart && !load_now);
  assign cred_count = (state == LINK_UP);
  assign cred_load = load_now;
  assign cred_load_esc = read_entry.data[9:8];
  assign cred_load_sh = read_entry.data[15:12];
  assign cred_return_esc = count_returns && read_entry.ret_esc;
  assign cred_return_sh = count_returns && read_entry.ret_sh;

  // route stage register
  logic         stage_valid;
  logic         stage_accept;
  logic         stage_head;
  logic         stage_tail;
  logic [2:0]   stage_vc;
  logic         stage_poison;
  logic [127:0] stage_data;
  logic [4:0]   stage_route_min;
  logic [2:0]   stage_route_esc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_accept <= 1'b0;
      p2t_evt_crc <= 1'b0;
    end else begin
      stage_valid <= is_flit;
      stage_accept <= (state == LINK_UP) && !go_down;
      p2t_evt_crc <= is_error && (state != LINK_DOWN);
    end
  end

  always_ff @(posedge clk) begin
    stage_head <= read_entry.head;
    stage_tail <= read_entry.tail;
    stage_vc <= read_entry.vc;
    stage_poison <= read_entry.poison;
    stage_data <= read_entry.data;
    stage_route_min <= route_min;
    stage_route_esc <= route_esc;
  end

  // framing per VC
  logic [VCS-1:0] vc_open;
  logic [2:0]     vc_count [VCS];
  logic [1:0]     free_esc_slots;
  logic [3:0]     free_sh_slots;

  logic           vc_legal;
  logic           vc_is_open;
  logic [2:0]     vc_flits;
  logic           class_free;
  logic           forward;
  logic           out_head;
  logic           out_tail;
  logic           out_poison;
  logic           drop;
  logic           cut_lost;
  logic           close_now;
  logic [2:0]     close_vc;
  logic           take_esc;
  logic           take_sh;

  assign any_open = |vc_open;
  assign vc_legal = (stage_vc < 3'(VCS));
  assign vc_is_open = vc_legal && vc_open[stage_vc];
  assign vc_flits = vc_legal ? vc_count[stage_vc] : 3'd0;
  assign class_free = (stage_vc == 3'd0) ? (free_esc_slots != 2'd0) : (free_sh_slots != 4'd0);

  always_comb begin
    forward = 1'b0;
    out_head = stage_head;
    out_tail = stage_tail;
    out_poison = stage_poison;
    drop = 1'b0;
    cut_lost = 1'b0;
    if (stage_valid) begin
      if (!stage_accept || !vc_legal) begin
        drop = 1'b1;
      end else if (stage_head && vc_is_open) begin
        forward = 1'b1;
        out_head = 1'b0;
        out_tail = 1'b1;
        out_poison = 1'b1;
        cut_lost = 1'b1;
      end else if (stage_head) begin
        forward = class_free;
        drop = !class_free;
      end else if (!vc_is_open) begin
        drop = 1'b1;
      end else if (!stage_tail && (vc_flits == 3'd7)) begin
        forward = 1'b1;
        out_tail = 1'b1;
        out_poison = 1'b1;
        cut_lost = 1'b1;
      end else begin
        forward = 1'b1;
      end
    end
  end

  // close open packets on DOWN, lowest VC first
  always_comb begin
    close_vc = 3'd0;
    for (int i = VCS - 1; i >= 0; i--) begin
      if (vc_open[i]) begin
        close_vc = 3'(i);
      end
    end
  end

  assign close_now = (state == LINK_DOWN) && any_open && !forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vc_open <= '0;
      for (int i = 0; i < VCS; i++) begin
        vc_count[i] <= '0;
      end
    end else if (forward) begin
      vc_open[stage_vc] <= !out_tail;
      vc_count[stage_vc] <= out_head ? 3'd1 : vc_flits + 3'd1;
    end else if (close_now) begin
      vc_open[close_vc] <= 1'b0;
    end
  end

  // own input buffer slots
  assign take_esc = forward && out_head && (stage_vc == 3'd0);
  assign take_sh = forward && out_head && (stage_vc != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_esc_slots <= ESC_SLOTS;
      free_sh_slots <= SH_SLOTS;
    end else begin
      free_esc_slots <= free_esc_slots - {1'b0, take_esc} + {1'b0, free_esc};
      free_sh_slots <= free_sh_slots - {3'd0, take_sh} + {3'd0, free_sh};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(free_esc && !take_esc && free_esc_slots == ESC_SLOTS));
      assert (!(free_sh && !take_sh && free_sh_slots == SH_SLOTS));
    end
  end

  // p2t flit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2t_valid <= 1'b0;
    end else begin
      p2t_valid <= forward || close_now;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      p2t_head <= 1'b0;
      p2t_tail <= 1'b1;
      p2t_vc <= close_vc;
      p2t_poison <= 1'b1;
      p2t_data <= '0;
    end else begin
      p2t_head <= out_head;
      p2t_tail <= out_tail;
      p2t_vc <= stage_vc;
      p2t_poison <= out_poison;
      p2t_data <= stage_data;
    end
    p2t_route_min <= stage_route_min;
    p2t_route_esc <= stage_route_esc;
  end

  // transmit FIFO writes
  logic       tx_cut;
  logic       tx_discard;
  logic       tx_lost;
  logic       write_flit;
  logic       write_init;
  logic       write_return;
  logic       returns_waiting;
  logic       tx_fifo_empty;
  logic [1:0] pending_esc;
  logic [3:0] pending_sh;
  logic       send_esc;
  logic       send_sh;

  assign tx_fifo_empty = (tx_free == 4'(FIFO_DEPTH));
  assign tx_discard = tx_valid && ((state != LINK_UP) || (tx_cut && !tx_head));
  assign tx_lost = tx_discard && (tx_head || !tx_cut);

  assign write_flit = tx_valid && !tx_discard;
  assign write_init = !write_flit && tx_fifo_empty && ((state == LINK_INIT) || ((state == LINK_DOWN) && down_notice));
  assign returns_waiting = (pending_esc != 2'd0) || (pending_sh != 4'd0);
  assign write_return = !write_flit && (state == LINK_UP) && tx_fifo_empty && returns_waiting;
  assign take_snapshot = write_init && peer_known && !snap_sent;

  assign tx_wr_en = write_flit || write_init || write_return;

  // A repeated acknowledged INIT reports the free slots less the returns still owed after
  // this pair, so a peer that loads from it and then counts later returns stays exact.
  logic [1:0] init_free_esc;
  logic [3:0] init_free_sh;
  logic [1:0] owed_esc;
  logic [3:0] owed_sh;

  assign owed_esc = snap_sent ? (pending_esc - {1'b0, send_esc}) : 2'd0;
  assign owed_sh = snap_sent ? (pending_sh - {3'd0, send_sh}) : 4'd0;
  assign init_free_esc = (free_esc_slots > owed_esc) ? (free_esc_slots - owed_esc) : 2'd0;
  assign init_free_sh = (free_sh_slots > owed_sh) ? (free_sh_slots - owed_sh) : 4'd0;
  assign send_esc = tx_wr_en && snap_sent && (pending_esc != 2'd0);
  assign send_sh = tx_wr_en && snap_sent && (pending_sh != 4'd0);

  always_comb begin
    tx_wr_data = '0;
    tx_wr_data.ret_esc = send_esc;
    tx_wr_data.ret_sh = send_sh;
    if (write_flit) begin
      tx_wr_data.kind = KIND_FLIT;
      tx_wr_data.head = tx_head;
      tx_wr_data.tail = tx_tail;
      tx_wr_data.vc = tx_vc;
      tx_wr_data.poison = tx_poison;
      tx_wr_data.data = tx_data;
    end else if (write_init) begin
      tx_wr_data.kind = KIND_INIT;
      tx_wr_data.data[2:0] = own_epoch;
      tx_wr_data.data[3] = peer_known;
      tx_wr_data.data[6:4] = peer_epoch;
      tx_wr_data.data[9:8] = init_free_esc;
      tx_wr_data.data[15:12] = init_free_sh;
    end
  end

  // the snapshot holds every slot freed before it, and pending returns restart from the
  // strobes of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n || take_snapshot) begin
      pending_esc <= {1'b0, free_esc};
      pending_sh <= {3'd0, free_sh};
    end else begin
      pending_esc <= pending_esc - {1'b0, send_esc} + {1'b0, free_esc};
      pending_sh <= pending_sh - {3'd0, send_sh} + {3'd0, free_sh};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_cut <= 1'b0;
    end else if (tx_valid) begin
      tx_cut <= tx_discard && !tx_tail;
    end
  end

  // lost packets, receive side first
  logic [3:0] lost_pending;
  logic       rx_lost;
  logic       lost_drain;

  assign rx_lost = cut_lost || close_now;
  assign lost_drain = !rx_lost && (lost_pending != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_pending <= '0;
    end else if (lost_pending != 4'd15 || lost_drain) begin
      lost_pending <= lost_pending + {3'd0, tx_lost} - {3'd0, lost_drain};
    end
  end

  // status and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2t_tx_stop <= 1'b0;
      p2t_link_state <= LINK_DOWN;
      p2t_tx_empty <= 1'b1;
      p2t_rx_open <= 1'b0;
      p2t_evt_drop <= 1'b0;
      p2t_evt_lost <= 1'b0;
    end else begin
      p2t_tx_stop <= ({1'b0, tx_free} < 5'(TX_STOP_FREE) + {4'd0, tx_wr_en});
      p2t_link_state <= state;
      p2t_tx_empty <= tx_fifo_empty && !tx_wr_en;
      p2t_rx_open <= any_open;
      p2t_evt_drop <= drop;
      p2t_evt_lost <= rx_lost || lost_drain;
    end
  end

endmodule
