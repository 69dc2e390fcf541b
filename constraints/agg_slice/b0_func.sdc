# Slice functional mode, revision B0

source constraints/agg_slice/func.sdc
source $constraints_dir/b0_margins.sdc
