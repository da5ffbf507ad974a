# the fast clock gate of the transmit mux becomes a plain AND, so the enable,
# which changes just after a rising edge, is no longer held across the edge
/u_txclk\.u_gate_fast\.u_icg /,/;/ {
  s/ICGx1_ASAP7_75t_R/AND2x2_ASAP7_75t_R/
  s/\.ENA(/.A(/
  s/\.GCLK(/.Y(/
  /\.SE(/d
  s/\.CLK(/.B(/
}
