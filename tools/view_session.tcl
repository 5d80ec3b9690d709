# -----------------------------------------------------------------------------
# view_session.tcl : laypnr timer settings for the hand-off views
# -----------------------------------------------------------------------------

# Inputs of a gate that share one net are timed one at a time, by their
# Liberty arcs alone, as sign-off's timer does. By default laypnr times them
# as switching together, which moved the arcs of AO32x1 cells with A2 and A3
# on one net by up to +6.5 ps late and -5.4 ps early at SS, in the slice's
# views and not in sign-off (run 019).
set_joint_inputs 0
