# Top timing views, revision B0

source constraints/kanawha_agg/views.sdc
source $constraints_dir/b0_margins.sdc
