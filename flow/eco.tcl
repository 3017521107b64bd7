source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::env(LAYOUT_TOOL_PROCS)

# STAGE SETTINGS
# A level's settings file may set any of these first.
foreach {name value} {
    CLOCK_WIRE_LAYER M5
    HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    ECO_SETUP_MARGIN 5
    ECO_HOLD_MARGIN 1
    ECO_ROUTE_ITERATIONS 40
    ECO_MODES {func shift}
} {
    if {![info exists $name]} {
        set $name $value
    }
}

# A top's ECO takes its margins from its make rule where given: the top's settings file is an input
# of every stage, and the ECO must start from the final layout that sign-off extracted.
foreach name {ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $name $::env($name)
    }
}

# MODES AND CORNERS
# The ECO times what sign-off times, which is both modes with the sign-off purpose of the
# constraints, each at SS and FF, on the parasitics that sign-off extracted from the final layout.
# The scenes alone carry the corners, since a corner scene without parasitics would count as well.
foreach corner {SS FF} {
    foreach lib $::env(LIB_$corner) {
        read_liberty $lib
    }
}
set final [file join $results final.odb]
read_db $final
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# Each mode's constraints are read twice, first to make the mode and again once its scenes carry
# the parasitics, so that the port delays count from the same mean clock arrival as at sign-off.
proc read_mode_constraints {mode} {
    set sdc [file join [file dirname $::env(SDC_FILE)] $::level_name.$mode.sdc]
    with_output_to_variable messages {
        read_sdc -mode $mode $sdc
    }
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages missing]} {
        error "the $mode constraints name a missing object: $missing"
    }
}

set ::clock_tree_built 1
set ::sdc_purpose signoff
foreach mode $ECO_MODES {
    read_mode_constraints $mode
}

# SIGN-OFF PARASITICS
# Files older than the final layout belong to another one and stop the stage.
foreach corner {SS FF} {
    set spef [file join $::env(ECO_SPEF_DIR) $corner.spef]
    if {![file exists $spef]} {
        error "sign-off parasitics $spef are missing; run sign-off's timing on the final layout first"
    }
    if {[file mtime $spef] < [file mtime $final]} {
        error "sign-off parasitics $spef are older than $final"
    }
    read_spef -name $corner $spef
}
set scenes {}
foreach mode $ECO_MODES {
    foreach corner {SS FF} {
        define_scene ${mode}_$corner -mode $mode -liberty $::env(LIB_$corner) -spef $corner
        lappend scenes ${mode}_$corner
    }
    read_mode_constraints $mode
}

# Worst and total slack of each scene, setup then hold, and the count of limit violations
proc eco_figures {scenes} {
    set figures {}
    foreach scene $scenes {
        lappend figures [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
            [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]
    }
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    lappend figures [regexp -all -line {\(VIOLATED\)} $limits]
    return $figures
}

proc write_paths {prefix scenes} {
    foreach scene $scenes {
        report_checks -scene $scene -path_delay max -group_path_count 10 -digits 1 > ${prefix}_${scene}_setup.rpt
        report_checks -scene $scene -path_delay min -group_path_count 10 -digits 1 > ${prefix}_${scene}_hold.rpt
    }
}

set before [eco_figures $scenes]
write_paths [file join $reports eco_before] $scenes

# EDITS
# Each signal net's pins, with their cells' masters and places, so that every net whose pins
# change or move is routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set block [ord::get_db_block]
remove_fillers
set standing {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set standing [$net getName] [net_pins $net]
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Hold is mended only at the ends under the margin. Padding every end that meets hold narrowly, as
# the earlier stages do, would add hundreds of cells for a handful of ends that miss.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
unset_dont_use $HOLD_DELAY_CELLS
repair_hold_misses $ECO_HOLD_MARGIN
set_dont_use $HOLD_DELAY_CELLS

# LEGALIZE
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# INPUT PATHS
if {[info exists ::env(PORT_SETUP_AIM)] && $::env(PORT_SETUP_AIM) ne ""} {
    source [file join [file dirname [file normalize [info script]]] port_threshold.tcl]
}

# WIRES
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [net_pins $net]} {
        continue
    }
    incr touched
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]

# The figures after the edits take sign-off's parasitics on the nets that stand and the repair's
# estimates on the others. The finish stage and sign-off extract the routed result.
set after [eco_figures $scenes]
write_paths [file join $reports eco_after] $scenes
global_route -end_incremental

# ROUTE
set drc_file [file join $reports eco_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $ECO_ROUTE_ITERATIONS -verbose 1
global_connect
set violations 0
if {[file exists $drc_file]} {
    set file [open $drc_file]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
}

# SAVE
write_db [file join $results 8_eco.odb]

# REPORT
set report [open [file join $reports eco_summary.rpt] w]
puts $report [format "%-26s %12s %12s" "" "before" "edited"]
set labels {}
foreach scene $scenes {
    foreach item {"setup worst" "setup total" "hold worst" "hold total"} {
        lappend labels "$scene $item"
    }
}
lappend labels "limit violations"
foreach label $labels old $before new $after {
    puts $report [format "%-26s %12.1f %12.1f" $label $old $new]
}
puts $report [format "cells added %d, resized %d, removed %d; nets routed again %d" \
    $added $resized $removed $touched]
puts $report [format "router violations %d" $violations]
if {[info exists port_trade]} {
    puts $report [join $port_trade "\n"]
}
close $report
set file [open [file join $reports eco_summary.rpt]]
puts -nonewline [read $file]
close $file
