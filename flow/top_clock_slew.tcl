source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::env(LAYOUT_TOOL_PROCS)

# CLOCK SLEW ECO
# A copy of a clock gate whose registers lie far apart can leave its farthest clock pins over the
# clock slew limit, which is judged at TT. On the routed top after the routed ECO, each such copy
# takes the next drive of its family in CLOCK_GATE_SIZES, of the same threshold; only that copy
# moves, if at all, and only its nets lose their wires and are routed again. Every other cell keeps
# its master and place. The stage works at TT alone, where the limit applies; the threshold and
# finish stages that follow time the result at SS and FF.
# The self-test runs the stage with no rounds and an aim under the worst pin, and the stage must
# then fail.
foreach name {CLOCK_ROUNDS CLOCK_SLEW_AIM} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $name $::env($name)
    }
}
foreach name {CLOCK_SLEW_AIM CLOCK_GATE_SIZES CLOCK_ROUNDS CLOCK_ROUTE_ITERATIONS} {
    if {![info exists $name]} {
        error "the clock slew stage needs $name in the level's settings"
    }
}

# CORNER
define_corners TT
foreach lib $::env(LIB_TT) {
    read_liberty -corner TT $lib
}
read_db [file join $results $::env(CLOCK_FROM)]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
set_dont_use $DONT_USE_CELLS
extract_for_timing $::env(RCX_RULES)

# The worst slew in ps over a net's input pins
proc load_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Every clock gate copy: name, master, output net and the worst slew at its registers
proc gate_table {} {
    set table {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master]} {
            continue
        }
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "clock gate [$inst getName] has no output net"
        }
        set net [[$output getNet] getName]
        lappend table [list [$inst getName] $master $net [load_slew $net]]
    }
    if {![llength $table]} {
        error "the top has no clock gate"
    }
    return [lsort -real -decreasing -index 3 $table]
}

# The worst slew over every register clock pin
proc worst_clock_pin {} {
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    if {$where eq ""} {
        error "no register clock pin has a slew"
    }
    return [list $worst $where]
}

# The next size of a master, or none past the largest
proc next_gate {master} {
    if {![regexp {^(ICG[^_]+)(_.*)$} $master -> size suffix]} {
        error "clock gate master $master is not of the ICG family"
    }
    set index [lsearch -exact $::CLOCK_GATE_SIZES $size]
    if {$index < 0} {
        error "clock gate size $size is not in CLOCK_GATE_SIZES"
    }
    if {$index + 1 >= [llength $::CLOCK_GATE_SIZES]} {
        return ""
    }
    return [lindex $::CLOCK_GATE_SIZES [expr {$index + 1}]]$suffix
}

set pin_before [worst_clock_pin]
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# ROUNDS
# Each round takes every copy over the aim one size up, places and routes; a copy still over the
# aim on the new wires goes up again in the next round.
proc resize_round {} {
    set round {}
    foreach row [gate_table] {
        lassign $row name master net slew
        if {$slew <= $::CLOCK_SLEW_AIM} {
            break
        }
        set bigger [next_gate $master]
        if {$bigger eq ""} {
            error "clock gate $name is at the largest size and leaves $slew ps"
        }
        set new_master [[ord::get_db] findMaster $bigger]
        if {$new_master eq "NULL"} {
            error "no master $bigger"
        }
        [$::block findInst $name] swapMaster $new_master
        lappend round [list $name $master $bigger $slew]
    }
    return $round
}

set resized {}
set routed_nets {}
set violations 0
set rounds_run 0
for {set round 1} {$round <= $CLOCK_ROUNDS} {incr round} {
    set this_round [resize_round]
    if {![llength $this_round]} {
        break
    }
    set rounds_run $round
    foreach row $this_round {
        lappend resized [list $round {*}$row]
    }
    set names [lmap row $this_round {lindex $row 0}]

    # Every other cell is locked, so that only a resized gate moves to fit.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The resized gates' nets lose their wires and are routed again.
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend routed_nets [$net getName]
        }
    }
    global_route -end_incremental
    set drc_file [file join $reports clock_slew_drc.rpt]
    detailed_route -output_drc $drc_file -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $CLOCK_ROUTE_ITERATIONS -verbose 1
    global_connect
    set violations 0
    if {[file exists $drc_file]} {
        set handle [open $drc_file]
        set violations [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    extract_for_timing $::env(RCX_RULES)
}
set routed_nets [lsort -unique $routed_nets]
set antennas [check_antennas -report_file [file join $reports clock_slew_antenna.rpt]]
write_db [file join $results 7_clock.odb]

# CHANGES
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend changed "added $name"
        continue
    }
    if {[lsearch -exact -index 1 $resized $name] >= 0} {
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed "resized $name"
    }
    if {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        lappend changed "moved $name"
    }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    lappend changed "cell count [dict size $masters] to [llength [$block getInsts]]"
}

# REPORT
set after [gate_table]
set pin_after [worst_clock_pin]
set report [open [file join $reports clock_slew.rpt] w]
puts $report [format "clock slew at TT in ps, aim %.1f (the flow's extraction)" $CLOCK_SLEW_AIM]
puts $report [format "worst register clock pin: %.1f before (%s), %.1f after (%s)" \
    [lindex $pin_before 0] [lindex $pin_before 1] [lindex $pin_after 0] [lindex $pin_after 1]]
puts $report [format "%-5s %-44s %-24s %-24s %8s %8s" round "clock gate" "master before" "master after" before now]
foreach row $resized {
    lassign $row round name master bigger slew
    set now [lindex [lsearch -inline -exact -index 0 $after $name] 3]
    puts $report [format "%-5s %-44s %-24s %-24s %8.1f %8.1f" $round $name $master $bigger $slew $now]
}
puts $report "next worst gates after:"
foreach row [lrange $after 0 4] {
    puts $report [format "  %-46s %-26s %8.1f" [lindex $row 0] [lindex $row 1] [lindex $row 3]]
}
puts $report [format "rounds %d; nets routed again %d; router violations %d; antenna violations %d" \
    $rounds_run [llength $routed_nets] $violations $antennas]
foreach item $changed {
    puts $report "  changed standing cell: $item"
}
close $report
set handle [open [file join $reports clock_slew.rpt]]
puts -nonewline [read $handle]
close $handle
if {[llength $changed]} {
    error "the clock slew ECO changed [llength $changed] other cells"
}
if {$violations} {
    error "the clock slew ECO's route left $violations router violations"
}
if {[lindex $pin_after 0] > $CLOCK_SLEW_AIM} {
    error "a register clock pin keeps [lindex $pin_after 0] ps of slew at TT: [lindex $pin_after 1]"
}
