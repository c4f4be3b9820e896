# The two flops of the TAP's status request synchronizer lose their asynchronous clear. Each becomes
# a flop without reset, as before the synchronizer was reset, and its clear and set pins are dropped.
/^ *DFFASRHQNx[0-9]*_ASAP7_75t_[A-Z]* \\u_tap\.u_status_req_sync\./{
  :statement
  /;[[:space:]]*$/!{
    N
    b statement
  }
  s/DFFASRHQNx[0-9]*_\(ASAP7_75t_[A-Z]*\)/DFFHQNx1_\1/
  s/,[[:space:]]*\.\(RESETN\|SETN\)([^()]*)//g
  s/\.\(RESETN\|SETN\)([^()]*)[[:space:]]*,[[:space:]]*//g
}
