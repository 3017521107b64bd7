0,/ clock uncertainty$/s/-\(0\.[0-9]*\)\( *-\{0,1\}[0-9.]*   clock uncertainty\)$/ \1\2/
