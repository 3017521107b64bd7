source [file join [file dirname [file normalize [info script]]] load.tcl]

# STAGE SETTINGS
# A level's settings file may set any of these first.
foreach {name value} {
    CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
    CTS_CLOCK_GATE ICGx4_ASAP7_75t_SL
    CTS_MACRO_BUFFER BUFx8_ASAP7_75t_SL
    CTS_MAX_SKEW 35
    CTS_INSERTION_LIMIT 170
    CLOCK_WIRE_LAYER M5
    CTS_SETUP_MARGIN 15
    CTS_HOLD_MARGIN 2
    HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
} {
    if {![info exists $name]} {
        set $name $value
    }
}

# CORNERS
# Setup is timed at SS and hold at SS and FF, so both corners share one session.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $::env(LIB_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(PLACED_DB)
read_constraints
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# CLOCK GATES
# The clock gate wrapper instantiates the kit's one-x RVT gate, which takes about 40 ps at SS in
# front of a few hundred flops. Every gate becomes the stronger SLVT gate of the same function.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $CTS_CLOCK_GATE]
if {$gate_master eq "NULL"} {
    error "clock gate $CTS_CLOCK_GATE is not in the libraries"
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, balanced apart from the registers. The macro
# clock pins therefore leave the clock net here and join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [get_property $pin is_clock]} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}
if {$macro_clocks eq ""} {
    error "no macro clock pin was found"
}

# CLOCK TREE
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW

# Leaf nets of the register tree that reach the clock port through buffers alone, by driver
proc ungated_leaf_drivers {} {
    set drivers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $drivers $driver]} {
            continue
        }
        set free 1
        set through $driver
        while {$through ne "NULL"} {
            set inst [$through getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                set free 0
                break
            }
            set input [$inst findITerm A]
            set upstream [$input getNet]
            if {[$upstream getBTerms] ne ""} {
                break
            }
            set through [$upstream getFirstOutput]
        }
        if {$free && $through ne "NULL"} {
            dict set drivers $driver $net
        }
    }
    return $drivers
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro clock pin gets a buffer of its own at the pin, on the parent net of the nearest ungated
# leaf buffer, so that the macro sees about the registers' latency and no leaf takes its load. The
# long wire then carries only the buffer's input, since M4 and M5 have about 20 ohm/um.
set leaf_drivers [ungated_leaf_drivers]
if {[dict size $leaf_drivers] == 0} {
    error "the clock tree has no ungated leaf net for the macros"
}
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster $CTS_MACRO_BUFFER]
set hung {}
foreach iterm $macro_clocks {
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set best ""
    foreach {driver net} $leaf_drivers {
        lassign [centre_of [[$driver getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set leaf [$best getInst]
    set parent [[$leaf findITerm A] getNet]
    set macro [$iterm getInst]
    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend hung [list [$macro getName] [$parent getName] \
        [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# CONSTRAINTS
# Port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# CLOCK REPORT
# Latency of each register and macro clock pin at a corner, midway between its early and late
# arrival, as the port budgets count it.
proc clock_arrivals {corner} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        with_output_to_variable text {
            report_arrival -scene $corner -digits 3 $pin
        }
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            continue
        }
        set latency [expr {($early + $late) / 2.0}]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend macros [get_full_name $pin] $latency
        } else {
            lappend registers $latency
        }
    }
    if {$registers eq ""} {
        error "no register clock arrival was reported at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    return [list [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers] $macros]
}

proc write_clock_report {file corners hung} {
    set report [open $file w]
    foreach corner $corners {
        lassign [clock_arrivals $corner] least mean most macros
        puts $report [format "%s registers  %6.1f to %6.1f ps, mean %6.1f ps" $corner $least $most $mean]
        foreach {pin latency} $macros {
            puts $report [format "%s macro      %6.1f ps at %s" $corner $latency $pin]
        }
    }
    foreach entry $hung {
        puts $report [format "macro %-24s on %-32s leaf %6.1f um away" {*}$entry]
    }
    close $report
}

write_clock_report [file join $reports cts_clock_built.rpt] {SS FF} $hung

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
# Hold takes the kit's delay cells too, which the placement bars with the other thin cells.
unset_dont_use $HOLD_DELAY_CELLS
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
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

write_clock_report [file join $reports cts_clock.rpt] {SS FF} $hung
set summary [open [file join $reports cts_summary.rpt] w]
foreach corner {SS FF} {
    lassign [clock_arrivals $corner] least mean most
    puts $summary [format "%s clock latency      %6.1f to %6.1f ps, mean %6.1f ps" $corner $least $most $mean]
    puts $summary [format "%s setup worst slack  %8.1f ps, total %10.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
    puts $summary [format "%s hold worst slack   %8.1f ps, total %10.1f ps" $corner \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary
set file [open [file join $reports cts_summary.rpt]]
puts -nonewline [read $file]
close $file

# INSERTION CHECK
# The bank's share of the insertion budget binds the mean register latency at SS, which the top's
# tree balances against. A tree over it is kept for study under another name.
lassign [clock_arrivals SS] least mean most
if {$mean > $CTS_INSERTION_LIMIT} {
    write_db [file join $results 5_cts_rejected.odb]
    error [format "the clock tree reaches registers at %.1f ps at SS on average, over %.1f ps" \
        $mean $CTS_INSERTION_LIMIT]
}

# SAVE
write_db [file join $results 5_cts.odb]
