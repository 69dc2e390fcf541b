# Top scan shift mode, revision B0

source constraints/kanawha_agg/shift.sdc
source $constraints_dir/b0_margins.sdc
