set sdc_mode fast
source [file join [file dirname [info script]] common.sdc]
