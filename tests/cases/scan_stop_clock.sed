# Tie the clock of the first scan flop in the netlist low
0,/^\( *SDFHx[0-9]*_ASAP7_75t_[A-Z]* .*(\)\.CLK([^)]*)/s//\1.CLK(1'b0)/
