module rtr_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       count_grants,
  input  logic       load,
  input  logic [1:0] load_esc,
  input  logic [3:0] load_sh,
  input  logic       return_esc,
  input  logic       return_sh,
  input  logic       grant_esc,
  input  logic       grant_sh,
  output logic [1:0] cred_esc,
  output logic [3:0] cred_sh
);

  localparam logic [2:0] ESC_MAX = 3'd2;
  localparam logic [4:0] SH_MAX = 5'd14;

  logic [2:0] base_esc;
  logic [4:0] base_sh;
  logic       take_esc;
  logic       take_sh;
  logic [2:0] next_esc;
  logic [4:0] next_sh;

  // grant strobes count only while UP, since strobes of grants made before the top saw
  // the link leave UP belong to packets that the port discards
  assign take_esc = grant_esc && count_grants;
  assign take_sh = grant_sh && count_grants;

  assign base_esc = load ? {1'b0, load_esc} : {1'b0, cred_esc};
  assign base_sh = load ? {1'b0, load_sh} : {1'b0, cred_sh};
  assign next_esc = base_esc + {2'd0, return_esc} - {2'd0, take_esc};
  assign next_sh = base_sh + {4'd0, return_sh} - {4'd0, take_sh};

  // saturate, to keep a broken peer from wrapping the counts
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cred_esc <= '0;
      cred_sh <= '0;
    end else begin
      cred_esc <= next_esc[2] ? 2'd0 : (next_esc > ESC_MAX) ? ESC_MAX[1:0] : next_esc[1:0];
      cred_sh <= next_sh[4] ? 4'd0 : (next_sh > SH_MAX) ? SH_MAX[3:0] : next_sh[3:0];
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(take_esc && !return_esc && base_esc == 3'd0));
      assert (!(take_sh && !return_sh && base_sh == 5'd0));
      assert (!(return_esc && !take_esc && base_esc == ESC_MAX));
      assert (!(return_sh && !take_sh && base_sh == SH_MAX));
      assert (!(load && (load_esc > ESC_MAX[1:0] || load_sh > SH_MAX[3:0])));
    end
  end

endmodule
