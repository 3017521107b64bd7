# MODE AND PURPOSE
# sdc_mode is set by the mode file (func or shift). ::sdc_purpose is signoff unless the layout flow sets
# layout (scan_en left free) or views (no port drivers, for the partition's timing views).
if {![info exists sdc_mode]} { set sdc_mode func }
set purpose signoff
if {[info exists ::sdc_purpose]} { set purpose $::sdc_purpose }

# The bank of the 1.25 GHz speed grade: the constraints of tlt_bank at the grade's period.
if {$sdc_mode eq "func"} {
    set gpu_period 800
} else {
    set gpu_period 10000
}

# GPU_CLK
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]
set_clock_uncertainty -setup 27 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its arcs take twice the derate of the cells. The layout
# derates its late arcs by the kit's own SS to TT ratio instead, as measured on the standard cells
# (451.8 against 363.9 ps of port reference latency in release 1.1, 1.24), so that the read cycle
# and the paths into the macro close with the margin that a slow macro would need.
set sram_late_derate 1.10
if {$purpose eq "layout"} {
    set sram_late_derate 1.24
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay $sram_late_derate [get_lib_cells */fakeram_256x64]

# SCAN ENABLE
if {$purpose eq "layout"} {
    # The layout flow leaves scan_en free so that the shift paths keep their hold checks. The bound
    # asks for a buffer tree that reaches every clock gate and scan flop within one period.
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
set_max_transition 100 [all_outputs]

# SPINE PORTS
# The spine between the top's registers and the bank pins takes 60% of the period on either side,
# which leaves 40% for the port buffer and wire to the bank's edge registers.
source /opt/signoff/sdc.tcl
set spine_share 0.60
set spine_delay [expr {$spine_share * $gpu_period}]
set outside [at_mean_arrival gpu_clk]
set inputs [all_inputs -no_clocks]
if {$purpose eq "layout"} {
    set inputs [delete_from_list $inputs [get_ports scan_en]]
}
set_input_delay {*}$outside -max $spine_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $spine_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# TEST PORTS
# The partition's timing views keep the scan arcs, so that the top can time its chains through the
# banks. The top cuts them at its own scan ports in functional mode. The layout keeps them too,
# because with scan_en free its functional session also repairs the shift hold paths.
if {$sdc_mode eq "func" && $purpose eq "signoff"} {
    # The scan inputs carry no data in functional mode, where scan_en holds every scan mux on its
    # data input. The shift mode times the chains.
    set_false_path -from [get_ports scan_in*]
    # The scan outputs carry no data in functional mode either.
    set_false_path -to [get_ports scan_out*]
}
