# INPUT PATH THRESHOLD TRADE
# Sign-off times the ports from the mean clock arrival of the top's own registers. Across the hierarchy
# the banks' registers join that mean, which lies later at SS, so the input paths lose setup there.
# Their hold padding sets most of their delay, and an SLVT delay cell grows less from FF to SS than
# its LVT twin (1.75 against 1.85 times for HB1xp67), so the same hold at FF costs less setup at SS
# in SLVT. Each input under the aim has the LVT cells of its worst path taken to their SLVT twins, one
# at a time, and a swap that leaves the cell's output under the hold floor is undone. The twins have
# the same footprint and pins, so no wire changes.
lassign $::env(PORT_SETUP_AIM) patterns aim floor
if {![string is double -strict $aim] || ![string is double -strict $floor]} {
    error "PORT_SETUP_AIM must give port patterns, the setup aim and the hold floor (ps)"
}
set db [ord::get_db]
set block [ord::get_db_block]
set inputs [get_ports [split $patterns ,] -filter "direction == input"]
if {![llength $inputs]} {
    error "PORT_SETUP_AIM names no input port among $patterns"
}

proc worst_output_slack {inst side} {
    set worst ""
    foreach pin [get_pins -quiet [$inst getName]/* -filter "direction == output"] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc port_setup {port} {
    set slack [get_property $port slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

set short {}
foreach port $inputs {
    if {[port_setup $port] < $aim} {
        lappend short $port
    }
}
set short_before [llength $short]
set worst_before [tcl::mathfunc::min 1e9 {*}[lmap port $inputs { port_setup $port }]]
set swapped 0
set undone 0
foreach port $short {
    set tried {}
    while {[port_setup $port] < $aim} {
        set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
        set candidate ""
        foreach point [get_property $path points] {
            set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
            if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isSequential] || ![string match *_ASAP7_75t_L [$master getName]]} {
                continue
            }
            set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
            if {$twin ne "NULL"} {
                set candidate [list $inst $master $twin]
                break
            }
        }
        if {$candidate eq ""} {
            break
        }
        lassign $candidate inst master twin
        dict set tried [$inst getName] 1
        $inst swapMaster $twin
        set hold [worst_output_slack $inst min]
        if {$hold ne "" && $hold < $floor} {
            $inst swapMaster $master
            incr undone
        } else {
            incr swapped
        }
    }
}

set short_after 0
foreach port $inputs {
    if {[port_setup $port] < $aim} {
        incr short_after
    }
}
set worst_after [tcl::mathfunc::min 1e9 {*}[lmap port $inputs { port_setup $port }]]
set port_trade [list \
    [format "inputs under %.1f ps  %d before, %d after" $aim $short_before $short_after] \
    [format "worst input setup   %.1f ps before, %.1f ps after" $worst_before $worst_after] \
    [format "cells to SLVT       %d, %d undone under %.1f ps of hold" $swapped $undone $floor]]
puts [join $port_trade "\n"]
