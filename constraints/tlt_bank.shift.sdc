set sdc_mode shift
source [file join [file dirname [info script]] tlt_bank.sdc]
