# SETTINGS
set level [lindex $argv 0]
if {$level ni {tlt_bank tlt_top}} {
    error "synth.tcl: the level must be tlt_bank or tlt_top, not '$level'"
}
foreach name {SYNTH_OUT SYNTH_LIBS SYNTH_RTL SYNTH_SDC SYNTH_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the cells come before the SRAM and the hardened bank.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    foreach library $::env(SYNTH_BLOCK_LIBS) {
        read_liberty $library
    }
}

# CELLS
# Thin cells are barred as in the kit's own flow, for pin access. Only the rising flops with QN
# (DFFHQNx1 to x3) have scan twins (SDFHx1 to x3) for the layout's swap, so DFFHQx4 and the falling
# and latch cells are barred, and so are the scan flops themselves. The RVT library is read only for
# the clock gate that tlt_clock_gate instantiates; DFFASRHQNx1 stays for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *_ASAP7_75t_R}
unset_dont_use {ICGx1_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SOURCES
set list [open $::env(SYNTH_RTL)]
set sources [split [string trim [read $list]] "\n"]
close $list
set includes {}
if {[info exists ::env(SYNTH_INCLUDE)]} {
    foreach folder $::env(SYNTH_INCLUDE) {
        lappend includes -include $folder
    }
}
if {$level eq "tlt_top"} {
    # The bank is laid out on its own and enters the top as a hardened block.
    read_rtl -top $level -blackbox tlt_bank {*}$includes {*}$sources
} else {
    read_rtl -top $level {*}$includes {*}$sources
}

# RESETS
if {$level eq "tlt_top"} {
    set_reset_inputs {gpu_rst_n cfg_rst_n}
} else {
    set_reset_inputs {gpu_rst_n}
}

# REGISTERS
# Every register of the RTL keeps its name and value for sign-off's register matching, the scan swap
# and the equivalence check: none is dropped as constant or equal, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# REFERENCE
write_reference -findings $out/ref.findings $out/ref.v

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
# Paths between registers get 5% beyond the sign-off derate, for the scan flops' longer setup (about
# 12 ps at SS) and for what placement adds.
set_layout_estimate -figures {derate 0.05}
file delete -force $out/stages
synthesize -stages $out/stages

# NETLIST
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# REPORTS
set report $out/synth_report.txt
report_results > $report
report_design_area >> $report
report_check_types >> $report

# The cell mix by threshold and kind, with the flops that the layout swaps for scan flops.
set total 0
set by_vt [dict create]
set by_kind [dict create]
set flops [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        dict incr by_vt [dict get {SL SLVT L LVT R RVT} $vt]
    } else {
        dict incr by_vt macro_or_block
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
        regsub {_ASAP7_75t_.*$} $master {} kind
        dict incr by_kind $kind
    }
    if {[regexp {^DFFHQN} $master]} {
        dict incr flops swapped_for_scan
    } elseif {[regexp {^DFF} $master]} {
        dict incr flops kept_without_scan
    }
}
set mix [open $report a]
puts $mix "\nCells by threshold ($total cells)"
dict for {vt count} $by_vt {
    puts $mix [format "  %-16s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $mix "\nSequential cells"
dict for {kind count} $by_kind {
    puts $mix [format "  %-16s %7d" $kind $count]
}
puts $mix "\nFlops for the scan swap"
dict for {kind count} $flops {
    puts $mix [format "  %-18s %7d" $kind $count]
}
close $mix

report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_checks -path_count 200 -format end > $out/synth_endpoints.txt
report_estimate -path_count 4 > $out/synth_estimate.txt

# Paths out of and into the SRAMs. The read cycle, from the SRAMs to the bank output register, is
# reported on its own.
set macros [get_cells -filter "is_macro == true" *]
if {[llength $macros]} {
    set paths $out/synth_macro_paths.txt
    report_checks -from $macros -path_count 4 > $paths
    report_checks -to $macros -path_count 4 >> $paths
    set output_register [get_cells -quiet u_read_mux.rsp_data*]
    if {[llength $output_register]} {
        report_checks -from $macros -to $output_register -path_count 4 >> $paths
    }
}
