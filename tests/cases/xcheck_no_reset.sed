# every reset starts high and stays high, so nothing in the design is ever reset
s/\(reg core_rst_n\) = 0;/\1 = 1;/
s/\(reg lnk_rst_n\) = 0;/\1 = 1;/
s/\(reg \[3:0\] rx_rst_n\) = 0;/\1 = 4'hF;/
