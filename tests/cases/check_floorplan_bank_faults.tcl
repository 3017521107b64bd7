foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# MACRO
# The southwest macro turns its pins to the die edge.
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$die xMin] [$die yMin]
        set macro $inst
    }
}

# CLOCK PIN
# The clock pin moves to the east end of the edge.
set clock [$block findBTerm gpu_clk]
foreach bpin [$clock getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $clock]
set layer [[$block getTech] findLayer M5]
set x [expr {[$die xMax] - 5 * $dbu}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 200}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED

# KEEP-OUT
# The first flop found goes next to the turned macro's east edge.
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set macro_box [$macro getBBox]
        $inst setLocation [expr {[$macro_box xMax] + $dbu}] [expr {[$macro_box yMin] + 10 * $dbu}]
        break
    }
}

# SCAN CHAIN
# The cell that scan_in[3] feeds loses its input.
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        break
    }
}

write_def $::env(FAULTY_DEF)
