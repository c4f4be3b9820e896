# Survivor 101 with the use bits shifted by one lane, so next_use_q names other lanes than the row.
/^      peek_retire <= row_ahead_3\[40\];$/{
n
a\
    if (rst_n && !commit) begin\
      next_use_q <= {row_ahead_2[6:0], row_ahead_2[7]};\
    end
}
