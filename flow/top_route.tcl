source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::env(LAYOUT_TOOL_PROCS)
source $::env(TOP_TOOL_PROCS)
source [file join $flow_dir top_port_order.tcl]
source [file join $flow_dir port_buffers.tcl]

# STAGE SETTINGS
# The top's settings file may set any of these first.
foreach {name value} {
    CLOCK_WIRE_LAYER M5
    HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    ROUTE_SETUP_MARGIN 10
    ROUTE_HOLD_MARGIN -0.5
    ROUTE_HOLD_BUFFER_PERCENT 50
    ROUTE_REPAIR_HOLD_MARGIN 1
    ROUTE_CONGESTION_ITERATIONS 100
    ROUTE_LAYER_ADJUSTMENTS {}
    ROUTE_SETUP_LIMIT -15
    ROUTE_HOLD_LIMIT -5
    DETAILED_ROUTE_ITERATIONS 40
    ROUTE_OVERFLOW_LIMIT 0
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
read_db [file join $results 5_cts.odb]
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# Worst and total slack of each corner, setup then hold
proc corner_slacks {} {
    set slacks {}
    foreach corner {SS FF} {
        lappend slacks $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]
    }
    return $slacks
}

proc summary_lines {step slacks} {
    set lines {}
    foreach {corner setup setup_total hold hold_total} $slacks {
        lappend lines [format "%-8s %s setup %8.1f ps (total %10.1f)  hold %8.1f ps (total %10.1f)" \
            $step $corner $setup $setup_total $hold $hold_total]
    }
    return $lines
}

# Global route; returns the use and overflow of its congestion table, and the overflow of each layer.
# The spine converges slowly, so the route takes more rounds than its default end allows.
proc route_globally {report_file} {
    with_output_to_variable route_log {
        global_route -allow_congestion -verbose -congestion_report_file $report_file \
            -congestion_iterations $::ROUTE_CONGESTION_ITERATIONS
    }
    puts -nonewline $route_log
    if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+\d+ /\s*\d+ /\s*(\d+)} $route_log -> \
            resource demand usage overflow]} {
        error "the global route printed no congestion table"
    }
    set layers {}
    foreach {line layer} [regexp -all -inline -line {^(M\d)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s*\d+ /\s*\d+$} $route_log] {
        lappend layers $layer [lindex $line end]
    }
    return [list $usage $overflow $layers]
}

proc route_lines {step usage overflow layers} {
    set by_layer [lmap {layer count} $layers {format "%s %d" $layer $count}]
    return [list [format "%-8s %6.2f %% of the tracks, overflow %d (%s)" $step $usage $overflow [join $by_layer ", "]]]
}

# GLOBAL ROUTE
# The ports take their pins in the order of their cells, as the placement and the tree left them.
set moved [order_edge_ports]
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
foreach {layer adjustment} $ROUTE_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [route_globally [file join $reports route_congestion_first.rpt]] usage overflow layers
estimate_parasitics -global_routing
set summary [route_lines routed $usage $overflow $layers]
lappend summary {*}[summary_lines routed [corner_slacks]]

# REPAIR
# Cells that the repairs add or move get their routes at the end of the incremental session, so
# that later repairs see routed wires.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
# The inputs of the compute and render ports want hold padding at both corners: their delays count
# from the mean clock arrival, and the derates on the deep tree open the gap. The padding needs more
# cells than the repair's default share.
unset_dont_use $HOLD_DELAY_CELLS
keep_port_buffers $HOLD_KEPT_PORTS
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN -max_buffer_percent $ROUTE_HOLD_BUFFER_PERCENT
repair_hold_misses 0
release_port_buffers
set_dont_use $HOLD_DELAY_CELLS
detailed_placement
check_placement -verbose
global_route -end_incremental

# The guides for detailed routing come from a full route of the repaired placement, whose
# congestion is the one that counts. The ports follow their cells once more, which shortens some
# input wires, so hold is repaired again where that route misses it.
incr moved [order_edge_ports]
lassign [route_globally [file join $reports route_congestion.rpt]] usage overflow layers
estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_use $HOLD_DELAY_CELLS
keep_port_buffers $HOLD_KEPT_PORTS
repair_hold_misses 0
release_port_buffers
set_dont_use $HOLD_DELAY_CELLS
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
set slacks [corner_slacks]
lappend summary {*}[route_lines repaired $usage $overflow $layers]
lappend summary [format "%-8s %d edge ports moved to follow their cells" repaired $moved]
lappend summary {*}[summary_lines repaired $slacks]

report_checks -corner SS -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $reports route_global_setup.rpt]
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 \
        > [file join $reports route_global_hold_$corner.rpt]
}
write_db [file join $results 6_1_global.odb]

# ROUTING GATE
# Detailed routing starts only on a global route without overflow and with timing nearly met.
set worst_setup [tcl::mathfunc::min [lindex $slacks 1] [lindex $slacks 6]]
set worst_hold [tcl::mathfunc::min [lindex $slacks 3] [lindex $slacks 8]]
set report [open [file join $reports route_summary.rpt] w]
puts $report [join $summary "\n"]
close $report
if {$overflow > $ROUTE_OVERFLOW_LIMIT || $worst_setup < $ROUTE_SETUP_LIMIT || $worst_hold < $ROUTE_HOLD_LIMIT} {
    error [format "global route not fit for detailed routing: overflow %d, setup %.1f ps, hold %.1f ps" \
        $overflow $worst_setup $worst_hold]
}

# DETAILED ROUTE
set drc_file [file join $reports route_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $DETAILED_ROUTE_ITERATIONS -verbose 1
set violations 0
if {[file exists $drc_file]} {
    set file [open $drc_file]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
}

# ANTENNAS
set antennas [check_antennas -report_file [file join $reports route_antenna.rpt]]

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db [file join $results 6_route.odb]

# TIMING
extract_for_timing $::env(RCX_RULES)
set slacks [corner_slacks]
lappend summary {*}[summary_lines extracted $slacks]
report_checks -corner SS -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $reports route_setup.rpt]
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 \
        > [file join $reports route_hold_$corner.rpt]
}

# ROUTED REPAIR
# The input registers can miss hold by a few ps on extracted wires. The repair pads them on the
# routed top, routes the nets that it changed and extracts again; the router's checker then counts
# the markers afresh.
if {[tcl::mathfunc::min [lindex $slacks 3] [lindex $slacks 8]] < 0} {
    unset_dont_use $HOLD_DELAY_CELLS
    keep_port_buffers $HOLD_KEPT_PORTS
    repair_routed_top $::env(RCX_RULES) $ROUTE_REPAIR_HOLD_MARGIN
    release_port_buffers
    set_dont_use $HOLD_DELAY_CELLS
    set drc_file [file join $reports route_drc_repaired.rpt]
    drt::check_drc -output_file $drc_file
    set file [open $drc_file]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    set antennas [check_antennas -report_file [file join $reports route_antenna.rpt]]
    write_db [file join $results 6_route.odb]
    extract_for_timing $::env(RCX_RULES)
    set slacks [corner_slacks]
    lappend summary {*}[summary_lines repaired $slacks]
    report_checks -corner SS -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > [file join $reports route_setup.rpt]
    foreach corner {SS FF} {
        report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 \
            > [file join $reports route_hold_$corner.rpt]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports route_limits.rpt]

set report [open [file join $reports route_summary.rpt] w]
puts $report [join $summary "\n"]
puts $report [format "router violations  %d" $violations]
puts $report [format "antenna violations %d" $antennas]
close $report
set file [open [file join $reports route_summary.rpt]]
puts -nonewline [read $file]
close $file
