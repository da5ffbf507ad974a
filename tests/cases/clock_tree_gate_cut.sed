# the first clock gate on a core_clk leaf of the partition loses its clock, and its row with it
0,/^    \.CLK(clknet_leaf_[0-9]*_core_clock));$/s//    .CLK(1'b0));/
