set level $::env(CHECK_LEVEL)
set root $::env(CHECK_ROOT)

# TARGETS
# The specification's figures. The routing layers come from the level's locked limits.
set targets(tlt_bank) {
    utilization_pct 54
    macros 4
    macro_cell fakeram_256x64
    pin_edge top
    supply_pin_layer M6
    chains {gpu_clk 8}
    chain_length 1000
}
set targets(tlt_top) {
    aspect 2.0
    banks 8
    bank_cell tlt_bank
    channel_um 12.0
    edges {rnd_* top cmp_* bottom cfg_* left scan_* left gpu_rst_n left cfg_rst_n left cfg_clk left}
    clock gpu_clk
    clock_corner_um 5.0
    power_only_layers {M8 M9}
    chains {gpu_clk 8 cfg_clk 1}
    chain_length 1000
}
# A speed grade's level (such as tlt_bank_1250) has the targets of its module. Its bank is judged on
# the routed layout, at the utilization target within one point.
set kind $level
set grade ""
regexp {^(tlt_bank|tlt_top)_([0-9]+)$} $level -> kind grade
set target $targets($kind)

set misses 0
proc verdict {item ok detail} {
    global misses
    if {$ok} {
        puts [format "PASS  %-28s %s" $item $detail]
    } else {
        puts [format "MISS  %-28s %s" $item $detail]
        incr misses
    }
}

# INPUTS
source [file join $root flow ${level}_settings.tcl]
set limits_file [file join $root signoff $level.limits.toml]
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(M[0-9]+)"} $limits_text -> top_layer_limit]} {
    error "no top_layer in $limits_file"
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

