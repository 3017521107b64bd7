/^Endpoint:/,/^Path Group:/{/^Path Group:/!d}
