module rtr_rst_sync #(
  parameter bit CLEAR_ALL_STAGES = 1'b0
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic async_q1;
  logic async_q2;
  logic plain_q1;
  logic plain_q2;
  logic plain_clear_n;

  // cleared without a clock, which lets a stopped clock still take the reset
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      async_q1 <= 1'b0;
      async_q2 <= 1'b0;
    end else begin
      async_q1 <= 1'b1;
      async_q2 <= async_q1;
    end
  end

  // A domain whose clock can be stopped when the reset arrives clears every stage at
  // once, so its output asserts without a clock edge. Elsewhere the output both asserts
  // and releases on an edge of the domain's clock.
  assign plain_clear_n = CLEAR_ALL_STAGES ? rst_n_async : 1'b1;

  always_ff @(posedge clk or negedge plain_clear_n) begin
    if (!plain_clear_n) begin
      plain_q1 <= 1'b0;
      plain_q2 <= 1'b0;
    end else begin
      plain_q1 <= async_q2;
      plain_q2 <= plain_q1;
    end
  end

  assign rst_n_sync = plain_q2;

endmodule
