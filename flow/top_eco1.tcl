source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::env(LAYOUT_TOOL_PROCS)
source [file join $flow_dir top_eco1_settings.tcl]

# CORNERS
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $::env(LIB_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set_dont_use $DONT_USE_CELLS

# CONSTRAINTS
# The sign-off constraints of the functional mode, sourced here so that their port lists and
# reference stay at hand for the window below. They are read after extraction, since the port
# budgets count from the register nearest the mean clock arrival, and that choice follows the
# wires as it does in sign-off.
set ::clock_tree_built 1
set ::sdc_purpose signoff
set sdc_mode func
extract_for_timing $::env(RCX_RULES)
proc read_constraints_here {} {
    with_output_to_variable messages {
        uplevel #0 {source $::env(SDC_FILE)}
    }
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages missing]} {
        error "the constraints name a missing object: $missing"
    }
    set pin [lindex $::gpu_outside [expr {[lsearch $::gpu_outside -reference_pin] + 1}]]
    if {$pin eq ""} {
        error "the port budgets name no reference pin: $::gpu_outside"
    }
    return [get_full_name $pin]
}
set reference [read_constraints_here]
puts "eco1: port budgets count from $reference"

# Worst slack of the paths from and to the window's ports at each corner, setup then hold
proc port_figures {} {
    set inputs [get_ports $::WINDOW_PORTS -filter "direction == input"]
    set outputs [get_ports $::WINDOW_PORTS -filter "direction == output"]
    set figures {}
    foreach corner {SS FF} {
        foreach side {max min} {
            foreach {option ports} [list -from $inputs -to $outputs] {
                set paths [find_timing_paths $option $ports -corner $corner -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
                if {![llength $paths]} {
                    error "no $side path $option the window's ports at $corner"
                }
                dict set figures "$corner $side $option" [get_property [lindex $paths 0] slack]
            }
        }
    }
    return $figures
}

proc report_port_paths {file} {
    set inputs [get_ports $::WINDOW_PORTS -filter "direction == input"]
    set outputs [get_ports $::WINDOW_PORTS -filter "direction == output"]
    set handle [open $file w]
    foreach corner {SS FF} {
        foreach side {max min} {
            foreach {option ports} [list -from $inputs -to $outputs] {
                with_output_to_variable paths {
                    report_checks $option $ports -corner $corner -path_delay $side -group_path_count 3 \
                        -fields {slew cap fanout} -digits 1
                }
                puts $handle $paths
            }
        }
    }
    close $handle
}

set before [port_figures]
report_port_paths [file join $reports eco1_ports_before.rpt]

# SHORT INPUTS
# Each input path's end register under the early aim at FF: its port, hold slack at FF and SS,
# setup slack at SS and place. The setup it can give is what the late side loses.
set inputs [get_ports $WINDOW_PORTS -filter "direction == input"]
set outputs [get_ports $WINDOW_PORTS -filter "direction == output"]
set dbu [$block getDbUnitsPerMicron]
proc short_ends_report {file slack_max} {
    set handle [open $file w]
    puts $handle [format "%-40s %-56s %8s %8s %8s %8s %8s" port "end register" "hold FF" "hold SS" "setup SS" "x um" "y um"]
    foreach path [find_timing_paths -from $::inputs -corner FF -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $slack_max] {
        set end [get_property $path endpoint]
        set hold_ss [get_property [lindex [find_timing_paths -to $end -corner SS -path_delay min] 0] slack]
        set setup_ss [get_property [lindex [find_timing_paths -to $end -corner SS -path_delay max] 0] slack]
        set inst [$::block findInst [get_full_name [get_cells -of_objects $end]]]
        lassign [$inst getLocation] x y
        puts $handle [format "%-40s %-56s %8.1f %8.1f %8.1f %8.1f %8.1f" \
            [get_full_name [get_property $path startpoint]] [get_full_name $end] \
            [get_property $path slack] $hold_ss $setup_ss \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
    close $handle
}
short_ends_report [file join $reports eco1_short_inputs.rpt] $WINDOW_EARLY

# WINDOW
# The port delays are moved by the window: a neighbour clocked WINDOW_EARLY early launches
# earlier and captures earlier, one clocked WINDOW_LATE late the other way. The padding below
# then has the short paths meet hold against the moved delays, and keeps setup against them.
foreach {group budget} [list rnd_* $RENDER_BUDGET cmp_* $COMPUTE_BUDGET] {
    set group_inputs [get_ports $group -filter "direction == input"]
    set group_outputs [get_ports $group -filter "direction == output"]
    set_input_delay {*}$gpu_outside -max [expr {$budget + $WINDOW_LATE}] $group_inputs
    set_input_delay {*}$gpu_outside -min [expr {-$WINDOW_EARLY}] $group_inputs
    set_output_delay {*}$gpu_outside -max [expr {$budget + $WINDOW_EARLY}] $group_outputs
    set_output_delay {*}$gpu_outside -min [expr {-$WINDOW_LATE}] $group_outputs
}
set moved [port_figures]

# STANDING DESIGN
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}
proc net_table {} {
    set table {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set table [$net getName] [net_pins $net]
        }
    }
    return $table
}
set original_nets [net_table]
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# PADDING
# For each port path that misses hold against the moved delays, worst first, the delay cell
# goes before the first input pin along the path, counted from the port, whose setup slack at
# SS can pay for it: near the port it serves every register behind it, near a register only
# that one. The cell is the smallest whose delay at FF covers the miss, or the largest.
proc cell_for {need} {
    foreach {cell ff ss} $::DELAY_CELLS {
        if {$ff >= $need} {
            return [list $cell $ff $ss]
        }
    }
    return [list $cell $ff $ss]
}

proc path_input_pins {path from_port} {
    set pins {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    if {!$from_port} {
        set pins [lreverse $pins]
    }
    return $pins
}

set padding [open [file join $reports eco1_padding.rpt] w]
puts $padding [format "%-5s %-24s %-40s %-60s %-20s %8s %8s" round cell port pin master "miss FF" "setup SS"]
set added {}
set blocked {}

# A new cell whose path still misses takes the next size up; past the largest, another cell goes
# before it.
proc next_size {master} {
    set sizes [lmap {cell ff ss} $::DELAY_CELLS {set cell}]
    set index [lsearch $sizes $master]
    if {$index < 0 || $index + 1 >= [llength $sizes]} {
        return ""
    }
    return [lindex $sizes [expr {$index + 1}]]
}

proc ss_delay {master} {
    foreach {cell ff ss} $::DELAY_CELLS {
        if {$cell eq $master} {
            return $ss
        }
    }
    error "no delay cell $master"
}

proc pad_pass {round pass} {
    set cells 0
    foreach {side ports option from_port} [list input $::inputs -from 1 output $::outputs -to 0] {
        set misses [find_timing_paths $option $ports -corner FF -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [expr {$::HOLD_AIM - 0.05}]]
        foreach miss $misses {
            set end [get_property $miss endpoint]
            set start [get_property $miss startpoint]
            set path [lindex [find_timing_paths -from $start -to $end -corner FF -path_delay min] 0]
            set slack [get_property $path slack]
            if {$slack >= $::HOLD_AIM - 0.05} {
                continue
            }
            set need [expr {$::HOLD_AIM - $slack}]
            set port [get_full_name [expr {$from_port ? $start : $end}]]
            set pins [path_input_pins $path $from_port]

            # this round's own cell on the path, if any, grows first
            set grown 0
            foreach pin $pins {
                set inst [get_cells -of_objects $pin]
                set name [get_full_name $inst]
                if {[dict exists $::round_cells $name]} {
                    set master [get_property [get_lib_cells -of_objects $inst] name]
                    set bigger [next_size $master]
                    if {$bigger eq ""} {
                        break
                    }
                    set ss_step [expr {[ss_delay $bigger] - [ss_delay $master]}]
                    set setup [get_property [lindex [find_timing_paths -through $pin -corner SS -path_delay max] 0] slack]
                    if {$setup - $ss_step >= $::SETUP_KEEP} {
                        unset_dont_use $bigger
                        replace_cell $name $bigger
                        set_dont_use $bigger
                        puts $::padding [format "%-5s %-24s %-40s %-60s %-20s %8.1f %8.1f" $round.$pass $name \
                            $port [get_full_name $pin] $bigger $slack $setup]
                        set grown 1
                        incr cells
                    }
                    break
                }
            }
            if {$grown} {
                continue
            }

            lassign [cell_for $need] cell ff ss
            set chosen {}
            foreach pin $pins {
                set setup [get_property [lindex [find_timing_paths -through $pin -corner SS -path_delay max] 0] slack]
                if {$setup - $ss >= $::SETUP_KEEP} {
                    set chosen $pin
                    break
                }
            }
            if {$chosen eq ""} {
                lappend ::blocked [list $round $port [get_full_name $end] $slack]
                continue
            }
            unset_dont_use $cell
            set inst [insert_buffer -buffer_cell $cell -load_pins $chosen -buffer_name $::ECO_CELL_PREFIX \
                -net_name ${::ECO_CELL_PREFIX}net]
            set_dont_use $cell
            if {[catch {get_full_name $inst} name]} {
                set name [$inst getName]
            }
            incr cells
            lappend ::added $name
            dict set ::round_cells $name 1
            puts $::padding [format "%-5s %-24s %-40s %-60s %-20s %8.1f %8.1f" $round.$pass $name \
                $port [get_full_name $chosen] $cell $slack $setup]
        }
    }
    flush $::padding
    return $cells
}

# Passes of one round until no path misses with the wires as they stand, or the pass limit
proc pad_round {round} {
    set ::round_cells {}
    set ::blocked {}
    for {set pass 1} {$pass <= $::ECO_PASSES} {incr pass} {
        if {[pad_pass $round $pass] == 0} {
            break
        }
    }
    return [dict size $::round_cells]
}

# ROUNDS
proc touched_nets {standing} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $standing $name] || [dict get $standing $name] ne [net_pins $net]} {
            lappend nets $net
        }
    }
    return $nets
}

