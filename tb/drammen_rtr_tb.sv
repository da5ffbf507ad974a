module drammen_rtr_tb;
  import rtr_tb_pkg::*;

  localparam int ID = 8'h00;
  localparam int COORD = 8'h01;
  localparam int PORT_CTRL = 8'h04;
  localparam int PORT_STATUS = 8'h08;
  localparam int CRC_ERRORS = 8'h0C;
  localparam int DROPPED = 8'h10;
  localparam int LOST = 8'h14;

  logic core_clk = 0;
  logic lnk_fast_clk = 0;
  logic lnk_slow_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic lnk_rst_n = 1;
  logic [3:0] rx_rst_n = 4'hF;
  logic test_mode = 0;
  logic scan_en = 0;
  logic checking = 0;
  logic phase_checking = 0;

  real last_edge[4] = '{-1.0, -1.0, -1.0, -1.0};
  real phase_floor[4] = '{0.4999, 0.4999, 0.4999, 0.4999};
  int  tx_edges[4];
  int  tx_rises[4];
  real rise_at[4];
  real rise_period[4];
  wire [3:0]  rx_clk;
  wire [63:0] phyrx_data [4];
  wire [15:0] phyrx_ctl [4];
  wire [3:0]  tx_clk;
  wire [63:0] phytx_data [4];
  wire [15:0] phytx_ctl [4];

  wire         nic_up;
  wire         nic_inj_valid;
  wire [127:0] nic_inj_flit;
  wire [15:0]  nic_inj_side;
  wire [1:0]   nic_inj_credit;
  wire         nic_ej_valid;
  wire [127:0] nic_ej_flit;
  wire [15:0]  nic_ej_side;
  wire         nic_ej_credit;

  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [19:0]  scan_out;

  drammen_rtr dut (
    .core_clk       (core_clk),
    .lnk_fast_clk   (lnk_fast_clk),
    .lnk_slow_clk   (lnk_slow_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .lnk_rst_n      (lnk_rst_n),
    .rx_clk_xn      (rx_clk[0]),
    .rx_clk_xp      (rx_clk[1]),
    .rx_clk_yn      (rx_clk[2]),
    .rx_clk_yp      (rx_clk[3]),
    .rx_rst_n_xn    (rx_rst_n[0]),
    .rx_rst_n_xp    (rx_rst_n[1]),
    .rx_rst_n_yn    (rx_rst_n[2]),
    .rx_rst_n_yp    (rx_rst_n[3]),
    .phyrx_xn_data  (phyrx_data[0]),
    .phyrx_xn_ctl   (phyrx_ctl[0]),
    .phyrx_xp_data  (phyrx_data[1]),
    .phyrx_xp_ctl   (phyrx_ctl[1]),
    .phyrx_yn_data  (phyrx_data[2]),
    .phyrx_yn_ctl   (phyrx_ctl[2]),
    .phyrx_yp_data  (phyrx_data[3]),
    .phyrx_yp_ctl   (phyrx_ctl[3]),
    .tx_clk_xn      (tx_clk[0]),
    .tx_clk_xp      (tx_clk[1]),
    .tx_clk_yn      (tx_clk[2]),
    .tx_clk_yp      (tx_clk[3]),
    .phytx_xn_data  (phytx_data[0]),
    .phytx_xn_ctl   (phytx_ctl[0]),
    .phytx_xp_data  (phytx_data[1]),
    .phytx_xp_ctl   (phytx_ctl[1]),
    .phytx_yn_data  (phytx_data[2]),
    .phytx_yn_ctl   (phytx_ctl[2]),
    .phytx_yp_data  (phytx_data[3]),
    .phytx_yp_ctl   (phytx_ctl[3]),
    .nic_up         (nic_up),
    .nic_inj_valid  (nic_inj_valid),
    .nic_inj_flit   (nic_inj_flit),
    .nic_inj_side   (nic_inj_side),
    .nic_inj_credit (nic_inj_credit),
    .nic_ej_valid   (nic_ej_valid),
    .nic_ej_flit    (nic_ej_flit),
    .nic_ej_side    (nic_ej_side),
    .nic_ej_credit  (nic_ej_credit),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  genvar p;

  for (p = 0; p < 4; p++) begin : g_link
    rtr_tb_neighbor u_neighbor (
      .port       (p),
      .core_rst_n (core_rst_n),
      .lnk_rst_n  (lnk_rst_n),
      .rx_clk     (rx_clk[p]),
      .rx_data    (phyrx_data[p]),
      .rx_ctl     (phyrx_ctl[p]),
      .tx_clk     (tx_clk[p]),
      .tx_data    (phytx_data[p]),
      .tx_ctl     (phytx_ctl[p])
    );

    // shortest phase of the forwarded clock
    always @(tx_clk[p]) begin
      if (phase_checking && last_edge[p] >= 0.0 && $realtime - last_edge[p] < phase_floor[p])
        fail($sformatf("tx_clk port %0d: phase of %0.4f ns", p, $realtime - last_edge[p]));
      last_edge[p] = $realtime;
      tx_edges[p]++;
      if (tx_clk[p] === 1'b1) begin
        rise_period[p] = $realtime - rise_at[p];
        rise_at[p] = $realtime;
        tx_rises[p]++;
      end
    end
  end

  rtr_tb_nic u_nic (
    .core_clk       (core_clk),
    .checking       (checking),
    .nic_up         (nic_up),
    .nic_inj_valid  (nic_inj_valid),
    .nic_inj_flit   (nic_inj_flit),
    .nic_inj_side   (nic_inj_side),
    .nic_inj_credit (nic_inj_credit),
    .nic_ej_valid   (nic_ej_valid),
    .nic_ej_flit    (nic_ej_flit),
    .nic_ej_side    (nic_ej_side),
    .nic_ej_credit  (nic_ej_credit)
  );

  // clocks
  real core_period = 1.1765;
  real ppm[4] = '{200.0, -200.0, 110.0, -60.0};
  real link_delay[4];

  bit  fast_paused;
  bit  slow_paused;
  bit  scan_running;
  int  scan_edges;
  real core_rise_at;

  // a paused link clock stops low, as a stalled PLL output would
  initial forever #(core_period / 2.0) core_clk = ~core_clk;
  initial forever begin
    #0.5;
    if (!fast_paused || lnk_fast_clk)
      lnk_fast_clk = ~lnk_fast_clk;
  end
  initial forever begin
    #0.8;
    if (!slow_paused || lnk_slow_clk)
      lnk_slow_clk = ~lnk_slow_clk;
  end
  initial forever begin
    #5.0;
    if (scan_running || scan_clk) begin
      scan_clk = ~scan_clk;
      scan_edges++;
    end
  end

  always @(posedge core_clk)
    core_rise_at = $realtime;

  function automatic real link_period(int port, int rate);
    return (rate != 0 ? 1.6 : 1.0) * (1.0 + ppm[port] * 1.0e-6);
  endfunction

  function automatic void set_link_rate(int port, int rate);
    nbr_period[port] = link_period(port, rate);
    nbr_delay_words[port] = int'(link_delay[port] / nbr_period[port]);
  endfunction

  // register port
  real reg_ack_at;

  always @(posedge reg_ack) begin
    reg_ack_at = $realtime;
    if (checking && !reg_req)
      fail("reg_ack rose without a request");
  end

  always @(negedge core_clk)
    if (checking && !nic_up && reg_ack)
      fail("reg_ack high while the core is in reset");

  task automatic reg_access(input bit write, input int address, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    reg_we = write;
    reg_addr = address[7:0];
    reg_wdata = wdata;
    #0.2;
    reg_req = 1;
    cycles = 0;
    while (!reg_ack) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("register %02h not acknowledged", address));
        break;
      end
    end
    if (cycles > 6)
      fail($sformatf("register %02h acknowledged after %0d cycles", address, cycles));
    rdata = reg_rdata;
    #0.2;
    reg_req = 0;
    cycles = 0;
    while (reg_ack) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("register %02h: reg_ack stuck high", address));
        break;
      end
    end
  endtask

  task automatic reg_write(int address, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1, address, wdata, unused);
  endtask

  task automatic reg_read(int address, output logic [31:0] rdata);
    reg_access(0, address, '0, rdata);
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %h, expected %h", what, address, value, expected));
  endtask

  // traffic sources (0 to 3 the neighbors, 4 the nic)
  bit gen_on[5];
  int gen_load[5] = '{100, 100, 100, 100, 100};
  int gen_depth[5] = '{4, 4, 4, 4, 8};
  int gen_len_min = 1;
  int gen_len_max = 8;
  int gen_vc0_pct[5] = '{15, 15, 15, 15, 15};
  int gen_dest[5];
  int gen_poison_pct[5];
  bit gen_avoid[4];

  localparam int DEST_ANY = 0;
  localparam int DEST_SELF = 1;
  localparam int DEST_AWAY = 2;

  function automatic int queue_size(int source);
    return queued(source);
  endfunction

  function automatic bit avoided(int x, int y);
    for (int port = 0; port < 4; port++)
      if (gen_avoid[port] && reaches(x, y, port))
        return 1;
    return 0;
  endfunction

  function automatic void random_packet(int source);
    int x;
    int y;
    int vc;
    do begin
      x = $urandom_range(size_x - 1);
      y = $urandom_range(size_y - 1);
    end while ((gen_dest[source] == DEST_AWAY && x == my_x && y == my_y) || avoided(x, y));
    if (gen_dest[source] == DEST_SELF) begin
      x = my_x;
      y = my_y;
    end
    vc = $urandom_range(99) < gen_vc0_pct[source] ? 0 : $urandom_range(5, 1);
    void'(new_packet(source, vc, $urandom_range(gen_len_max, gen_len_min), x, y,
                     $urandom_range(99) < gen_poison_pct[source]));
  endfunction

  always @(negedge core_clk)
    for (int source = 0; source <= NIC; source++)
      if (gen_on[source] && queue_size(source) < gen_depth[source] && $urandom_range(99) < gen_load[source])
        random_packet(source);

  function automatic void traffic(bit on, int dest, int load);
    for (int source = 0; source <= NIC; source++) begin
      gen_on[source] = on;
      gen_dest[source] = dest;
      gen_load[source] = load;
    end
  endfunction

  // link bring-up
  int rate_of[4];

  task automatic wait_up(int mask, real timeout);
    logic [31:0] status;
    real start;
    bit done;
    start = $realtime;
    do begin
      done = 1;
      for (int port = 0; port < 4; port++)
        if (mask[port] && nbr_state[port] != UP)
          done = 0;
      if (done)
        for (int port = 0; port < 4; port++)
          if (mask[port]) begin
            reg_read(PORT_STATUS + port, status);
            if (status[1:0] != 2'd2)
              done = 0;
          end
      if (!done)
        #20;
    end while (!done && $realtime - start < timeout);
    if (!done)
      fail($sformatf("links %b not up after %0.0f ns", mask, timeout));
  endtask

  task automatic wait_clock_on(int port, int rate);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(PORT_STATUS + port, status);
      check_clock_on(port, rate, status);
      tries++;
    end while (!status[3] && tries < 50);
    if (!status[3])
      fail($sformatf("port %0d: transmit clock not on at rate %0d (status %h)", port, rate, status));
  endtask

  // clock on must come with the written rate in use
  function automatic void check_clock_on(int port, int rate, logic [31:0] status);
    if (!status[3])
      return;
    if (status[2] != rate[0])
      fail($sformatf("port %0d: clock on with rate %0d in use, rate %0d written (status %h)", port, status[2], rate,
                     status));
    else
      check_clock_rate(port, rate);
  endfunction

  // clock on must mean that tx_clk runs at the written rate at its pin
  function automatic void check_clock_rate(int port, int rate);
    real period;
    period = rate != 0 ? 1.6 : 1.0;
    if (test_mode)
      return;
    if ($realtime - rise_at[port] > 2.0 * period || rise_period[port] < 0.99 * period ||
        rise_period[port] > 1.01 * period)
      fail($sformatf("port %0d: clock on at rate %0d, but tx_clk last rose %0.2f ns ago with period %0.3f ns", port,
                     rate, $realtime - rise_at[port], rise_period[port]));
  endfunction

  task automatic configure(int x, int y, int sx, int sy);
    my_x = x;
    my_y = y;
    size_x = sx;
    size_y = sy;
    reg_write(COORD, {2'b0, 6'(sy), 2'b0, 6'(sx), 2'b0, 6'(y), 2'b0, 6'(x)});
    for (int port = 0; port < 4; port++) begin
      reg_write(PORT_CTRL + port, rate_of[port] << 1);
      set_link_rate(port, rate_of[port]);
    end
    for (int port = 0; port < 4; port++)
      wait_clock_on(port, rate_of[port]);
    for (int port = 0; port < 4; port++) begin
      nbr_enable[port] = 1;
      reg_write(PORT_CTRL + port, 1 | (rate_of[port] << 1));
    end
    wait_up(4'hF, 5000.0);
  endtask

  // resets
  task automatic wait_nic_up(output int cycles);
    cycles = 0;
    while (!nic_up && cycles < 40) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!nic_up)
      fail("nic_up did not rise after reset");
  endtask

  task automatic after_core_reset(int x, int y, int sx, int sy);
    int cycles;
    int id;
    logic [31:0] value;
    bit sources[5];
    for (int source = 0; source <= NIC; source++) begin
      sources[source] = gen_on[source];
      gen_on[source] = 0;
    end
    send_queue.delete();
    for (int port = 0; port < 4; port++)
      nbr_enable[port] = 0;
    my_x = 0;
    my_y = 0;
    size_x = 4;
    size_y = 4;
    nic_hold = 0;
    id = new_packet(NIC, 2, 3, 0, 0, 0);
    @(negedge core_clk);
    wait_nic_up(cycles);
    if (cycles > 7)
      fail($sformatf("nic_up rose %0d cycles after the reset pin", cycles));

    // first-cycle accesses
    reg_read(ID, value);
    if (value != 32'h44520001)
      fail($sformatf("ID reads %h in the first access after reset", value));
    if (nic_first_inject_cycle < 0 || nic_first_inject_cycle > nic_first_credit_cycle + 1)
      fail($sformatf("first injection in cycle %0d, first credit in cycle %0d", nic_first_inject_cycle,
                     nic_first_credit_cycle));
    while (!finished(id) && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!finished(id))
      fail("packet injected right after nic_up was not ejected");
    for (int port = 0; port < 4; port++) begin
      reg_expect(PORT_CTRL + port, 0, "after core reset");
      reg_expect(CRC_ERRORS + port, 0, "after core reset");
      reg_expect(LOST + port, 0, "after core reset");
      reg_read(PORT_STATUS + port, value);
      if (value[5])
        fail($sformatf("port %0d: receive packet open after core reset (status %h)", port, value));
    end
    nic_hold = 1;
    configure(x, y, sx, sy);
    nic_hold = 0;
    for (int port = 0; port < 4; port++)
      expect_epoch(port, 0, 0);
    for (int source = 0; source <= NIC; source++)
      gen_on[source] = sources[source];
  endtask

  // counters
  int lost_base[4];
  int first_id;

  // counters at the end of the last disturbance
  bit snapshot_valid;
  int crc_seen[4];
  int dropped_seen[4];
  int lost_seen[4];

  task automatic take_snapshot();
    logic [31:0] value;
    for (int port = 0; port < 4; port++) begin
      reg_read(CRC_ERRORS + port, value);
      crc_seen[port] = int'(value);
      reg_read(DROPPED + port, value);
      dropped_seen[port] = int'(value);
      reg_read(LOST + port, value);
      lost_seen[port] = int'(value);
    end
    snapshot_valid = 1;
  endtask

  // Ports outside the mask count nothing. A reset counts no CRC failure, because the port
  // is DOWN while its words are unaligned, and drops no more flits than its neighbor sent
  // in packets that were not delivered whole.
  task automatic check_disturbed(int mask);
    logic [31:0] value;
    int sent;
    if (!snapshot_valid)
      return;
    for (int port = 0; port < 4; port++) begin
      reg_read(CRC_ERRORS + port, value);
      if (int'(value) != crc_seen[port])
        fail($sformatf("port %0d: CRC_ERRORS went from %0d to %0d in a reset", port, crc_seen[port], value));
      reg_read(DROPPED + port, value);
      sent = 0;
      for (int id = 1; id < next_id; id++)
        if (id >= first_id && packet_src[id] == port && packet_at_risk[id] && packet_intact[id] == 0)
          sent += packet_sent_flits[id];
      if (!mask[port] && int'(value) != dropped_seen[port])
        fail($sformatf("port %0d: DROPPED went from %0d to %0d in a reset of other ports", port, dropped_seen[port],
                       value));
      else if (int'(value) - dropped_seen[port] > sent)
        fail($sformatf("port %0d: DROPPED grew by %0d, its neighbor sent %0d flits of damaged packets", port,
                       int'(value) - dropped_seen[port], sent));
      reg_read(LOST + port, value);
      if (!mask[port] && int'(value) != lost_seen[port])
        fail($sformatf("port %0d: LOST went from %0d to %0d in a reset of other ports", port, lost_seen[port], value));
    end
    take_snapshot();
  endtask

  task automatic counters_base();
    logic [31:0] value;
    for (int port = 0; port < 4; port++) begin
      reg_read(LOST + port, value);
      lost_base[port] = int'(value);
    end
    for (int port = 0; port <= NIC; port++)
      poisoned_from[port] = 0;
    first_id = next_id;
    take_snapshot();
  endtask

  task automatic check_quiet_counters();
    for (int port = 0; port < 4; port++) begin
      reg_expect(CRC_ERRORS + port, 0, "quiet run");
      reg_expect(DROPPED + port, 0, "quiet run");
      reg_expect(LOST + port, 0, "quiet run");
    end
  endtask

  task automatic check_lost_accounting();
    logic [31:0] value;
    int counted;
    int damaged;
    counted = 0;
    for (int port = 0; port < 4; port++) begin
      reg_read(LOST + port, value);
      counted += int'(value) - lost_base[port];
      if (int'(value) - lost_base[port] < poisoned_from[port])
        fail($sformatf("port %0d: LOST grew by %0d, %0d packets from it arrived poisoned", port,
                       int'(value) - lost_base[port], poisoned_from[port]));
    end
    damaged = 0;
    for (int id = 1; id < next_id; id++)
      if (id >= first_id && packet_at_risk[id] && packet_intact[id] == 0 && packet_sent_flits[id] > 0)
        damaged++;
    if (counted > damaged)
      fail($sformatf("LOST counters grew by %0d, but only %0d packets were damaged or missing", counted, damaged));
    $display("accounting: LOST grew by %0d, %0d packets damaged or missing", counted, damaged);
  endtask

  // drain and final checks
  task automatic drain(real timeout);
    real start;
    logic [31:0] value;
    traffic(0, DEST_ANY, 0);
    for (int port = 0; port < 4; port++) begin
      nbr_keep_shared[port] = 0;
      nbr_keep_all[port] = 0;
      nbr_hold[port] = 0;
    end
    nic_hold = 0;
    nic_ej_hold = 0;
    start = $realtime;
    while ((waiting() > 0 || outstanding(1) > 0) && $realtime - start < timeout)
      #50;
    if (waiting() > 0 || outstanding(1) > 0) begin
      for (int id = 1; id < next_id; id++)
        if (!finished(id) && packet_sent_flits[id] > 0 && !packet_at_risk[id])
          $display("outstanding: packet %0d from %0d vc %0d len %0d to (%0d,%0d), head in at %0.1f ns", id, packet_src[id],
                   packet_vc[id], packet_len[id], packet_dst_x[id], packet_dst_y[id], packet_time_in[id]);
      for (int port = 0; port < 4; port++)
        $display("port %0d: state %0d, router slots seen %0d escape %0d shared, own free %0d escape %0d shared, %0d %0d returns pending, %0d queued",
                 port, nbr_state[port], nbr_cred_esc[port], nbr_cred_sh[port], nbr_free_esc[port], nbr_free_sh[port],
                 nbr_pending_esc[port], nbr_pending_sh[port], queued(port));
      $display("nic: %0d escape %0d shared injection credits, %0d queued", nic_cred_esc, nic_cred_sh, queued(NIC));
      for (int port = 0; port < 4; port++) begin
        reg_read(PORT_STATUS + port, value);
        $display("PORT_STATUS %0d: %h", port, value);
      end
      fail($sformatf("traffic did not drain: %0d queued, %0d in flight", waiting(), outstanding(1)));
    end
    #400;
    for (int id = 1; id < next_id; id++) begin
      if (packet_sent_flits[id] == 0)
        continue;
      if (packet_expect_poison[id] && (packet_poisoned[id] != 1 || packet_intact[id] != 0))
        fail($sformatf("cut packet %0d: %0d poisoned and %0d intact deliveries", id, packet_poisoned[id],
                       packet_intact[id]));
      if (!packet_at_risk[id] && packet_intact[id] != 1)
        fail($sformatf("packet %0d delivered %0d times", id, packet_intact[id]));
    end

    // no slot or credit leaks
    for (int port = 0; port < 4; port++)
      if (nbr_state[port] != UP || nbr_cred_esc[port] != 2 || nbr_cred_sh[port] != 14)
        fail($sformatf("port %0d after drain: state %0d, credits %0d escape %0d shared", port, nbr_state[port],
                       nbr_cred_esc[port], nbr_cred_sh[port]));
    if (nic_cred_esc != 2 || nic_cred_sh != 14)
      fail($sformatf("nic after drain: %0d escape and %0d shared injection credits", nic_cred_esc, nic_cred_sh));
  endtask

  function automatic int count_at_risk();
    int count;
    count = 0;
    for (int id = 1; id < next_id; id++)
      if (packet_at_risk[id] && packet_sent_flits[id] > 0 && packet_intact[id] == 0)
        count++;
    return count;
  endfunction

  // uncontended head latency from each port to each other port
  task automatic latency_sweep(int rounds);
    int id;
    int x;
    int y;
    real start;
    latency_on = 1;
    for (int round = 0; round < rounds; round++)
      for (int from = 0; from < 4; from++)
        for (int to = 0; to < 4; to++) begin
          if (to == from)
            continue;
          x = my_x;
          y = my_y;
          case (to)
            0: x = (my_x + size_x - 1) % size_x;
            1: x = (my_x + 1) % size_x;
            2: y = (my_y + size_y - 1) % size_y;
            default: y = (my_y + 1) % size_y;
          endcase
          id = new_packet(from, round == 1 ? 0 : 1 + (from + to) % 5, round == 0 ? 1 : 8, x, y, 0);
          start = $realtime;
          while (!finished(id) && $realtime - start < 1000.0)
            #5;
          if (!finished(id))
            fail($sformatf("latency packet %0d from %0d to %0d not delivered", id, from, to));
          #($urandom_range(7000) / 1000.0);
        end
    latency_on = 0;
  endtask

  // The router leaves UP at the given time without a transmit reset. Its notice must take
  // the neighbor DOWN within 400 ns on a link of 256 ns, so this link's own flight time
  // takes the place of those 256 ns.
  function automatic void expect_notice(int port, real at);
    if (nbr_state[port] != UP)
      return;
    nbr_notice_from[port] = at;
    nbr_notice_due[port] = at + 400.0 - 256.0 + link_delay[port];
  endfunction

  // enable cleared, with the notice expected from a port that was UP
  task automatic router_disable(int port, logic [31:0] control);
    bit was_up;
    was_up = nbr_state[port] == UP;
    if (was_up) begin
      router_off_epoch[port] = (nbr_router_epoch[port] + 1) % 8;
      router_off_at[port] = $realtime;
    end
    reg_write(PORT_CTRL + port, control);
    if (was_up) begin
      router_off_at[port] = reg_ack_at;
      expect_notice(port, reg_ack_at);
    end
  endtask

  // rate switch of one link, with this bench as the far end
  task automatic switch_rate(int port, int rate);
    logic [31:0] status;
    int old;
    int epoch;
    real start;
    old = rate_of[port];
    epoch = nbr_router_epoch[port];
    reg_write(PORT_CTRL + port, 1 | (old << 1) | 4);
    nbr_hold[port] = 1;
    start = $realtime;
    do begin
      reg_read(PORT_STATUS + port, status);
    end while (!(status[4] && !nbr_sending[port]) && $realtime - start < 5000.0);
    if (!status[4])
      fail($sformatf("port %0d: transmit not idle under hold", port));
    #256;
    start = $realtime;
    do begin
      reg_read(PORT_STATUS + port, status);
    end while ((status[5] || nbr_rx_open[port] != 0) && $realtime - start < 5000.0);
    if (status[5] || nbr_rx_open[port] != 0)
      fail($sformatf("port %0d: receive packet still open under hold", port));
    router_disable(port, (old << 1) | 4);
    nbr_enable[port] = 0;
    reg_write(PORT_CTRL + port, (rate << 1) | 4);
    rate_of[port] = rate;
    set_link_rate(port, rate);
    wait_clock_on(port, rate);
    #(link_delay[port] + 20.0);
    router_off_at[port] = -1.0;
    reg_write(PORT_CTRL + port, 1 | (rate << 1) | 4);
    nbr_enable[port] = 1;
    wait_up(1 << port, 5000.0);
    reg_write(PORT_CTRL + port, 1 | (rate << 1));
    nbr_hold[port] = 0;
    expect_epoch(port, epoch, 1);
    $display("port %0d: rate %0d from %0.1f ns", port, rate, $realtime);
  endtask

  // a reset of one port's receive domain in mid-traffic
  task automatic rx_reset(int port, real offset);
    logic [31:0] status;
    int epoch;
    epoch = nbr_router_epoch[port];
    open_window(port);
    #(offset);
    $display("rx_rst_n port %0d low at %0.3f ns", port, $realtime);
    rx_rst_n[port] = 0;

    // the link state is in the core domain, which sees the reset within three cycles
    expect_notice(port, $realtime + 3 * core_period);
    #32;
    rx_rst_n[port] = 1;
    reg_read(PORT_STATUS + port, status);
    if (status[1:0] == 2'd2)
      fail($sformatf("port %0d still up right after its receive reset", port));
    wait_up(1 << port, 5000.0);
    #100;
    close_window(port);
    expect_epoch(port, epoch, 1);
    check_disturbed(1 << port);
  endtask

  task automatic lnk_reset(real offset);
    logic [31:0] status;
    int epochs[4];
    for (int port = 0; port < 4; port++) begin
      epochs[port] = nbr_router_epoch[port];
      open_window(port);
    end
    #(offset);
    $display("lnk_rst_n low at %0.3f ns", $realtime);
    lnk_rst_n = 0;
    #6;
    for (int port = 0; port < 4; port++)
      tx_edges[port] = 0;
    #26;
    for (int port = 0; port < 4; port++)
      if (tx_edges[port] != 0)
        fail($sformatf("tx_clk port %0d ran during lnk_rst_n", port));
    lnk_rst_n = 1;
    reg_read(PORT_STATUS, status);
    if (status[1:0] == 2'd2)
      fail("port xn still up right after lnk_rst_n");
    wait_up(4'hF, 5000.0);
    #100;
    for (int port = 0; port < 4; port++) begin
      close_window(port);
      expect_epoch(port, epochs[port], 1);
    end
    check_disturbed(4'hF);
  endtask

  task automatic core_reset(real offset, bit everything);
    open_all_windows();
    #(offset);
    if (everything)
      $display("every reset low at %0.3f ns", $realtime);
    else
      $display("core_rst_n low at %0.3f ns", $realtime);
    core_rst_n = 0;
    if (everything) begin
      lnk_rst_n = 0;
      rx_rst_n = 4'h0;
    end
    #32;
    core_rst_n = 1;
    lnk_rst_n = 1;
    rx_rst_n = 4'hF;
    after_core_reset(my_x, my_y, size_x, size_y);
    #100;
    close_all_windows();
    counters_base();
  endtask

  // A reset in the middle of a rate switch from FAST, with the fast gate already closed and
  // the slow one not yet open. After the access edge of the rate write it falls as soon as
  // a rise of the fast clock is missing at the pin.
  bit  drop_armed = 0;
  bit  drop_everything;
  int  drop_port;
  real drop_at;
  real drop_since_rise;
  real drop_last_period;
  int  drop_rises[4];

  always @(posedge reg_ack)
    if (drop_armed) begin
      drop_armed = 0;
      drop_at = $realtime;
      while ($realtime - rise_at[drop_port] < 1.2 && $realtime - drop_at < 100.0)
        #0.1;
      drop_at = $realtime;
      drop_since_rise = $realtime - rise_at[drop_port];
      drop_last_period = rise_period[drop_port];
      lnk_rst_n = 0;
      if (drop_everything) begin
        core_rst_n = 0;
        rx_rst_n = 4'h0;
      end
      for (int port = 0; port < 4; port++)
        drop_rises[port] = tx_rises[port];
    end

  task automatic gated_reset(int port, bit everything);
    int epochs[4];
    for (int other = 0; other < 4; other++) begin
      epochs[other] = nbr_router_epoch[other];
      open_window(other);
    end

    // both ends disabled at FAST
    router_disable(port, 0);
    nbr_enable[port] = 0;
    #100;
    router_off_at[port] = -1.0;

    drop_port = port;
    drop_everything = everything;
    drop_at = -1.0;
    drop_armed = 1;
    reg_write(PORT_CTRL + port, 2);
    while (drop_armed || lnk_rst_n)
      #0.1;
    $display("%s low at %0.3f ns, %0.2f ns after the rate write to port %0d, whose tx_clk last rose %0.2f ns before",
             everything ? "every reset" : "lnk_rst_n", drop_at, drop_at - reg_ack_at, port, drop_since_rise);
    if (drop_since_rise <= 1.0 || drop_last_period > 1.05)
      fail($sformatf("port %0d: tx_clk rose %0.2f ns before the reset after a period of %0.3f ns, so not both gates were closed",
                     port, drop_since_rise, drop_last_period));

    // 40 ns, then released one at a time
    #(drop_at + 40.0 - $realtime);
    $display("port %0d: tx_clk rose %0d times while the reset was low", port, tx_rises[port] - drop_rises[port]);
    for (int other = 0; other < 4; other++)
      if (tx_rises[other] - drop_rises[other] > 4)
        fail($sformatf("tx_clk port %0d rose %0d times after lnk_rst_n fell", other, tx_rises[other] - drop_rises[other]));
    if (everything) begin
      #0.5;
      rx_rst_n = 4'hF;
      #0.2;
      lnk_rst_n = 1;
      #0.2;
      core_rst_n = 1;
      after_core_reset(my_x, my_y, size_x, size_y);
      #100;
      close_all_windows();
    end else begin
      // the clock restarts at the rate written, and the port then returns to FAST
      lnk_rst_n = 1;
      wait_clock_on(port, 1);
      reg_write(PORT_CTRL + port, 0);
      wait_clock_on(port, 0);
      reg_write(PORT_CTRL + port, 1);
      nbr_enable[port] = 1;
      wait_up(4'hF, 5000.0);
      #100;
      for (int other = 0; other < 4; other++) begin
        close_window(other);
        if (other != port)
          expect_epoch(other, epochs[other], 1);
      end
    end
  endtask

  task automatic wait_all_receiving();
    real start;
    bit ready;
    for (int port = 0; port < 4; port++)
      nbr_gap_pct[port] = 70;
    gen_len_min = 8;
    start = $realtime;
    do begin
      #1;
      ready = 1;
      for (int port = 0; port < 4; port++)
        if (nbr_tx_flit[port] < 3)
          ready = 0;
    end while (!ready && $realtime - start < 3000.0);
    if (!ready)
      fail("no moment with a packet open at every receiver");
    #15;
  endtask

  task automatic wait_head_at(int port);
    int heads;
    real start;
    heads = nbr_heads_in[port];
    start = $realtime;
    while (nbr_heads_in[port] == heads && $realtime - start < 2000.0)
      #0.05;
  endtask

  // runs
  string test_name;
  int seed = 1;
  real limit_ns = 60000.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    down_hold_ns = 1024 * core_period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  initial begin
    #(limit_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    // The start state is random, so the design's own assertions stay off until the
    // first reset has reached every domain. Icarus, which runs the timed netlists,
    // has no assertion control, but its registers start unknown and the checks wait
    // for a known reset.
`ifndef __ICARUS__
    $assertoff;
`endif
    #0.01;
    for (int port = 0; port < 4; port++) begin
      link_delay[port] = 8.0 + 3.0 * port;
      rate_of[port] = test_name == "compat" ? 1 : 0;
    end
    if (test_name == "rate_switch")
      link_delay[1] = 240.0;
    if (test_name == "link_down")
      link_delay[3] = 256.0;
    for (int port = 0; port < 4; port++)
      set_link_rate(port, rate_of[port]);

    // All resets together at minimum length from an unknown start. The resets run instead
    // lets them fall at 2 ns, before the transmit clocks of a zero start are running, holds
    // them 40 ns and releases them one at a time.
    if (test_name == "resets")
      #2.0;
    else
      #($urandom_range(2000, 8000) / 1000.0);
    resets_asserted = 1;
    core_rst_n = 0;
    lnk_rst_n = 0;
    rx_rst_n = 4'h0;
    if (test_name == "resets")
      for (int port = 0; port < 4; port++)
        if (tx_rises[port] == 0)
          $display("port %0d: transmit clock stopped when the resets fell", port);
    #6;
`ifndef __ICARUS__
    $asserton;
`endif
    checking = 1;
    phase_checking = 1;
    if (test_name == "resets") begin
      // 40 ns, then released one at a time
      #34.5;
      core_rst_n = 1;
      #0.2;
      lnk_rst_n = 1;
      #0.2;
      rx_rst_n = 4'hF;
    end else begin
      #26;
      core_rst_n = 1;
      lnk_rst_n = 1;
      rx_rst_n = 4'hF;
    end
    @(negedge core_clk);
    begin
      int cycles;
      wait_nic_up(cycles);
    end

    // an if chain, because Icarus cannot take a case over a string
    if (test_name == "workload")
      run_workload();
    else if (test_name == "compat")
      run_compat();
    else if (test_name == "latency")
      run_latency();
    else if (test_name == "rate_switch")
      run_rate_switch();
    else if (test_name == "resets")
      run_resets();
    else if (test_name == "reset_phases")
      run_reset_phases();
    else if (test_name == "crc")
      run_crc();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "clocks")
      run_clocks();
    else if (test_name == "restart")
      run_restart();
    else if (test_name == "counters")
      run_counters();
    else if (test_name == "link_down")
      run_link_down();
    else
      fail($sformatf("unknown test %s", test_name));

    $display("delivered %0d packets (%0d to the nic), %0d damaged or missing under disturbance", delivered_total,
             delivered_at[NIC], count_at_risk());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  task automatic run_workload();
    int nic_ready;
    int delivered;
    int escape;
    configure(2, 3, 8, 6);
    counters_base();

    // nic loopback at full rate while the links carry their own traffic
    traffic(1, DEST_AWAY, 100);
    gen_dest[NIC] = DEST_SELF;
    gen_vc0_pct[NIC] = 10;
    #300;
    nic_measure = 1;
    #2000;
    nic_measure = 0;
    $display("nic injection: %0d flits in %0d cycles, %0d idle with an empty queue, %0d waiting for a credit",
             nic_measure_flits, nic_measure_cycles, nic_idle_empty, nic_idle_credit);
    $display("FIGURE inject_flits_per_cycle %0.3f", real'(nic_measure_flits) / real'(nic_measure_cycles));

    // mixed traffic, some of it poisoned at the source
    traffic(1, DEST_ANY, 100);
    for (int source = 0; source <= NIC; source++)
      gen_poison_pct[source] = 3;
    #2000;
    for (int source = 0; source <= NIC; source++)
      gen_poison_pct[source] = 0;

    // shared slots of every neighbor held full, escape traffic must still move
    traffic(1, DEST_AWAY, 100);
    for (int source = 0; source <= NIC; source++)
      gen_vc0_pct[source] = 30;
    for (int port = 0; port < 4; port++)
      nbr_keep_shared[port] = 1;
    #500;
    delivered = delivered_total - delivered_at[NIC];
    escape = delivered_vc0;
    #1000;
    $display("shared slots held: %0d packets and %0d on vc0 delivered to the links in 1000 ns",
             delivered_total - delivered_at[NIC] - delivered, delivered_vc0 - escape);
    if (delivered_vc0 - escape < 10)
      fail("escape traffic stalled while the neighbors' shared slots were full");
    drain(6000.0);
    check_quiet_counters();
  endtask

  task automatic run_compat();
    configure(4, 0, 5, 7);
    counters_base();
    latency_sweep(2);
    $display("FIGURE head_latency_compat_ns %0.3f", latency_max);

    // short packets at full load into slow outputs
    gen_len_max = 1;
    traffic(1, DEST_AWAY, 100);
    #1500;
    gen_len_max = 8;

    // bursts of slot frees on two ports
    traffic(0, DEST_ANY, 0);
    for (int burst = 0; burst < 3; burst++) begin
      nic_ej_hold = 1;
      #200;
      for (int count = 0; count < 16; count++) begin
        void'(new_packet(0, count < 2 ? 0 : 1 + count % 5, 1, my_x, my_y, 0));
        void'(new_packet(3, count < 2 ? 0 : 1 + count % 5, 1, my_x, my_y, 0));
      end
      #400;
      nic_ej_hold = 0;
      #300;
    end
    drain(6000.0);
    check_quiet_counters();
  endtask

  // the neighbor's coordinates through one port
  function automatic int hop_x(int port);
    if (port == 0)
      return (my_x + size_x - 1) % size_x;
    return port == 1 ? (my_x + 1) % size_x : my_x;
  endfunction

  function automatic int hop_y(int port);
    if (port == 2)
      return (my_y + size_y - 1) % size_y;
    return port == 3 ? (my_y + 1) % size_y : my_y;
  endfunction

  // one hop whose minimal and escape output is xp, or yp for input xp
  function automatic int straight_output(int source);
    return source == 1 ? 3 : 1;
  endfunction

  function automatic int straight_x(int source);
    return hop_x(straight_output(source));
  endfunction

  function automatic int straight_y(int source);
    return hop_y(straight_output(source));
  endfunction

  // Packets held on the given VCs of one input leave in round-robin order, starting after
  // the VC that the input last sent and wrapping through VC0. The queues are kept outside
  // the tasks, because Icarus cannot size a queue that is local to an automatic task.
  int held_vcs[$];
  int held_ids[$];
  int expected_vcs[$];
  int departed_vcs[$];

  task automatic vc_order(int source, int last_vc);
    int output_port;
    int id;
    int waiting[6];
    int last;
    real start;
    output_port = straight_output(source);
    id = new_packet(source, last_vc, 1, straight_x(source), straight_y(source), 0);
    start = $realtime;
    while (!finished(id) && $realtime - start < 1000.0)
      #5;
    reg_write(PORT_CTRL + output_port, 1 | (rate_of[output_port] << 1) | 4);
    held_ids.delete();
    expected_vcs.delete();
    departed_vcs.delete();
    foreach (held_vcs[index]) begin
      held_ids.push_back(new_packet(source, held_vcs[index], 1 + index % 2, straight_x(source), straight_y(source), 0));
      waiting[held_vcs[index]]++;
    end
    start = $realtime;
    while (packet_sent_flits[held_ids[$]] < packet_len[held_ids[$]] && $realtime - start < 1000.0)
      #5;
    #100;
    departures.delete();
    reg_write(PORT_CTRL + output_port, 1 | (rate_of[output_port] << 1));
    start = $realtime;
    foreach (held_ids[index])
      while (!finished(held_ids[index]) && $realtime - start < 1000.0)
        #5;

    // the rule, one grant at a time
    last = last_vc;
    repeat (held_vcs.size()) begin
      int step;
      step = 1;
      while (step < 6 && waiting[(last + step) % 6] == 0)
        step++;
      last = (last + step) % 6;
      waiting[last]--;
      expected_vcs.push_back(last);
    end

    foreach (departures[index])
      if (departures[index] / 100 == output_port && departures[index] / 10 % 10 == source)
        departed_vcs.push_back(departures[index] % 10);
    if (departed_vcs.size() != held_vcs.size())
      fail($sformatf("input %0d after vc %0d: %0d of %0d held packets left on output %0d", source, last_vc,
                     departed_vcs.size(), held_vcs.size(), output_port));
    else
      foreach (expected_vcs[index])
        if (departed_vcs[index] != expected_vcs[index]) begin
          fail($sformatf("input %0d after vc %0d: held packet %0d left from vc %0d, vc %0d expected", source,
                         last_vc, index, departed_vcs[index], expected_vcs[index]));
          break;
        end
  endtask

  // With every shared slot of the xp and yp neighbors held, an adaptive packet whose only
  // minimal output is one of them must leave on that port's escape VC, from every input
  // and on every adaptive VC.
  task automatic escape_fallback();
    int id;
    int escape;
    real start;
    #300;
    nbr_keep_shared[1] = 1;
    nbr_keep_shared[3] = 1;

    // one packet at a time, so that each finds its shared slot
    for (int count = 0; count < 14; count++)
      for (int output_port = 1; output_port <= 3; output_port += 2) begin
        id = new_packet(NIC, 1 + count % 5, 1, hop_x(output_port), hop_y(output_port), 0);
        start = $realtime;
        while (!finished(id) && $realtime - start < 500.0)
          #5;
      end
    #100;
    if (nbr_free_sh[1] != 0 || nbr_free_sh[3] != 0)
      fail($sformatf("shared slots not filled: xp %0d and yp %0d free", nbr_free_sh[1], nbr_free_sh[3]));

    held_ids.delete();
    escape = delivered_vc0;
    for (int source = 0; source <= NIC; source++)
      for (int vc = 1; vc <= 5; vc++)
        held_ids.push_back(new_packet(source, vc, 2, straight_x(source), straight_y(source), 0));
    start = $realtime;
    foreach (held_ids[index])
      while (!finished(held_ids[index]) && $realtime - start < 4000.0)
        #5;
    foreach (held_ids[index])
      if (!finished(held_ids[index])) begin
        id = held_ids[index];
        fail($sformatf("packet %0d from %0d vc %0d not sent on the escape VC of output %0d while its shared slots are full",
                       id, packet_src[id], packet_vc[id], straight_output(packet_src[id])));
      end
    if (delivered_vc0 - escape != held_ids.size())
      fail($sformatf("%0d of %0d packets left on VC0 while the shared slots were full", delivered_vc0 - escape,
                     held_ids.size()));
    nbr_keep_shared[1] = 0;
    nbr_keep_shared[3] = 0;
    #200;
  endtask

  task automatic run_latency();
    int id;
    real start;
    configure(2, 3, 8, 6);
    counters_base();
    latency_sweep(3);
    $display("FIGURE head_latency_fast_ns %0.3f", latency_max);

    // one packet with two productive directions
    id = new_packet(0, 1, 4, my_x + 1, my_y + 1, 0);
    start = $realtime;
    while (!finished(id) && $realtime - start < 1000.0)
      #5;
    #300;

    // round robin over the VCs of each input, with and without a wrap through VC0
    for (int source = 0; source <= NIC; source++) begin
      held_vcs = '{1, 2, 3, 4, 5, 1, 2, 3, 4, 5};
      vc_order(source, source + 1);
      held_vcs = '{1, 2};
      vc_order(source, 3);
      held_vcs = '{4, 2, 0};
      vc_order(source, 5);
      held_vcs = '{5, 0, 3};
      vc_order(source, 1);
      held_vcs = '{4, 3};
      vc_order(source, 0);
    end
    escape_fallback();
    drain(2000.0);
    check_quiet_counters();
  endtask

  // Once PORT_STATUS shows transmit idle under hold, no flit may leave the port later
  // than the words already on their way out of the transmit FIFO.
  task automatic idle_after_tail(int port, int trials);
    logic [31:0] status;
    int id;
    int x;
    int y;
    real start;
    real idle_at;
    real margin;
    margin = 2.0 * (rate_of[port] != 0 ? 1.6 : 1.0);
    x = my_x;
    y = my_y;
    case (port)
      0: x = (my_x + size_x - 1) % size_x;
      1: x = (my_x + 1) % size_x;
      2: y = (my_y + size_y - 1) % size_y;
      default: y = (my_y + 1) % size_y;
    endcase
    for (int trial = 0; trial < trials; trial++) begin
      nic_gap_pct = trial % 2 == 0 ? 60 : 0;
      id = new_packet(NIC, 1 + trial % 5, 8, x, y, 0);
      start = $realtime;
      while (packet_sent_flits[id] < 2 && $realtime - start < 500.0)
        #1;
      #(trial * 1.3);
      reg_write(PORT_CTRL + port, 1 | (rate_of[port] << 1) | 4);
      start = $realtime;
      do begin
        reg_read(PORT_STATUS + port, status);
        idle_at = reg_ack_at;
      end while (!status[4] && $realtime - start < 2000.0);
      #(link_delay[port] + 100.0);
      if (!status[4])
        fail($sformatf("port %0d: transmit not idle under hold", port));
      else if (nbr_last_flit_at[port] > idle_at + margin)
        fail($sformatf("port %0d: flit left at %0.2f ns, after transmit idle was read at %0.2f ns", port,
                       nbr_last_flit_at[port], idle_at));
      if (!finished(id))
        fail($sformatf("port %0d: packet %0d not delivered before transmit idle", port, id));
      reg_write(PORT_CTRL + port, 1 | (rate_of[port] << 1));
    end
    nic_gap_pct = 0;
  endtask

  // The same rule with the status read swept in core cycles across the tail of a packet
  // whose flits are spaced wider than the link sends them, so the transmit FIFO runs empty
  // between flits and only the tail in flight inside the router keeps the output busy.
  task automatic idle_sweep(int port);
    logic [31:0] status;
    int id;
    int idle_reads;
    int busy_reads;
    real start;
    real idle_at;
    real margin;
    margin = 2.0 * (rate_of[port] != 0 ? 1.6 : 1.0);
    idle_reads = 0;
    busy_reads = 0;
    nic_gap_cycles = 12;
    for (int offset = 0; offset < 24; offset++) begin
      id = new_packet(NIC, 1 + offset % 5, 4, hop_x(port), hop_y(port), 0);
      start = $realtime;
      while (packet_sent_flits[id] < packet_len[id] && $realtime - start < 500.0)
        @(negedge core_clk);
      repeat (offset)
        @(negedge core_clk);
      reg_read(PORT_STATUS + port, status);
      idle_at = reg_ack_at;
      start = $realtime;
      while (!finished(id) && $realtime - start < 500.0)
        #1;
      #(link_delay[port] + 20.0);
      if (!finished(id))
        fail($sformatf("port %0d: packet %0d not delivered", port, id));
      if (status[4] && idle_reads == 0)
        $display("port %0d: transmit idle first read %0d cycles after the tail was injected", port, offset);
      if (status[4])
        idle_reads++;
      else
        busy_reads++;
      if (status[4] && nbr_last_flit_at[port] > idle_at + margin)
        fail($sformatf("port %0d: tail left at %0.2f ns, after transmit idle was read at %0.2f ns (read %0d cycles after the tail was injected)",
                       port, nbr_last_flit_at[port], idle_at, offset));
    end
    nic_gap_cycles = 0;
    if (idle_reads == 0 || busy_reads == 0)
      fail($sformatf("port %0d: transmit idle sweep read %0d idle and %0d busy", port, idle_reads, busy_reads));
  endtask

  task automatic run_rate_switch();
    real start;
    configure(2, 3, 8, 6);
    counters_base();
    traffic(1, DEST_ANY, 60);
    #1500;
    switch_rate(1, 1);

    // transmit idle on quiet outputs, port xp at the slow rate
    traffic(0, DEST_ANY, 0);
    start = $realtime;
    while ((waiting() > 0 || outstanding(1) > 0) && $realtime - start < 4000.0)
      #50;
    for (int port = 0; port < 4; port++)
      idle_after_tail(port, 6);
    for (int port = 0; port < 4; port++)
      idle_sweep(port);
    traffic(1, DEST_ANY, 60);
    #1500;
    switch_rate(1, 0);
    #1000;
    drain(16000.0);
    check_quiet_counters();
  endtask

  task automatic run_resets();
    configure(2, 3, 8, 6);
    counters_base();
    gated_reset(1, 0);
    gated_reset(2, 1);
    counters_base();
    traffic(1, DEST_ANY, 60);
    #500;
    for (int port = 0; port < 4; port++) begin
      rx_reset(port, $urandom_range(3000) / 1000.0);
      #200;
    end
    lnk_reset($urandom_range(3000) / 1000.0);
    #200;
    check_lost_accounting();
    core_reset($urandom_range(3000) / 1000.0, 0);
    #300;
    core_reset($urandom_range(3000) / 1000.0, 1);
    #300;
    drain(6000.0);
    check_lost_accounting();
  endtask

  task automatic run_reset_phases();
    configure(2, 3, 8, 6);
    counters_base();
    traffic(1, DEST_ANY, 60);
    #300;

    // receive crossing, one reset in each phase after a head enters
    for (int phase = 0; phase < 5; phase++) begin
      wait_head_at(1);
      rx_reset(1, phase * 1.37);
      #100;
    end

    // transmit crossing
    for (int phase = 0; phase < 5; phase++) begin
      wait_head_at(0);
      lnk_reset(8.0 + phase * 2.61);
      #100;
    end
    check_lost_accounting();

    // core side of both crossings
    for (int phase = 0; phase < 3; phase++) begin
      wait_head_at(2);
      core_reset(phase * 3.3, phase == 2);
      #100;
    end

    // core reset with a packet open at every receiver
    wait_all_receiving();
    core_reset(0.0, 0);
    for (int port = 0; port < 4; port++)
      nbr_gap_pct[port] = 0;
    gen_len_min = 1;
    #100;
    drain(6000.0);
    check_lost_accounting();
  endtask

  // random traffic kept off one link, so that its counters and epoch are exact
  bit isolated_source[4];
  int isolated_base[4];

  task automatic isolate(int port);
    logic [31:0] value;
    real start;
    bit busy;
    gen_avoid[port] = 1;
    isolated_source[port] = gen_on[port];
    gen_on[port] = 0;
    start = $realtime;
    do begin
      busy = 0;
      for (int id = 1; id < next_id; id++)
        if (id >= first_id && !finished(id) && may_use(id, port) &&
            (!packet_at_risk[id] || packet_sent_flits[id] < packet_len[id]))
          busy = 1;
      if (busy)
        #20;
    end while (busy && $realtime - start < 4000.0);
    if (busy)
      fail($sformatf("port %0d: traffic through it did not stop", port));
    #200;
    reg_read(CRC_ERRORS + port, value);
    isolated_base[0] = int'(value);
    reg_read(DROPPED + port, value);
    isolated_base[1] = int'(value);
    reg_read(LOST + port, value);
    isolated_base[2] = int'(value);
    isolated_base[3] = nbr_router_epoch[port];
  endtask

  task automatic expect_isolated(int port, int crc, int dropped, int lost, int downs, string what);
    reg_expect(CRC_ERRORS + port, isolated_base[0] + crc, what);
    reg_expect(DROPPED + port, isolated_base[1] + dropped, what);
    reg_expect(LOST + port, isolated_base[2] + lost, what);
    expect_epoch(port, isolated_base[3], downs);
    gen_avoid[port] = 0;
    gen_on[port] = isolated_source[port];
  endtask

  task automatic run_crc();
    int id;
    int downs;
    real start;
    logic [31:0] value;
    configure(2, 3, 8, 6);
    counters_base();
    traffic(1, DEST_ANY, 40);
    #300;

    // corrupted flit in mid-packet, forwarded poisoned to the next hop
    isolate(0);
    open_window(0);
    id = new_packet(0, 1, 4, my_x + 1, my_y, 0);
    nbr_corrupt_id[0] = id;
    nbr_corrupt_flit[0] = 2;
    start = $realtime;
    while (!finished(id) && $realtime - start < 2000.0)
      #5;
    wait_up(1, 5000.0);
    #100;
    close_window(0);
    expect_isolated(0, 1, 1, 1, 1, "corrupted flit");

    // dropped first word, then dropped second word
    for (int phase = 1; phase <= 2; phase++) begin
      isolate(1);
      open_window(1);
      downs = nbr_downs[1];
      nbr_drop_word[1] = phase;
      start = $realtime;
      while (nbr_downs[1] == downs && $realtime - start < 2500.0)
        #5;
      if (nbr_downs[1] == downs)
        fail($sformatf("dropped word %0d did not restart the link", phase));
      wait_up(2, 5000.0);
      #100;
      close_window(1);
      expect_isolated(1, 1, 0, 0, 1, "dropped word");
    end

    // receive reset released on each word phase
    for (int phase = 0; phase < 2; phase++) begin
      isolate(2);
      open_window(2);
      rx_rst_n[2] = 0;
      expect_notice(2, $realtime + 3 * core_period);
      #32;
      while (nbr_pin_phase[2] != phase)
        @(posedge rx_clk[2]);
      #0.4;
      rx_rst_n[2] = 1;
      wait_up(4, 5000.0);
      #100;
      close_window(2);
      expect_isolated(2, 0, 0, 0, 1, "receive reset");
    end

    // The neighbor restarts and corrupts every acknowledged INIT until the router restarts
    // the exchange, so the first one that the router takes fails its CRC. Those that reach
    // the router in DOWN are ignored. The restart takes the port DOWN once, and the failed
    // INIT once more.
    isolate(3);
    open_window(3);
    downs = nbr_downs[3];
    nbr_corrupt_ack_init[3] = 1;
    nbr_restart[3] = 1;
    #50;
    wait_up(8, 5000.0);
    #100;
    close_window(3);
    expect_isolated(3, 1, 0, 0, 2, "corrupted init");

    // packets cut by a restart at their source, to the nic and to the next hop
    isolate(2);
    open_window(2);
    id = new_packet(2, 2, 6, my_x, my_y, 0);
    nbr_cut_id[2] = id;
    nbr_cut_after[2] = 3;
    start = $realtime;
    while (!finished(id) && $realtime - start < 2000.0)
      #5;
    wait_up(4, 5000.0);
    #100;
    close_window(2);
    expect_isolated(2, 0, 0, 1, 1, "cut packet");
    isolate(3);
    open_window(3);
    id = new_packet(3, 3, 5, (my_x + size_x - 1) % size_x, my_y, 0);
    nbr_cut_id[3] = id;
    nbr_cut_after[3] = 2;
    start = $realtime;
    while (!finished(id) && $realtime - start < 2000.0)
      #5;
    wait_up(8, 5000.0);
    #100;
    close_window(3);
    expect_isolated(3, 0, 0, 1, 1, "cut packet");

    drain(6000.0);
    reg_expect(CRC_ERRORS + 0, 1, "one corrupted flit on xn");
    reg_expect(CRC_ERRORS + 1, 2, "two dropped words on xp");
    reg_expect(CRC_ERRORS + 2, 0, "receive resets on yn");
    reg_expect(CRC_ERRORS + 3, 1, "one corrupted init on yp");
    check_lost_accounting();
  endtask

  // every reset at its minimum length, as at the start of a run
  task automatic reset_all();
    core_rst_n = 0;
    lnk_rst_n = 0;
    rx_rst_n = 4'h0;
    #6;
    checking = 1;
    #26;
    core_rst_n = 1;
    lnk_rst_n = 1;
    rx_rst_n = 4'hF;
    @(negedge core_clk);
    begin
      int cycles;
      wait_nic_up(cycles);
    end
  endtask

  // scan_clk under test_mode with scan_en low
  task automatic scan_clock_phase();
    logic [31:0] value;
    bit followed[4];
    checking = 0;
    phase_checking = 0;
    #20;
    test_mode = 1;
    #20;
    for (int port = 0; port < 4; port++)
      tx_edges[port] = 0;
    #100;
    for (int port = 0; port < 4; port++)
      if (tx_edges[port] != 0)
        fail($sformatf("tx_clk port %0d ran under test_mode with scan_clk stopped", port));

    // the core runs from scan_clk, so a request waits for it
    reg_we = 0;
    reg_addr = ID;
    #0.2;
    reg_req = 1;
    #100;
    if (reg_ack)
      fail("register request acknowledged under test_mode with scan_clk stopped");
    scan_edges = 0;
    for (int port = 0; port < 4; port++)
      tx_edges[port] = 0;
    scan_running = 1;
    while (!reg_ack && scan_edges < 40)
      #1;
    if (!reg_ack)
      fail("register request not acknowledged on scan_clk under test_mode");
    else if (scan_edges > 12)
      fail($sformatf("register request acknowledged after %0d scan_clk edges", scan_edges));
    if (reg_rdata !== 32'h44520001)
      fail($sformatf("ID reads %h under test_mode", reg_rdata));
    reg_req = 0;
    while (reg_ack && scan_edges < 80)
      #1;
    if (reg_ack)
      fail("reg_ack stuck high under test_mode");

    // every forwarded clock is scan_clk
    for (int port = 0; port < 4; port++)
      followed[port] = 1;
    repeat (20) begin
      @(scan_clk);
      #0.01;
      for (int port = 0; port < 4; port++)
        if (followed[port] && tx_clk[port] !== scan_clk) begin
          fail($sformatf("tx_clk port %0d is %b while scan_clk is %b under test_mode", port, tx_clk[port], scan_clk));
          followed[port] = 0;
        end
    end
    scan_running = 0;
    #20;
    for (int port = 0; port < 4; port++)
      if (tx_edges[port] != scan_edges)
        fail($sformatf("tx_clk port %0d made %0d edges for %0d of scan_clk", port, tx_edges[port], scan_edges));
    $display("test_mode: %0d scan_clk edges, forwarded on every port", scan_edges);

    // state is arbitrary after the mode change, so every reset is applied
    test_mode = 0;
    #20;
    reset_all();
    #50;
    phase_checking = 1;
  endtask

  // rate change while the old source is stopped: the new one must not start
  task automatic paused_switch(int from_rate);
    logic [31:0] status;
    int to_rate;
    to_rate = 1 - from_rate;
    for (int port = 0; port < 4; port++)
      reg_write(PORT_CTRL + port, from_rate << 1);
    for (int port = 0; port < 4; port++)
      wait_clock_on(port, from_rate);
    if (from_rate == 0)
      fast_paused = 1;
    else
      slow_paused = 1;
    #4;
    for (int port = 0; port < 4; port++)
      tx_edges[port] = 0;
    for (int port = 0; port < 4; port++)
      reg_write(PORT_CTRL + port, to_rate << 1);
    #150;
    for (int port = 0; port < 4; port++) begin
      if (tx_edges[port] != 0)
        fail($sformatf("port %0d: tx_clk made %0d edges while the rate %0d clock was stopped", port, tx_edges[port],
                       from_rate));
      reg_read(PORT_STATUS + port, status);
      if (status[3])
        fail($sformatf("port %0d: clock on while the switch to rate %0d waits for a stopped clock", port, to_rate));
    end
    fast_paused = 0;
    slow_paused = 0;
    for (int port = 0; port < 4; port++)
      wait_clock_on(port, to_rate);
  endtask

  // a rate written back while the switch is under way
  task automatic rate_bounce();
    logic [31:0] status;
    int tries;
    for (int port = 0; port < 4; port++) begin
      reg_write(PORT_CTRL + port, 2);
      reg_read(PORT_STATUS + port, status);
      check_clock_on(port, 1, status);
      #(port * 6.0);
      reg_write(PORT_CTRL + port, 0);
      tries = 0;
      do begin
        reg_read(PORT_STATUS + port, status);
        check_clock_on(port, 0, status);
        tries++;
      end while (!status[3] && tries < 50);
    end
    for (int port = 0; port < 4; port++)
      wait_clock_on(port, 0);
  endtask

  // A rate written once clock on reads 1 starts its switch at once, and the new clock must
  // reach the pin within 16 cycles of the slower source, counted from the access cycle. The
  // first status poll is delayed by 0 to 8 core cycles across trials, so that some poll sees
  // clock on in its first cycle.
  task automatic prompt_switch();
    logic [31:0] status;
    int rate;
    int tries;
    real written;
    real period;
    real took;
    real longest;
    longest = 0.0;
    for (int trial = 0; trial < 18; trial++)
      for (int port = 0; port < 4; port++) begin
        rate = trial % 2;
        period = rate != 0 ? 1.6 : 1.0;
        reg_write(PORT_CTRL + port, rate << 1);
        wait_clock_on(port, rate);
        reg_write(PORT_CTRL + port, (1 - rate) << 1);
        repeat (trial / 2)
          @(negedge core_clk);
        tries = 0;
        do begin
          reg_read(PORT_STATUS + port, status);
          check_clock_on(port, 1 - rate, status);
          tries++;
        end while (!status[3] && tries < 50);
        if (!status[3])
          fail($sformatf("port %0d: transmit clock not on at rate %0d (status %h)", port, 1 - rate, status));
        reg_write(PORT_CTRL + port, rate << 1);
        written = reg_ack_at - core_period;
        while (!(rise_at[port] > written && rise_period[port] > 0.99 * period && rise_period[port] < 1.01 * period) &&
               $realtime - written < 100.0)
          #0.05;
        took = rise_at[port] - rise_period[port] - written;
        if (took > longest)
          longest = took;
        if (took > 16 * 1.6)
          fail($sformatf("port %0d: rate %0d written after clock on, its clock reached the pin %0.2f ns later", port,
                         rate, took));
        wait_clock_on(port, rate);
      end
    $display("rate written after clock on: new clock at the pin within %0.2f ns", longest);
  endtask

  // link clock rises after a lnk_rst_n release, by rate
  bit  restart_watch;
  real link_rise_at[2];
  real fast_rises[$];
  real slow_rises[$];
  real restart_rise_at[4];
  real source_period[2] = '{1.0, 1.6};

  // Each link clock reaches the mux's reset synchronizer this much later than
  // lnk_rst_n does (ns, by rate). It is 0 without delays, and the timed simulation
  // sets it from STA of the partition's netlist.
  real sync_lag[2];

  always @(posedge lnk_fast_clk) begin
    link_rise_at[0] = $realtime;
    if (restart_watch)
      fast_rises.push_back($realtime);
  end

  always @(posedge lnk_slow_clk) begin
    link_rise_at[1] = $realtime;
    if (restart_watch)
      slow_rises.push_back($realtime);
  end

  for (p = 0; p < 4; p++) begin : g_restart
    always @(posedge tx_clk[p])
      if (restart_watch && restart_rise_at[p] < 0.0)
        restart_rise_at[p] = $realtime;
  end

  // time from the last link clock rise to a release now, both as the reset
  // synchronizer sees them
  function automatic real sync_phase(int rate);
    real phase;
    phase = $realtime - link_rise_at[rate] - sync_lag[rate];
    while (phase < 0.0)
      phase += source_period[rate];
    return phase;
  endfunction

  // lnk_rst_n at mixed rates: each clock restarts at its own rate, with the eighth rise
  // of its link clock at the reset synchronizer
  task automatic restart_rates();
    int rate;
    int rises;
    int late_rises[2];
    real rise;
    for (int port = 0; port < 4; port++)
      reg_write(PORT_CTRL + port, (port < 2 ? 1 : 0) << 1);
    for (int port = 0; port < 4; port++)
      wait_clock_on(port, port < 2 ? 1 : 0);
    lnk_rst_n = 0;
    #32;
    for (int port = 0; port < 4; port++)
      phase_floor[port] = port < 2 ? 0.7999 : 0.4999;

    // The release is delayed until it reaches the reset synchronizers at least 100 ps
    // from every rise of both link clocks there, because the restart count is only
    // defined with that margin.
    while (sync_phase(0) < 0.1 || sync_phase(0) > source_period[0] - 0.1 ||
           sync_phase(1) < 0.1 || sync_phase(1) > source_period[1] - 0.1)
      #0.05;

    // A rise that comes at the pins less than the lag before the release reaches the
    // synchronizer after it, so it is counted there but not at the pins.
    for (rate = 0; rate < 2; rate++) begin
      late_rises[rate] = 0;
      rise = link_rise_at[rate];
      while ($realtime - rise < sync_lag[rate]) begin
        late_rises[rate]++;
        rise -= source_period[rate];
      end
    end
    for (int port = 0; port < 4; port++)
      restart_rise_at[port] = -1.0;
    fast_rises.delete();
    slow_rises.delete();
    restart_watch = 1;
    lnk_rst_n = 1;
    $display("lnk_rst_n released at %0.3f ns, %0.3f and %0.3f ns after a fast and a slow rise, lag %0.4f and %0.4f ns",
             $realtime, $realtime - link_rise_at[0], $realtime - link_rise_at[1], sync_lag[0], sync_lag[1]);
    #200;
    restart_watch = 0;

    // first tx_clk rise against the selected clock
    for (int port = 0; port < 4; port++) begin
      rate = port < 2 ? 1 : 0;
      rises = 0;
      foreach (fast_rises[i])
        if (rate == 0 && fast_rises[i] <= restart_rise_at[port])
          rises++;
      foreach (slow_rises[i])
        if (rate != 0 && slow_rises[i] <= restart_rise_at[port])
          rises++;
      if (restart_rise_at[port] < 0.0) begin
        fail($sformatf("port %0d: tx_clk did not restart within 200 ns of lnk_rst_n", port));
      end else begin
        $display("port %0d: tx_clk restarted with rise %0d of the rate %0d link clock at the pins, %0d at the synchronizer",
                 port, rises, rate, rises + late_rises[rate]);
        if (rises + late_rises[rate] != 8)
          fail($sformatf("port %0d: tx_clk restarted with rise %0d of the rate %0d link clock at the pins, not %0d", port,
                         rises, rate, 8 - late_rises[rate]));
      end
    end
    for (int port = 0; port < 4; port++)
      wait_clock_on(port, port < 2 ? 1 : 0);
    for (int port = 0; port < 4; port++)
      phase_floor[port] = 0.4999;
  endtask

  task automatic run_clocks();
    scan_clock_phase();
    paused_switch(0);
    paused_switch(1);
    rate_bounce();
    prompt_switch();
    configure(2, 3, 8, 6);
    counters_base();
    traffic(1, DEST_ANY, 50);
    #1000;
    drain(4000.0);
    check_quiet_counters();
  endtask

  task automatic run_restart();
    restart_rates();
    configure(2, 3, 8, 6);
    counters_base();
    traffic(1, DEST_ANY, 50);
    #1000;
    drain(4000.0);
    check_quiet_counters();
  endtask

  // a stray flit on xp, sent on a pair that starts at a fixed phase of core_clk so that
  // its DROPPED event lands in the same core cycle of every trial
  task automatic phased_stray(output real reference);
    real edge_at;
    real phase;
    forever begin
      @(posedge rx_clk[1]);
      #0.05;
      if (nbr_build_next[1]) begin
        edge_at = $realtime - 0.05 + nbr_period[1];
        phase = edge_at - core_rise_at;
        phase = phase - $floor(phase / core_period) * core_period;
        if (phase >= 0.30 && phase < 0.42) begin
          nbr_stray[1] = 1;
          reference = edge_at - phase;
          return;
        end
      end
    end
  endtask

  // A read in the event's cycle still returns the old count, and a write in that cycle
  // drops the event, so the first write cycle that keeps its value is one before the first
  // read cycle that sees the event.
  task automatic collision_sweep();
    logic [31:0] value;
    real reference;
    int cycle;
    int first_new;
    int last_old;
    int first_kept;
    int last_counted;
    first_new = 1000;
    last_old = -1000;
    first_kept = 1000;
    last_counted = -1000;
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < 22; offset++) begin
        reg_write(DROPPED + 1, 32'h200);
        #20;
        phased_stray(reference);
        #(8.0 + offset * 1.0);
        if (write)
          reg_write(DROPPED + 1, 32'h300 + offset);
        else
          reg_read(DROPPED + 1, value);
        cycle = int'((reg_ack_at - reference) / core_period);
        if (!write) begin
          if (value == 32'h201 && cycle < first_new)
            first_new = cycle;
          else if (value == 32'h200 && cycle > last_old)
            last_old = cycle;
          else if (value != 32'h200 && value != 32'h201)
            fail($sformatf("DROPPED reads %h next to one event on %h", value, 32'h200));
        end
        #60;
        if (write) begin
          reg_read(DROPPED + 1, value);
          if (value == 32'h300 + offset && cycle < first_kept)
            first_kept = cycle;
          else if (value == 32'h301 + offset && cycle > last_counted)
            last_counted = cycle;
          else if (value != 32'h300 + offset && value != 32'h301 + offset)
            fail($sformatf("DROPPED reads %h after writing %h next to one event", value, 32'h300 + offset));
        end
      end
    $display("write next to an increment: reads see the event from cycle %0d (old up to %0d), writes keep their value from cycle %0d (counted up to %0d)",
             first_new, last_old, first_kept, last_counted);
    if (first_new == 1000 || last_old == -1000 || first_kept == 1000 || last_counted == -1000)
      fail("write next to an increment: the sweep did not cross the event");
    else if (last_old >= first_new || last_counted >= first_kept)
      fail("write next to an increment: outcomes are not ordered in time");
    else if (first_kept != first_new - 1)
      fail($sformatf("write in cycle %0d keeps its value, but the event is first seen by a read in cycle %0d",
                     first_kept, first_new));
    reg_write(DROPPED + 1, 0);
  endtask

  // each entry into DOWN steps the router's epoch by one
  task automatic expect_epoch(int port, int previous, int downs);
    if (nbr_router_epoch[port] != (previous + downs) % 8)
      fail($sformatf("port %0d: epoch %0d after %0d entries into DOWN from epoch %0d", port, nbr_router_epoch[port],
                     downs, previous));
  endtask

  // One corrupted flit in mid-packet on every link at once. Each port then counts one CRC
  // failure, one lost packet, and one dropped flit (the tail, which arrives while DOWN).
  // The cut packet is the only one open at each receiver, so its poisoned tail must close
  // exactly that VC.
  task automatic corrupt_round(int vc);
    int ids[4];
    int epochs[4];
    real start;
    for (int port = 0; port < 4; port++) begin
      epochs[port] = nbr_router_epoch[port];
      open_window(port);
    end
    for (int port = 0; port < 4; port++) begin
      ids[port] = new_packet(port, vc, 4, my_x, my_y, 0);
      nbr_corrupt_id[port] = ids[port];
      nbr_corrupt_flit[port] = 2;
    end
    start = $realtime;
    for (int port = 0; port < 4; port++)
      while (!finished(ids[port]) && $realtime - start < 3000.0)
        #5;
    wait_up(4'hF, 5000.0);
    #100;
    for (int port = 0; port < 4; port++) begin
      close_window(port);
      expect_epoch(port, epochs[port], 1);
    end
  endtask

  task automatic expect_counters(logic [15:0] value, string what);
    for (int port = 0; port < 4; port++) begin
      reg_expect(CRC_ERRORS + port, value, what);
      reg_expect(DROPPED + port, value, what);
      reg_expect(LOST + port, value, what);
    end
  endtask

  task automatic write_counters(logic [15:0] value);
    for (int port = 0; port < 4; port++) begin
      reg_write(CRC_ERRORS + port, value);
      reg_write(DROPPED + port, value);
      reg_write(LOST + port, value);
    end
  endtask

  task automatic run_counters();
    configure(2, 3, 8, 6);
    counters_base();
    corrupt_round(1);
    expect_counters(16'h0001, "one corrupted flit");
    write_counters(16'hFFFE);
    corrupt_round(4);
    expect_counters(16'hFFFF, "count from FFFE");
    corrupt_round(5);
    expect_counters(16'hFFFF, "saturation");
    write_counters(16'h7FFF);
    corrupt_round(0);
    expect_counters(16'h8000, "count from 7FFF");
    write_counters(16'h0000);
    counters_base();
    traffic(1, DEST_ANY, 50);
    #800;
    drain(4000.0);
    check_quiet_counters();
  endtask

  // The output is free once the poisoned tail is read, and the tail and the next head then
  // need at most the last three segments of the FAST latency budget to reach the pins.
  localparam real READ_TO_PIN_NS = 11.8 + 3.0 + 3.0;

  // The yp neighbor clears its enable inside a packet whose only route is yn and stays
  // disabled, while the nic sends to yn as well. Then the router clears its own enable on
  // yp while it sends there.
  task automatic run_link_down();
    logic [31:0] status;
    logic [31:0] value;
    int id;
    int epoch;
    real start;
    real left;
    real bound;
    real freed;
    real drained;
    real off;
    configure(0, 0, 4, 4);
    counters_base();

    // neighbor side
    epoch = nbr_router_epoch[3];
    open_window(3);
    nbr_gap_pairs[3] = 50;
    id = new_packet(3, 1, 8, 0, 3, 0);
    start = $realtime;
    while (packet_flits_out[id] < 1 && $realtime - start < 2000.0)
      #1;
    held_ids.delete();
    for (int count = 0; count < 6; count++)
      held_ids.push_back(new_packet(NIC, 1 + count % 5, 2, 0, 3, 0));
    while (packet_flits_out[id] < 2 && $realtime - start < 2000.0)
      #0.1;
    if (packet_flits_out[id] < 2)
      fail($sformatf("packet %0d: %0d flits left on yn", id, packet_flits_out[id]));
    nbr_enable[3] = 0;
    while (nbr_state[3] == UP)
      #0.1;
    left = nbr_left_up_at[3];
    bound = left + 400.0;
    $display("yp neighbor disabled at %0.3f ns, %0d flits of packet %0d sent and %0d out on yn", left,
             packet_sent_flits[id], id, packet_flits_out[id]);

    do begin
      reg_read(PORT_STATUS + 3, status);
      if (status[1:0] == 2'd2 && reg_ack_at > bound)
        fail($sformatf("port yp still UP %0.1f ns after its neighbor left UP", reg_ack_at - left));
    end while (status[1:0] == 2'd2 && $realtime < bound + 50.0);
    $display("port yp: first read not UP %0.1f ns after the neighbor left UP", reg_ack_at - left);
    while ($realtime < bound)
      #1;
    reg_read(LOST + 3, value);
    if (int'(value) != lost_base[3] + 1)
      fail($sformatf("port yp: LOST reads %0d 400 ns after the neighbor left UP, %0d expected", value, lost_base[3] + 1));

    // the cut packet closes yn, and the nic's packets leave on it while the neighbor stays disabled
    while ($realtime < left + 3000.0)
      #10;
    if (packet_poisoned[id] != 1 || packet_intact[id] != 0)
      fail($sformatf("packet %0d: %0d poisoned and %0d intact deliveries on yn", id, packet_poisoned[id],
                     packet_intact[id]));
    else if (packet_tail_out_at[id] > bound + READ_TO_PIN_NS)
      fail($sformatf("packet %0d: poisoned tail left on yn %0.1f ns after the neighbor left UP", id,
                     packet_tail_out_at[id] - left));
    freed = 1.0e9;
    drained = 0.0;
    foreach (held_ids[index]) begin
      if (packet_intact[held_ids[index]] != 1)
        fail($sformatf("packet %0d from the nic to yn not delivered while the yp neighbor was disabled", held_ids[index]));
      if (packet_head_out_at[held_ids[index]] < freed)
        freed = packet_head_out_at[held_ids[index]];
      if (packet_tail_out_at[held_ids[index]] > drained)
        drained = packet_tail_out_at[held_ids[index]];
    end
    if (freed < 1.0e9 && freed > bound + READ_TO_PIN_NS)
      fail($sformatf("first nic packet left on yn %0.1f ns after the yp neighbor left UP", freed - left));
    $display("yn after the yp neighbor left UP: poisoned tail out at %0.1f ns, first nic head at %0.1f ns, last nic tail at %0.1f ns",
             packet_tail_out_at[id] - left, freed - left, drained - left);
    nbr_enable[3] = 1;
    nbr_gap_pairs[3] = 0;
    wait_up(8, 5000.0);
    #100;
    close_window(3);
    expect_epoch(3, epoch, 1);

    // router side, with the neighbor staying UP on idle pairs
    epoch = nbr_router_epoch[3];
    open_window(3);
    nic_gap_cycles = 40;
    id = new_packet(NIC, 2, 8, 0, 1, 0);
    start = $realtime;
    while (packet_flits_out[id] < 2 && $realtime - start < 2000.0)
      #0.1;
    router_disable(3, 0);
    off = router_off_at[3];
    while (nbr_state[3] == UP && $realtime < off + 500.0)
      #1;
    $display("port yp disabled at %0.3f ns with %0d flits of packet %0d out, its neighbor left UP %0.1f ns later", off,
             packet_flits_out[id], id, nbr_left_up_at[3] - off);
    while ($realtime < off + down_hold_ns + 400.0)
      #10;
    nic_gap_cycles = 0;
    if (packet_cut[id] != 1)
      fail($sformatf("packet %0d: not cut at the yp neighbor after the router left UP", id));
    reg_read(LOST + 3, value);
    if (int'(value) != lost_base[3] + 2)
      fail($sformatf("port yp: LOST reads %0d after its own disable, %0d expected", value, lost_base[3] + 2));
    router_off_at[3] = -1.0;
    reg_write(PORT_CTRL + 3, 1);
    wait_up(8, 5000.0);
    #100;
    close_window(3);
    expect_epoch(3, epoch, 1);

    traffic(1, DEST_ANY, 50);
    #1000;
    drain(6000.0);
    for (int port = 0; port < 4; port++) begin
      reg_expect(CRC_ERRORS + port, 0, "link down");
      reg_expect(DROPPED + port, 0, "link down");
      reg_expect(LOST + port, port == 3 ? lost_base[3] + 2 : lost_base[port], "link down");
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;

    // reset values
    #100;
    reg_expect(ID, 32'h44520001, "reset value");
    reg_expect(COORD, 32'h04040000, "reset value");
    for (int port = 0; port < 4; port++) begin
      reg_expect(PORT_CTRL + port, 0, "reset value");
      reg_expect(PORT_STATUS + port, 32'h18, "status after reset");
      reg_expect(CRC_ERRORS + port, 0, "reset value");
      reg_expect(DROPPED + port, 0, "reset value");
      reg_expect(LOST + port, 0, "reset value");
    end

    // read-only and unused addresses
    reg_write(ID, 32'hFFFFFFFF);
    reg_expect(ID, 32'h44520001, "write to ID");
    for (int port = 0; port < 4; port++) begin
      reg_write(PORT_STATUS + port, 32'hFFFFFFFF);
      reg_expect(PORT_STATUS + port, 32'h18, "write to PORT_STATUS");
    end
    for (int address = 2; address < 256; address = address == 3 ? 8'h18 : address + 29) begin
      reg_write(address, 32'hFFFFFFFF);
      reg_expect(address, 0, "unused address");
    end
    reg_write(8'hFF, 32'hFFFFFFFF);
    reg_expect(8'hFF, 0, "unused address");

    // field masks
    reg_write(COORD, 32'hFFFFFFFF);
    reg_expect(COORD, 32'h3F3F3F3F, "COORD mask");
    for (int port = 0; port < 4; port++) begin
      reg_write(CRC_ERRORS + port, 32'hFFFF1234 + port);
      reg_expect(CRC_ERRORS + port, 32'h1234 + port, "CRC_ERRORS write");
      reg_write(DROPPED + port, 32'hFFFF2345 + port);
      reg_expect(DROPPED + port, 32'h2345 + port, "DROPPED write");
      reg_write(LOST + port, 32'hFFFF3456 + port);
      reg_expect(LOST + port, 32'h3456 + port, "LOST write");
    end
    open_all_windows();
    for (int port = 0; port < 4; port++) begin
      reg_write(PORT_CTRL + port, 32'hFFFFFFF8 | (port == 0 ? 2 : 4));
      reg_expect(PORT_CTRL + port, port == 0 ? 2 : 4, "PORT_CTRL mask");
      reg_write(PORT_CTRL + port, 0);
    end
    close_all_windows();
    for (int port = 0; port < 4; port++) begin
      reg_write(CRC_ERRORS + port, 0);
      reg_write(DROPPED + port, 0);
      reg_write(LOST + port, 0);
    end
    configure(2, 3, 8, 6);

    // saturation
    reg_write(DROPPED + 0, 32'hFFFE);
    nbr_stray[0] = 3;
    #40;
    reg_expect(DROPPED + 0, 32'hFFFF, "DROPPED saturation");

    collision_sweep();

    // a port reset keeps the counters
    reg_write(CRC_ERRORS + 3, 32'h55);
    rx_reset(3, 1.0);
    reg_expect(CRC_ERRORS + 3, 32'h55, "CRC_ERRORS across a receive reset");
    reg_write(CRC_ERRORS + 3, 0);
    reg_write(DROPPED + 0, 0);
    reg_write(DROPPED + 1, 0);

    // a request held high through a core reset is never performed
    open_all_windows();
    reg_we = 1;
    reg_addr = COORD;
    reg_wdata = 32'h01020304;
    #0.2;
    reg_req = 1;
    #1;
    core_rst_n = 0;
    #32;
    core_rst_n = 1;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(negedge core_clk);
      if (reg_ack)
        fail("request held through reset was acknowledged");
    end
    reg_req = 0;
    #5;
    reg_expect(COORD, 32'h04040000, "request held through reset");
    for (int port = 0; port < 4; port++)
      nbr_enable[port] = 0;

    // a request raised while nic_up is still low is never performed either
    for (int step = 0; step < 16; step++) begin
      core_rst_n = 0;
      #32;
      core_rst_n = 1;
      #(step * 0.5);
      reg_we = 1;
      reg_addr = COORD;
      reg_wdata = 32'h01020304 + step;
      #0.2;
      if (nic_up)
        break;
      reg_req = 1;
      for (int cycle = 0; cycle < 40; cycle++) begin
        @(negedge core_clk);
        if (reg_ack) begin
          fail($sformatf("request raised %0.1f ns after the reset pin rose, before nic_up, was acknowledged",
                         step * 0.5 + 0.2));
          break;
        end
      end
      reg_req = 0;
      #5;
    end
    reg_expect(COORD, 32'h04040000, "request raised before nic_up");
    configure(2, 3, 8, 6);
    #200;
    close_all_windows();
    traffic(1, DEST_ANY, 30);
    #500;
    drain(3000.0);
  endtask

endmodule
