source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir port_buffers.tcl]

# STAGE SETTINGS
# The top's settings file may set any of these first.
foreach {name value} {
    CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
    CTS_CLOCK_GATE ICGx4_ASAP7_75t_SL
    GATE_FANOUT 16
    GATE_SPAN {}
    CTS_MAX_SKEW 35
    TRUNK_BUFFER BUFx16f_ASAP7_75t_SL
    TRUNK_STEP 100.0
    TRUNK_LAYERS M6-M7
    CLOCK_PORTS {gpu_clk cfg_clk}
    CLOCK_WIRE_LAYER M5
    CTS_SETUP_MARGIN 15
    CTS_HOLD_MARGIN 2
    CTS_INSERTION_LIMIT 600
    CTS_SKEW_LIMIT 100
    HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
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
read_db [file join $results 4_place.odb]
read_constraints
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "cell $name is not in the libraries"
    }
    return $found
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at a place in microns, driving a new net of the clock
proc clock_buffer {name cell x y input} {
    set buffer [odb::dbInst_create $::block [master $cell] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend ::built_buffers $buffer
    return $net
}

# CLOCK GATES
# The clock gate wrapper instantiates the kit's one-x RVT gate. Every gate becomes the stronger SLVT
# gate of the same function.
set gate_master [master $CTS_CLOCK_GATE]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# SPINE AND BANK COLUMNS
# The spine is the band of rows between the bank rows. Each bank column is found by the x of its
# banks' clock pins, which sit in the middle of their spine edges.
set row_low ""
set row_high ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$row_low eq "" || [$box yMin] < $row_low} {
        set row_low [$box yMin]
    }
    if {$row_high eq "" || [$box yMax] > $row_high} {
        set row_high [$box yMax]
    }
}
set spine_middle [expr {($row_low + $row_high) / 2}]

set clock_net [[$block findBTerm gpu_clk] getNet]
set bank_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [centre_of [$iterm getBBox]] x y
        dict lappend bank_pins $x $iterm
    }
}
set column_xs [lsort -integer [dict keys $bank_pins]]
if {[llength $column_xs] != 4 || [llength [concat {*}[dict values $bank_pins]]] != 8} {
    error "expected the eight bank clock pins in four columns, found columns at $column_xs"
}

# SINKS BY COLUMN
# Each register and clock gate of gpu_clk belongs to the column nearest to it along the spine.
proc nearest_column {x} {
    set best 0
    foreach column_x $::column_xs index {0 1 2 3} {
        if {abs($x - $column_x) < abs($x - [lindex $::column_xs $best])} {
            set best $index
        }
    }
    return $best
}

set column_sinks [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [centre_of [$inst getBBox]] x y
    dict lappend column_sinks [nearest_column $x] $iterm
}

# Every clock gate is copied, so that each copy drives at most GATE_FANOUT registers of one column
# that lie close together (within GATE_SPAN um, where a level sets it), straight and without a tree
# of its own. A gate with a tree behind it
# reaches its clock pin that much before its registers, and the enables of the port registers'
# gates come from the ports, through logic and along the spine. The copies share the gate's enable
# and test enable; the first cluster keeps the gate itself.
proc split_cluster {sinks size {span {}}} {
    if {[llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && ($span eq "" || max($width, $height) <= [dbu $span])} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $index $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [split_cluster [lrange $sinks 0 [expr {$half - 1}]] $size $span] \
        [split_cluster [lrange $sinks $half end] $size $span]]
}

set gate_copies 0
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $CTS_CLOCK_GATE} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {[$clock_iterm getNet] ne $clock_net} {
        continue
    }
    incr gate_count
    set gated_net [[$inst findITerm GCLK] getNet]
    set by_column {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre_of [[$iterm getInst] getBBox]] sink_x sink_y
            dict lappend by_column [nearest_column $sink_x] [list $iterm $sink_x $sink_y]
        }
    }
    foreach column {0 1 2 3} {
        set members [dict get $column_sinks $column]
        if {[set index [lsearch -exact $members $clock_iterm]] >= 0} {
            dict set column_sinks $column [lreplace $members $index $index]
        }
    }
    set first 1
    dict for {column sinks} $by_column {
        foreach members [split_cluster $sinks $GATE_FANOUT $GATE_SPAN] {
            if {$first} {
                set gate $inst
                set net $gated_net
                set first 0
            } else {
                set name "[$inst getName]_copy$gate_copies"
                set gate [odb::dbInst_create $block $gate_master $name]
                foreach pin {ENA SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block ${name}_gclk]
                $net setSigType CLOCK
                [$gate findITerm GCLK] connect $net
                incr gate_copies
            }
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member iterm sink_x sink_y
                incr sum_x $sink_x
                incr sum_y $sink_y
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $gate setPlacementStatus PLACED
            dict lappend column_sinks $column [$gate findITerm CLK]
        }
    }
}

