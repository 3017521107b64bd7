set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port reached back from its CLK pin through buffers, inverters and
# clock gates.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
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
        set inputs {}
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            set iterm [[$driver getInst] findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set domain_of($inst) [source_port [$inst findITerm CLK]]
    }
}

# CROSSINGS
# A flop that captures another domain must not end a chain, or the scan output would carry a level
# that no synchronizer has settled. Such a flop is found by its D cone, searched back through gates
# for a few levels: a synchronizer's first stage or a register that takes qualified data.
proc clock_of {inst} {
    global domain_of
    if {![info exists domain_of($inst)]} {
        set clock [$inst findITerm CLK]
        set domain_of($inst) [expr {$clock eq "NULL" ? "" : [source_port $clock]}]
    }
    return $domain_of($inst)
}

proc captures_other_domain {inst} {
    set own [clock_of $inst]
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
                if {[clock_of $source] ne $own} {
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

set capturing {}
foreach inst $flops {
    if {[captures_other_domain $inst]} {
        lappend capturing $inst
    }
}
puts "scan stitch: [llength $flops] scan flops, [llength $capturing] of them capture another domain"

# CHAIN PLAN
# Each domain's flops are cut into as many strips as it has chains, across SCAN_SPLIT, and each
# strip is walked in lanes that run away from the chain's pins and back, so that both ends of the
# chain lie near them.
proc centre {inst axis} {
    set box [$inst getBBox]
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name axis} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split a list of {instance key} pairs, sorted by key, into count runs of near-equal length.
proc split_sorted {pairs count} {
    set pairs [lsort -integer -index 1 $pairs]
    set runs {}
    set total [llength $pairs]
    for {set run 0} {$run < $count} {incr run} {
        set first [expr {$run * $total / $count}]
        set last [expr {($run + 1) * $total / $count - 1}]
        lappend runs [lrange $pairs $first $last]
    }
    return $runs
}

set along [expr {$SCAN_SPLIT eq "x" ? "y" : "x"}]
set domains {}
foreach inst $flops {
    dict lappend domains $domain_of($inst) $inst
}
foreach domain [dict keys $domains] {
    if {![dict exists $SCAN_CHAINS $domain]} {
        error "scan flops clocked by '$domain' belong to no chain, such as [[lindex [dict get $domains $domain] 0] getName]"
    }
}

set chain_plan {}
foreach {domain chains} $SCAN_CHAINS {
    if {![dict exists $domains $domain]} {
        error "no scan flop is clocked by $domain"
    }
    set members [dict get $domains $domain]
    if {[llength $members] > [llength $chains] * $SCAN_MAX_LENGTH} {
        error "[llength $members] $domain flops do not fit [llength $chains] chains of $SCAN_MAX_LENGTH"
    }

    # Strips and chains are matched in the order of the chains' pins across the split.
    set by_pin {}
    foreach chain $chains {
        lappend by_pin [list $chain [port_centre "scan_in\[$chain\]" $SCAN_SPLIT]]
    }
    set chains {}
    foreach pair [lsort -integer -index 1 $by_pin] {
        lappend chains [lindex $pair 0]
    }

    set pairs {}
    foreach inst $members {
        lappend pairs [list $inst [centre $inst $SCAN_SPLIT]]
    }
    foreach chain $chains strip [split_sorted $pairs [llength $chains]] {
        set width [expr {max(1, [lindex $strip end 1] - [lindex $strip 0 1])}]
        set low [centre [lindex $strip 0 0] $along]
        set high $low
        foreach pair $strip {
            set position [centre [lindex $pair 0] $along]
            set low [expr {min($low, $position)}]
            set high [expr {max($high, $position)}]
        }
        set length [expr {max(1, $high - $low)}]

        # Lanes so that the sideways steps within a lane and the runs along it cost about the same.
        set lanes [expr {2 * max(1, round(sqrt([llength $strip] * double($width) / (3.0 * $length)) / 2.0))}]
        set away [expr {[port_centre "scan_in\[$chain\]" $along] > ($low + $high) / 2 ? "decreasing" : "increasing"}]
        set order {}
        set lane 0
        foreach run [split_sorted $strip $lanes] {
            set keyed {}
            foreach pair $run {
                lappend keyed [list [lindex $pair 0] [centre [lindex $pair 0] $along]]
            }
            set direction [expr {$lane % 2 == 0 ? $away : ($away eq "increasing" ? "decreasing" : "increasing")}]
            foreach pair [lsort -integer -index 1 -$direction $keyed] {
                lappend order [lindex $pair 0]
            }
            incr lane
        }

        # The last flop that captures no other domain moves to the end of the chain.
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && [lindex $order $last] in $capturing} {
            incr last -1
        }
        if {$last < 0} {
            error "every flop of scan chain $chain captures another domain"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chain_plan $chain $domain $order
    }
}

# STITCH
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set chain_file [open [file join $results scan_chains.txt] w]
foreach {chain domain order} $chain_plan {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties each scan output low; its tie cell goes once the port is taken over.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            set driver [driver_of $tied]
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    puts $chain_file "chain $chain $domain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order {
        puts $chain_file "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan chain $chain: [llength $order] flops on $domain"
}
close $chain_file
