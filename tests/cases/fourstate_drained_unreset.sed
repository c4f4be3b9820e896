# The tile's drained flop loses its reset value, so it is X until the first stall.
s/^      drained <= 1'b0;$/      drained <= drained;/
