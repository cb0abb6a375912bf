# Settings of laypnr that OpenROAD lacks, sourced by flow/setup.tcl in every layout session.

# Inputs of a gate that carry one signal are timed one by one, as OpenSTA does in sign-off.
# laypnr takes them as switching together by default, which read the hold of the detector's
# products up to 102 ps worse than sign-off and would pad them with hold cells they do not need.
set_joint_inputs 0
