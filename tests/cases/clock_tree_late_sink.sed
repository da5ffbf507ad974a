# one transmit register behind the link clock mux takes its clock through
# eight more buffers, so it alone ends past the link insertion limit
/ \\u_tx\.pair\[9\]\$_SDFFE_PN0P_  (\.CLK(/{
h
s/(\.CLK([^)]*)/(.CLK(late_clk_8)/
}
/^endmodule$/{
x
s/.*(\.CLK(\([^)]*\)).*/ BUFx2_ASAP7_75t_R late_buf_1 (.A(\1), .Y(late_clk_1));\
 BUFx2_ASAP7_75t_R late_buf_2 (.A(late_clk_1), .Y(late_clk_2));\
 BUFx2_ASAP7_75t_R late_buf_3 (.A(late_clk_2), .Y(late_clk_3));\
 BUFx2_ASAP7_75t_R late_buf_4 (.A(late_clk_3), .Y(late_clk_4));\
 BUFx2_ASAP7_75t_R late_buf_5 (.A(late_clk_4), .Y(late_clk_5));\
 BUFx2_ASAP7_75t_R late_buf_6 (.A(late_clk_5), .Y(late_clk_6));\
 BUFx2_ASAP7_75t_R late_buf_7 (.A(late_clk_6), .Y(late_clk_7));\
 BUFx2_ASAP7_75t_R late_buf_8 (.A(late_clk_7), .Y(late_clk_8));/
G
}
