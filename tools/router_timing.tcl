# Sign-off's timer reads a gate's inputs one by one, also where two of them share a net.
set_joint_inputs 0
