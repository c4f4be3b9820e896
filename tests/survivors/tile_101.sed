# Tile survivor 101: advance stuck at 1 for next_use_q alone, which then loads the row two phases
# ahead in every cycle without a reset or a commit.
/^      peek_retire <= row_ahead_3\[40\];$/{
n
a\
    if (rst_n && !commit) begin\
      next_use_q <= row_ahead_2[7:0];\
    end
}
