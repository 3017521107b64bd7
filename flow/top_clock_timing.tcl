source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::env(LAYOUT_TOOL_PROCS)
source $::env(TOP_TOOL_PROCS)
source [file join $flow_dir port_buffers.tcl]

# TIMING AFTER THE CLOCK SLEW ECO
# A clock gate that the slew ECO takes one size up drives its registers earlier, and the input
# paths that those registers capture lose that time. The routed top is repaired again at SS and FF
# with a setup margin, the changed nets are routed and extracted again, and the router's checker
# counts the markers afresh.
# The hold settings default as in the route stage.
if {![info exists CLOCK_TIMING_SETUP_MARGIN]} {
    error "the timing stage after the clock slew ECO needs CLOCK_TIMING_SETUP_MARGIN in the level's settings"
}
foreach {name value} {
    HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    ROUTE_REPAIR_HOLD_MARGIN 1
    HOLD_KEPT_PORTS {}
} {
    if {![info exists $name]} {
        set $name $value
    }
}

# CORNERS
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $::env(LIB_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $results 7_clock.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

proc slack_lines {step} {
    set lines {}
    foreach corner {SS FF} {
        lappend lines [format "%-8s %s setup %8.1f ps (total %10.1f)  hold %8.1f ps (total %10.1f)" $step \
            $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    return $lines
}

extract_for_timing $::env(RCX_RULES)
set summary [slack_lines before]
set cells_before [llength [$block getInsts]]

# REPAIR
unset_dont_use $HOLD_DELAY_CELLS
keep_port_buffers $HOLD_KEPT_PORTS
repair_routed_top_setup $::env(RCX_RULES) $CLOCK_TIMING_SETUP_MARGIN $ROUTE_REPAIR_HOLD_MARGIN
release_port_buffers
set_dont_use $HOLD_DELAY_CELLS

set drc_file [file join $reports clock_timing_drc.rpt]
drt::check_drc -output_file $drc_file
set handle [open $drc_file]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file [file join $reports clock_timing_antenna.rpt]]
write_db [file join $results 7_timing.odb]

# REPORT
extract_for_timing $::env(RCX_RULES)
lappend summary {*}[slack_lines after]
lappend summary [format "cells              %d before, %d after" $cells_before [llength [$block getInsts]]]
lappend summary [format "router violations  %d" $violations]
lappend summary [format "antenna violations %d" $antennas]
report_checks -corner SS -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $reports clock_timing_setup.rpt]
report_checks -corner FF -path_delay min -group_path_count 10 -digits 1 \
    > [file join $reports clock_timing_hold_FF.rpt]
set report [open [file join $reports clock_timing_summary.rpt] w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]
if {$violations} {
    error "the timing repair after the clock slew ECO left $violations router violations"
}
