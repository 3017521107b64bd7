/^---/{n;s/^\( *\)\([0-9]\)\.\([0-9]*\)   data required time$/\19.\3   data required time/}