proc box_um {box} {
    global dbu
    return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# The edge of the die that a pin's shapes touch, or "inside".
proc pin_edge {bterm} {
    global die_width die_height
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    if {$y1 >= $die_height - 1e-3} { return top }
    if {$y0 <= 1e-3} { return bottom }
    if {$x0 <= 1e-3} { return left }
    if {$x1 >= $die_width - 1e-3} { return right }
    return inside
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# SETTINGS
verdict "routing layers" [expr {$MAX_ROUTING_LAYER eq $top_layer_limit}] \
    "signals up to $MAX_ROUTING_LAYER, limit $top_layer_limit"
verdict "scan chain length" [expr {$SCAN_MAX_LENGTH <= [dict get $target chain_length]}] \
    "at most $SCAN_MAX_LENGTH flops a chain, target [dict get $target chain_length]"
set chain_counts {}
foreach {domain chains} $SCAN_CHAINS {
    dict set chain_counts $domain [llength $chains]
}
verdict "scan chain plan" [expr {$chain_counts eq [dict get $target chains]}] \
    "chains by domain $chain_counts, target [dict get $target chains]"

# SIGNAL PINS
# Every signal pin on an edge and on a pin layer; supply pins only on their layer.
set off_layer {}
set supply_off {}
foreach bterm [$block getBTerms] {
    set layers [pin_layers $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach layer $layers {
            if {$layer ne $PDN_PIN_LAYER} {
                lappend supply_off "[$bterm getName]:$layer"
            }
        }
        continue
    }
    set edge [pin_edge $bterm]
    set allowed [expr {$edge in {top bottom} ? $IO_PLACER_V : ($kind eq "tlt_top" ? $IO_PLACER_H : {})}]
    foreach layer $layers {
        if {$layer ni $allowed} {
            lappend off_layer "[$bterm getName]:$layer"
        }
    }
    set edge_of([$bterm getName]) $edge
}
verdict "pin layers" [expr {$off_layer eq ""}] \
    [expr {$off_layer eq "" ? "all signal pins on their edge's pin layers" : "off layer: [lrange $off_layer 0 5]"}]
verdict "supply pin layer" [expr {$supply_off eq "" && [llength [$block getBTerms]] > 0}] \
    [expr {$supply_off eq "" ? "supply pins on $PDN_PIN_LAYER only" : "elsewhere: [lrange $supply_off 0 5]"}]

if {$kind eq "tlt_bank"} {
    set wrong {}
    foreach name [array names edge_of] {
        if {$edge_of($name) ne [dict get $target pin_edge]} {
            lappend wrong "$name:$edge_of($name)"
        }
    }
    verdict "pin side" [expr {$wrong eq ""}] \
        [expr {$wrong eq "" ? "[array size edge_of] signal pins on the [dict get $target pin_edge] edge" : "[llength $wrong] elsewhere: [lrange $wrong 0 5]"}]
    lassign [box_um [[$block findBTerm $CLOCK_PORT] getBBox]] x0 y0 x1 y1
    set offset [expr {abs(($x0 + $x1) / 2.0 - $die_width / 2.0)}]
    verdict "clock pin" [expr {$offset <= $CLOCK_PIN_WINDOW}] \
        [format "%s %.2f um from the middle of the edge" $CLOCK_PORT $offset]
} else {
    set wrong {}
    foreach name [array names edge_of] {
        set expected ""
        foreach {pattern edge} [dict get $target edges] {
            if {[string match $pattern $name]} {
                set expected $edge
                break
            }
        }
        if {$name eq [dict get $target clock]} {
            continue
        }
        if {$expected eq "" || $edge_of($name) ne $expected} {
            lappend wrong "$name:$edge_of($name)"
        }
    }
    verdict "pin sides" [expr {$wrong eq ""}] \
        [expr {$wrong eq "" ? "render north, compute south, register, reset and scan west" : "[llength $wrong] misplaced: [lrange $wrong 0 5]"}]
    lassign [box_um [[$block findBTerm [dict get $target clock]] getBBox]] x0 y0 x1 y1
    set corner [expr {max($x0, $y0)}]
    verdict "clock pin" [expr {$corner <= [dict get $target clock_corner_um]}] \
        [format "%s %.2f um from the southwest corner" [dict get $target clock] $corner]
}

# BLOCKS AND KEEP-OUTS
set blocks {}
set cells {}
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend blocks $inst
        set block_area [expr {$block_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Pins of a block lie on the side that its pin shapes' centre leans to.
proc pin_side {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) >= abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

if {$kind eq "tlt_bank"} {
    set macros {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq [dict get $target macro_cell]} {
            lappend macros $inst
        }
    }
    verdict "macro count" [expr {[llength $macros] == [dict get $target macros] && [llength $blocks] == [llength $macros]}] \
        "[llength $macros] of [dict get $target macro_cell], [llength $blocks] blocks"

    set west 0
    set east 0
    set wrong {}
    set keep_outs {}
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set side [pin_side $inst]
        if {$x0 <= 1e-3} {
            incr west
            if {$side ne "east" || [$inst getOrient] ne $MACRO_ORIENT_WEST} {
                lappend wrong "[$inst getName]:[$inst getOrient]:pins $side"
            }
            lappend keep_outs [list $x0 [expr {$y0 - $MACRO_EDGE_HALO}] [expr {$x1 + $MACRO_PIN_HALO}] [expr {$y1 + $MACRO_EDGE_HALO}]]
        } elseif {$x1 >= $die_width - 1e-3} {
            incr east
            if {$side ne "west" || [$inst getOrient] ne $MACRO_ORIENT_EAST} {
                lappend wrong "[$inst getName]:[$inst getOrient]:pins $side"
            }
            lappend keep_outs [list [expr {$x0 - $MACRO_PIN_HALO}] [expr {$y0 - $MACRO_EDGE_HALO}] $x1 [expr {$y1 + $MACRO_EDGE_HALO}]]
        } else {
            lappend wrong "[$inst getName]:not on a side edge"
        }
    }
    verdict "macro columns" [expr {$west == 2 && $east == 2}] "$west on the west edge, $east on the east edge"
    verdict "macro orientation" [expr {$wrong eq ""}] \
        [expr {$wrong eq "" ? "west column $MACRO_ORIENT_WEST, east column $MACRO_ORIENT_EAST, pins facing inward" : $wrong}]
    verdict "keep-out widths" [expr {$MACRO_PIN_HALO > 0 && $MACRO_EDGE_HALO > 0}] \
        "$MACRO_PIN_HALO um on the pin edge, $MACRO_EDGE_HALO um elsewhere"
} else {
    verdict "bank count" [expr {[llength $blocks] == [dict get $target banks]}] "[llength $blocks] blocks"
    verdict "die aspect" [expr {abs($die_width / $die_height - [dict get $target aspect]) < 0.02}] \
        [format "%.3f x %.3f um, %.3f to 1" $die_width $die_height [expr {$die_width / $die_height}]]

    # Two rows of four; the north row mirrored with its pins to the south, and the reverse.
    set rows {}
    foreach inst $blocks {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict lappend rows [format %.3f $y0] [list $x0 $x1 $inst]
    }
    set row_ys [lsort -real [dict keys $rows]]
    set wrong {}
    set widest 0.0
    foreach y $row_ys index {0 1} {
        set members [lsort -real -index 0 [dict get $rows $y]]
        if {[llength $members] != 4} {
            lappend wrong "row at $y um holds [llength $members]"
        }
        for {set i 1} {$i < [llength $members]} {incr i} {
            set widest [expr {max($widest, [lindex $members $i 0] - [lindex $members [expr {$i - 1}] 1])}]
        }
        foreach member $members {
            set inst [lindex $member 2]
            set expected [expr {$index == 0 ? $BANK_ORIENT_SOUTH : $BANK_ORIENT_NORTH}]
            set facing [expr {$index == 0 ? "north" : "south"}]
            if {[$inst getOrient] ne $expected || [pin_side $inst] ne $facing} {
                lappend wrong "[$inst getName]:[$inst getOrient]:pins [pin_side $inst]"
            }
        }
    }
    verdict "bank rows" [expr {[llength $row_ys] == 2 && $wrong eq ""}] \
        [expr {$wrong eq "" ? "two rows of four, pins facing the spine, north row $BANK_ORIENT_NORTH" : $wrong}]
    verdict "channels" [expr {$widest <= [dict get $target channel_um] + 1e-6}] \
        [format "widest channel %.3f um, target %.1f" $widest [dict get $target channel_um]]

    # Every top cell lies in the spine between the rows.
    lassign [box_um [[lindex [dict get $rows [lindex $row_ys 0]] 0 2] getBBox]] - - - spine_low
    lassign [box_um [[lindex [dict get $rows [lindex $row_ys end]] 0 2] getBBox]] - spine_high - -
    set outside {}
    foreach inst $cells {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$y0 < $spine_low - 1e-6 || $y1 > $spine_high + 1e-6} {
            lappend outside [$inst getName]
        }
    }
    verdict "cells in the spine" [expr {$outside eq ""}] \
        [expr {$outside eq "" ? [format "all %d cells between %.2f and %.2f um" [llength $cells] $spine_low $spine_high] : "[llength $outside] outside, such as [lrange $outside 0 3]"}]
    set keep_outs {}
    foreach inst $blocks {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend keep_outs [list [expr {$x0 - $BANK_HALO}] [expr {$y0 - $BANK_HALO}] [expr {$x1 + $BANK_HALO}] [expr {$y1 + $BANK_HALO}]]
    }

    # M8 and M9 carry power only: no signal pin there, and the router's range ends below them.
    set power_only [dict get $target power_only_layers]
    set signal_high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            foreach layer [pin_layers $bterm] {
                if {$layer in $power_only} {
                    lappend signal_high "[$bterm getName]:$layer"
                }
            }
        }
    }
    verdict "power-only layers" [expr {$signal_high eq "" && $MAX_ROUTING_LAYER ni $power_only}] \
        [expr {$signal_high eq "" ? "no signal pin or route on [join $power_only {, }]" : $signal_high}]
}

