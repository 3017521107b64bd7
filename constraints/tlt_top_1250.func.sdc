set sdc_mode func
source [file join [file dirname [info script]] tlt_top_1250.sdc]
