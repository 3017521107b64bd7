# RESULTS
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc pass {message} {
    puts "PASS $message"
}
proc finish {} {
    set result [expr {[llength $::failures] ? "FAIL ([llength $::failures])" : "PASS"}]
    puts "handoff check: $::level $::part: $result"
    exit [expr {[llength $::failures] > 0}]
}

# INPUTS
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL $name is not set"
        puts "handoff check: ? ?: FAIL (1)"
        exit 1
    }
    return $::env($name)
}
proc readable {file} {
    if {![file readable $file]} {
        fail "missing file $file"
        finish
    }
    return $file
}

# The report of a script, run in the caller's scope with its errors raised.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# The names of a list that another list lacks.
proc left_out {names others} {
    set known {}
    foreach name $others {
        dict set known $name 1
    }
    set left {}
    foreach name $names {
        if {![dict exists $known $name]} {
            lappend left $name
        }
    }
    return $left
}

# Bit names of a Liberty cell's signal ports.
proc liberty_ports {cell} {
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        } elseif {![$port is_pwr_gnd]} {
            lappend names [$port name]
        }
    }
    $ports finish
    return [lsort -dictionary $names]
}

# The early and late arrival of a clock's rising edge at a pin.
proc rising_arrival {clock pin} {
    set text [captured {report_arrival -digits 4 [get_pins $pin]}]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    list $early $late
}

# Overlap of two boxes {layer x0 y0 x1 y1} on one layer, in square database units.
proc overlap {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    if {$layer_a ne $layer_b} {
        return 0
    }
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0}
}

set level [setting CHECK_LEVEL]
set part [setting CHECK_PART]