set intruders {}
foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict "keep-outs" [expr {$intruders eq ""}] \
    [expr {$intruders eq "" ? "no cell within a block's keep-out" : "[llength $intruders] cells inside, such as [lrange $intruders 0 3]"}]

# UTILIZATION
# Cells, taps and blocks over the core. At placement the bank must not exceed the routed target,
# nor lie below what the planned growth to routing would leave.
set core_area [expr {[$die dx] * [$die dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $block_area) / $core_area}]
if {$kind eq "tlt_bank"} {
    set target_pct [dict get $target utilization_pct]
    verdict "utilization setting" [expr {$CORE_UTILIZATION == $target_pct}] "$CORE_UTILIZATION%, target $target_pct%"
    if {$grade ne ""} {
        set lowest [expr {$target_pct - 1.0}]
        set highest [expr {$target_pct + 1.0}]
        verdict "utilization" [expr {$utilization <= $highest && $utilization >= $lowest}] \
            [format "%.1f%% routed, within %.1f%% to %.1f%%" $utilization $lowest $highest]
    } else {
        set lowest [expr {$target_pct / $ROUTED_AREA_GROWTH - 3.0}]
        verdict "utilization" [expr {$utilization <= $target_pct && $utilization >= $lowest}] \
            [format "%.1f%% placed, within %.1f%% to %d%%" $utilization $lowest $target_pct]
    }
} else {
    puts [format "NOTE  %-28s %.1f%% of the die, cells and banks" utilization $utilization]
}

