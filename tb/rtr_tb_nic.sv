module rtr_tb_nic
  import rtr_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         checking,
  input  logic         nic_up,
  output logic         nic_inj_valid,
  output logic [127:0] nic_inj_flit,
  output logic [15:0]  nic_inj_side,
  input  logic [1:0]   nic_inj_credit,
  input  logic         nic_ej_valid,
  input  logic [127:0] nic_ej_flit,
  input  logic [15:0]  nic_ej_side,
  output logic         nic_ej_credit
);

  bit was_up;
  int up_cycles;
  int got_esc;
  int got_sh;
  int tx_id;
  int tx_flit;
  int gap_left;
  int router_ej_credits;
  int owed_pulses;
  int free_in[$];
  bit ej_open;
  int ej_vc;

  initial begin
    nic_inj_valid = 0;
    nic_inj_flit = '0;
    nic_inj_side = '0;
    nic_ej_credit = 0;
  end

  // everything is sampled and driven mid-cycle
  always @(negedge core_clk) begin
    logic [127:0] flit;
    int id;
    bit last;

    if (!checking || !nic_up) begin
      if (checking && (nic_inj_credit != 0 || nic_ej_valid))
        fail("nic: credit or ejection while nic_up is 0");
      if (ej_open)
        cut_open(NIC, ej_vc);
      ej_open = 0;
      was_up = 0;
      nic_sending = 0;
      gap_left = 0;
      nic_cred_esc = 0;
      nic_cred_sh = 0;
      router_ej_credits = 0;
      owed_pulses = 0;
      nic_inj_valid = 0;
      nic_ej_credit = 0;
    end else begin
      if (!was_up) begin
        was_up = 1;
        up_cycles = 0;
        got_esc = 0;
        got_sh = 0;
        owed_pulses = 15 - nic_ej_places_used;
        nic_first_credit_cycle = -1;
        nic_first_inject_cycle = -1;
      end
      up_cycles++;

      // injection credits
      if (nic_inj_credit != 0 && nic_first_credit_cycle < 0)
        nic_first_credit_cycle = up_cycles;
      if (nic_inj_credit[0]) begin
        nic_cred_esc++;
        got_esc++;
      end
      if (nic_inj_credit[1]) begin
        nic_cred_sh++;
        got_sh++;
      end
      if (nic_cred_esc > 2 || nic_cred_sh > 14)
        fail($sformatf("nic: router returned more injection slots than it has (escape %0d, shared %0d)",
                       nic_cred_esc, nic_cred_sh));
      // the window counts 14 cycles from the edge on which nic_up rises
      if (up_cycles == 15 && (got_esc < 2 || got_sh < 14))
        fail($sformatf("nic: %0d escape and %0d shared credits within 14 cycles of nic_up", got_esc, got_sh));

      // ejection
      if (nic_ej_valid) begin
        if (nic_ej_side[15:9] != 0)
          fail($sformatf("nic: unused sideband bits set %h", nic_ej_side));
        if (nic_ej_side[0]) begin
          if (ej_open)
            fail("nic: ejected head interleaved with an open packet");
          if (router_ej_credits == 0)
            fail("nic: ejection without a credit");
          router_ej_credits--;
          nic_ej_places_used++;
          ej_open = 1;
          ej_vc = int'(nic_ej_side[4:2]);
        end else if (ej_open && int'(nic_ej_side[4:2]) != ej_vc) begin
          fail("nic: ejected packets interleaved");
        end
        deliver_flit(NIC, int'(nic_ej_side[4:2]), nic_ej_side[0], nic_ej_side[1], nic_ej_side[5], nic_ej_flit,
                     int'(nic_ej_side[8:6]));
        if (nic_ej_side[1]) begin
          ej_open = 0;
          free_in.push_back(nic_ej_free_cycles);
        end
      end

      // ejection places
      for (int index = free_in.size() - 1; index >= 0; index--) begin
        if (free_in[index] <= 0) begin
          free_in.delete(index);
          nic_ej_places_used--;
          owed_pulses++;
        end else begin
          free_in[index]--;
        end
      end
      nic_ej_credit = 0;
      if (owed_pulses > 0 && !nic_ej_hold) begin
        nic_ej_credit = 1;
        owed_pulses--;
        router_ej_credits++;
      end

      // injection
      nic_inj_valid = 0;
      // oldest packet of a class with a credit, which keeps the order within each vc
      if (!nic_sending && !nic_hold) begin
        id = take_queued(NIC, nic_cred_esc != 0, nic_cred_sh != 0);
        if (id != 0) begin
          if (packet_vc[id] == 0)
            nic_cred_esc--;
          else
            nic_cred_sh--;
          nic_sending = 1;
          tx_id = id;
          tx_flit = 0;
        end
      end
      if (nic_sending && gap_left > 0) begin
        gap_left--;
      end else if (nic_sending && !(tx_flit > 0 && $urandom_range(99) < nic_gap_pct)) begin
        gap_left = nic_gap_cycles;
        id = tx_id;
        flit = flit_data(id, tx_flit);
        last = tx_flit == packet_len[id] - 1;
        nic_inj_valid = 1;
        nic_inj_flit = flit;
        nic_inj_side = '0;
        nic_inj_side[0] = tx_flit == 0;
        nic_inj_side[1] = last;
        nic_inj_side[4:2] = packet_vc[id][2:0];
        nic_inj_side[5] = last && packet_poison_sent[id];
        if (nic_first_inject_cycle < 0)
          nic_first_inject_cycle = up_cycles;
        tx_flit++;
        packet_sent_flits[id] = tx_flit;
        if (last)
          nic_sending = 0;
      end
      if (nic_measure) begin
        nic_measure_cycles++;
        if (nic_inj_valid)
          nic_measure_flits++;
        else if (queued(NIC) == 0)
          nic_idle_empty++;
        else
          nic_idle_credit++;
      end
    end
  end

endmodule