remove_fillers
set drc_file [file join $reports eco1_drc.rpt]
set violations 0
set rounds_run 0
set edited $moved
set routed $moved
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
    global_route -start_incremental
    set round_nets [net_table]
    set new [pad_round $round]
    puts "eco1: round $round added or grew $new cells"
    if {$new == 0} {
        global_route -end_incremental
        break
    }
    set rounds_run $round

    # Every cell of the routed top is locked, so that only the new cells move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Only nets whose pins changed lose their wires.
    foreach net [touched_nets $round_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set edited [port_figures]
    global_route -end_incremental
    detailed_route -output_drc $drc_file -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $ECO_ROUTE_ITERATIONS -verbose 1
    global_connect
    set violations 0
    if {[file exists $drc_file]} {
        set handle [open $drc_file]
        set violations [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    extract_for_timing $::env(RCX_RULES)
    set routed [port_figures]
}
close $padding
write_db [file join $results 8_eco1.odb]

# CHANGES
# Added cells, and any standing cell whose master or place changed, which must be none.
set resized {}
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        lappend moved_cells $name
    }
}
set touched [llength [touched_nets $original_nets]]

# ROUTED TIMING
# The routed result against the sign-off constraints, whose reference register may now be another.
set reference_after [read_constraints_here]
set signoff [port_figures]
report_port_paths [file join $reports eco1_ports_after.rpt]
short_ends_report [file join $reports eco1_short_inputs_after.rpt] $WINDOW_EARLY

