source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::env(LAYOUT_TOOL_PROCS)

# THRESHOLD RECOVERY
# The repairs reach for SLVT cells wherever a path is short of time, and leave many on paths that
# have time to spare. On the routed and extracted layout, each SLVT cell whose outputs keep
# THRESHOLD_RECOVERY's first figure of setup slack (ps) goes back to its LVT twin, which has the same
# footprint and pins, so no wire changes. Cells go from the most slack down, and a swap that leaves
# the cell under the second figure is undone. Clock tree cells and clock gates stay as built. The
# stage writes the list, which the finish stage applies to the routed database.
if {![info exists THRESHOLD_RECOVERY] || [llength $THRESHOLD_RECOVERY] != 2} {
    error "THRESHOLD_RECOVERY must give the slack that a swapped cell needs and the slack it must keep"
}
lassign $THRESHOLD_RECOVERY slack_limit slack_floor

# CORNERS
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $::env(LIB_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $results $::env(THRESHOLD_FROM)]
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
extract_for_timing $::env(RCX_RULES)

proc output_slack {inst} {
    set worst ""
    foreach pin [get_pins -quiet [$inst getName]/* -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc threshold_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
            continue
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
            incr cells
            if {$flavour eq "SL"} {
                incr slvt
            }
        }
    }
    return [list $slvt $cells]
}

set db [ord::get_db]
set block [ord::get_db_block]
set setup_before [worst_slack -corner SS -max]
set hold_before [worst_slack -corner FF -min]
lassign [threshold_share] slvt_before cells

set candidates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [string match ICG* $name] || [$inst isDoNotTouch]
        || [regexp {^(clkbuf|clkload|cts)} [$inst getName]]} {
        continue
    }
    set twin [$db findMaster [regsub {_SL$} $name _L]]
    set slack [output_slack $inst]
    if {$twin ne "NULL" && $slack ne "" && $slack >= $slack_limit} {
        lappend candidates [list $inst $twin $slack]
    }
}

set swaps {}
foreach entry [lsort -real -decreasing -index 2 $candidates] {
    lassign $entry inst twin
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $slack_limit} {
        continue
    }
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[output_slack $inst] < $slack_floor} {
        $inst swapMaster $master
    } else {
        lappend swaps [$inst getName] [$twin getName]
    }
}

# LIST AND SUMMARY
set file [open [file join $results threshold_swaps.txt] w]
foreach {inst master} $swaps {
    puts $file "$inst $master"
}
close $file
lassign [threshold_share] slvt_after
set summary [list \
    [format "candidates         %d SLVT cells with %.0f ps or more" [llength $candidates] $slack_limit] \
    [format "swapped            %d to LVT, none left under %.0f ps" [expr {[llength $swaps] / 2}] $slack_floor] \
    [format "SLVT share         %.1f%% before, %.1f%% after, of %d cells" \
        [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt_after / $cells}] $cells] \
    [format "SS setup worst     %8.1f ps before, %8.1f ps after" $setup_before [worst_slack -corner SS -max]] \
    [format "FF hold worst      %8.1f ps before, %8.1f ps after" $hold_before [worst_slack -corner FF -min]]]
set report [open [file join $reports threshold_summary.rpt] w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]
