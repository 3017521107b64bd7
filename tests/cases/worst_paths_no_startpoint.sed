/^Startpoint:/,/^Endpoint:/{/^Endpoint:/!d}
