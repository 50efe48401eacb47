# Inputs of one gate that carry the same signal are timed one at a time, as
# the sign-off timer times them. laypnr by default times them as switching
# together, which added 4 and 6 ps on two AO32 gates of the lane's test_mode
# paths and 11 ps to that input's setup arc in the lane's view.
set_joint_inputs 0
