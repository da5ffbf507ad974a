# the first net's resistor section loses its header, as in a SPEF cut short
0,/^\*RES$/{/^\*RES$/d}
