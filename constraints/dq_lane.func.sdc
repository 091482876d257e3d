set ::sdc_mode func
source [file join [file dirname [info script]] dq_lane.sdc]
