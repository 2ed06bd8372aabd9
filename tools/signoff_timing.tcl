# sign-off's timer takes a gate's inputs one at a time, so joint switching of inputs that carry one
# signal is turned off; on run 008's worst input path it added 8 ps, 7.5 of them on one OA332
set_joint_inputs 0
