# deliberate test bug: the first XOR2 of the netlist becomes an XNOR2, which inverts its output
0,/^ XOR2x2_ASAP7_75t_L /s// XNOR2x2_ASAP7_75t_L /
