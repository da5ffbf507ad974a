# the case analysis on the idle link clock's gate names a gate that the layout does not have
s/u_txclk\.u_gate_slow\./u_txclk.u_gate_spare./
