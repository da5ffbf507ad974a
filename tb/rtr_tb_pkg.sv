package rtr_tb_pkg;

  localparam int NIC = 4;
  localparam int DOWN = 0;
  localparam int INIT = 1;
  localparam int UP = 2;

  int errors;
  bit resets_asserted;

  // coordinates as written to COORD
  int my_x = 0;
  int my_y = 0;
  int size_x = 4;
  int size_y = 4;

  // scoreboard, one entry for each packet id from 1 to next_id - 1
  // The fields are plain arrays rather than a table of structures, because
  // Icarus, which runs the timed netlist, has neither unpacked structures nor
  // associative arrays.
  localparam int PACKETS = 65536;
  int  packet_src[PACKETS];
  int  packet_vc[PACKETS];
  int  packet_len[PACKETS];
  int  packet_dst_x[PACKETS];
  int  packet_dst_y[PACKETS];
  int  packet_seq[PACKETS];
  int  packet_sent_flits[PACKETS];
  bit  packet_poison_sent[PACKETS];
  bit  packet_expect_poison[PACKETS];
  bit  packet_at_risk[PACKETS];
  int  packet_intact[PACKETS];
  int  packet_poisoned[PACKETS];
  int  packet_cut[PACKETS];
  int  packet_flits_out[PACKETS];
  real packet_head_out_at[PACKETS];
  real packet_tail_out_at[PACKETS];
  real packet_time_in[PACKETS];
  bit  packet_timed[PACKETS];
  int next_id = 1;
  int next_seq[5][8];
  int last_seq[5][8][5][8];
  bit open_packet[5][8];
  int open_id[5][8];
  int open_count[5][8];
  bit open_bad[5][8];
  bit window[5];
  int poisoned_from[5];
  int delivered_total;
  int delivered_at[5];
  int delivered_vc0;
  int departures[$];

  // latency
  bit latency_on;
  real latency_max;
  int latency_samples;

  // neighbor controls
  real nbr_period[4] = '{1.0, 1.0, 1.0, 1.0};
  bit  nbr_enable[4];
  int  nbr_delay_words[4];
  real nbr_free_delay[4] = '{20.0, 20.0, 20.0, 20.0};
  bit  nbr_keep_shared[4];
  bit  nbr_keep_all[4];
  bit  nbr_hold[4];
  bit  nbr_restart[4];
  int  nbr_cut_id[4];
  int  nbr_cut_after[4];
  int  nbr_corrupt_id[4];
  int  nbr_corrupt_flit[4];
  bit  nbr_corrupt_ack_init[4];
  int  nbr_drop_word[4];
  int  nbr_gap_pct[4];
  int  nbr_gap_pairs[4] = '{0, 0, 0, 0};
  int  nbr_stray[4];

  // a port stays DOWN this long after a reset or an entry into DOWN
  real down_hold_ns = 1024 * 1.1765;

  // The router left UP at nbr_notice_from without a transmit reset, and the neighbor must
  // have left UP by nbr_notice_due. A router disabled while UP has router_off_at set, and
  // its notice carries router_off_epoch.
  real nbr_notice_from[4];
  real nbr_notice_due[4] = '{0.0, 0.0, 0.0, 0.0};
  real nbr_notice_took[4];
  real router_off_at[4] = '{-1.0, -1.0, -1.0, -1.0};
  int  router_off_epoch[4];

  // neighbor status
  int  nbr_state[4];
  int  nbr_cred_esc[4];
  int  nbr_cred_sh[4];
  int  nbr_free_esc[4];
  int  nbr_free_sh[4];
  int  nbr_pending_esc[4];
  int  nbr_pending_sh[4];
  bit  nbr_sending[4];
  int  nbr_rx_open[4];
  int  nbr_link_errors[4];
  int  nbr_downs[4];
  int  nbr_pin_phase[4];
  int  nbr_heads_in[4];
  int  nbr_tx_flit[4];
  bit  nbr_build_next[4];
  int  nbr_router_epoch[4];
  int  nbr_ups[4];
  real nbr_last_flit_at[4];
  real nbr_left_up_at[4];

  // packets waiting at their sources, the neighbors and the nic, oldest first
  int  send_queue[$];

  // nic controls and status
  bit  nic_hold;
  bit  nic_ej_hold;
  int  nic_ej_free_cycles = 2;
  int  nic_gap_pct;
  int  nic_gap_cycles;
  bit  nic_measure;
  int  nic_measure_flits;
  int  nic_measure_cycles;
  int  nic_idle_empty;
  int  nic_idle_credit;
  int  nic_cred_esc;
  int  nic_cred_sh;
  bit  nic_sending;
  int  nic_ej_places_used;
  int  nic_first_credit_cycle;
  int  nic_first_inject_cycle;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // crc-16 0x1021 over {w1.data, w0.data, w0.ctl[14:0]}, msb first
  function automatic logic [15:0] crc16(logic [63:0] data1, logic [63:0] data0, logic [14:0] ctl0);
    logic [142:0] message;
    logic [15:0] crc;
    logic feedback;
    message = {data1, data0, ctl0};
    crc = 16'hFFFF;
    for (int i = 142; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic int opposite(int port);
    return port ^ 1;
  endfunction

  function automatic int ring_offset(int to, int from, int size);
    return ((to - from) % size + size) % size;
  endfunction

  // minimal outputs as a bit mask (bit 4 the nic) and the escape output
  function automatic logic [4:0] minimal_outputs(int dst_x, int dst_y);
    int dx;
    int dy;
    logic [4:0] outputs;
    dx = ring_offset(dst_x, my_x, size_x);
    dy = ring_offset(dst_y, my_y, size_y);
    outputs = '0;
    if (dx == 0 && dy == 0)
      return 5'b10000;
    if (dx != 0 && 2 * dx <= size_x)
      outputs[1] = 1;
    if (dx != 0 && 2 * dx >= size_x)
      outputs[0] = 1;
    if (dy != 0 && 2 * dy <= size_y)
      outputs[3] = 1;
    if (dy != 0 && 2 * dy >= size_y)
      outputs[2] = 1;
    return outputs;
  endfunction

  function automatic int escape_output(int dst_x, int dst_y);
    int dx;
    int dy;
    dx = ring_offset(dst_x, my_x, size_x);
    dy = ring_offset(dst_y, my_y, size_y);
    if (dx != 0)
      return (2 * dx <= size_x) ? 1 : 0;
    if (dy != 0)
      return (2 * dy <= size_y) ? 3 : 2;
    return NIC;
  endfunction

  function automatic bit reaches(int dst_x, int dst_y, int port);
    logic [4:0] minimal;
    minimal = minimal_outputs(dst_x, dst_y);
    return minimal[port] || escape_output(dst_x, dst_y) == port;
  endfunction

  function automatic bit may_use(int id, int port);
    if (packet_src[id] == port || port == NIC)
      return 1;
    return reaches(packet_dst_x[id], packet_dst_y[id], port);
  endfunction

  function automatic logic [127:0] flit_data(int id, int index);
    logic [63:0] low;
    logic [63:0] high;
    logic [127:0] data;
    low = {id[31:0], index[7:0], 24'h5A3C96} * 64'h9E3779B97F4A7C15;
    low = low ^ (low >> 29);
    high = low * 64'hBF58476D1CE4E5B9;
    high = high ^ (high >> 31);
    data = {high, low};
    if (index == 0) begin
      data[63:32] = id[31:0];
      data[5:0] = packet_dst_x[id][5:0];
      data[13:8] = packet_dst_y[id][5:0];
    end
    return data;
  endfunction

  function automatic bit finished(int id);
    return packet_intact[id] + packet_poisoned[id] + packet_cut[id] != 0;
  endfunction

  // packet creation
  function automatic int new_packet(int src, int vc, int len, int dst_x, int dst_y, bit poison);
    int id;
    id = next_id;
    if (id == PACKETS) begin
      fail($sformatf("more than %0d packets in one run", PACKETS - 1));
      return 0;
    end
    next_id++;
    packet_src[id] = src;
    packet_vc[id] = vc;
    packet_len[id] = len;
    packet_dst_x[id] = dst_x;
    packet_dst_y[id] = dst_y;
    next_seq[src][vc] = next_seq[src][vc] + 1;
    packet_seq[id] = next_seq[src][vc];
    packet_sent_flits[id] = 0;
    packet_poison_sent[id] = poison;
    packet_expect_poison[id] = 0;
    packet_at_risk[id] = 0;
    packet_intact[id] = 0;
    packet_poisoned[id] = 0;
    packet_cut[id] = 0;
    packet_flits_out[id] = 0;
    packet_head_out_at[id] = 0.0;
    packet_tail_out_at[id] = 0.0;
    packet_time_in[id] = 0.0;
    packet_timed[id] = 0;
    if (window[src])
      packet_at_risk[id] = 1;
    for (int port = 0; port < 4; port++)
      if (window[port] && reaches(dst_x, dst_y, port))
        packet_at_risk[id] = 1;
    send_queue.push_back(id);
    return id;
  endfunction

  function automatic bit known(int id);
    return id > 0 && id < next_id;
  endfunction

  function automatic int queued(int source);
    int count;
    count = 0;
    foreach (send_queue[index])
      if (packet_src[send_queue[index]] == source)
        count++;
    return count;
  endfunction

  // the oldest packet of a source whose slot class has room, taken off the queue
  function automatic int take_queued(int source, bit escape_room, bit shared_room);
    int id;
    foreach (send_queue[index]) begin
      id = send_queue[index];
      if (packet_src[id] == source && (packet_vc[id] == 0 ? escape_room : shared_room)) begin
        send_queue.delete(index);
        return id;
      end
    end
    return 0;
  endfunction

  // disturbance windows
  function automatic void open_window(int port);
    window[port] = 1;
    for (int id = 1; id < next_id; id++)
      if (!finished(id) && may_use(id, port))
        packet_at_risk[id] = 1;
  endfunction

  function automatic void close_window(int port);
    window[port] = 0;
  endfunction

  function automatic void open_all_windows();
    for (int port = 0; port <= NIC; port++)
      window[port] = 1;
    for (int id = 1; id < next_id; id++)
      if (!finished(id))
        packet_at_risk[id] = 1;
  endfunction

  function automatic void close_all_windows();
    for (int port = 0; port <= NIC; port++)
      window[port] = 0;
  endfunction

  // latency, pin to pin
  function automatic void head_at_input(int id, real at);
    if (known(id) && !packet_timed[id]) begin
      packet_time_in[id] = at;
      packet_timed[id] = 1;
    end
  endfunction

  function automatic void head_at_output(int id, int port, real at);
    real latency;
    if (!latency_on || !known(id))
      return;
    if (!packet_timed[id] || packet_src[id] == NIC)
      return;
    if (packet_src[id] == port)
      return;
    latency = at - packet_time_in[id];
    packet_timed[id] = 0;
    latency_samples++;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  // delivery of one flit at an output (0 to 3 a neighbor, 4 the nic)
  function automatic void deliver_flit(int out, int vc, bit head, bit tail, bit poison, logic [127:0] data, int input_port);
    int id;
    int index;
    logic [4:0] minimal;
    int escape;
    int source;
    int source_vc;
    bit legal;
    if (vc > 5) begin
      fail($sformatf("output %0d delivered a flit on vc %0d", out, vc));
      return;
    end
    if (head) begin
      if (open_packet[out][vc])
        fail($sformatf("output %0d vc %0d: head while packet %0d is open", out, vc, open_id[out][vc]));
      id = int'(data[63:32]);
      if (!known(id)) begin
        fail($sformatf("output %0d vc %0d: head of unknown packet %0d", out, vc, id));
        return;
      end
      minimal = minimal_outputs(packet_dst_x[id], packet_dst_y[id]);
      escape = escape_output(packet_dst_x[id], packet_dst_y[id]);
      if (out == NIC)
        legal = minimal[4] && vc == packet_vc[id];
      else if (packet_vc[id] == 0)
        legal = vc == 0 && out == escape;
      else
        legal = (vc == packet_vc[id] && minimal[out]) || (vc == 0 && out == escape);
      if (!legal)
        fail($sformatf("packet %0d from %0d vc %0d to (%0d,%0d) left on output %0d vc %0d", id, packet_src[id],
                       packet_vc[id], packet_dst_x[id], packet_dst_y[id], out, vc));
      if (out == NIC && input_port != packet_src[id])
        fail($sformatf("packet %0d ejected with input %0d, entered on %0d", id, input_port, packet_src[id]));
      source = packet_src[id];
      source_vc = packet_vc[id];
      if (packet_seq[id] <= last_seq[source][source_vc][out][vc])
        fail($sformatf("packet %0d (seq %0d) out of order on output %0d vc %0d", id, packet_seq[id], out, vc));
      last_seq[source][source_vc][out][vc] = packet_seq[id];
      if (finished(id))
        fail($sformatf("packet %0d delivered again on output %0d", id, out));
      departures.push_back(out * 100 + source * 10 + source_vc);
      open_packet[out][vc] = 1;
      open_id[out][vc] = id;
      open_count[out][vc] = 0;
      open_bad[out][vc] = 0;
    end else if (!open_packet[out][vc]) begin
      fail($sformatf("output %0d vc %0d: flit without an open packet", out, vc));
      return;
    end
    id = open_id[out][vc];
    index = open_count[out][vc];
    open_count[out][vc] = index + 1;
    if (poison && !tail)
      fail($sformatf("packet %0d: poison on a flit without tail", id));
    if (index >= 8) begin
      fail($sformatf("packet %0d: more than 8 flits at output %0d", id, out));
      return;
    end
    if (data != flit_data(id, index)) begin
      if (tail && poison && data == '0)
        open_bad[out][vc] = 1;
      else
        fail($sformatf("packet %0d flit %0d corrupted at output %0d: %h", id, index, out, data));
    end
    if (index >= packet_sent_flits[id] && !(tail && poison))
      fail($sformatf("packet %0d: flit %0d delivered but never sent", id, index));
    if (index == 7 && !tail)
      fail($sformatf("packet %0d: eighth flit without tail at output %0d", id, out));
    if (!tail)
      return;
    open_packet[out][vc] = 0;
    delivered_total++;
    delivered_at[out]++;
    if (vc == 0)
      delivered_vc0++;
    if (poison && packet_poison_sent[id] && index + 1 == packet_len[id] && !open_bad[out][vc]) begin
      packet_intact[id]++;
    end else if (poison) begin
      packet_poisoned[id]++;
      source = packet_src[id];
      poisoned_from[source]++;
      if (!packet_at_risk[id] && !packet_expect_poison[id])
        fail($sformatf("packet %0d from %0d arrived poisoned at output %0d on a quiet link", id, packet_src[id], out));
    end else begin
      if (index + 1 != packet_len[id])
        fail($sformatf("packet %0d: %0d flits delivered, %0d sent", id, index + 1, packet_len[id]));
      if (packet_poison_sent[id])
        fail($sformatf("packet %0d lost its poison bit", id));
      if (packet_expect_poison[id])
        fail($sformatf("packet %0d was cut but arrived without poison", id));
      packet_intact[id]++;
    end
  endfunction

  // a receiver model closed an open packet when its own link went down
  function automatic void cut_open(int out, int vc);
    int id;
    if (!open_packet[out][vc])
      return;
    id = open_id[out][vc];
    open_packet[out][vc] = 0;
    packet_cut[id]++;
    if (!packet_at_risk[id])
      fail($sformatf("packet %0d cut at output %0d on a quiet link", id, out));
  endfunction

  function automatic int outstanding(bit quiet_only);
    int count;
    count = 0;
    for (int id = 1; id < next_id; id++)
      if (!finished(id) && packet_sent_flits[id] > 0 && (!quiet_only || !packet_at_risk[id]))
        count++;
    return count;
  endfunction

  function automatic int waiting();
    return send_queue.size();
  endfunction

endpackage
