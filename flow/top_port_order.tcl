# The port wires come down over the banks on M7, which runs north and south alone, so any step
# sideways between a pin and the cell that it meets is taken in the first rows of the spine, where
# the banks' pins crowd the tracks already. The pins of the north and south edges keep their places,
# and the ports take them anew in the order of their cells along the edge. Returns the count of
# ports that moved.
proc order_edge_ports {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set moved 0
    foreach edge {south north} {
        set slots {}
        set ports {}
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$bterm getBPins]] != 1} {
                continue
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            if {($edge eq "south" && [$box yMin] != [$die yMin]) || ($edge eq "north" && [$box yMax] != [$die yMax])} {
                continue
            }
            set xs {}
            foreach iterm [$net getITerms] {
                set cell [[$iterm getInst] getBBox]
                lappend xs [expr {([$cell xMin] + [$cell xMax]) / 2}]
            }
            if {$xs eq ""} {
                continue
            }
            lappend slots [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]]
            lappend ports [list $bterm [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [$box xMin]]
        }
        set slots [lsort -integer -index 0 $slots]
        set ports [lsort -integer -index 1 $ports]
        foreach slot $slots port $ports {
            lassign $slot x1 y1 x2 y2 layer
            if {[lindex $port 2] == $x1} {
                continue
            }
            set bpin [lindex [[lindex $port 0] getBPins] 0]
            odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
            incr moved
        }
    }
    return $moved
}
