# ============================================================================
# views_timing.tcl    Timing settings of the hand-off model sessions
# ============================================================================

# By default the place-and-route tool times the inputs of a gate that carry
# one signal as switching together, which makes such a gate faster on the
# early side. Flat timing and the sign-off timer take them one by one, and a
# parent times the block through its model, so the models are written the
# same way.
set_joint_inputs 0
