# The first two-input AND of the netlist becomes an OR.
0,/^ *sg13g2_and2_1 /s/^\( *\)sg13g2_and2_1 /\1sg13g2_or2_1 /
