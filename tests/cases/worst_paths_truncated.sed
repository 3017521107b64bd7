/data arrival time/,$d
