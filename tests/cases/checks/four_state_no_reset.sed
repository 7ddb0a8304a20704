# Drops the reset of the map request's valid register
s/request_valid_q <= 1'b0;/request_valid_q <= request_valid_q;/
