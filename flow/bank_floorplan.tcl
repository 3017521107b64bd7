source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir scan_cells.tcl]
source [file join $flow_dir pins.tcl]

# NETLIST
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# AREA
# Flops count at the area of their scan twins, which replace them right after this stage.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 4} {
    error "expected four macros, found [llength $macros]"
}
set core_target [expr {($cell_area * $ROUTED_AREA_GROWTH + $macro_area) / ($CORE_UTILIZATION / 100.0)}]

# OUTLINE
# With four banks a row and the die twice as wide as it is tall, the bank is wider than tall by
# (2 spine + 2 margin - 3 channel) / 4. The height follows from the area and that offset, then
# whole rows and sites; an even row count puts the same rail on the south and north edges.
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $PLACE_SITE]] ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set width_offset [expr {(2.0 * $SPINE_HEIGHT + 2.0 * $BANK_MARGIN - 3.0 * $BANK_CHANNEL) / 4.0}]
set height [expr {(sqrt($width_offset * $width_offset + 4.0 * $core_target) - $width_offset) / 2.0}]
set rows [expr {2 * int(ceil($height / $row_height / 2.0))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_target / $height / $site_width))}]
set width [expr {$sites * $site_width}]
initialize_floorplan -site $PLACE_SITE -rows $rows -sites $sites \
    -core_space [list $CORE_EDGE_SPACE $CORE_EDGE_SPACE 0 0]
source $::env(MAKE_TRACKS)
set core_low $CORE_EDGE_SPACE
set core_high [expr {$CORE_EDGE_SPACE + $height}]
set die_height [expr {$height + 2.0 * $CORE_EDGE_SPACE}]

# MACROS
# Two macros stacked at each side edge, pins (all on the macro's west edge) facing the middle, so
# the west column is mirrored. The south macro sits on the die edge and the north one on the next
# step of rows and M4 tracks above it. The south macros reach into the free row under the core,
# which the macro placer refuses, so the database places them.
set by_name {}
foreach inst $macros {
    dict set by_name [$inst getName] $inst
}
set macros {}
foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend macros [dict get $by_name $name]
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set north_y [expr {ceil($macro_height / $MACRO_ROW_STEP) * $MACRO_ROW_STEP}]
set east_x [expr {$width - $macro_width}]
set plan [list \
    [lindex $macros 0] 0.0 0.0 $MACRO_ORIENT_WEST \
    [lindex $macros 1] 0.0 $north_y $MACRO_ORIENT_WEST \
    [lindex $macros 2] $east_x 0.0 $MACRO_ORIENT_EAST \
    [lindex $macros 3] $east_x $north_y $MACRO_ORIENT_EAST]
foreach {inst x y orient} $plan {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Wider on the pin edge, which faces the core; clipped to the core rows.
foreach {inst x y orient} $plan {
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    if {$x == 0.0} {
        set ux [expr {$ux + $MACRO_PIN_HALO}]
    } else {
        set lx [expr {$lx - $MACRO_PIN_HALO}]
    }
    set ly [expr {max($core_low, $ly - $MACRO_EDGE_HALO)}]
    set uy [expr {min($core_high, $uy + $MACRO_EDGE_HALO)}]
    create_blockage -region [list [expr {max(0.0, $lx)}] $ly [expr {min($width, $ux)}] $uy]
}

# ROWS AND TAPS
tapcell -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME -distance $TAP_DISTANCE \
    -halo_width_x $MACRO_PIN_HALO -halo_width_y $MACRO_EDGE_HALO

# PINS
# Every pin is on the spine edge. The west half holds render and response, the east half compute,
# switch, retire and scan; clock and reset are in the middle. Each group takes a stretch of its
# half by pin count, and a sliced group one stretch for its control pins and one for each slice,
# in slice order.
set middle [expr {$width / 2.0}]
set all_stretches {}
set pin_report {}
foreach {groups from to} [list $PIN_GROUPS_WEST 0.0 [expr {$middle - $CLOCK_PIN_WINDOW}] \
                              $PIN_GROUPS_EAST [expr {$middle + $CLOCK_PIN_WINDOW}] $width] {
    set labels {}
    set stretches {}
    foreach {group patterns} $groups {
        set names [ports_matching $patterns]
        set slices {}
        if {[dict exists $PIN_SLICES $group]} {
            set slices [slice_ports {*}[dict get $PIN_SLICES $group]]
        }
        foreach members [list [ports_left $names $slices] {*}$slices] {
            lappend labels $group
            lappend stretches $members
        }
    }
    lappend pin_report {*}[constrain_stretches $PIN_EDGE $from $to $labels $stretches $PIN_STRETCH_FLOOR]
    lappend all_stretches {*}$stretches
}
set middle_ports [ports_matching $PIN_GROUPS_MIDDLE]
lappend pin_report {*}[constrain_stretches $PIN_EDGE [expr {$middle - $CLOCK_PIN_WINDOW}] \
    [expr {$middle + $CLOCK_PIN_WINDOW}] middle [list $middle_ports] 0]
lappend all_stretches $middle_ports
check_all_constrained $all_stretches

# The core grid's M5 straps, ground first, and their via stacks down to the rails stand at every
# half pitch from a quarter pitch on. Pins keep clear of them on every layer.
set strap_exclusions {}
set half_strap [expr {$PDN_M5_WIDTH / 2.0 + $PIN_STRAP_CLEARANCE}]
for {set x [expr {$PDN_M5_PITCH / 4.0}]} {$x < $width} {set x [expr {$x + $PDN_M5_PITCH / 2.0}]} {
    lappend strap_exclusions -exclude [format "%s:%.3f-%.3f" $PIN_EDGE \
        [expr {max(0.0, $x - $half_strap)}] [expr {min($width, $x + $half_strap)}]]
}

set_pin_length -ver_length $PIN_LENGTH
place_pins -hor_layers M4 -ver_layers $IO_PLACER_V -min_distance $PIN_MIN_DISTANCE_TRACKS -min_distance_in_tracks \
    {*}$strap_exclusions

# REPORT
set report [open [file join $reports floorplan.rpt] w]
puts $report [format "synthesized cell area  %9.1f um2 (flops as scan flops)" $cell_area]
puts $report [format "macro area             %9.1f um2" $macro_area]
puts $report [format "core target            %9.1f um2 at %d%%, growth %.2f" $core_target $CORE_UTILIZATION $ROUTED_AREA_GROWTH]
puts $report [format "die                    %.3f x %.3f um" $width $die_height]
puts $report [format "core                   %.3f x %.3f um (%d rows, %d sites)" $width $height $rows $sites]
puts $report [format "pins kept off          %d M5 straps" [expr {[llength $strap_exclusions] / 2}]]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "macro %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach {group start end count} $pin_report {
    puts $report [format "pins %-9s %4d on %s %7.2f to %7.2f um" $group $count $PIN_EDGE $start $end]
}
close $report

write_db [file join $results 1_floorplan.odb]
