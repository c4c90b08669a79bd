# ictcp_tmo_compact: ECO settings
source [file join [file dirname [info script]] .. ictcp_tmo eco.tcl]

# The sign-off read 1.522 ns of slew at a buffer input at the far end of a 950 um net from channel E1 to the
# south channel (node_p1_word_q[27]), where the ECO's own extraction had it within the 1.5 ns limit
set eco_slew_margin 10
