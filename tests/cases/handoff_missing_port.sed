$a set_input_delay 100.0000 -clock [get_clocks {gpu_clk}] -max [get_ports {rnd_missing}]
