set sdc_mode views
source [file join [file dirname [info script]] common.sdc]
