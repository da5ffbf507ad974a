module rtr_crc (
  input  logic [142:0] message,
  output logic [15:0]  crc
);

  // bit-serial definition, unrolled by synthesis into the parallel XOR network
  always_comb begin
    logic [15:0] state;
    logic        feedback;
    state = 16'hFFFF;
    for (int i = 142; i >= 0; i--) begin
      feedback = state[15] ^ message[i];
      state = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ 16'h1021;
      end
    end
    crc = state;
  end

endmodule
