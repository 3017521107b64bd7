# SETTINGS
proc stop {message} {
    puts "SRAM error: $message"
    puts "SRAM result FAIL"
    exit 1
}
foreach name {SRAM_TOP SRAM_LIBS SRAM_NETLIST SRAM_PARASITICS SRAM_SDC SRAM_CELL SRAM_DERATES SRAM_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
foreach file [concat $::env(SRAM_LIBS) $::env(SRAM_NETLIST) $::env(SRAM_PARASITICS) $::env(SRAM_SDC)] {
    if {![file readable $file]} { stop "missing file $file" }
}
file mkdir $::env(SRAM_OUT)

# DESIGN
foreach library $::env(SRAM_LIBS) {
    read_liberty $library
}
read_verilog $::env(SRAM_NETLIST)
if {![link_design -no_black_boxes $::env(SRAM_TOP)]} { stop "$::env(SRAM_TOP) does not link" }
read_spef $::env(SRAM_PARASITICS)
set ::clock_tree_built 1
source $::env(SRAM_SDC)
read_spef $::env(SRAM_PARASITICS)
set_cmd_units -time ns

set macros [get_cells -quiet -hierarchical -filter "ref_name == $::env(SRAM_CELL)"]
if {[llength $macros] == 0} { stop "no instance of $::env(SRAM_CELL)" }
set typical [get_lib_cells -quiet */$::env(SRAM_CELL)]
if {![llength $typical]} { stop "no Liberty cell $::env(SRAM_CELL)" }

# SRAM PATHS
# The read cycle starts at each macro's clock and the input paths end at its pins. Each is timed
# with the macro's late arcs derated by each of SRAM_DERATES in turn.
set misses 0
foreach derate $::env(SRAM_DERATES) {
    set_timing_derate -late -cell_delay [expr {1.0 + $derate}] $typical
    set report $::env(SRAM_OUT)/sram_paths_$derate.rpt
    close [open $report w]
    foreach macro $macros {
        foreach {direction option} {read -from input -to} {
            set paths [find_timing_paths $option $macro -path_delay max -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} { stop "no $direction path at [get_full_name $macro]" }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} { stop "no slack on the $direction path of [get_full_name $macro]" }
            puts [format "SRAM %-5s derate %.2f %-18s %8.4f ns  %s to %s" $direction $derate [get_full_name $macro] $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            if {$slack < 0} { incr misses }
            report_checks $option $macro -path_delay max -format full_clock_expanded -digits 4 >> $report
        }
    }
}
puts "SRAM result [expr {$misses ? "FAIL, $misses paths short" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
