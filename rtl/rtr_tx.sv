module rtr_tx
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_empty,
  input  entry_t      fifo_rd_data,
  output logic        fifo_rd_en,
  output logic [63:0] phytx_data,
  output logic [15:0] phytx_ctl
);

  logic        second_word;
  entry_t      pair;
  logic [14:0] first_ctl;
  logic [15:0] crc;
  logic [63:0] second_data;
  logic [15:0] second_ctl;
  logic [63:0] word_data;
  logic [15:0] word_ctl;

  // one entry per pair, read while the second word goes out
  assign fifo_rd_en = second_word && !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
    end else if (second_word) begin
      pair <= fifo_empty ? '0 : fifo_rd_data;
    end
  end

  // first word control and CRC
  assign first_ctl[0] = 1'b1;
  assign first_ctl[2:1] = pair.kind;
  assign first_ctl[3] = pair.head;
  assign first_ctl[4] = pair.tail;
  assign first_ctl[7:5] = pair.vc;
  assign first_ctl[8] = pair.poison;
  assign first_ctl[9] = pair.ret_esc;
  assign first_ctl[10] = pair.ret_sh;
  assign first_ctl[14:11] = 4'd0;

  rtr_crc u_crc (
    .message ({pair.data, first_ctl}),
    .crc     (crc)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_word <= 1'b0;
      word_data <= '0;
      word_ctl <= '0;
      second_data <= '0;
      second_ctl <= '0;
    end else if (!second_word) begin
      second_word <= 1'b1;
      word_data <= pair.data[63:0];
      word_ctl <= {crc[15], first_ctl};
      second_data <= pair.data[127:64];
      second_ctl <= {crc[14:0], 1'b0};
    end else begin
      second_word <= 1'b0;
      word_data <= second_data;
      word_ctl <= second_ctl;
    end
  end

  // The reset asserts without a clock edge and clears the pins at once, because the
  // clock can be stopped when it arrives. It releases on an edge, when the words are zero.
  assign phytx_data = word_data & {64{rst_n}};
  assign phytx_ctl = word_ctl & {16{rst_n}};

endmodule
