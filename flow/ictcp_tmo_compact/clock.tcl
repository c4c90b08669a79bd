# ictcp_tmo_compact: clock tree settings
source [file join [file dirname [info script]] .. ictcp_tmo clock.tcl]
