source $platform/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# signal wires of 20 um or more on M5, M6 and M7 fit 9, 16 and 35% more
# capacitance than the platform gives, against extraction of the routed top of
# release 1.1 (make rc-compare), so the fitted values are used. set_layer_rc
# without -resistance sets it to zero, so the platform's resistance is repeated
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.873E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.037E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.991E-01
