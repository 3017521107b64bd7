foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# EXTRA CELLS
# Copies of the largest buffer, placed where a filler stood, until cells and macros take more than
# 55% of the die, as the check counts it. Fillers are not counted.
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set core [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set used [expr {$used + double([$cell getWidth]) * [$cell getHeight]}]
    }
}
set added 0
foreach inst [$block getInsts] {
    if {$used / $core_area > 0.555} {
        break
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set extra [odb::dbInst_create $block $master "extra_$added"]
        $extra setLocation {*}[$inst getLocation]
        $extra setPlacementStatus PLACED
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        incr added
    }
}
puts "added $added cells, [format %.1f [expr {100.0 * $used / $core_area}]]% of the die"
write_def $::env(FAULTY_DEF)
