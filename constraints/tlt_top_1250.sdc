# MODE AND PURPOSE
# sdc_mode is set by the mode file (func or shift). ::sdc_purpose is signoff unless the layout flow sets
# layout (scan_en left free) or views (no port drivers).
if {![info exists sdc_mode]} { set sdc_mode func }
set purpose signoff
if {[info exists ::sdc_purpose]} { set purpose $::sdc_purpose }

# The top of the 1.25 GHz speed grade: the constraints of tlt_top at the grade's period. The render
# and compute ports keep their shares of it (40% and 50%, 320 and 400 ps), and each side adds a
# window of 30 ps in which the neighbouring registers may be clocked early or late against the port
# reference: an input arrives 30 ps early (min -30 ps) or late (max +30 ps), and an output is captured
# 30 ps early (max +30 ps) or must be held 30 ps longer (min -30 ps).
if {$sdc_mode eq "func"} {
    set gpu_period 800
    set cfg_period 4000
    set render_budget 350
    set compute_budget 430
    set window 30
    set register_budget 1800
} else {
    set gpu_period 10000
    set cfg_period 10000
    set render_budget 4000
    set compute_budget 4000
    set window 0
    set register_budget 4000
}
set test_budget 4000
if {$purpose eq "layout"} {
    # The layout's functional session also times the chains (see TEST PORTS), for their hold repair.
    # They shift at the shift mode's 10 ns, so the ports take only 100 ps outside there, which leaves a
    # bank's scan_out its whole path through the spine to the port (about 630 ps at SS) and the path
    # from a scan_in port to its chain head room for the hold buffers. At 800 ps the ports take no
    # time outside, since the longest bank scan_out took 712 ps at placement.
    set test_budget 0
}

# GPU_CLK
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]

# CFG_CLK
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# UNCERTAINTY AND TREE
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CLOCK CROSSINGS
# cfg_clk and gpu_clk are asynchronous. Requests and acknowledges cross as levels through two-flop
# synchronizers, and the address, write data and read data are held stable while the level is up.
# Each direction is bounded to one gpu_clk period, well inside the two-flop delay, so the held words
# settle before the synchronized level is seen.
set crossing_bound $gpu_period
# Request level and held request words into gpu_clk, bounded as above.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to [get_clocks gpu_clk]
# Acknowledge level and held read data into cfg_clk, bounded as above.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks gpu_clk] -to [get_clocks cfg_clk]
# Hold has no meaning between asynchronous clocks, and the bound covers the late side.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks gpu_clk]
# Hold has no meaning between asynchronous clocks, and the bound covers the late side.
set_false_path -hold -from [get_clocks gpu_clk] -to [get_clocks cfg_clk]

# RESETS
# gpu_rst_n and cfg_rst_n assert asynchronously at the reset synchronizers and are released by them
# in their own domains, so the pins have no clock. Bound the pin to the synchronizers instead.
set reset_pins [get_ports {gpu_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_pins
# The reset pins are asynchronous and have no hold relation to either clock.
set_false_path -hold -from $reset_pins

# SCAN ENABLE
if {$purpose eq "layout"} {
    # The layout flow leaves scan_en free so that the shift paths keep their hold checks. The bound
    # asks for a buffer tree that reaches every clock gate and scan flop within one gpu_clk period.
    set_max_delay -ignore_clock_latency $gpu_period -from [get_ports scan_en]
} elseif {$sdc_mode eq "func"} {
    # Functional mode holds the scan muxes and the clock gates' test enables off.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds the scan muxes on and every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
if {$purpose ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# RENDER PORT
source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set render_inputs [get_ports rnd_* -filter "direction == input"]
set render_outputs [get_ports rnd_* -filter "direction == output"]
set_input_delay {*}$gpu_outside -max $render_budget $render_inputs
set_input_delay {*}$gpu_outside -min [expr {-$window}] $render_inputs
set_output_delay {*}$gpu_outside -max $render_budget $render_outputs
set_output_delay {*}$gpu_outside -min [expr {-$window}] $render_outputs

# COMPUTE PORT
set compute_inputs [get_ports cmp_* -filter "direction == input"]
set compute_outputs [get_ports cmp_* -filter "direction == output"]
set_input_delay {*}$gpu_outside -max $compute_budget $compute_inputs
set_input_delay {*}$gpu_outside -min [expr {-$window}] $compute_inputs
set_output_delay {*}$gpu_outside -max $compute_budget $compute_outputs
set_output_delay {*}$gpu_outside -min [expr {-$window}] $compute_outputs

# REGISTER PORT
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max $register_budget $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max $register_budget $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# TEST PORTS
# Chain 72 is the cfg_clk chain, the other chains shift on gpu_clk.
set cfg_scan_in [get_ports {scan_in[72]}]
set cfg_scan_out [get_ports {scan_out[72]}]
set gpu_scan_in [delete_from_list [get_ports scan_in*] $cfg_scan_in]
set gpu_scan_out [delete_from_list [get_ports scan_out*] $cfg_scan_out]
set gpu_test_inputs $gpu_scan_in
if {$purpose ne "layout"} {
    lappend gpu_test_inputs {*}[get_ports scan_en]
}
set_input_delay {*}$gpu_outside -max $test_budget $gpu_test_inputs
set_input_delay {*}$gpu_outside -min 0 $gpu_test_inputs
set_output_delay {*}$gpu_outside -max $test_budget $gpu_scan_out
set_output_delay {*}$gpu_outside -min 0 $gpu_scan_out
set_input_delay {*}$cfg_outside -max $test_budget $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max $test_budget $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out

# The layout leaves scan_en free and keeps the chains timed in its functional session, so that hold
# is repaired from each scan_in port to its chain head and from each chain tail to its scan_out.
if {$sdc_mode eq "func" && $purpose eq "signoff"} {
    # The scan inputs carry no data in functional mode, where scan_en holds every scan mux on its
    # data input. The shift mode times the chains.
    set_false_path -from [get_ports scan_in*]
    # The scan outputs carry no data in functional mode either.
    set_false_path -to [get_ports scan_out*]
}
