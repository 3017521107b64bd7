# Straps of other layers that reach the die edge become supply pins too. Rebuilds the pins of VDD
# and VSS from the shapes on the pin layer alone.
proc keep_supply_pins {pin_layer} {
    foreach net {VDD VSS} {
        set bterm [[ord::get_db_block] findBTerm $net]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $pin_layer} {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        if {$shapes eq ""} {
            error "no $pin_layer strap of $net reaches the edge"
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
    }
}
