# Top survivor 10: complete_ok stuck at 1 in S_WAIT under core_in_reset.
/^      S_WAIT: begin$/,/^        end else if (!launched) begin$/s/^          state_next = S_ERROR1;$/          state_next = S_ERROR1;\
          complete_ok = 1'b1;/
