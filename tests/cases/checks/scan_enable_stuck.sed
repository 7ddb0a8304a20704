# flop_1 loads its data input while the others shift
/flop_1 (/,/;/s/\.SE(scan_en)/.SE(1'b0)/
