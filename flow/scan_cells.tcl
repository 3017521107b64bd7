# Scan twin of a plain flop of the kit: the same drive and threshold, QN out, with SE and SI.
# An empty result means the cell is no plain flop; a flop without a twin raises an error.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([0-9]+)(_.*)$} $master_name -> edge drive tail]} {
        return SDF${edge}x${drive}${tail}
    }
    if {[regexp {^DFF[HL]Qx} $master_name]} {
        error "flop $master_name has Q only and no scan twin; synthesis must not use it"
    }
    return ""
}
