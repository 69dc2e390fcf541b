# Slice port budgets of release 1.0: 40% of the period before every input and 50% after every output
set core_input_shares {
  op_valid      0.40
  op_kind       0.40
  op_slot       0.40
  op_iteration  0.40
  op_worker     0.40
  op_port       0.40
  op_elements   0.40
  scan_in       0.40
}
set core_output_shares {
  pull_valid    0.50
  pull_port     0.50
  pull_tag      0.50
  pull_sums     0.50
  pull_versions 0.50
  slice_ready   0.50
  scan_out      0.50
}
