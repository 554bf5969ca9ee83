# Timer settings of the timing-model sessions: inputs of a gate that carry one
# signal are timed one at a time, as sign-off's timer does.
set_joint_inputs 0
