# Top functional mode, revision B0

source constraints/kanawha_agg/func.sdc
source $constraints_dir/b0_margins.sdc
