# Chain 1 loses its link between the inverter and flop_4
s/\.SI(q3_inverted)/.SI(1'b0)/
