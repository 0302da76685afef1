# Sign-off's timer takes each input of a gate alone, so the timing views do too.
set_joint_inputs 0
