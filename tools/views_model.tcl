# ==============================================================================
# views_model.tcl
# laypnr settings for writing the timing models
# ==============================================================================

# laypnr times a gate's inputs that carry one signal as switching together,
# which takes up to 6 ps off an early arc. Sign-off times them one by one, so
# the models must too.
set_joint_inputs 0
