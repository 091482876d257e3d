set ::sdc_mode shift
source [file join [file dirname [info script]] dq_lane.sdc]
