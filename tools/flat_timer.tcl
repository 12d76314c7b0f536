# Timer settings of the flat timing check in the place-and-route tool
# Inputs of one gate that carry the same signal are timed one by one, as the sign-off timer does; the
# tool's default times them as switching together, which slowed a few gates in one tile by up to 11 ps
# where the sign-off timer sees nothing of the kind.
set_joint_inputs 0
