module rtr_crc (
  input  logic [142:0] message,
  output logic [15:0]  crc
);

  // The CRC is linear in the message, so each output bit is the XOR of a fixed set of
  // message bits and a constant. The sets are worked out from the bit-serial definition
  // at elaboration, which leaves synthesis a balanced XOR tree per bit rather than the
  // 143-step chain of the serial form.
  function automatic logic [15:0] crc_serial(input logic [142:0] bits, input logic [15:0] start);
    logic [15:0] state;
    logic        feedback;
    state = start;
    for (int i = 142; i >= 0; i--) begin
      feedback = state[15] ^ bits[i];
      state = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ 16'h1021;
      end
    end
    return state;
  endfunction

  function automatic logic [142:0] crc_mask(input int position);
    logic [15:0] column;
    for (int i = 0; i < 143; i++) begin
      column = crc_serial(143'(1) << i, 16'h0000);
      crc_mask[i] = column[position];
    end
  endfunction

  localparam logic [15:0] ZERO_MESSAGE = crc_serial('0, 16'hFFFF);

  for (genvar j = 0; j < 16; j++) begin : g_bit
    localparam logic [142:0] MASK = crc_mask(j);

    assign crc[j] = ZERO_MESSAGE[j] ^ (^(message & MASK));
  end

endmodule
