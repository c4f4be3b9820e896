# The first NAND2x1 of the netlist becomes an AND2x2 on the same pins, so its output is inverted.
0,/^ NAND2x1_ASAP7_75t_R /s// AND2x2_ASAP7_75t_R /
