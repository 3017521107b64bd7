0,/ slack (MET)$/s/ slack (MET)$/ slack (VIOLATED)/
