# the first scan flop of the netlist captures its data input in shift
0,/\.SE(scan_en)/s//.SE(1'b0)/
