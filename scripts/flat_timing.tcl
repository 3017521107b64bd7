# SETTINGS
proc stop {message} {
    puts "FLAT error $::mode $::corner: $message"
    puts "FLAT result $::mode $::corner FAIL"
    exit 1
}

set mode ?
set corner ?
foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_PARASITICS FLAT_SDC FLAT_CHECKS FLAT_CLOCK
              FLAT_TYPICAL_CELLS FLAT_TYPICAL_DERATE FLAT_INSERTION_LIMIT FLAT_SKEW_LIMIT FLAT_OUT
              FLAT_PORTS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set libraries $::env(FLAT_LIBS)
set netlists $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_PARASITICS)
set sdc $::env(FLAT_SDC)
set checks $::env(FLAT_CHECKS)
set out $::env(FLAT_OUT)

foreach file [concat $libraries $netlists [dict values $parasitics] $sdc] {
    if {![file readable $file]} { stop "missing file $file" }
}
file mkdir $out

# LIBERTY
foreach library $libraries {
    read_liberty $library
}

# NETLISTS
foreach netlist $netlists {
    read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} { stop "$top does not link from $netlists" }

# Every block instance needs its own parasitics, or its nets would be timed as bare pins.
set blocks [lsearch -all -inline -not -exact [dict keys $parasitics] /]
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [get_full_name $cell] ni $blocks} {
        stop "no parasitics for block instance [get_full_name $cell]"
    }
}
foreach block $blocks {
    set cell [get_cells -quiet $block]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} { stop "$block is no block instance of $top" }
    if {![llength [get_cells -quiet $block/*]]} { stop "$block has no cells" }
}

# A name under a block instance belongs to that block's level, any other to the top.
proc level_of {name} {
    foreach block $::blocks {
        if {[string first $block/ $name] == 0} { return $block }
    }
    return /
}
proc level_name {level} {
    expr {$level eq "/" ? $::top : $level}
}

# PARASITICS
proc read_parasitics {} {
    dict for {path file} $::parasitics {
        if {$path eq "/"} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
source $sdc

# The top's constraints hold no SRAM, so the flat run gives the macros inside the blocks the same
# derate as the bank's own constraints do, for their typical-only view.
foreach name $::env(FLAT_TYPICAL_CELLS) {
    set typical [get_lib_cells -quiet */$name]
    if {![llength $typical]} { stop "no Liberty cell $name to derate" }
    set_timing_derate -early -cell_delay [expr {1.0 - $::env(FLAT_TYPICAL_DERATE)}] $typical
    set_timing_derate -late -cell_delay [expr {1.0 + $::env(FLAT_TYPICAL_DERATE)}] $typical
}

# Port delays taken from clock arrivals leave reduced nets behind that a later load does not reach,
# so the parasitics are read once more, as sign-off does.
read_parasitics
set_cmd_units -time ns

# ANNOTATION
# A driver whose net reaches no other instance (a spare buffer output, a carry fed back into its own
# cell) has no wire to annotate. Every other driver must be annotated, in each level.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $out/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    stop "cannot read report_parasitic_annotation"
}
set levels [concat / $blocks]
foreach level $levels {
    dict set missing $level 0
}
set listed 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { stop "cannot find unannotated driver $name" }
    set loaded 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other instance] ne [$pin instance]} { set loaded 1 }
    }
    $connected finish
    if {$loaded} {
        dict incr missing [level_of $name]
    }
}
if {$listed != $unannotated_count + $partial_count} { stop "report_parasitic_annotation lists $listed drivers, not [expr {$unannotated_count + $partial_count}]" }
set misses {}
foreach level $levels {
    set count [dict get $missing $level]
    puts "FLAT unannotated $mode $corner [level_name $level] $count"
    if {$count > 0} { lappend misses "parasitics of [level_name $level]: $count loaded drivers unannotated" }
}

# Slack and arrival figures from nets without parasitics would be wrong, so none are given.
if {[llength $misses]} {
    foreach miss $misses {
        puts "FLAT miss $mode $corner: $miss"
    }
    puts "FLAT result $mode $corner FAIL"
    exit 1
}

# SLACK
proc judge_slack {side check} {
    set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
    if {abs($slack) > 1e6} { stop "no constrained $check path" }
    set value [format %.4f $slack]
    puts "FLAT $check $::mode $::corner $value ns"
    if {$slack < 0} { lappend ::misses "$check slack $value ns" }
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
        > $::out/$check.rpt
}
if {"setup" in $checks} {
    judge_slack max setup
}
if {"hold" in $checks} {
    judge_slack min hold
}

