module rtr_nic (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   my_x,
  input  logic [5:0]   my_y,
  input  logic [5:0]   size_x,
  input  logic [5:0]   size_y,

  output logic         nic_up,
  input  logic         nic_inj_valid,
  input  logic [127:0] nic_inj_flit,
  input  logic [15:0]  nic_inj_side,
  output logic [1:0]   nic_inj_credit,
  output logic         nic_ej_valid,
  output logic [127:0] nic_ej_flit,
  output logic [15:0]  nic_ej_side,
  input  logic         nic_ej_credit,

  output logic         inj_valid,
  output logic         inj_head,
  output logic         inj_tail,
  output logic [2:0]   inj_vc,
  output logic         inj_poison,
  output logic [127:0] inj_data,
  output logic [4:0]   inj_route_min,
  output logic [2:0]   inj_route_esc,
  input  logic         inj_free_esc,
  input  logic         inj_free_sh,

  input  logic         ej_valid,
  input  logic         ej_head,
  input  logic         ej_tail,
  input  logic [2:0]   ej_vc,
  input  logic         ej_poison,
  input  logic [127:0] ej_data,
  input  logic [2:0]   ej_src,
  input  logic         ej_grant,
  output logic [1:0]   ej_room_next
);

  logic         cap_valid;
  logic         cap_head;
  logic         cap_tail;
  logic [2:0]   cap_vc;
  logic         cap_poison;
  logic [127:0] cap_data;
  logic [4:0]   route_min;
  logic [2:0]   route_esc;

  logic         ej_credit_q;
  logic [3:0]   ej_count;
  logic [3:0]   ej_count_next;

  logic [1:0]   esc_pending;
  logic [3:0]   sh_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nic_up <= 1'b0;
    end else begin
      nic_up <= 1'b1;
    end
  end

  // injection capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_head <= 1'b0;
      cap_tail <= 1'b0;
      cap_vc <= '0;
      cap_poison <= 1'b0;
    end else begin
      cap_valid <= nic_inj_valid & nic_up;
      cap_head <= nic_inj_side[0];
      cap_tail <= nic_inj_side[1];
      cap_vc <= nic_inj_side[4:2];
      cap_poison <= nic_inj_side[5];
    end
  end

  always_ff @(posedge clk) begin
    cap_data <= nic_inj_flit;
  end

  rtr_route u_route_inj (
    .dst_x     (cap_data[5:0]),
    .dst_y     (cap_data[13:8]),
    .my_x      (my_x),
    .my_y      (my_y),
    .size_x    (size_x),
    .size_y    (size_y),
    .route_min (route_min),
    .route_esc (route_esc)
  );

  // route stage into the injection buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_valid <= 1'b0;
      inj_head <= 1'b0;
      inj_tail <= 1'b0;
      inj_vc <= '0;
      inj_poison <= 1'b0;
      inj_route_min <= '0;
      inj_route_esc <= '0;
    end else begin
      inj_valid <= cap_valid;
      inj_head <= cap_head;
      inj_tail <= cap_tail;
      inj_vc <= cap_vc;
      inj_poison <= cap_poison;
      inj_route_min <= route_min;
      inj_route_esc <= route_esc;
    end
  end

  always_ff @(posedge clk) begin
    inj_data <= cap_data;
  end

  // a slot freed in the cycle before is returned at once, and the start-up credits
  // wait behind it because each class sends at most one pulse a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      esc_pending <= 2'd2;
      sh_pending <= 4'd14;
      nic_inj_credit <= '0;
    end else begin
      nic_inj_credit[0] <= inj_free_esc | (esc_pending != '0);
      nic_inj_credit[1] <= inj_free_sh | (sh_pending != '0);
      if (!inj_free_esc && esc_pending != '0) begin
        esc_pending <= esc_pending - 2'd1;
      end
      if (!inj_free_sh && sh_pending != '0) begin
        sh_pending <= sh_pending - 4'd1;
      end
    end
  end

  // ejection credits, less the grant not yet counted
  assign ej_count_next = ej_count + {3'b000, ej_credit_q} - {3'b000, ej_grant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ej_credit_q <= 1'b0;
      ej_count <= '0;
    end else begin
      ej_credit_q <= nic_ej_credit & nic_up;
      ej_count <= ej_count_next;
    end
  end

  // room for one and for two grants in the next cycle, which the allocator
  // registers less its own grant
  assign ej_room_next[0] = ej_count_next != 4'd0;
  assign ej_room_next[1] = ej_count_next > 4'd1;

  // ejection port
  assign nic_ej_valid = ej_valid;
  assign nic_ej_flit = ej_data;
  assign nic_ej_side = {7'b0000000, ej_src, ej_poison, ej_vc, ej_tail, ej_head};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ej_credit_q && ej_count == 4'd15 && !ej_grant))
        else $error("ejection credit count above 15");
    end
  end

endmodule
