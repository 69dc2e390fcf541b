# Scan chains and scan enable after global placement

set hook_dir [file dirname [info script]]
set block [ord::get_db_block]

# Release the placement regions of macros.tcl, which only guide global placement, so that
# legalization, the tree and repair may use their rows for any cell
foreach region [$block getRegions] {
  set members [$region getRegionInsts]
  foreach inst $members {
    $region removeInst $inst
  }
  puts "regions: released [$region getName] with [llength $members] cells"
  odb::dbRegion_destroy $region
}

source $hook_dir/port_placement.tcl
source $hook_dir/scan_stitch.tcl
source $hook_dir/../common/scan_enable_tree.tcl
source $hook_dir/credit_relays.tcl