# CLOCK ARRIVAL
# Late arrivals of the rising edge at every register clock pin of the clock, both levels together.
# Macro clock pins are kept apart from the flops: they count for insertion, not for skew.
proc clock_groups {clock} {
    set groups {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "macros" : "registers"}]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { stop "no clock arrival at [get_full_name $pin]" }
        dict lappend groups $kind [list $arrival [get_full_name $pin]]
    }
    return $groups
}
if {"clock" in $checks} {
    set clock [get_clocks -quiet $::env(FLAT_CLOCK)]
    if {![llength $clock]} { stop "no clock $::env(FLAT_CLOCK)" }
    if {[llength [all_registers -fall_clock $clock -edge_triggered]]} { stop "falling-edge registers on $::env(FLAT_CLOCK) are not measured" }
    set groups [clock_groups $clock]
    if {![dict exists $groups registers] || ![dict exists $groups macros]} { stop "no register or macro clock pins on $::env(FLAT_CLOCK)" }
    set clock_file [open $out/clock.rpt w]
    dict for {kind sinks} $groups {
        set sorted [lsort -real -index 0 $sinks]
        set earliest [lindex $sorted 0]
        set latest [lindex $sorted end]
        set insertion [format %.4f [lindex $latest 0]]
        set label [expr {$kind eq "macros" ? "insertion_macros" : "insertion"}]
        puts "FLAT $label $mode $corner $insertion ns"
        if {$insertion > $::env(FLAT_INSERTION_LIMIT)} { lappend misses "$label $insertion ns" }
        if {$kind eq "registers"} {
            set skew [format %.4f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
            puts "FLAT skew $mode $corner $skew ns"
            if {$skew > $::env(FLAT_SKEW_LIMIT)} { lappend misses "skew $skew ns" }
        }
        puts $clock_file "$kind [llength $sinks] earliest [lindex $earliest 0] [lindex $earliest 1] latest [lindex $latest 0] [lindex $latest 1]"

        # Spread by level
        set spread {}
        foreach sink $sorted {
            dict lappend spread [level_of [lindex $sink 1]] [lindex $sink 0]
        }
        dict for {level arrivals} $spread {
            puts $clock_file "  [level_name $level] $kind [llength $arrivals] earliest [lindex $arrivals 0] latest [lindex $arrivals end]"
        }
    }

    # Latency inside each block, from the arrival at its clock pin to its latest register or macro
    set spread {}
    foreach sink [concat [dict get $groups registers] [dict get $groups macros]] {
        dict lappend spread [level_of [lindex $sink 1]] [lindex $sink 0]
    }
    foreach block $::blocks {
        if {![dict exists $spread $block]} { stop "no register of $block on $::env(FLAT_CLOCK)" }
        # The clock pin of a block is hierarchical; its arrival is that at the cell inputs it feeds
        set entry {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $block/$::env(FLAT_CLOCK)]] {
            if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
                lappend entry [get_property $load arrival_max_rise]
            }
        }
        if {![llength $entry]} { stop "no cell input on the clock pin $block/$::env(FLAT_CLOCK)" }
        set arrival [tcl::mathfunc::min {*}$entry]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { stop "no clock arrival at $block/$::env(FLAT_CLOCK)" }
        set latest [tcl::mathfunc::max {*}[dict get $spread $block]]
        set inside [format %.4f [expr {$latest - $arrival}]]
        puts "FLAT block_insertion $mode $corner $block $inside ns"
        puts $clock_file "$block clock pin [format %.4f $arrival] latest sink [format %.4f $latest] inside $inside"
    }
    close $clock_file
}

