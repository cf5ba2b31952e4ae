# The router times the inputs of a gate that carry one signal as switching together,
# which OpenSTA does not. Off, its slacks are those that a chip's plain timer finds.
set_joint_inputs 0
