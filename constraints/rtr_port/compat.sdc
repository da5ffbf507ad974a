set sdc_mode compat
source [file join [file dirname [info script]] common.sdc]
