module rtr_rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic async_q1;
  logic async_q2;
  logic plain_q1;
  logic plain_q2;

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

  always_ff @(posedge clk) begin
    plain_q1 <= async_q2;
    plain_q2 <= plain_q1;
  end

  assign rst_n_sync = plain_q2;

endmodule
