module rtr_route (
  input  logic [5:0] dst_x,
  input  logic [5:0] dst_y,
  input  logic [5:0] my_x,
  input  logic [5:0] my_y,
  input  logic [5:0] size_x,
  input  logic [5:0] size_y,
  output logic [4:0] route_min,
  output logic [2:0] route_esc
);

  logic [5:0] dx;
  logic [5:0] dy;
  logic [6:0] dx2;
  logic [6:0] dy2;
  logic       x_zero;
  logic       y_zero;
  logic       x_plus;
  logic       x_minus;
  logic       y_plus;
  logic       y_minus;

  // offsets modulo the ring size
  always_comb begin
    if (dst_x >= my_x) begin
      dx = dst_x - my_x;
    end else begin
      dx = dst_x + size_x - my_x;
    end
    if (dst_y >= my_y) begin
      dy = dst_y - my_y;
    end else begin
      dy = dst_y + size_y - my_y;
    end
  end

  assign dx2 = {dx, 1'b0};
  assign dy2 = {dy, 1'b0};
  assign x_zero = (dx == 6'd0);
  assign y_zero = (dy == 6'd0);

  // minimal directions, both on a tie
  assign x_plus = !x_zero && (dx2 <= {1'b0, size_x});
  assign x_minus = !x_zero && (dx2 >= {1'b0, size_x});
  assign y_plus = !y_zero && (dy2 <= {1'b0, size_y});
  assign y_minus = !y_zero && (dy2 >= {1'b0, size_y});

  assign route_min[0] = x_minus;
  assign route_min[1] = x_plus;
  assign route_min[2] = y_minus;
  assign route_min[3] = y_plus;
  assign route_min[4] = x_zero && y_zero;

  // escape in dimension order
  always_comb begin
    if (!x_zero) begin
      route_esc = x_plus ? 3'd1 : 3'd0;
    end else if (!y_zero) begin
      route_esc = y_plus ? 3'd3 : 3'd2;
    end else begin
      route_esc = 3'd4;
    end
  end

endmodule