# SCAN CHAINS
# Each chain is traced from its scan input through SI and QN (and any buffers or inverters) to
# its scan output.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# SI pins and scan output ports that a net reaches through repeaters.
proc scan_reach {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && $nets ne ""} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found port:[$bterm getName]
                }
            }
            foreach iterm [loads_of $current] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                } elseif {[is_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc source_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[set iterm [single_input $inst]] eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A flop whose D cone, searched back through gates for a few levels, reaches a flop of another
# domain: a synchronizer's first stage or a register that takes qualified data.
proc captures_other_domain {inst} {
    set own [source_port [$inst findITerm CLK]]
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 4 && $nets ne "" && [llength $seen] < 64} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || $net in $seen} {
                continue
            }
            lappend seen $net
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[[$source getMaster] isBlock]} {
                continue
            }
            if {[$source findITerm CLK] ne "NULL"} {
                if {[source_port [$source findITerm CLK]] ne $own} {
                    return 1
                }
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chained 0
set domains_seen {}
foreach {domain chains} $SCAN_CHAINS {
    foreach chain $chains {
        set item "scan chain $chain"
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            verdict $item 0 "no scan_in or scan_out port $chain"
            continue
        }
        set net [$scan_in getNet]
        set order {}
        set problem ""
        while {$problem eq ""} {
            set reach [scan_reach $net]
            set pins {}
            set ports {}
            foreach found $reach {
                if {[string match port:* $found]} {
                    lappend ports [string range $found 5 end]
                } else {
                    lappend pins $found
                }
            }
            if {[llength $pins] + [llength $ports] != 1} {
                set problem "after [llength $order] flops the chain reaches [llength $pins] SI pins and ports {$ports}"
            } elseif {$ports ne ""} {
                if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
                    set problem "ends on [lindex $ports 0]"
                }
                break
            } else {
                set inst [[lindex $pins 0] getInst]
                if {[dict exists $scan_flops [$inst getName]] && [dict get $scan_flops [$inst getName]]} {
                    set problem "[$inst getName] is in two chains"
                    break
                }
                dict set scan_flops [$inst getName] 1
                lappend order $inst
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set problem "[$inst getName] drives nothing"
                }
            }
        }
        set clocks {}
        foreach inst $order {
            dict incr clocks [source_port [$inst findITerm CLK]]
        }
        if {$problem eq "" && [dict keys $clocks] ne [list $domain]} {
            set problem "clocked by [dict keys $clocks], not $domain alone"
        }
        if {$problem eq "" && [llength $order] > [dict get $target chain_length]} {
            set problem "[llength $order] flops"
        }
        if {$problem eq "" && [llength $order] > 0 && [captures_other_domain [lindex $order end]]} {
            set problem "ends on [[lindex $order end] getName], which captures another domain"
        }
        if {$problem eq "" && [llength $order] == 0} {
            set problem "holds no flop"
        }
        verdict $item [expr {$problem eq ""}] \
            [expr {$problem eq "" ? "[llength $order] flops on $domain" : $problem}]
        incr chained [llength $order]
    }
}
set unchained {}
dict for {name used} $scan_flops {
    if {!$used} {
        lappend unchained $name
    }
}
verdict "scan coverage" [expr {$unchained eq "" && $chained > 0}] \
    [expr {$unchained eq "" ? "$chained scan flops, all in a chain" : "[llength $unchained] scan flops in no chain, such as [lrange $unchained 0 3]"}]

# VERDICT
if {$misses > 0} {
    puts "check_floorplan: $level has $misses misses"
    exit 1
}
puts "check_floorplan: $level meets every target"
exit 0
