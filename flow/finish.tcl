source [file join [file dirname [file normalize [info script]]] load.tcl]

# STAGE SETTINGS
# A level's settings file may set any of these first.
foreach {name value} {
    FILL_CELLS {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    NETLIST_LEFT_OUT {FILLER* TAPCELL*}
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

# The routed database, or the one that an ECO left
set routed 6_route.odb
if {[info exists ::env(FINISH_FROM)] && $::env(FINISH_FROM) ne ""} {
    set routed $::env(FINISH_FROM)
}
read_db [file join $results $routed]
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)

# THRESHOLD SWAPS
# Cells that the threshold stage takes back to LVT. Each twin has the same footprint and pins.
if {[info exists ::env(THRESHOLD_SWAPS)] && $::env(THRESHOLD_SWAPS) ne ""} {
    set file [open $::env(THRESHOLD_SWAPS)]
    set swaps 0
    foreach {name master_name} [read $file] {
        set inst [[ord::get_db_block] findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "threshold swap of $name to $master_name names no cell or master"
        }
        $inst swapMaster $master
        incr swaps
    }
    close $file
    puts "threshold swaps: $swaps cells to LVT"
}

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each
# threshold has its own, for the implant next to the cells.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# CHECKS
set drc_file [file join $reports final_drc.rpt]
drt::check_drc -output_file $drc_file
set file [open $drc_file]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file [file join $reports final_antenna.rpt]]
check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
# The database and DEF are written before extraction, which drops the router's patches.
write_db [file join $results final.odb]

# PIN STRIP
# The obstructions that keep the bank's wires out of its pin strip only guide the router, and are
# no metal. The database keeps them for the ECO, and the DEF for sign-off leaves them out.
if {[info exists PIN_STRIP_LAYERS]} {
    source [file join $flow_dir pins.tcl]
    puts "pin strip: [drop_pin_strip $PIN_LENGTH] obstructions left out of the DEF"
}
write_def [file join $results final.def]
write_verilog -remove_cells [get_lib_cells $NETLIST_LEFT_OUT] [file join $results final.v]

# PARASITICS
# Extraction stops on faults of the layout, and the final files then go with it.
set finals [lmap name {final.odb final.def final.v} {file join $results $name}]
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    file delete {*}$finals
    error "extraction of the final layout failed: $message"
}
write_spef [file join $results final.spef]
read_spef [file join $results final.spef]

# REPORTS
report_checks -corner SS -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > [file join $reports final_setup.rpt]
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 \
        > [file join $reports final_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_limits.rpt]
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]

# Cells by threshold, without fill and taps, and the area of cells and blocks over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flavours {}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]

set report [open [file join $reports final_summary.rpt] w]
puts $report "final from $routed"
foreach corner {SS FF} {
    puts $report [format "%s setup %8.1f ps (total %10.1f)  hold %8.1f ps (total %10.1f)" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
puts $report [format "limit violations   %d" $limit_misses]
puts $report [format "router markers     %d" $markers]
puts $report [format "antenna violations %d" $antennas]
puts $report [format "cells              %d, utilization %.1f %% of the core with blocks" $cells $utilization]
dict for {flavour count} $flavours {
    puts $report [format "cells %-4s %12d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
set file [open [file join $reports final_summary.rpt]]
puts -nonewline [read $file]
close $file
