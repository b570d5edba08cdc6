# Bit 17 of port 0's lane 1 stuck at zero: the driving cell is cut off the port
s/\.Y(tx0_lane1_data\[17\]));$/.Y());\n assign tx0_lane1_data[17] = 1'b0;/
