# The TAP's status request synchronizer on tck loses its asynchronous clear, as it was at the RTL freeze.
/^  ldr_sync_aclr u_status_req_sync (/,/^  );/{
  s/ldr_sync_aclr/ldr_sync/
  s/\.rst_n (rst_n)/.rst_n (1'b1)/
}
