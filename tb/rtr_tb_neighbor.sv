module rtr_tb_neighbor
  import rtr_tb_pkg::*;
(
  input  int          port,
  input  logic        core_rst_n,
  input  logic        lnk_rst_n,
  output logic        rx_clk,
  output logic [63:0] rx_data,
  output logic [15:0] rx_ctl,
  input  logic        tx_clk,
  input  logic [63:0] tx_data,
  input  logic [15:0] tx_ctl
);

  int         state = DOWN;
  // two-state, so that the first epoch is 0 and never unknown under Icarus
  bit   [2:0] own_epoch;
  logic [2:0] peer_epoch;
  bit         peer_valid;
  bit         sent_ack;
  bit         got_ack;
  int         pending_esc;
  int         pending_sh;
  int         free_esc = 2;
  int         free_sh = 14;
  int         cred_esc;
  int         cred_sh;

  bit         sending;
  int         tx_id;
  int         tx_flit;
  int         tx_stop;
  int         gap_left = 0;
  real        notice_until = 0.0;
  bit         corrupted_init = 0;
  bit         word_phase;
  logic [63:0] next_data;
  logic [15:0] next_ctl;
  int         next_tag;

  logic [63:0] line_data[$];
  logic [15:0] line_ctl[$];
  int          line_tag[$];
  int          line_phase[$];
  int          pin_tag;
  logic [63:0] rx_data_w0;
  logic [15:0] rx_ctl_w0;
  int          rx_tag_w0;

  bit         rx_open[8];
  bit         rx_class[8];
  real        free_at[$];
  bit         free_class[$];

  real        last_rise = 0.0;
  logic [63:0] rxq_data[$];
  logic [15:0] rxq_ctl[$];
  real        rxq_at[$];
  real        rxq_pin_at[$];
  event       rx_wake;
  bit         have_first;
  logic [63:0] first_data;
  logic [15:0] first_ctl;
  real        word_pin_at;
  real        first_pin_at;

  // link clock of the far end
  initial begin
    rx_clk = 0;
    rx_data = '0;
    rx_ctl = '0;
    forever begin
      #(nbr_period[port] / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  function automatic void go_down(string why, bit planned);
    if (!planned && !window[port])
      fail($sformatf("neighbor %0d: link down on a quiet link (%s)", port, why));
    if (state == UP) begin
      nbr_left_up_at[port] = $realtime;
      if (nbr_notice_due[port] > 0.0) begin
        nbr_notice_took[port] = $realtime - nbr_notice_from[port];
        nbr_notice_due[port] = 0.0;
        $display("neighbor %0d: left UP %0.1f ns after the router did", port, nbr_notice_took[port]);
      end
    end

    // leaving INIT or UP, tell the peer with INIT pairs without ack
    if (state != DOWN)
      notice_until = $realtime + down_hold_ns;
    state = DOWN;
    corrupted_init = 0;
    gap_left = 0;
    own_epoch = own_epoch + 3'd1;
    peer_valid = 0;
    sent_ack = 0;
    got_ack = 0;
    cred_esc = 0;
    cred_sh = 0;
    pending_esc = 0;
    pending_sh = 0;
    nbr_downs[port]++;
    for (int vc = 0; vc < 8; vc++)
      if (rx_open[vc]) begin
        cut_open(port, vc);
        rx_open[vc] = 0;
        free_at.push_back($realtime + nbr_free_delay[port]);
        free_class.push_back(rx_class[vc]);
      end
    if (sending) begin
      sending = 0;
      packet_expect_poison[tx_id] = 0;
    end
  endfunction

  function automatic void check_up();
    if (state == INIT && sent_ack && got_ack) begin
      state = UP;
      nbr_router_epoch[port] = int'(peer_epoch);
      nbr_ups[port]++;
    end
  endfunction

  // pair build
  task automatic seal(inout logic [63:0] data0, inout logic [63:0] data1, inout logic [15:0] ctl0,
                      inout logic [15:0] ctl1, input bit corrupt);
    logic [15:0] crc;
    ctl0[0] = 1;
    ctl1 = '0;
    crc = crc16(data1, data0, ctl0[14:0]);
    if (corrupt)
      crc = crc ^ 16'h0100;
    ctl0[15] = crc[15];
    ctl1[15:1] = crc[14:0];
  endtask

  task automatic take_returns(inout logic [15:0] ctl0);
    if (!sent_ack)
      return;
    if (pending_esc > 0) begin
      ctl0[9] = 1;
      pending_esc--;
    end
    if (pending_sh > 0) begin
      ctl0[10] = 1;
      pending_sh--;
    end
  endtask

  task automatic build_pair(output logic [63:0] data0, output logic [63:0] data1, output logic [15:0] ctl0,
                            output logic [15:0] ctl1, output int tag);
    bit corrupt;
    bit last;
    int id;
    int report_esc;
    int report_sh;
    logic [127:0] flit;
    data0 = '0;
    data1 = '0;
    ctl0 = '0;
    ctl1 = '0;
    tag = 0;
    corrupt = 0;

    if (nbr_restart[port]) begin
      nbr_restart[port] = 0;
      go_down("own restart", 1);
    end
    if (state == DOWN && nbr_enable[port])
      state = INIT;
    if (state != DOWN && !nbr_enable[port])
      go_down("disabled", 1);

    if (state == INIT) begin
      ctl0[2:1] = 2'd1;
      data0[2:0] = own_epoch;
      if (peer_valid) begin
        data0[3] = 1;
        data0[6:4] = peer_epoch;
        if (nbr_corrupt_ack_init[port]) begin
          corrupt = 1;
          corrupted_init = 1;
        end
      end
      if (peer_valid && !sent_ack) begin
        sent_ack = 1;
        pending_esc = 0;
        pending_sh = 0;
        check_up();
      end else begin
        take_returns(ctl0);
      end

      // slots whose returns are still owed after this pair are reported as taken
      report_esc = free_esc - pending_esc;
      report_sh = free_sh - pending_sh;
      data0[9:8] = report_esc[1:0];
      data0[15:12] = report_sh[3:0];
    end else if (state == DOWN && $realtime < notice_until) begin
      ctl0[2:1] = 2'd1;
      data0[2:0] = own_epoch;
      data0[9:8] = free_esc[1:0];
      data0[15:12] = free_sh[3:0];
    end else if (state == UP) begin
      take_returns(ctl0);
      if (!sending && !nbr_hold[port]) begin
        id = take_queued(port, cred_esc != 0, cred_sh != 0);
        if (id != 0) begin
          if (packet_vc[id] == 0)
            cred_esc--;
          else
            cred_sh--;
          sending = 1;
          tx_id = id;
          tx_flit = 0;
          tx_stop = packet_len[id];
          if (nbr_cut_id[port] == id) begin
            tx_stop = nbr_cut_after[port];
            packet_expect_poison[id] = 1;
          end
        end
      end
      if (!sending && nbr_stray[port] > 0) begin
        nbr_stray[port]--;
        ctl0[2:1] = 2'd2;
        ctl0[7:5] = 3'd3;
        data0 = 64'hD0D0_0000_0000_0000 | 64'(nbr_stray[port]);
      end else if (sending && gap_left > 0) begin
        gap_left--;
      end else if (sending && !(tx_flit > 0 && $urandom_range(99) < nbr_gap_pct[port])) begin
        gap_left = nbr_gap_pairs[port];
        id = tx_id;
        flit = flit_data(id, tx_flit);
        last = tx_flit == packet_len[id] - 1;
        ctl0[2:1] = 2'd2;
        ctl0[3] = tx_flit == 0;
        ctl0[4] = last;
        ctl0[7:5] = packet_vc[id][2:0];
        ctl0[8] = last && packet_poison_sent[id];
        data0 = flit[63:0];
        data1 = flit[127:64];
        if (tx_flit == 0)
          tag = id;
        if (nbr_corrupt_id[port] == id && nbr_corrupt_flit[port] == tx_flit) begin
          corrupt = 1;
          nbr_corrupt_id[port] = 0;
          packet_expect_poison[id] = 1;
        end
        tx_flit++;
        packet_sent_flits[id] = tx_flit;
        if (last)
          sending = 0;
        else if (tx_flit == tx_stop) begin
          sending = 0;
          nbr_restart[port] = 1;
        end
      end
    end
    seal(data0, data1, ctl0, ctl1, corrupt);
  endtask

  // slot frees after the programmed delay
  function automatic void free_slots();
    int index;
    index = 0;
    while (index < free_at.size()) begin
      if (free_at[index] <= $realtime && !nbr_keep_all[port] && !(free_class[index] && nbr_keep_shared[port])) begin
        if (free_class[index]) begin
          free_sh++;
          if (sent_ack)
            pending_sh++;
        end else begin
          free_esc++;
          if (sent_ack)
            pending_esc++;
        end
        free_at.delete(index);
        free_class.delete(index);
      end else begin
        index++;
      end
    end
  endfunction

  // transmit words through the link delay
  always @(posedge rx_clk) begin
    logic [63:0] data1;
    logic [15:0] ctl1;
    free_slots();
    if (!word_phase) begin
      build_pair(rx_data_w0, data1, rx_ctl_w0, ctl1, rx_tag_w0);
      next_data = data1;
      next_ctl = ctl1;
      push_word(rx_data_w0, rx_ctl_w0, rx_tag_w0, 0);
    end else begin
      push_word(next_data, next_ctl, 0, 1);
    end
    word_phase = !word_phase;
    nbr_build_next[port] = !word_phase;

    while (line_data.size() > nbr_delay_words[port] + 1) begin
      void'(line_data.pop_front());
      void'(line_ctl.pop_front());
      void'(line_tag.pop_front());
      void'(line_phase.pop_front());
    end
    if (line_data.size() > nbr_delay_words[port]) begin
      #0.2;
      rx_data = line_data.pop_front();
      rx_ctl = line_ctl.pop_front();
      pin_tag = line_tag.pop_front();
      nbr_pin_phase[port] = line_phase.pop_front();
    end

    nbr_state[port] = state;
    nbr_cred_esc[port] = cred_esc;
    nbr_cred_sh[port] = cred_sh;
    nbr_free_esc[port] = free_esc;
    nbr_free_sh[port] = free_sh;
    nbr_pending_esc[port] = pending_esc;
    nbr_pending_sh[port] = pending_sh;
    nbr_sending[port] = sending;
    nbr_tx_flit[port] = sending ? tx_flit : 0;
  end

  function automatic void push_word(logic [63:0] data, logic [15:0] ctl, int tag, int phase);
    if (nbr_drop_word[port] == phase + 1) begin
      nbr_drop_word[port] = 0;
      return;
    end
    line_data.push_back(data);
    line_ctl.push_back(ctl);
    line_tag.push_back(tag);
    line_phase.push_back(phase);
  endfunction

  // the word at the pins is captured on the next rising edge
  always @(posedge rx_clk)
    if (pin_tag != 0) begin
      head_at_input(pin_tag, $realtime);
      nbr_heads_in[port]++;
      pin_tag = 0;
    end

  // Transmit side reset. From the fourth tx_clk rise after lnk_rst_n or core_rst_n falls,
  // or as soon as the clock has stopped, but never before CLEAR_NS after the latest fall,
  // the pins must hold all-zero words until the first pair after the release. That pair is
  // idle, and only idle pairs without returns follow until the first INIT, which cannot
  // leave within the DOWN hold after the release.
  localparam int CHECK_OFF = 0;
  localparam int CHECK_RISES = 1;
  localparam int CHECK_ZERO = 2;
  localparam int CHECK_PAIR = 3;
  localparam int CHECK_IDLE = 4;

  // reset pin to all-zero transmit pins
  localparam real CLEAR_NS = 1.0;

  int          reset_check = CHECK_OFF;
  int          reset_rises;
  int          reset_falls;
  real         fell_at;
  bit          clearing;
  real         released_at = 0.0;
  bit          check_first;
  logic [63:0] check_data;
  logic [15:0] check_ctl;
  real         check_at;
  int          pin_open_id[8];

  function automatic bit released();
    return lnk_rst_n === 1'b1 && core_rst_n === 1'b1;
  endfunction

  always @(negedge lnk_rst_n or negedge core_rst_n) begin
    reset_check = CHECK_RISES;
    reset_rises = 0;
    reset_falls++;
    fell_at = $realtime;
    clearing = 1;
  end

  always @(posedge lnk_rst_n or posedge core_rst_n)
    if (released())
      released_at = $realtime;

  function automatic void pins_zero(string when);
    if (!released() && (tx_data !== '0 || tx_ctl !== '0))
      fail($sformatf("neighbor %0d: transmit pins %h/%h %s, all zero expected", port, tx_data, tx_ctl, when));
  endfunction

  // The asynchronous clear takes up to CLEAR_NS to reach the pins, so neither arming can
  // come earlier. A fall during the wait restarts it, and an arming that came due meanwhile
  // is taken at its end.
  initial forever begin
    int falls_seen;
    wait (clearing);
    do begin
      falls_seen = reset_falls;
      #(fell_at + CLEAR_NS - $realtime);
    end while (reset_falls != falls_seen);
    clearing = 0;
    if (reset_check == CHECK_RISES && (reset_rises >= 4 || $realtime - last_rise >= 2.0)) begin
      reset_check = CHECK_ZERO;
      pins_zero($sformatf("%0.2f ns after the reset fell", $realtime - fell_at));
    end
  end

  // a stopped clock leaves the reset to clear the pins without an edge
  initial forever begin
    #0.5;
    if (reset_check == CHECK_RISES && !clearing && $realtime - last_rise >= 2.0) begin
      reset_check = CHECK_ZERO;
      pins_zero($sformatf("with tx_clk stopped %0.2f ns", $realtime - last_rise));
    end
  end

  // rises of tx_clk at one link period in a row
  int  rise_count;
  int  steady_rises;
  real rise_gap;

  always @(posedge tx_clk) begin
    if ($realtime - last_rise > 0.99 * rise_gap && $realtime - last_rise < 1.01 * rise_gap &&
        (rise_gap > 0.99 && rise_gap < 1.01 || rise_gap > 1.584 && rise_gap < 1.616))
      steady_rises++;
    else
      steady_rises = 0;
    rise_gap = $realtime - last_rise;
    rise_count++;
    last_rise = $realtime;
    if (reset_check == CHECK_RISES) begin
      reset_rises++;
      if (reset_rises >= 4 && !clearing)
        reset_check = CHECK_ZERO;
    end
  end

  always @(tx_data or tx_ctl)
    if (reset_check == CHECK_ZERO)
      pins_zero("in reset");

  function automatic bit idle_pair(logic [63:0] data0, logic [63:0] data1, logic [15:0] ctl0, logic [15:0] ctl1);
    return data0 == '0 && data1 == '0 && ctl0[14:1] == '0 && ctl1[0] == 1'b0 &&
           crc16(data1, data0, ctl0[14:0]) == {ctl0[15], ctl1[15:1]};
  endfunction

  function automatic void check_word(logic [63:0] data, logic [15:0] ctl);
    logic [15:0] crc;
    if (reset_check == CHECK_ZERO) begin
      if (data == '0 && ctl == '0)
        return;
      if (released() && ctl[0]) begin
        check_data = data;
        check_ctl = ctl;
        reset_check = CHECK_PAIR;
      end else begin
        fail($sformatf("neighbor %0d: word %h/%h after a transmit reset, before its first pair", port, data, ctl));
        reset_check = CHECK_OFF;
      end
    end else if (reset_check == CHECK_PAIR) begin
      if (!idle_pair(check_data, data, check_ctl, ctl))
        fail($sformatf("neighbor %0d: first pair after a transmit reset is %h/%h %h/%h, not an idle pair", port,
                       check_data, check_ctl, data, ctl));
      reset_check = CHECK_IDLE;
      check_first = 0;
    end else if (reset_check == CHECK_IDLE) begin
      if (ctl[0] === 1'b1 && !check_first) begin
        check_data = data;
        check_ctl = ctl;
        check_at = last_rise;
        check_first = 1;
        return;
      end
      if (ctl[0] !== 1'b0 || !check_first) begin
        fail($sformatf("neighbor %0d: word %h/%h out of step with the pairs after a transmit reset", port, data, ctl));
        reset_check = CHECK_OFF;
        return;
      end

      // The DOWN that follows a transmit reset writes nothing, so idle pairs leave until INIT.
      // Unknown message bits still give crc16 a known result and need their own test. Each signal
      // takes its own $isunknown, because Icarus 13 returned 1 for the concatenation of known values.
      check_first = 0;
      crc = crc16(data, check_data, check_ctl[14:0]);
      if (crc !== {check_ctl[15], ctl[15:1]} || ctl[0] || $isunknown(check_data) || $isunknown(check_ctl) ||
          $isunknown(data)) begin
        fail($sformatf("neighbor %0d: pair %h/%h %h/%h with a bad CRC or unknown bits after a transmit reset", port,
                       check_data, check_ctl, data, ctl));
        reset_check = CHECK_OFF;
      end else if (check_ctl[2:1] == 2'd1) begin
        if (check_at - released_at < down_hold_ns)
          fail($sformatf("neighbor %0d: INIT left %0.1f ns after a transmit reset ended, within the DOWN hold", port,
                         check_at - released_at));
        reset_check = CHECK_OFF;
      end else if (!idle_pair(check_data, data, check_ctl, ctl)) begin
        fail($sformatf("neighbor %0d: pair %h/%h %h/%h before the first INIT after a transmit reset", port, check_data,
                       check_ctl, data, ctl));
        reset_check = CHECK_OFF;
      end
    end
  endfunction

  // flits of each packet that leave on this port, counted at the pins
  function automatic void count_flit(logic [63:0] data, logic [15:0] ctl);
    int vc;
    int id;
    if (ctl[0] !== 1'b1 || ctl[2:1] !== 2'd2)
      return;
    vc = int'(ctl[7:5]);
    if (ctl[3])
      pin_open_id[vc] = int'(data[63:32]);
    id = pin_open_id[vc];
    if (!known(id))
      return;
    if (ctl[3])
      packet_head_out_at[id] = last_rise;
    if (ctl[4])
      packet_tail_out_at[id] = last_rise;
    packet_flits_out[id]++;
  endfunction

  // An INIT is written only into an empty transmit FIFO. The next one waits for the read of
  // the last to cross back to the core and then crosses forward itself, which takes longer
  // than a pair, so on a clock that ran at one rate through both reads an idle pair must
  // separate two INIT pairs.
  int init_rise = -1;
  bit init_spacing_failed;

  function automatic void check_init_spacing(logic [15:0] ctl);
    if (ctl[0] !== 1'b1)
      return;
    if (ctl[2:1] === 2'd1 && init_rise == rise_count - 2 && steady_rises >= 8 && !init_spacing_failed) begin
      fail($sformatf("neighbor %0d: INIT pairs back to back at %0.3f ns, with no idle pair between", port,
                     last_rise));
      init_spacing_failed = 1;
    end
    init_rise = ctl[2:1] === 2'd1 ? rise_count : -1;
  endfunction

  // receive, sampled mid-cycle from the first reset on and delivered after the link delay
  always @(negedge tx_clk) begin
    if (resets_asserted) begin
      check_word(tx_data, tx_ctl);
      check_init_spacing(tx_ctl);
      count_flit(tx_data, tx_ctl);
      rxq_data.push_back(tx_data);
      rxq_ctl.push_back(tx_ctl);
      rxq_at.push_back($realtime + nbr_delay_words[port] * nbr_period[port]);
      rxq_pin_at.push_back(last_rise);
      if (tx_ctl[0] && tx_ctl[2:1] == 2'd2)
        nbr_last_flit_at[port] = last_rise;
      if (tx_ctl[0] && tx_ctl[2:1] == 2'd2 && tx_ctl[3])
        head_at_output(int'(tx_data[63:32]), port, last_rise);
      ->rx_wake;
    end
  end

  initial begin
    forever begin
      if (rxq_data.size() == 0)
        @(rx_wake);
      else if (rxq_at[0] > $realtime + 1.0e-6)
        #(rxq_at[0] - $realtime);
      else begin
        word_pin_at = rxq_pin_at.pop_front();
        receive_word(rxq_data.pop_front(), rxq_ctl.pop_front());
        void'(rxq_at.pop_front());
      end
    end
  end

  function automatic void receive_word(logic [63:0] data, logic [15:0] ctl);
    if (!have_first) begin
      if (ctl[0]) begin
        first_data = data;
        first_ctl = ctl;
        first_pin_at = word_pin_at;
        have_first = 1;
      end else if (state == UP) begin
        link_error("second word without a first word");
      end
    end else if (ctl[0]) begin
      if (state == UP)
        link_error("first word where a second word was due");
      first_data = data;
      first_ctl = ctl;
      first_pin_at = word_pin_at;
    end else begin
      have_first = 0;
      receive_pair(first_data, data, first_ctl, ctl);
    end
  endfunction

  function automatic void link_error(string why);
    nbr_link_errors[port]++;
    if (state != DOWN)
      go_down(why, 0);
  endfunction

  function automatic void receive_pair(logic [63:0] data0, logic [63:0] data1, logic [15:0] ctl0, logic [15:0] ctl1);
    logic [15:0] crc;
    int kind;
    crc = crc16(data1, data0, ctl0[14:0]);
    kind = int'(ctl0[2:1]);
    if (crc != {ctl0[15], ctl1[15:1]} || kind == 3) begin
      link_error("crc");
      return;
    end
    if (ctl0[14:11] != 0)
      fail($sformatf("neighbor %0d: control bits 14 to 11 set in %h", port, ctl0));
    if (kind != 2 && ctl0[8:3] != 0)
      fail($sformatf("neighbor %0d: flit fields set in a pair of kind %0d", port, kind));

    // returns count only after the pair that loaded the credits
    if (got_ack) begin
      if (ctl0[9])
        cred_esc++;
      if (ctl0[10])
        cred_sh++;
      if (cred_esc > 2 || cred_sh > 14)
        fail($sformatf("neighbor %0d: router returned more slots than it has (escape %0d, shared %0d)",
                       port, cred_esc, cred_sh));
    end

    case (kind)
      0: if (data0 != 0 || data1 != 0)
           fail($sformatf("neighbor %0d: idle pair with data", port));
      1: receive_init(data0, data1);
      2: receive_flit(data0, data1, ctl0);
      default: ;
    endcase
  endfunction

  function automatic void receive_init(logic [63:0] data0, logic [63:0] data1);
    logic [2:0] epoch;
    bit ack;
    logic [2:0] ack_epoch;
    epoch = data0[2:0];
    ack = data0[3];
    ack_epoch = data0[6:4];
    if (data1 != 0 || data0[63:16] != 0 || data0[11:10] != 0 || data0[7] != 0 || (!ack && ack_epoch != 0))
      fail($sformatf("neighbor %0d: malformed init %h", port, data0[15:0]));
    if (data0[9:8] > 2 || data0[15:12] > 14)
      fail($sformatf("neighbor %0d: init reports %0d escape and %0d shared slots", port, data0[9:8], data0[15:12]));

    // A router disabled while UP sends INIT only as its notice, with ack 0 and the epoch of
    // its entry into DOWN. The last one leaves within the DOWN hold, plus the few core cycles
    // that the enable takes to the link state and the transmit FIFO crossing.
    if (router_off_at[port] >= 0.0 && first_pin_at > router_off_at[port]) begin
      if (ack || int'(epoch) != router_off_epoch[port])
        fail($sformatf("neighbor %0d: INIT with ack %0d and epoch %0d from the disabled router, ack 0 and epoch %0d expected",
                       port, ack, epoch, router_off_epoch[port]));
      if (first_pin_at > router_off_at[port] + down_hold_ns + 40.0)
        fail($sformatf("neighbor %0d: INIT left %0.1f ns after the router was disabled, after its DOWN hold", port,
                       first_pin_at - router_off_at[port]));
    end

    if (state == DOWN)
      return;
    if (state == UP) begin
      if (epoch != peer_epoch || !ack || ack_epoch != own_epoch)
        go_down("init from a restarted router", router_off_at[port] >= 0.0);
      return;
    end
    // the router restarted the exchange, which ends the corrupted INIT pairs
    if (peer_valid && epoch != peer_epoch && corrupted_init) begin
      nbr_corrupt_ack_init[port] = 0;
      corrupted_init = 0;
    end
    if (!peer_valid || epoch != peer_epoch) begin
      peer_valid = 1;
      peer_epoch = epoch;
      sent_ack = 0;
      got_ack = 0;
      cred_esc = 0;
      cred_sh = 0;
      pending_esc = 0;
      pending_sh = 0;
    end
    if (ack && ack_epoch == own_epoch && !got_ack) begin
      got_ack = 1;
      cred_esc = int'(data0[9:8]);
      cred_sh = int'(data0[15:12]);
    end
    check_up();
  endfunction

  function automatic void receive_flit(logic [63:0] data0, logic [63:0] data1, logic [15:0] ctl0);
    bit head;
    bit tail;
    int vc;
    int id;
    int need;
    head = ctl0[3];
    tail = ctl0[4];
    vc = int'(ctl0[7:5]);
    if (state != UP) begin
      if (!window[port])
        fail($sformatf("neighbor %0d: flit received while the link is not up", port));
      return;
    end
    if (head) begin
      id = int'(data0[63:32]);
      if (vc == 0) begin
        if (free_esc == 0)
          fail($sformatf("neighbor %0d: escape slot overrun by packet %0d", port, id));
        need = 2;
        if (known(id))
          if (packet_src[id] == opposite(port) && packet_vc[id] == 0)
            need = 1;
        if (free_esc < need)
          fail($sformatf("neighbor %0d: bubble rule broken by packet %0d (%0d free, %0d needed)", port, id, free_esc, need));
        free_esc--;
      end else begin
        if (free_sh == 0)
          fail($sformatf("neighbor %0d: shared slot overrun by packet %0d", port, id));
        free_sh--;
      end
      rx_open[vc & 7] = 1;
      rx_class[vc & 7] = vc != 0;
    end
    deliver_flit(port, vc, head, tail, ctl0[8], {data1, data0}, -1);
    if (tail && rx_open[vc & 7]) begin
      rx_open[vc & 7] = 0;
      free_at.push_back($realtime + nbr_free_delay[port]);
      free_class.push_back(rx_class[vc & 7]);
    end
  endfunction

  always @(posedge rx_clk) begin
    int count;
    count = 0;
    for (int vc = 0; vc < 8; vc++)
      count += int'(rx_open[vc]);
    nbr_rx_open[port] = count;

    // the router left UP without a transmit reset, and its notice must take this end DOWN
    if (nbr_notice_due[port] > 0.0 && $realtime > nbr_notice_due[port]) begin
      if (state == UP)
        fail($sformatf("neighbor %0d: still UP %0.1f ns after the router left UP at %0.3f ns", port,
                       $realtime - nbr_notice_from[port], nbr_notice_from[port]));
      nbr_notice_due[port] = 0.0;
    end
  end

endmodule
