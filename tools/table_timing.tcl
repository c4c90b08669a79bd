# Timing by the tables alone, for the block's hand-off views. The layout tool times the inputs of a gate that
# carry one signal as switching together, which the top's timer and the sign-off do not; on the layout of
# release 1.3 that made its Liberty model read 0.03 ns less hold slack at apb_psel and apb_penable than the
# block timed by the tables (run record 11). The views session calls this before it times and writes.
proc time_by_tables {} {
  set_joint_inputs 0
}
