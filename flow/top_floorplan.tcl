source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir pins.tcl]

# NETLIST
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# REPAIR SETTINGS
source $::env(TOP_TOOL_PROCS)
skip_crosstalk_repairs

# BANKS
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $BANK_CELL} {
        dict set by_name [$inst getName] $inst
    }
}
if {[dict size $by_name] != 8} {
    error "expected eight instances of $BANK_CELL, found [dict size $by_name]"
}
set banks {}
foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend banks [dict get $by_name $name]
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# OUTLINE
# The bank step is the bank and its channel, rounded down to the step grid; the die holds four
# steps' worth with the margin on each side and is half as tall as it is wide. The spine takes
# the height that the two rows and the north and south margins leave.
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $PLACE_SITE]] ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set step [expr {floor(($bank_width + $BANK_CHANNEL) / $BANK_STEP_GRID) * $BANK_STEP_GRID}]
set row_width [expr {3 * $step + $bank_width}]
set width [expr {ceil(($row_width + 2 * $BANK_MARGIN) / $site_width) * $site_width}]
set height [expr {round($width / $DIE_ASPECT / $row_height) * $row_height}]
set west [expr {floor(($width - $row_width) / 2.0 / $BANK_STEP_GRID) * $BANK_STEP_GRID}]
set south [expr {ceil($BANK_EDGE_MARGIN / $row_height) * $row_height}]
set north [expr {floor(($height - $BANK_EDGE_MARGIN - $bank_height) / $row_height) * $row_height}]
set spine_low [expr {$south + $bank_height}]
set spine_high $north

initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(MAKE_TRACKS)

# Rows stay in the spine alone, less the banks' halo: all top cells, buffers included, go there,
# and the port wires cross the banks on M7 unbuffered.
set core_low [expr {$spine_low + $BANK_HALO}]
set core_high [expr {$spine_high - $BANK_HALO}]
foreach row [$block getRows] {
    set row_y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
    if {$row_y < $core_low || $row_y + $row_height > $core_high} {
        odb::dbRow_destroy $row
    }
}

# Banks 0 to 3 in the south row and 4 to 7 in the north row, each row from west to east.
set plan {}
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set x [expr {$west + ($index % 4) * $step}]
    if {$index < 4} {
        lappend plan $inst $x $south $BANK_ORIENT_SOUTH
    } else {
        lappend plan $inst $x $north $BANK_ORIENT_NORTH
    }
}
foreach {inst x y orient} $plan {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME -distance $TAP_DISTANCE

# EDGE BANDS
# The bands are partial blockages between the columns of taps, since no fixed cell may stand under
# a blockage and DEF takes no blockage that is both soft and partial.
foreach {low high} [list $core_low [expr {$core_low + $SOUTH_BAND_HEIGHT}] \
        [expr {$core_high - $NORTH_BAND_HEIGHT}] $core_high] {
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq $TAP_CELL_NAME
            && [$box yMax] > $low * $dbu && [$box yMin] < $high * $dbu} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set left 0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span tap_low tap_high
        if {$tap_low > $left} {
            create_blockage -region [list [expr {double($left) / $dbu}] $low [expr {double($tap_low) / $dbu}] $high] \
                -max_density $EDGE_BAND_DENSITY
        }
        set left [expr {max($left, $tap_high)}]
    }
    if {$left < $width * $dbu} {
        create_blockage -region [list [expr {double($left) / $dbu}] $low $width $high] -max_density $EDGE_BAND_DENSITY
    }
}

# PINS
# South edge: one stretch a lane over the width of the bank rows, so that each lane's pins lie
# over its slice of the spine, with the port's control pins between lanes 7 and 8.
set lane_stretches [slice_ports $LANES $LANE_BUSES]
set compute_control [ports_left [ports_matching cmp_*] $lane_stretches]
set south_stretches [concat [lrange $lane_stretches 0 7] [list $compute_control] [lrange $lane_stretches 8 end]]
set south_labels {}
for {set lane 0} {$lane < $LANES} {incr lane} {
    if {$lane == $LANES / 2} {
        lappend south_labels compute
    }
    lappend south_labels lane$lane
}
set pin_report [constrain_stretches bottom $west [expr {$west + $row_width}] $south_labels $south_stretches 0]

# North edge: the render port in the middle of the edge, its control pins first, then one stretch
# for each attachment's data and byte enables.
set attachment_stretches [slice_ports $ATTACHMENTS $ATTACHMENT_BUSES]
set render_control [ports_left [ports_matching rnd_*] $attachment_stretches]
set north_stretches [list $render_control {*}$attachment_stretches]
set north_labels [lrepeat [llength $north_stretches] render]
set render_width [expr {$width * $RENDER_EDGE_SHARE}]
lappend pin_report {*}[constrain_stretches top [expr {($width - $render_width) / 2.0}] \
    [expr {($width + $render_width) / 2.0}] $north_labels $north_stretches 0]

# West edge: register, reset and scan pins beside the spine; gpu_clk at the southwest corner.
set west_labels {}
set west_stretches {}
foreach {group patterns} $WEST_GROUPS {
    lappend west_labels $group
    lappend west_stretches [ports_left [ports_matching $patterns] [concat $west_stretches [list $CLOCK_PORT]]]
}
lappend pin_report {*}[constrain_stretches left $spine_low $spine_high $west_labels $west_stretches 8]
lappend pin_report {*}[constrain_stretches left 0.0 $CLOCK_PIN_CORNER clock [list [list $CLOCK_PORT]] 0]

check_all_constrained [concat $south_stretches $north_stretches $west_stretches [list [list $CLOCK_PORT]]]

# The grid's M7 straps reach the north and south edges, and its M6 straps the west edge, each net's
# at every half pitch from a quarter pitch on. Pins keep clear of them.
set strap_exclusions {}
foreach {edges pitch strap_width limit} [list {top bottom} $PDN_M7_PITCH $PDN_M7_WIDTH $width \
        left $PDN_M6_PITCH $PDN_M6_WIDTH $height] {
    set half [expr {$strap_width / 2.0 + $PIN_STRAP_CLEARANCE}]
    for {set centre [expr {$pitch / 4.0}]} {$centre < $limit} {set centre [expr {$centre + $pitch / 2.0}]} {
        foreach edge $edges {
            lappend strap_exclusions -exclude [format "%s:%.3f-%.3f" $edge \
                [expr {max(0.0, $centre - $half)}] [expr {min($limit, $centre + $half)}]]
        }
    }
}

set_pin_length -hor_length $PIN_LENGTH -ver_length $PIN_LENGTH
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance 0 \
    -min_distance $PIN_MIN_DISTANCE_TRACKS -min_distance_in_tracks {*}$strap_exclusions

# REPORT
set report [open [file join $reports floorplan.rpt] w]
puts $report [format "die                    %.3f x %.3f um" $width $height]
puts $report [format "bank                   %.3f x %.3f um, step %.3f um, channel %.3f um" \
    $bank_width $bank_height $step [expr {$step - $bank_width}]]
puts $report [format "spine                  %.3f to %.3f um, %.3f um high" $spine_low $spine_high \
    [expr {$spine_high - $spine_low}]]
puts $report [format "rows                   %.3f to %.3f um" $core_low $core_high]
foreach {inst x y orient} $plan {
    set box [$inst getBBox]
    puts $report [format "bank %-10s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach {group start end count} $pin_report {
    puts $report [format "pins %-9s %4d from %7.2f to %7.2f um" $group $count $start $end]
}
close $report

write_db [file join $results 1_floorplan.odb]
