module rtr_txclk (
  input  logic lnk_fast_clk,
  input  logic lnk_slow_clk,
  input  logic scan_clk,
  input  logic core_clk,
  input  logic lnk_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic cfg_rate,
  output logic tx_clock,
  output logic rate_now,
  output logic clk_on
);

  localparam int HOLD_CYCLES = 31;

  logic       core_rst_n;
  logic       rate_sel;
  logic [4:0] hold_count;
  logic       fast_on_core;
  logic       slow_on_core;
  logic       selected_on;
  logic       other_on;

  logic       fast_rst_n;
  logic       fast_stop;
  logic       fast_rate;
  logic       slow_seen_fast;
  logic       en_fast;

  logic       slow_rst_n;
  logic       slow_stop;
  logic       slow_rate;
  logic       fast_seen_slow;
  logic       en_slow;

  logic       gclk_fast;
  logic       gclk_slow;
  logic       mux_clk;

  // rate request, core side
  rtr_rst_sync u_rst_core (
    .clk         (core_clk),
    .rst_n_async (lnk_rst_n),
    .rst_n_sync  (core_rst_n)
  );

  // a rate request is held for HOLD_CYCLES after each change, because a shorter pulse
  // could let both link sides see the other enable clear at once and run both gates
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rate_sel <= cfg_rate;
      hold_count <= '0;
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end else if (cfg_rate != rate_sel) begin
      rate_sel <= cfg_rate;
      hold_count <= 5'(HOLD_CYCLES);
    end
  end

  // fast side
  rtr_rst_sync u_rst_fast (
    .clk         (lnk_fast_clk),
    .rst_n_async (lnk_rst_n),
    .rst_n_sync  (fast_rst_n)
  );

  // The synchronized rate resets to COMPAT, so that after a link reset the fast gate
  // waits for the real rate rather than opening for the cycles the synchronizer takes.
  rtr_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_rate_fast (
    .clk   (lnk_fast_clk),
    .rst_n (fast_rst_n),
    .d     (rate_sel),
    .q     (fast_rate)
  );

  rtr_sync u_sync_slow_fast (
    .clk   (lnk_fast_clk),
    .rst_n (fast_rst_n),
    .d     (en_slow),
    .q     (slow_seen_fast)
  );

  // the enable clears one cycle after the reset arrives, to let the transmit domain take
  // its own reset before its clock stops
  always_ff @(posedge lnk_fast_clk) begin
    fast_stop <= !fast_rst_n;
  end

  always_ff @(posedge lnk_fast_clk) begin
    if (fast_stop) begin
      en_fast <= 1'b0;
    end else if (fast_rst_n) begin
      en_fast <= !fast_rate && !slow_seen_fast;
    end
  end

  rtr_clkgate u_gate_fast (
    .clk     (lnk_fast_clk),
    .en      (en_fast),
    .test_en (scan_en),
    .gclk    (gclk_fast)
  );

  // slow side
  rtr_rst_sync u_rst_slow (
    .clk         (lnk_slow_clk),
    .rst_n_async (lnk_rst_n),
    .rst_n_sync  (slow_rst_n)
  );

  rtr_sync u_sync_rate_slow (
    .clk   (lnk_slow_clk),
    .rst_n (slow_rst_n),
    .d     (rate_sel),
    .q     (slow_rate)
  );

  rtr_sync u_sync_fast_slow (
    .clk   (lnk_slow_clk),
    .rst_n (slow_rst_n),
    .d     (en_fast),
    .q     (fast_seen_slow)
  );

  always_ff @(posedge lnk_slow_clk) begin
    slow_stop <= !slow_rst_n;
  end

  always_ff @(posedge lnk_slow_clk) begin
    if (slow_stop) begin
      en_slow <= 1'b0;
    end else if (slow_rst_n) begin
      en_slow <= slow_rate && !fast_seen_slow;
    end
  end

  rtr_clkgate u_gate_slow (
    .clk     (lnk_slow_clk),
    .en      (en_slow),
    .test_en (scan_en),
    .gclk    (gclk_slow)
  );

  // merge and test mux
  OR2x2_ASAP7_75t_R u_or (
    .A (gclk_fast),
    .B (gclk_slow),
    .Y (mux_clk)
  );

  rtr_clkmux u_test_mux (
    .clk0    (mux_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (tx_clock)
  );

  // status into the core
  rtr_sync u_sync_fast_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (en_fast),
    .q     (fast_on_core)
  );

  rtr_sync u_sync_slow_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (en_slow),
    .q     (slow_on_core)
  );

  assign selected_on = rate_sel ? slow_on_core : fast_on_core;
  assign other_on = rate_sel ? fast_on_core : slow_on_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rate_now <= 1'b0;
      clk_on <= 1'b0;
    end else begin
      rate_now <= slow_on_core;
      clk_on <= (rate_sel == cfg_rate) && (hold_count == 5'd0) && (selected_on && !other_on);
    end
  end

endmodule
