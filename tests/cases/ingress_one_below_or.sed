# The first term of one_below in the ingress, line 52, read as an OR with ~gather_valid.
52s/(count_q == GATHER_LIMIT - 8'd1) \& ~gather_valid)/(count_q == GATHER_LIMIT - 8'd1) | ~gather_valid)/
