# ictcp_tmo_compact: ECO settings
source [file join [file dirname [info script]] .. ictcp_tmo eco.tcl]
