source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir scan_cells.tcl]
read_db [file join $results 2_power.odb]

# SWAP
# Each plain flop is replaced by its scan twin under the same name and place: D, CLK and QN keep
# their nets, SE joins scan_en, and SI stays open for the stitch after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
        if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan twin $twin_name of [$inst getName] is not in the libraries"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
global_connect

# REPORT
set report [open [file join $reports scan_swap.rpt] w]
puts $report "flops swapped for scan flops: $swapped"
puts $report "sequential cells left without scan: [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops, [llength $kept] left without scan"

write_db [file join $results 3_scan.odb]