# REPORT
set report [open [file join $reports eco1_summary.rpt] w]
puts $report "worst port-path slack in ps with the sign-off delays (before, after) and with the delays moved"
puts $report "by the window (moved: before; edited: placed, old wires; routed: after the last round)"
puts $report [format "%-20s %10s %10s %10s %10s %10s" "" "before" "after" "moved" "edited" "routed"]
foreach key [dict keys $before] {
    puts $report [format "%-20s %10.1f %10.1f %10.1f %10.1f %10.1f" $key \
        [dict get $before $key] [dict get $signoff $key] [dict get $moved $key] [dict get $edited $key] \
        [dict get $routed $key]]
}
foreach corner {SS FF} {
    puts $report [format "%s setup %8.1f ps  hold %8.1f ps (whole top, sign-off delays)" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
puts $report "port budgets from $reference before, $reference_after after"
puts $report [format "rounds %d; cells added %d, resized %d, moved %d; nets with new pins %d; router violations %d" \
    $rounds_run [llength $added] [llength $resized] [llength $moved_cells] $touched $violations]
puts $report [format "paths left short for want of setup: %d" [llength $blocked]]
foreach item $blocked {
    puts $report "  round [lindex $item 0]: [lindex $item 1] to [lindex $item 2], [format %.1f [lindex $item 3]] ps"
}
foreach name [concat $resized $moved_cells] {
    puts $report "  changed standing cell: $name"
}
close $report
set handle [open [file join $reports eco1_summary.rpt]]
puts -nonewline [read $handle]
close $handle
if {[llength $resized] || [llength $moved_cells]} {
    error "the ECO resized or moved [expr {[llength $resized] + [llength $moved_cells]}] cells of the routed top"
}
if {$violations} {
    error "the ECO's route left $violations router violations"
}
