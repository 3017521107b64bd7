set sdc_mode shift
source [file join [file dirname [info script]] tlt_bank_1250.sdc]
