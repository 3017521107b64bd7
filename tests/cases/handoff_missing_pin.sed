/^  PIN cmp_rdata\[5\]$/,/^  END cmp_rdata\[5\]$/d
