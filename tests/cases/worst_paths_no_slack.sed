/ slack (\(MET\|VIOLATED\))$/d
