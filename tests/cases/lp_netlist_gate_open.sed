# The enable of stream 0's odd bank clock gate tied high, so that bank is clocked in every cycle
/^ ICG[0-9A-Za-z_]* \\u_channel0\.u_bank_odd_gate\.u_icg /,/;$/{
  s/\.ENA([^)]*)/.ENA(1'b1)/
}
