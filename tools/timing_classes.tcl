# Sign-off's timer takes the inputs of a gate one at a time, also where they carry one signal
# (the squarer's partial products); the layout tool's default times them as switching together,
# which made paths through gates that scan_en's case analysis fixes up to 46 ps slower.
set_joint_inputs 0
source scripts/timing_classes.tcl
