module rtr_xbar (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [4:0]        in_valid,
  input  logic [4:0][4:0]   in_out,
  input  logic [4:0]        in_head,
  input  logic [4:0]        in_tail,
  input  logic [4:0][2:0]   in_vc,
  input  logic [4:0]        in_poison,
  input  logic [4:0][127:0] in_data,

  output logic [4:0]        out_valid,
  output logic [4:0]        out_head,
  output logic [4:0]        out_tail,
  output logic [4:0][2:0]   out_vc,
  output logic [4:0]        out_poison,
  output logic [4:0][127:0] out_data,
  output logic [2:0]        out_src_nic
);

  logic [4:0][4:0] sel;
  logic [4:0]      any;

  for (genvar o = 0; o < 5; o++) begin : g_sel
    for (genvar i = 0; i < 5; i++) begin : g_in
      assign sel[o][i] = in_valid[i] & in_out[i][o];
    end
    assign any[o] = sel[o] != '0;
  end

  // flit control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_head <= '0;
      out_tail <= '0;
      out_vc <= '0;
      out_poison <= '0;
      out_src_nic <= '0;
    end else begin
      for (int o = 0; o < 5; o++) begin
        logic       head;
        logic       tail;
        logic [2:0] vc;
        logic       poison;
        logic [4:0] inputs;
        inputs = sel[o];
        head = 1'b0;
        tail = 1'b0;
        vc = '0;
        poison = 1'b0;
        for (int i = 0; i < 5; i++) begin
          head = head | (inputs[i] & in_head[i]);
          tail = tail | (inputs[i] & in_tail[i]);
          vc = vc | (in_vc[i] & {3{inputs[i]}});
          poison = poison | (inputs[i] & in_poison[i]);
        end
        out_valid[o] <= any[o];
        out_head[o] <= head;
        out_tail[o] <= tail;
        out_vc[o] <= vc;
        out_poison[o] <= poison;
      end
      out_src_nic <= {sel[4][4], sel[4][3] | sel[4][2], sel[4][3] | sel[4][1]};
    end
  end

  // flit data, loaded only with a flit
  always_ff @(posedge clk) begin
    for (int o = 0; o < 5; o++) begin
      if (any[o]) begin
        logic [127:0] data;
        logic [4:0]   inputs;
        data = '0;
        inputs = sel[o];
        for (int i = 0; i < 5; i++) begin
          data = data | (in_data[i] & {128{inputs[i]}});
        end
        out_data[o] <= data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int o = 0; o < 5; o++) begin
        assert ((sel[o] & (sel[o] - 5'd1)) == '0)
          else $error("two inputs drive crossbar output %0d", o);
      end
    end
  end

endmodule