if {$part eq "abstract"} {
    # ABSTRACT
    read_lef [readable [setting CHECK_TECH_LEF]]
    read_lef [readable [setting CHECK_CELL_LEF]]
    read_lef [readable [setting CHECK_LEF]]
    set db [ord::get_db]
    set master [$db findMaster $level]
    if {$master eq "NULL"} {
        fail "the abstract has no macro $level"
        finish
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[$master getType] eq "BLOCK"} {
        pass "abstract: block $level of [expr {double($width) / $dbu}] by [expr {double($height) / $dbu}] um"
    } else {
        fail "abstract: $level is of class [$master getType], not BLOCK"
    }

    # TIMING VIEWS
    set libraries [setting CHECK_LIBS]
    define_corners {*}[dict keys $libraries]
    dict for {corner file} $libraries {
        read_liberty -corner $corner [readable $file]
    }
    set views {}
    foreach cell [get_lib_cells */$level] {
        dict set views [[$cell liberty_library] name] $cell
    }
    if {[dict size $views] != [dict size $libraries]} {
        fail "timing views: [dict size $views] cells named $level in [dict size $libraries] libraries"
        finish
    }

    # PINS AGAINST THE TIMING VIEWS
    set signal_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supply_pins [$mterm getName] $mterm
        } else {
            dict set signal_pins [$mterm getName] $mterm
        }
    }
    set lef_names [lsort -dictionary [dict keys $signal_pins]]
    dict for {library cell} $views {
        set names [liberty_ports $cell]
        set only_lef [left_out $lef_names $names]
        set only_lib [left_out $names $lef_names]
        if {$only_lef eq "" && $only_lib eq ""} {
            pass "pins: the abstract and $library have the same [llength $names] signal pins"
        } else {
            fail "pins: [llength $only_lef] only in the abstract ([join [lrange $only_lef 0 4] {, }]),\
                [llength $only_lib] only in $library ([join [lrange $only_lib 0 4] {, }])"
        }
    }

    # PIN PLACES AND LAYERS
    set edges [setting CHECK_EDGES]
    set pin_boxes {}
    set misplaced {}
    foreach name $lef_names {
        foreach mpin [[dict get $signal_pins $name] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict lappend pin_boxes $name $shape
                set on {}
                if {[$box xMin] == 0} { lappend on west }
                if {[$box xMax] == $width} { lappend on east }
                if {[$box yMin] == 0} { lappend on south }
                if {[$box yMax] == $height} { lappend on north }
                set allowed 0
                foreach edge $on {
                    if {[dict exists $edges $edge] && $layer in [dict get $edges $edge]} {
                        set allowed 1
                    }
                }
                if {!$allowed} {
                    lappend misplaced "$name ($layer, [expr {$on eq "" ? "inside" : $on}])"
                }
            }
        }
        if {![dict exists $pin_boxes $name]} {
            lappend misplaced "$name (no shape)"
        }
    }
    if {$misplaced eq ""} {
        pass "pins: every signal pin on its edge and layer ([join [lmap {edge layers} $edges {string cat $edge " " [join $layers /]}] {, }])"
    } else {
        fail "pins: [llength $misplaced] off their edges or layers, such as [join [lrange $misplaced 0 4] {, }]"
    }

    lassign [setting CHECK_CLOCK] clock_name clock_place clock_reach
    set reach [expr {round($clock_reach * $dbu)}]
    if {![dict exists $pin_boxes $clock_name]} {
        fail "pins: no clock pin $clock_name"
    } else {
        set near 1
        foreach shape [dict get $pin_boxes $clock_name] {
            lassign $shape layer x0 y0 x1 y1
            switch $clock_place {
                southwest { set inside [expr {$x0 <= $reach && $y0 <= $reach}] }
                north_middle { set inside [expr {$y1 == $height && abs(($x0 + $x1) / 2.0 - $width / 2.0) <= $reach}] }
                default { set inside 0 }
            }
            if {!$inside} {
                set near 0
            }
        }
        set where "[expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] on $layer"
        if {$near} {
            pass "pins: $clock_name at $where, within $clock_reach um of the $clock_place"
        } else {
            fail "pins: $clock_name at $where, not within $clock_reach um of the $clock_place"
        }
    }

    # SUPPLY PINS
    foreach {name layers} [setting CHECK_SUPPLY] {
        if {![dict exists $supply_pins $name]} {
            fail "supply: no pin $name"
            continue
        }
        set found {}
        foreach mpin [[dict get $supply_pins $name] getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr found [[$box getTechLayer] getName]
            }
        }
        set missing [left_out $layers [dict keys $found]]
        if {$missing eq ""} {
            pass "supply: $name with [join [lmap layer $layers {string cat [dict get $found $layer] " shapes on " $layer}] {, }]"
        } else {
            fail "supply: $name has no shape on [join $missing { and }]"
        }
    }

    # OBSTRUCTIONS
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict lappend obstructions $layer [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set area [expr {double($width) * $height}]
    foreach layer [setting CHECK_CLOSED_LAYERS] {
        set covered 0.0
        set outside 0
        foreach shape [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
            lassign $shape - x0 y0 x1 y1
            set covered [expr {$covered + double($x1 - $x0) * ($y1 - $y0)}]
            if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
                incr outside
            }
        }
        set share [expr {100.0 * $covered / $area}]
        if {$share >= 98.0 && $outside == 0} {
            pass [format "obstructions: %s covers %.2f%% of the block" $layer $share]
        } else {
            fail [format "obstructions: %s covers %.2f%% of the block, %d shapes outside it" $layer $share $outside]
        }
    }
    foreach layer [setting CHECK_OPEN_LAYERS] {
        if {[dict exists $obstructions $layer]} {
            fail "obstructions: $layer has [llength [dict get $obstructions $layer]] shapes, and it must have none"
        } else {
            pass "obstructions: none on $layer"
        }
    }
    set buried {}
    dict for {name shapes} $pin_boxes {
        foreach shape $shapes {
            set layer [lindex $shape 0]
            if {![dict exists $obstructions $layer]} {
                continue
            }
            foreach obstruction [dict get $obstructions $layer] {
                if {[overlap $shape $obstruction] > 0} {
                    lappend buried $name
                    break
                }
            }
        }
    }
    if {$buried eq ""} {
        pass "obstructions: no signal pin under an obstruction of its layer"
    } else {
        fail "obstructions: [llength $buried] signal pins under an obstruction, such as [join [lrange $buried 0 4] {, }]"
    }

    # TIMING ARCS
    set arc_counts {}
    dict for {library cell} $views {
        set roles {}
        set timed {}
        foreach arcs [$cell timing_arc_sets] {
            dict incr roles [$arcs role]
            foreach port [list [$arcs from] [$arcs to]] {
                if {$port ne "NULL"} {
                    dict set timed [$port name] 1
                }
            }
        }
        set kinds {}
        foreach role {setup hold {Reg Clk to Q}} {
            lappend kinds [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
        }
        set untimed [left_out [liberty_ports $cell] [dict keys $timed]]
        set unexpected [left_out $untimed [setting CHECK_UNTIMED]]
        if {$unexpected ne ""} {
            fail "arcs: [llength $unexpected] pins of $library without arcs, such as [join [lrange $unexpected 0 4] {, }]"
        }
        dict set arc_counts $library [llength [$cell timing_arc_sets]]
        if {0 in $kinds} {
            fail "arcs: $library has [lindex $kinds 0] setup, [lindex $kinds 1] hold and [lindex $kinds 2] clock-to-output arcs"
        } else {
            pass "arcs: $library has [llength [$cell timing_arc_sets]] arc sets, [lindex $kinds 0] setup,\
                [lindex $kinds 1] hold, [lindex $kinds 2] clock-to-output; [llength $untimed] pins without arcs\
                [expr {$untimed eq "" ? "" : "([join $untimed { }])"}]"
        }
        foreach clock [setting CHECK_CLOCKS] {
            set port [get_lib_pins -quiet $library/$level/$clock]
            if {$port eq "" || ![get_property $port is_clock]} {
                fail "arcs: $clock is no clock pin of $library"
            }
        }
    }
    if {[llength [lsort -unique [dict values $arc_counts]]] != 1} {
        fail "arcs: the corners differ in their arc sets ($arc_counts)"
    }

    # DUMMY DESIGN
    # The block alone, with a port for each of its pins, then placed as a macro in a die of its own.
    set library [lindex [dict keys $views] 0]
    set ports {}
    set declarations {}
    set connections {}
    set iterator [[dict get $views $library] liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set name [$port name]
        set direction [string map {bidirect inout} [get_property [get_lib_pins $library/$level/$name] direction]]
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> bit
                lappend bits $bit
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend ports $name
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    $iterator finish
    set work [setting CHECK_WORK]
    file mkdir $work
    set dummy [file join $work handoff_dummy.v]
    set file [open $dummy w]
    puts $file "module handoff_dummy ([join $ports {, }]);\n[join $declarations \n]\n  $level u_block ([join $connections {, }]);\nendmodule"
    close $file
    read_verilog $dummy
    link_design handoff_dummy

    # TIMING OF THE BLOCK
    # Every clock at 1 ns, the outputs due at its edge. Outputs must come latest at the slow corner
    # and earliest at the fast one, which a fast view written beside the slow one would not show.
    set period 1000.0
    foreach clock [setting CHECK_CLOCKS] {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_output_delay 0 -clock [lindex [setting CHECK_CLOCKS] 0] [all_outputs]
    set latest {}
    set earliest {}
    # A search frees the paths of the one before, so each slack is read at once.
    foreach corner [dict keys $libraries] {
        set late [lindex [find_timing_paths -corner $corner -path_delay max -to [all_outputs]] 0]
        set late [expr {$late eq "" ? "" : $period - [get_property $late slack]}]
        set early [lindex [find_timing_paths -corner $corner -path_delay min -to [all_outputs]] 0]
        set early [expr {$early eq "" ? "" : [get_property $early slack]}]
        if {$late eq "" || $early eq ""} {
            fail "timing: no path to an output at $corner"
            continue
        }
        lappend latest $late
        lappend earliest $early
    }
    if {[llength $latest] == [dict size $libraries]} {
        set figures [join [lmap corner [dict keys $libraries] late $latest early $earliest {
            format "%s %.1f to %.1f ps" $corner $early $late
        }] {, }]
        if {$latest eq [lsort -real -decreasing $latest] && $earliest eq [lsort -real -decreasing $earliest]
                && [llength [lsort -unique $latest]] == [llength $latest]} {
            pass "timing: outputs of the block at $figures"
        } else {
            fail "timing: the corners are out of order at the outputs: $figures"
        }
    }

    # PLACEMENT
    # The block sits on a grid step that every routing layer's tracks and the rows share, so that its
    # pins stay on the tracks of the dummy die.
    set step [expr {round([setting CHECK_GRID_STEP] * $dbu)}]
    set die_x [expr {$step * (int(ceil(double($width) / $step)) + 2)}]
    set die_y [expr {$step * (int(ceil(double($height) / $step)) + 2)}]
    initialize_floorplan -site [setting CHECK_SITE] \
        -die_area [list 0 0 [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]] \
        -core_area [list [expr {double($step) / $dbu}] [expr {double($step) / $dbu}] \
                         [expr {double($die_x - $step) / $dbu}] [expr {double($die_y - $step) / $dbu}]]
    source [readable [setting CHECK_TRACKS]]
    set block [ord::get_db_block]
    set inst [$block findInst u_block]
    $inst setOrigin $step $step
    $inst setPlacementStatus FIRM
    set bbox [$inst getBBox]
    if {[$bbox xMin] == $step && [$bbox yMin] == $step && [$bbox xMax] == $step + $width && [$bbox yMax] == $step + $height} {
        pass "placement: $level placed at [expr {double($step) / $dbu}] um in a die of\
            [expr {double($die_x) / $dbu}] by [expr {double($die_y) / $dbu}] um"
    } else {
        fail "placement: $level does not sit where it was placed"
    }

    # PIN ACCESS
    # The dummy's own ports have no pins, so they go, and each net keeps the block's pin alone.
    foreach bterm [$block getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    set signals 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr signals
        }
    }
    if {$signals != [llength $lef_names]} {
        fail "pin access: $signals of the [llength $lef_names] signal pins joined to the dummy's ports"
    }
    if {[catch {pin_access} message]} {
        fail "pin access: $message"
    } else {
        pass "pin access: the router reaches all $signals signal pins of the placed block"
    }

    finish
}

if {$part eq "constraints"} {
    # NETLIST AND PARASITICS
    foreach lib [setting CHECK_LIBS] {
        read_liberty [readable $lib]
    }
    read_verilog [readable [setting CHECK_NETLIST]]
    link_design -no_black_boxes $level
    read_spef [readable [setting CHECK_SPEF]]
    # A driver or input port that reaches nothing has no wire to extract, and counts as annotated.
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers.(.*)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
        fail "parasitics: no annotation report"
    } else {
        set open 0
        set missing {}
        foreach name [string trim $names] {
            if {[string first / $name] < 0} {
                set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
            } else {
                set net [[get_pins $name] net]
                set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
            }
            if {$loads == 0} {
                incr open
            } else {
                lappend missing $name
            }
        }
        if {$missing eq "" && $partial == 0} {
            pass "parasitics: every net annotated, $open drivers that reach nothing"
        } else {
            fail "parasitics: [llength $missing] drivers without parasitics, such as [join [lrange $missing 0 4] {, }], and $partial partly annotated"
        }
    }

    # STAND-ALONE FILE
    set sdc [readable [setting CHECK_SDC]]
    set file [open $sdc]
    set text [read $file]
    close $file
    set commands {create_clock create_generated_clock current_design group_path set_case_analysis
        set_clock_gating_check set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty
        set_disable_timing set_driving_cell set_false_path set_input_delay set_input_transition set_load
        set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
        set_multicycle_path set_output_delay set_propagated_clock set_timing_derate set_units}
    set foreign {}
    set counts {}
    set continued 0
    foreach line [split $text \n] {
        set trimmed [string trim $line]
        if {$continued} {
            set continued [string match {*\\} $trimmed]
            continue
        }
        set continued [string match {*\\} $trimmed]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            continue
        }
        set command [string trimright [lindex [split $trimmed] 0] \\]
        dict incr counts $command
        if {$command ni $commands} {
            lappend foreign $trimmed
        } elseif {$command in {set_input_delay set_output_delay} && ![string is double [lindex [split $trimmed] 1]]} {
            lappend foreign $trimmed
        }
    }
    if {[string first /opt/ $text] >= 0} {
        lappend foreign "a path under /opt"
    }
    if {$foreign eq ""} {
        pass "stand-alone: only constraint commands, port delays as numbers"
    } else {
        fail "stand-alone: [llength $foreign] lines that are no plain constraint, such as [string range [lindex $foreign 0] 0 120]"
    }
    if {![regexp -line {^set_units -time ps -capacitance fF$} $text]} {
        fail "stand-alone: no set_units line for ps and fF"
    }

    # READ ON THE NETLIST
    # Any warning, a constraint that matches nothing among them, fails the session's log.
    puts -nonewline [captured {read_sdc $sdc}]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks eq [lsort [setting CHECK_CLOCKS]]} {
        pass "clocks: [join $clocks {, }]"
    } else {
        fail "clocks: [join $clocks {, }], where [join [setting CHECK_CLOCKS] {, }] are expected"
    }

    # AGAINST SIGN-OFF'S RECORD
    # Sign-off writes the constraints it timed with, in ns. Every command must come as often, every
    # clock with the same period and every port delay against the same reference pin.
    set record_file [readable [setting CHECK_RECORD]]
    set file [open $record_file]
    set record [read $file]
    close $file
    set record_counts {}
    set continued 0
    foreach line [split $record \n] {
        set trimmed [string trim $line]
        if {$continued} {
            set continued [string match {*\\} $trimmed]
            continue
        }
        set continued [string match {*\\} $trimmed]
        if {$trimmed ne "" && [string index $trimmed 0] ne "#"} {
            dict incr record_counts [string trimright [lindex [split $trimmed] 0] \\]
        }
    }
    dict unset counts set_units
    set differ {}
    foreach command [lsort -unique [concat [dict keys $counts] [dict keys $record_counts]]] {
        set mine [expr {[dict exists $counts $command] ? [dict get $counts $command] : 0}]
        set theirs [expr {[dict exists $record_counts $command] ? [dict get $record_counts $command] : 0}]
        if {$mine != $theirs} {
            lappend differ "$command $mine against $theirs"
        }
    }
    if {$differ eq ""} {
        pass "record: the same commands as sign-off's ([dict size $counts] kinds)"
    } else {
        fail "record: commands differ from sign-off's: [join $differ {, }]"
    }
    foreach {-> name period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+)} $record] {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            fail "record: sign-off's clock $name is missing"
        } elseif {abs([get_property $clock period] - 1000.0 * $period) > 0.001} {
            fail "record: $name has a period of [get_property $clock period] ps, sign-off's $period ns"
        } else {
            pass "record: $name period [get_property $clock period] ps, as sign-off's"
        }
    }
    set pattern {-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
    set references {}
    foreach {-> clock pin} [regexp -all -inline -- $pattern $text] {
        dict set references $clock $pin 1
    }
    set record_references {}
    foreach {-> clock pin} [regexp -all -inline -- $pattern $record] {
        dict set record_references $clock $pin 1
    }
    dict for {clock pins} $record_references {
        if {![dict exists $references $clock] || [lsort [dict keys [dict get $references $clock]]] ne [lsort [dict keys $pins]]} {
            set mine [expr {[dict exists $references $clock] ? [join [dict keys [dict get $references $clock]] {, }] : "no pin"}]
            fail "reference: $clock against $mine, sign-off's [join [dict keys $pins] {, }]"
        } else {
            pass "reference: $clock against [join [dict keys $pins] {, }], as sign-off's"
        }
    }
    if {[lsort [dict keys $references]] ne [lsort [dict keys $record_references]]} {
        fail "reference: clocks with a reference pin [dict keys $references], sign-off's [dict keys $record_references]"
    }

    # REFERENCE ARRIVALS
    # The file states each reference pin's arrival; the netlist and parasitics must give it again.
    set stated {}
    foreach {-> clock pin early late} [regexp -all -inline -line {^# (\S+) (\S+) early ([-0-9.]+) ps late ([-0-9.]+) ps} $text] {
        dict set stated $clock [list $pin $early $late]
    }
    dict for {clock pins} $references {
        if {![dict exists $stated $clock]} {
            fail "arrival: the file states no arrival of $clock at its reference pin"
            continue
        }
        lassign [dict get $stated $clock] pin early late
        set arrival [rising_arrival $clock $pin]
        if {$pin ni [dict keys $pins]} {
            fail "arrival: the stated pin $pin of $clock is not its reference pin"
        } elseif {$arrival eq ""} {
            fail "arrival: no arrival of $clock at $pin"
        } elseif {abs([lindex $arrival 0] - $early) > 0.01 || abs([lindex $arrival 1] - $late) > 0.01} {
            fail "arrival: $clock at $pin is [join $arrival :] ps, the file states $early:$late"
        } else {
            pass "arrival: $clock at $pin [join $arrival :] ps, as stated"
        }
    }
    finish
}

fail "no part $part"
finish
