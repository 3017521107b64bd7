source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db [file join $results 3_scan.odb]
read_constraints
source $::env(SET_RC_TCL)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# BLOCKS AND SUPPLIES
# Every block lies inside the die and clear of the others, and every supply pin reaches the grid.
set block [ord::get_db_block]
set die [$block getDieArea]
set placed_blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
            || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "block [$inst getName] is not fixed inside the die"
        }
        foreach other $placed_blocks {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "blocks [$inst getName] and [$other getName] overlap"
            }
        }
        lappend placed_blocks $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# GLOBAL PLACEMENT
# A level may hold a band under its north pin edge at a lower density, and the top's floorplan holds
# bands along the bank rows. Such bands serve global placement alone and go before legalization,
# which takes a partial blockage for a full one. It would count the taps under a band as misplaced,
# and at the top it moved every cell of the bands to the first row beyond them, which then held 36%
# of its area and most of the global route's overflow.
if {[info exists PIN_BAND_HEIGHT]} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    create_blockage -max_density $PIN_BAND_DENSITY -region [list \
        [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMax]) / $dbu - $PIN_BAND_HEIGHT}] \
        [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
}
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# UNCONSTRAINED ENDPOINTS
# scan_en is bounded by a path delay, which the setup check does not count as a constraint, and
# inputs that a level's settings name as cut by a false path are passed over where they drive an
# endpoint through repeaters alone. Any other endpoint without a timed path stops the stage.
proc source_port_of {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set ports [get_ports -quiet -of_objects $net]
        if {$ports ne ""} {
            return [get_full_name [lindex $ports 0]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
            return ""
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    return ""
}

with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints
}
set open {}
foreach line [lrange [split $unconstrained "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin eq ""} {
        continue
    }
    set endpoint [get_pins -quiet $pin]
    if {$endpoint ne ""} {
        set source [source_port_of $endpoint]
        set cut 0
        foreach pattern $FALSE_PATH_INPUTS {
            if {$source ne "" && [string match $pattern $source]} {
                set cut 1
            }
        }
        if {$cut} {
            continue
        }
        set paths [find_timing_paths -to $endpoint -path_delay max]
    }
    if {$endpoint eq "" || $paths eq "" || [get_property [lindex $paths 0] slack] eq "INF"} {
        lappend open $pin
    }
}
if {$open ne ""} {
    error "[llength $open] endpoints have no constraint, such as [lrange $open 0 4]"
}

# LEGALIZE AND REPAIR
# Where a level names port buffers, every port gets one next to its pin, and later repairs keep
# it, so that no port meets logic directly. The cell may be one that the repairs may not choose.
estimate_parasitics -placement
if {[info exists PORT_BUFFER_CELLS]} {
    dict for {direction cell} $PORT_BUFFER_CELLS {
        unset_dont_use $cell
        buffer_ports -$direction -buffer_cell $cell
    }
    set_dont_use $DONT_USE_CELLS
}
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# SAVE
write_db [file join $results 4_place.odb]
write_def [file join $results 4_place.def]
write_verilog [file join $results 4_place.v]

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $reports place_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_limits.rpt]
set worst [worst_slack -max]
set total [total_negative_slack -max]
report_design_area

# Worst path out of and into each block instance (macros in the bank, banks at the top).
set block_paths [open [file join $reports place_blocks.rpt] w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    foreach {direction words far} {-from "out to" endpoint -to "in from" startpoint} {
        set paths [find_timing_paths $direction $cell -path_delay max]
        if {$paths ne ""} {
            set path [lindex $paths 0]
            puts $block_paths [format "%-20s %-8s %-52s %8.1f ps" [$inst getName] $words \
                [get_full_name [get_property $path $far]] [get_property $path slack]]
        }
    }
}
close $block_paths

# Cells by threshold, for the SLVT share, and the area of cells and blocks over the core
set flavours {}
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]

# CONGESTION
# A global route on the placed cells, for its overflow; the routing stage routes again.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
with_output_to_variable route_log {
    global_route -allow_congestion -verbose -congestion_report_file [file join $reports place_congestion.rpt]
}
puts -nonewline $route_log
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+\d+ /\s*\d+ /\s*(\d+)} $route_log -> resource demand usage overflow]} {
    error "the global route printed no congestion table"
}

# SUMMARY
set report [open [file join $reports place_summary.rpt] w]
puts $report [format "setup worst slack  %8.1f ps (target %.1f)" $worst $SETUP_TARGET]
puts $report [format "setup total slack  %8.1f ps" $total]
puts $report [format "utilization        %8.1f %% of the core, cells, taps and blocks" $utilization]
puts $report [format "global route       %8.2f %% of the tracks, overflow %d" $usage $overflow]
dict for {flavour count} $flavours {
    puts $report [format "cells %-4s %12d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
puts [format "placement: worst setup slack %.1f ps, total %.1f ps, overflow %d" $worst $total $overflow]
