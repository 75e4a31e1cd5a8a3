# the sign-off's timer takes the inputs of a gate one at a time, also where two of them carry one signal, and
# laypnr by default times such inputs as switching together. On layout 14 that read the hold of host port D
# inputs behind an AO32 with A2 and A3 on one net up to 12 ps below the sign-off's figure.
set_joint_inputs 0
