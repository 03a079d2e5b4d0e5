# Put one banned cell into the netlist, for the census check
0,/NAND2xp5_ASAP7_75t_R /s//NAND2xp33_ASAP7_75t_R /
