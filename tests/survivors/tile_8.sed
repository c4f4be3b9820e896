# Tile survivor 8: the stall, commit, arrival, ready and window terms of drained stuck at 1.
s/^      drained <= stall_q && !commit && !in_valid && !ready_q && window_clear && (&lane_idle);$/      drained <= (\&lane_idle);/
