# INPUTS ON ONE NET
# Gate inputs that share a net are timed one by one, as sign-off's timer does. Timed as switching together,
# the two OA332 and AO33 gates on m_axis_tready's way to the output registers made its setup arc 9 ps
# larger and its hold arc 8 ps larger than sign-off reads them.
set_joint_inputs 0
