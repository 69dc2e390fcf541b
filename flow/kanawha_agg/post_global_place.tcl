# Scan chains and scan enable after global placement

set hook_dir [file dirname [info script]]
set block [ord::get_db_block]

# Release placement regions, which only guide global placement, so that legalization,
# the tree and repair may use their rows for any cell
proc release_regions {block pattern} {
  foreach region [$block getRegions] {
    if {![string match $pattern [$region getName]]} continue
    set members [$region getRegionInsts]
    foreach inst $members {
      $region removeInst $inst
    }
    puts "regions: released [$region getName] with [llength $members] cells"
    odb::dbRegion_destroy $region
  }
}

# Release the response buffers' regions of macros.tcl before the response bits are
# placed by their pins. The boundary registers' regions of boundary_registers.tcl stay
# through that step's incremental placement, which would otherwise pull them back
# toward the middle of their paths.
release_regions $block response_?
source $hook_dir/port_placement.tcl
release_regions $block *

source $hook_dir/scan_stitch.tcl
source $hook_dir/../common/scan_enable_tree.tcl
source $hook_dir/credit_relays.tcl
