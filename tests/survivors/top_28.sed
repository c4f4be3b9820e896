# Top survivor 28: bit 1 of the lane count stuck at 0 at the input of '>= 4', port 4 (enough_request).
s/^    assign enough_request = (lane_count(request_mask_q & ~down_q) >= 4'd4);$/    assign enough_request = ((lane_count(request_mask_q \& ~down_q) \& ((p == 4) ? 4'b1101 : 4'b1111)) >= 4'd4);/
