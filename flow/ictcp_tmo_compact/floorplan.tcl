# ictcp_tmo_compact: the base's floorplan on the outline of this folder's settings
source [file join [file dirname [info script]] .. ictcp_tmo floorplan.tcl]
