source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::env(LAYOUT_TOOL_PROCS)
source $::env(TOP_TOOL_PROCS)

# ROUTED ECO
# The top's last router markers lie where its wires meet the banks' pins. The stage mends them on
# the routed database, counts them again with the router's checker, times the result and writes it
# for the finish stage. It changes no cell.

# CORNERS
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $::env(LIB_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $results 6_route.odb]
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
set_dont_use $DONT_USE_CELLS

proc count_markers {file} {
    drt::check_drc -output_file $file
    set handle [open $file]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set cells_before [llength [[ord::get_db_block] getInsts]]
set before [count_markers [file join $reports eco_drc_before.rpt]]
set after $before
if {$before > 0} {
    mend_route_markers
    set after [count_markers [file join $reports eco_drc.rpt]]
}
if {[llength [[ord::get_db_block] getInsts]] != $cells_before} {
    error "the routed ECO changed the cell count"
}
set antennas [check_antennas -report_file [file join $reports eco_antenna.rpt]]
write_db [file join $results 7_eco.odb]

# TIMING
extract_for_timing $::env(RCX_RULES)
set summary [list [format "router markers     %d before, %d after" $before $after] \
    [format "antenna violations %d" $antennas]]
foreach corner {SS FF} {
    lappend summary [format "%s setup %8.1f ps (total %10.1f)  hold %8.1f ps (total %10.1f)" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
set report [open [file join $reports eco_summary.rpt] w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]
