/^The captured status crosses from ``clk`` on a handshake of its own/a\
\
Status crossing\
---------------\
\
The status is held stable while it crosses.