# TRUNK
# gpu_clk enters at the southwest corner. The trunk takes it into the west end of the spine and
# along the spine's middle to the middle of the bank columns, a buffer every TRUNK_STEP.
set built_buffers {}
set port [$block findBTerm gpu_clk]
lassign [centre_of [$port getBBox]] port_x port_y
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set centre_x [expr {([tcl::mathop::+ {*}$column_xs]) / 4.0}]
set trunk_x [um $port_x]
set net [clock_buffer clkbuf_trunk_0 $TRUNK_BUFFER [expr {$trunk_x + 1.0}] [um $row_low] $clock_net]
set trunk_nets [list $clock_net $net]
set step 1
for {set x [expr {$trunk_x + $TRUNK_STEP}]} {$x < [um $centre_x] - $TRUNK_STEP / 4.0} {set x [expr {$x + $TRUNK_STEP}]} {
    set net [clock_buffer clkbuf_trunk_$step $TRUNK_BUFFER $x [um $spine_middle] $net]
    lappend trunk_nets $net
    incr step
}

# H-TREE
# From the middle, one branch to each half of the die and one from each half to each of its two
# columns, all along the spine's middle, so that every column sees the same delay.
set root_net [clock_buffer clkbuf_htree_root $TRUNK_BUFFER [um $centre_x] [um $spine_middle] $net]
lappend trunk_nets $root_net
set column_nets {}
foreach half {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
    set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    set half_net [clock_buffer clkbuf_htree_$half $TRUNK_BUFFER [um $half_x] [um $spine_middle] $root_net]
    lappend trunk_nets $half_net
    foreach column_x $pair {
        set column [lsearch $column_xs $column_x]
        set tap_net [clock_buffer clkbuf_column_$column $TRUNK_BUFFER [um $column_x] [um $spine_middle] $half_net]
        lappend column_nets $tap_net
    }
}

# COLUMN TAPS
# Each column's tap drives its two banks and its own registers and clock gates; the tree builder
# balances them below the tap, taking the banks' internal clock latency from their timing views.
foreach column {0 1 2 3} tap_net $column_nets {
    foreach iterm [concat [dict get $bank_pins [lindex $column_xs $column]] [dict get $column_sinks $column]] {
        $iterm connect $tap_net
    }
}

# The trunk and the H-tree stay as built: double width and spacing on the upper layers.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $TRUNK_LAYERS [get_nets [$net getName]]
}
detailed_placement
foreach buffer $built_buffers {
    set_dont_touch [$buffer getName]
}

