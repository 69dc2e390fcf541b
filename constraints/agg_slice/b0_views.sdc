# Slice timing views, revision B0

source constraints/agg_slice/views.sdc
source $constraints_dir/b0_margins.sdc
