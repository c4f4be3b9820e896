# Survivor 28 moved to bit 2 of the lane count, which '>= 4' reads, so port 4 refuses requests of four lanes.
s/^    assign enough_request = (lane_count(request_mask_q & ~down_q) >= 4'd4);$/    assign enough_request = ((lane_count(request_mask_q \& ~down_q) \& ((p == 4) ? 4'b1011 : 4'b1111)) >= 4'd4);/