# CLOCK TREES
# cfg_clk, which enters on the west edge, gets a small tree of its own. The column trees count each
# clock gate with the registers behind it, and balance them against the other registers and the
# banks; the gated nets are left as they are.
set port_nets {}
foreach name $CLOCK_PORTS {
    if {$name ne "gpu_clk"} {
        lappend port_nets [[[$block findBTerm $name] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $port_nets -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
    -max_skew $CTS_MAX_SKEW
# Only the column nets get the tree builder's wider spacing: the trunk has its own rule, and the
# spine has few horizontal tracks to spare.
clock_tree_synthesis -clk_nets [lmap net $column_nets {$net getName}] -root_buf $CTS_ROOT_BUFFER \
    -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW -apply_ndr root_only
global_connect
detailed_placement

# CONSTRAINTS
# Port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# CLOCK REPORT
# Latency of each register clock pin at a corner, midway between its early and late arrival, as
# the port budgets count it; a bank's clock pin is counted with the internal latency of its view.
proc arrival_of {corner pin} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_arrivals {corner clock} {
    set registers {}
    set banks {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set latency [arrival_of $corner $pin]
        if {$latency ne ""} {
            lappend registers $latency
        }
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::BANK_CELL} {
            continue
        }
        if {$clock eq "gpu_clk"} {
            set latency [arrival_of $corner [get_pins [$inst getName]/gpu_clk]]
            if {$latency eq ""} {
                error "no clock arrival at [$inst getName]/gpu_clk at $corner"
            }
            lappend banks [$inst getName]/gpu_clk $latency
        }
    }
    if {$registers eq ""} {
        error "no register clock arrival of $clock was reported at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    return [list [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers] $banks]
}

# Internal clock latency of the bank view at a corner, the largest of its table
proc bank_internal_latency {corner} {
    set lib_file ""
    foreach lib $::env(LIB_$corner) {
        if {[string match *$::BANK_CELL*.lib $lib]} {
            set lib_file $lib
        }
    }
    if {$lib_file eq ""} {
        error "no view of $::BANK_CELL is read at $corner"
    }
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first {pin("gpu_clk")} $text]
    set arc [string first {max_clock_tree_path} $text $start]
    if {$start < 0 || $arc < 0
        || ![regexp {values\("([^"]*)"\)} [string range $text $arc [expr {$arc + 400}]] -> values]} {
        error "the view $lib_file has no clock tree latency on gpu_clk"
    }
    return [tcl::mathfunc::max {*}[split $values ,]]
}

proc write_clock_report {file} {
    set report [open $file w]
    foreach corner {SS FF} {
        set internal [bank_internal_latency $corner]
        foreach clock $::CLOCK_PORTS {
            lassign [clock_arrivals $corner $clock] least mean most banks
            puts $report [format "%s %-8s registers %6.1f to %6.1f ps, mean %6.1f ps" $corner $clock $least $most $mean]
            set all [list $least $most]
            foreach {pin latency} $banks {
                puts $report [format "%s %-8s bank pin  %6.1f ps + %6.1f ps inside = %6.1f ps at %s" $corner $clock \
                    $latency $internal [expr {$latency + $internal}] $pin]
                lappend all [expr {$latency + $internal}]
            }
            puts $report [format "%s %-8s hierarchy %6.1f to %6.1f ps, insertion %6.1f ps, skew %6.1f ps" $corner $clock \
                [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [tcl::mathfunc::max {*}$all] \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        }
    }
    close $report
}

write_clock_report [file join $reports cts_clock_built.rpt]

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
# Hold takes the kit's delay cells too, which the placement bars with the other thin cells.
unset_dont_use $HOLD_DELAY_CELLS
keep_port_buffers $HOLD_KEPT_PORTS
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
release_port_buffers
set_dont_use $HOLD_DELAY_CELLS
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -corner SS -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $reports cts_setup.rpt]
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 \
        > [file join $reports cts_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_limits.rpt]
report_clock_skew -include_internal_latency > [file join $reports cts_skew.rpt]

write_clock_report [file join $reports cts_clock.rpt]
set summary [open [file join $reports cts_summary.rpt] w]
puts $summary "clock gates        $gate_count, copies $gate_copies"
foreach corner {SS FF} {
    puts $summary [format "%s setup worst slack  %8.1f ps, total %10.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
    puts $summary [format "%s hold worst slack   %8.1f ps, total %10.1f ps" $corner \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary
foreach name {cts_summary.rpt cts_clock.rpt} {
    set file [open [file join $reports $name]]
    puts -nonewline [read $file]
    close $file
}

# INSERTION AND SKEW CHECK
# gpu_clk at SS, the banks' registers counted with their internal latency. A tree over a limit is
# kept for study under another name.
set internal [bank_internal_latency SS]
lassign [clock_arrivals SS gpu_clk] least mean most banks
set all [list $least $most]
foreach {pin latency} $banks {
    lappend all [expr {$latency + $internal}]
}
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
if {$insertion > $CTS_INSERTION_LIMIT || $skew > $CTS_SKEW_LIMIT} {
    write_db [file join $results 5_cts_rejected.odb]
    error [format "gpu_clk reaches registers at up to %.1f ps with %.1f ps of skew at SS, over %.1f and %.1f ps" \
        $insertion $skew $CTS_INSERTION_LIMIT $CTS_SKEW_LIMIT]
}

# SAVE
write_db [file join $results 5_cts.odb]
