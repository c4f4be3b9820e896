# The remap manager raising build together with its commit, which the tile must never see.
s/^                commit\[p\] <= 1'b1;$/                commit[p] <= 1'b1;\
                build[p] <= 1'b1;/
