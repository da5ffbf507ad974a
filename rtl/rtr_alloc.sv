module rtr_alloc (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [4:0][5:0]      head_valid,
  input  logic [4:0][5:0][4:0] head_min,
  input  logic [4:0][5:0][2:0] head_esc,
  input  logic [4:0][5:0]      head_cont,
  input  logic [4:0][5:0]      head_one_flit,
  input  logic [4:0]           in_ready,
  input  logic [4:0]           in_tail_next,
  input  logic [4:0]           in_read,
  input  logic [4:0]           in_tail_read,
  input  logic [4:0][4:0]      in_out,

  input  logic [3:0][1:0]      cred_esc,
  input  logic [3:0][3:0]      cred_sh,
  input  logic [3:0][1:0]      link_state_next,
  input  logic [3:0]           hold,
  input  logic [1:0]           ej_room_next,
  input  logic [4:0]           out_stop,

  output logic [4:0]           gnt,
  output logic [4:0][5:0]      gnt_vc,
  output logic [4:0][4:0]      gnt_out,
  output logic [4:0][2:0]      gnt_ovc,

  output logic [3:0]           grant_esc,
  output logic [3:0]           grant_sh,
  output logic                 grant_nic,
  output logic [3:0]           out_busy
);

  logic [4:0]      obusy;
  logic [4:0]      out_tail;
  logic [4:0]      out_read;
  logic [4:0]      out_free;
  logic [4:0]      out_free_next;
  logic [4:0]      in_free;
  logic [4:0]      oavail;

  logic [3:0]      esc_d1;
  logic [3:0]      esc_d2;
  logic [3:0]      sh_d1;
  logic [3:0]      sh_d2;
  logic [3:0][1:0] esc_next;
  logic [3:0][3:0] sh_next;
  logic [3:0][3:0] more_next;
  logic [3:0][3:0] more2_next;
  logic [3:0]      grant_esc_next;
  logic [3:0]      grant_sh_next;
  logic [3:0][3:0] more;
  logic [3:0][3:0] more2;
  logic [3:0]      esc_one;
  logic [3:0]      esc_two;
  logic [3:0]      sh_one;
  logic [3:0][3:0] beats;
  logic [3:0]      link_up;
  logic            ej_ready;
  logic [3:0]      esc_one_next;
  logic [3:0]      esc_two_next;
  logic [3:0]      sh_one_next;
  logic [3:0]      link_up_next;

  logic [4:0][5:0]      cand_elig;
  logic [4:0][5:0][4:0] cand_out;
  logic [4:0][5:0]      cand_esc;

  logic [4:0][5:0] last_vc;
  logic [4:0][5:0] pick;
  logic [4:0]      offer;
  logic [4:0][4:0] offer_out;
  logic [4:0]      offer_esc;
  logic [4:0][2:0] offer_ovc;
  logic [4:0]      offer_tail;

  logic [4:0][4:0] last_in;
  logic [4:0][4:0] out_req;
  logic [4:0][4:0] out_gnt;
  logic [4:0]      out_any;
  logic [3:0]      out_gnt_esc;

  logic [3:0][2:0] drain;

  // Inputs and outputs are released in the tail's read cycle. Both are registered a
  // cycle ahead from the buffers' tail predictions, so allocation starts from flops.
  always_comb begin
    for (int o = 0; o < 5; o++) begin
      logic holder_tail;
      logic granted_tail;
      out_tail[o] = 1'b0;
      out_read[o] = 1'b0;
      holder_tail = 1'b0;
      granted_tail = 1'b0;
      for (int i = 0; i < 5; i++) begin
        logic [4:0] route;
        logic [4:0] granted;
        route = in_out[i];
        granted = out_gnt[o];
        out_tail[o] = out_tail[o] | (in_tail_read[i] & route[o]);
        out_read[o] = out_read[o] | (in_read[i] & route[o]);
        holder_tail = holder_tail | (in_tail_next[i] & route[o]);
        granted_tail = granted_tail | (offer_tail[i] & granted[i]);
      end
      out_free_next[o] = out_any[o] ? granted_tail : (!(obusy[o] & !out_tail[o]) | holder_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_free <= '1;
    end else begin
      out_free <= out_free_next;
    end
  end

  assign in_free = in_ready;

  // The credit checks are registered from the counts of the cycle before, less the grants
  // those counts cannot show yet. The grant of the current cycle selects between the checks
  // with and without it, so a credit return counts one cycle later than it could.
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      logic [2:0] esc_pending;
      logic [2:0] sh_pending;
      logic [4:0] sh_left;
      logic [2:0] esc_left;
      esc_pending = {2'b00, grant_esc[o]} + {2'b00, esc_d1[o]} + {2'b00, esc_d2[o]};
      sh_pending = {2'b00, grant_sh[o]} + {2'b00, sh_d1[o]} + {2'b00, sh_d2[o]};
      esc_left = {1'b0, cred_esc[o]} - esc_pending;
      esc_next[o] = esc_left[2] ? 2'd0 : esc_left[1:0];
      sh_left = {1'b0, cred_sh[o]} - {2'b00, sh_pending};
      sh_next[o] = sh_left[4] ? 4'd0 : sh_left[3:0];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_more
    for (genvar o = 0; o < 4; o++) begin : g_than
      assign more_next[p][o] = sh_next[p] > sh_next[o];
      assign more2_next[p][o] = {1'b0, sh_next[p]} > {1'b0, sh_next[o]} + 5'd1;
    end
  end

  // room checks, one cycle ahead
  for (genvar o = 0; o < 4; o++) begin : g_room_next
    assign esc_one_next[o] = grant_esc_next[o] ? esc_next[o][1] : esc_next[o] != 2'd0;
    assign esc_two_next[o] = !grant_esc_next[o] & esc_next[o][1];
    assign sh_one_next[o] = grant_sh_next[o] ? sh_next[o] > 4'd1 : sh_next[o] != 4'd0;
    assign link_up_next[o] = link_state_next[o] == 2'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      esc_one <= '0;
      esc_two <= '0;
      sh_one <= '0;
      more <= '0;
      more2 <= '0;
      link_up <= '0;
      ej_ready <= 1'b0;
    end else begin
      esc_one <= esc_one_next;
      esc_two <= esc_two_next;
      sh_one <= sh_one_next;
      link_up <= link_up_next;
      more <= more_next;
      more2 <= more2_next;
      ej_ready <= out_any[4] ? ej_room_next[1] : ej_room_next[0];
    end
  end

  for (genvar o = 0; o < 4; o++) begin : g_room
    assign oavail[o] = out_free[o] & !hold[o] & link_up[o];
  end

  assign oavail[4] = out_free[4] & ej_ready;

  // minimal output order: more free shared slots, then xp, yp, xn, yn
  for (genvar p = 0; p < 4; p++) begin : g_beats
    for (genvar o = 0; o < 4; o++) begin : g_over
      always_comb begin
        logic greater;
        logic not_less;
        case ({grant_sh[p], grant_sh[o]})
          2'b10: greater = more2[p][o];
          2'b01: greater = !more[o][p];
          default: greater = more[p][o];
        endcase
        case ({grant_sh[p], grant_sh[o]})
          2'b10: not_less = more[p][o];
          2'b01: not_less = !more2[o][p];
          default: not_less = !more[o][p];
        endcase
        if (p == o) begin
          beats[p][o] = 1'b0;
        end else if (tie_rank(p) > tie_rank(o)) begin
          beats[p][o] = not_less;
        end else begin
          beats[p][o] = greater;
        end
      end
    end
  end

  function automatic logic [1:0] tie_rank(input int port);
    case (port)
      1: tie_rank = 2'd3;
      3: tie_rank = 2'd2;
      0: tie_rank = 2'd1;
      default: tie_rank = 2'd0;
    endcase
  endfunction

  // eligibility of each VC's oldest packet
  for (genvar i = 0; i < 5; i++) begin : g_elig
    for (genvar v = 0; v < 6; v++) begin : g_vc
      always_comb begin
        logic [4:0] min_ok;
        logic [4:0] min_sel;
        logic [4:0] esc_out;
        logic       esc_ok;
        logic       use_min;
        logic [2:0] e;
        logic [3:0] ahead;

        min_ok = '0;
        if (v != 0) begin
          for (int o = 0; o < 4; o++) begin
            min_ok[o] = head_min[i][v][o] & oavail[o] & sh_one[o];
          end
          min_ok[4] = head_min[i][v][4] & oavail[4];
        end

        for (int o = 0; o < 4; o++) begin
          min_sel[o] = min_ok[o] & !min_ok[4];
          for (int p = 0; p < 4; p++) begin
            ahead = beats[p];
            if (p != o) begin
              min_sel[o] = min_sel[o] & !(min_ok[p] & ahead[o]);
            end
          end
        end
        min_sel[4] = min_ok[4];

        e = head_esc[i][v];
        esc_out = '0;
        esc_ok = 1'b0;
        case (e)
          3'd0, 3'd1, 3'd2, 3'd3: begin
            esc_out[e] = 1'b1;
            esc_ok = oavail[e] & (head_cont[i][v] ? esc_one[e[1:0]] : esc_two[e[1:0]]);
          end
          3'd4: begin
            esc_out[4] = 1'b1;
            esc_ok = oavail[4];
          end
          default: begin
            esc_out = '0;
            esc_ok = 1'b0;
          end
        endcase

        use_min = |min_ok;
        cand_elig[i][v] = head_valid[i][v] & (use_min | esc_ok);
        cand_out[i][v] = use_min ? min_sel : esc_out;
        cand_esc[i][v] = !use_min & !e[2];
      end
    end
  end

  // Round robin, first the request after the last granted. Each grant is an AND-OR over
  // the last positions, which keeps the arbiter two gates deep after the requests.
  function automatic logic [5:0] round_robin(input logic [5:0] request, input logic [5:0] last, input int width);
    logic [5:0] grant;
    grant = '0;
    for (int i = 0; i < width; i++) begin
      for (int k = 0; k < width; k++) begin
        logic blocked;
        int   distance;
        blocked = 1'b0;
        distance = (i - k - 1 + width) % width;
        for (int d = 0; d < width - 1; d++) begin
          if (d < distance) begin
            blocked = blocked | request[(k + 1 + d) % width];
          end
        end
        grant[i] = grant[i] | (last[k] & request[i] & !blocked);
      end
    end
    return grant;
  endfunction

  // input stage: one VC per input, round robin after the last sent
  for (genvar i = 0; i < 5; i++) begin : g_pick
    always_comb begin
      logic [5:0] chosen;
      chosen = round_robin(cand_elig[i], last_vc[i], 6);
      pick[i] = chosen;

      offer[i] = (cand_elig[i] != '0) & in_free[i];
      offer_out[i] = '0;
      offer_esc[i] = 1'b0;
      offer_ovc[i] = '0;
      for (int v = 0; v < 6; v++) begin
        offer_out[i] = offer_out[i] | (cand_out[i][v] & {5{chosen[v]}});
        offer_esc[i] = offer_esc[i] | (cand_esc[i][v] & chosen[v]);
        if (chosen[v] && !cand_esc[i][v]) begin
          offer_ovc[i] = offer_ovc[i] | 3'(v);
        end
      end

      // An offer of one flit whose tail is in frees its output in the cycle it is granted.
      // That is found here as the buffer finds it, so that the output grant comes last.
      offer_tail[i] = |(chosen & head_one_flit[i]) & !(|(offer_out[i] & out_stop));
    end
  end

  // output stage: one input per output, round robin after the last granted
  for (genvar o = 0; o < 5; o++) begin : g_req
    for (genvar i = 0; i < 5; i++) begin : g_from
      assign out_req[o][i] = offer[i] & offer_out[i][o];
    end
  end

  always_comb begin
    for (int o = 0; o < 5; o++) begin
      logic [5:0] chosen;
      chosen = round_robin({1'b0, out_req[o]}, {1'b0, last_in[o]}, 5);
      out_gnt[o] = chosen[4:0];
      out_any[o] = out_gnt[o] != '0;
    end

    for (int o = 0; o < 4; o++) begin
      out_gnt_esc[o] = |(out_gnt[o] & offer_esc);
      grant_esc_next[o] = out_any[o] & out_gnt_esc[o];
      grant_sh_next[o] = out_any[o] & !out_gnt_esc[o];
    end

    for (int i = 0; i < 5; i++) begin
      gnt[i] = 1'b0;
      for (int o = 0; o < 5; o++) begin
        logic [4:0] granted;
        granted = out_gnt[o];
        gnt[i] = gnt[i] | granted[i];
      end
    end
  end

  assign gnt_vc = pick;
  assign gnt_out = offer_out;
  assign gnt_ovc = offer_ovc;

  // grant strobes and credit history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_esc <= '0;
      grant_sh <= '0;
      grant_nic <= 1'b0;
      esc_d1 <= '0;
      esc_d2 <= '0;
      sh_d1 <= '0;
      sh_d2 <= '0;
    end else begin
      grant_esc <= grant_esc_next;
      grant_sh <= grant_sh_next;
      grant_nic <= out_any[4];
      esc_d1 <= grant_esc;
      esc_d2 <= esc_d1;
      sh_d1 <= grant_sh;
      sh_d2 <= sh_d1;
    end
  end

  // round-robin pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        last_vc[i] <= 6'b100000;
      end
      for (int o = 0; o < 5; o++) begin
        last_in[o] <= 5'b10000;
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (gnt[i]) begin
          last_vc[i] <= pick[i];
        end
      end
      for (int o = 0; o < 5; o++) begin
        if (out_any[o]) begin
          last_in[o] <= out_gnt[o];
        end
      end
    end
  end

  // output busy from grant to tail read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obusy <= '0;
    end else begin
      for (int o = 0; o < 5; o++) begin
        obusy[o] <= out_any[o] | (obusy[o] & !out_tail[o]);
      end
    end
  end

  // status keeps an output busy for 7 cycles after its last read or grant, to cover the
  // crossbar and t2p stages and the partition's lag in reporting its transmit FIFO empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      for (int o = 0; o < 4; o++) begin
        if (out_read[o] || out_any[o]) begin
          drain[o] <= 3'd7;
        end else if (drain[o] != 3'd0) begin
          drain[o] <= drain[o] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      out_busy[o] = obusy[o] | (drain[o] != 3'd0);
    end
  end

  // grant checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 5; i++) begin
        logic [4:0] column;
        column = {out_gnt[4][i], out_gnt[3][i], out_gnt[2][i], out_gnt[1][i], out_gnt[0][i]};
        assert ((column & (column - 5'd1)) == '0)
          else $error("input %0d granted by two outputs", i);
        assert (!gnt[i] || in_free[i])
          else $error("input %0d granted while busy", i);
      end
      for (int o = 0; o < 5; o++) begin
        assert ((out_gnt[o] & (out_gnt[o] - 5'd1)) == '0)
          else $error("output %0d granted two inputs", o);
        assert (!out_any[o] || out_free[o])
          else $error("output %0d granted while busy", o);
        assert (out_free[o] == (!obusy[o] | out_tail[o]))
          else $error("output %0d free out of step", o);
      end
      for (int o = 0; o < 4; o++) begin
        assert (!out_any[o] || (out_gnt_esc[o] ? esc_one[o] : sh_one[o]))
          else $error("output %0d granted beyond credits", o);
      end
      assert (!out_any[4] || ej_ready)
        else $error("ejection granted beyond credits");
    end
  end

endmodule