# PORT REFERENCE
# The port budgets count from the clock's mean arrival at the registers. Its latency and the worst
# slack of the port paths give the window in which the neighbouring registers must be clocked.
proc port_slack {side direction ports} {
    set options [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $options $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { stop "no $side path on the ${direction}s of [get_full_name [lindex $ports 0]] and the rest" }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}
if {"clock" in $checks} {
    puts "FLAT reference $mode $corner [format %.4f [mean_clock_arrival $::env(FLAT_CLOCK)]] ns"
    foreach direction {input output} {
        set ports [get_ports -quiet $::env(FLAT_PORTS) -filter "direction == $direction"]
        if {![llength $ports]} { stop "no $direction among $::env(FLAT_PORTS)" }
        foreach {check side} {setup max hold min} {
            if {$check in $checks} {
                puts "FLAT ${direction}_$check $mode $corner [port_slack $side $direction $ports] ns"
            }
        }
    }
}

# PORT WINDOW
# A neighbour clocked early eats the input hold and output setup slack, one clocked late the input
# setup and output hold slack. Each group of ports gives both sides against its own clock.
if {[info exists ::env(FLAT_WINDOWS)] && [string trim $::env(FLAT_WINDOWS)] ne ""} {
    if {"setup" ni $checks || "hold" ni $checks} { stop "the port window needs setup and hold in $checks" }
    foreach name {FLAT_WINDOW_LIMIT FLAT_WINDOW_JUDGED} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
    }

    # Where the judged groups' port delays already hold part of the window, that part is added to
    # their slack. Left unset it is 0, which can only narrow the window.
    set built_in 0
    if {[info exists ::env(FLAT_WINDOW_BUILT_IN)]} {
        set built_in $::env(FLAT_WINDOW_BUILT_IN)
        if {![string is double -strict $built_in] || $built_in < 0} { stop "FLAT_WINDOW_BUILT_IN is not a time: '$built_in'" }
    }

    set window_file [open $out/window.rpt w]
    foreach window $::env(FLAT_WINDOWS) {
        lassign [split $window :] group clock patterns
        set pattern [split $patterns ,]
        if {![llength [get_clocks -quiet $clock]]} { stop "no clock $clock for the $group ports" }
        set slacks {}
        foreach direction {input output} {
            set ports [get_ports -quiet $pattern -filter "direction == $direction"]
            if {![llength $ports]} { stop "no $direction among $patterns" }
            foreach {check side} {setup max hold min} {
                dict set slacks ${direction}_$check [port_slack $side $direction $ports]
            }
        }
        set offset [expr {$group in $::env(FLAT_WINDOW_JUDGED) ? $built_in : 0}]
        set early [expr {[tcl::mathfunc::min [dict get $slacks input_hold] [dict get $slacks output_setup]] + $offset}]
        set late [expr {[tcl::mathfunc::min [dict get $slacks input_setup] [dict get $slacks output_hold]] + $offset}]
        set note [expr {$offset != 0 ? ", [format %.4f $offset] ns of each built into the port delays" : ""}]
        puts "FLAT window $mode $corner $group $clock early [format %.4f $early] late [format %.4f $late] ns$note"
        puts $window_file "$group $clock [format %.4f [mean_clock_arrival $clock]] $slacks[expr {$offset != 0 ? " built_in [format %.4f $offset]" : ""}]"
        if {$group in $::env(FLAT_WINDOW_JUDGED)} {
            foreach {edge value} [list early $early late $late] {
                if {$value < $::env(FLAT_WINDOW_LIMIT)} {
                    lappend misses "window $group $edge [format %.4f $value] ns under $::env(FLAT_WINDOW_LIMIT)"
                }
            }
        }
    }
    close $window_file

    # The worst port paths of the judged groups, from the inputs and to the outputs
    set inputs {}
    set outputs {}
    foreach window $::env(FLAT_WINDOWS) {
        lassign [split $window :] group clock patterns
        set pattern [split $patterns ,]
        if {$group in $::env(FLAT_WINDOW_JUDGED)} {
            lappend inputs {*}[get_ports $pattern -filter "direction == input"]
            lappend outputs {*}[get_ports $pattern -filter "direction == output"]
        }
    }
    if {![llength $inputs] || ![llength $outputs]} { stop "no port group among $::env(FLAT_WINDOW_JUDGED)" }
    # Written by redirection: report_checks captured into a variable came back empty in sta
    foreach {check side} {setup max hold min} {
        report_checks -from $inputs -path_delay $side -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 > $out/port_$check.rpt
        report_checks -to $outputs -path_delay $side -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 >> $out/port_$check.rpt
        if {[file size $out/port_$check.rpt] < 100} { stop "the $check report of the port paths is empty" }
    }
}

# VERDICT
foreach miss $misses {
    puts "FLAT miss $mode $corner: $miss"
}
if {[llength $misses]} {
    puts "FLAT result $mode $corner FAIL"
    exit 1
}
puts "FLAT result $mode $corner PASS"
exit 0
