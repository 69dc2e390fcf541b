# Slice scan shift mode, revision B0

source constraints/agg_slice/shift.sdc
source $constraints_dir/b0_margins.sdc
