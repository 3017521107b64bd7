0,/ clock uncertainty$/s/ clock uncertainty$/ clock jitter allowance/
