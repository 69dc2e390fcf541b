# Congestion map of the east strip

# Read the kit, the macros and the placed layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Route globally with the flow's layer range and the platform's adjustment
source $platform/openRoad/make_tracks.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
global_route -allow_congestion

# Draw the routing congestion over the strip and the band's east end, cells dimmed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set x0 [expr {$x1 - 130.0}]
gui::set_heatmap Routing ShowLegend 1
set words {}
foreach option {{{Heat Maps/Routing Congestion} true} {Layers/M8 false} {Layers/M9 false}
                {Nets/Power false} {Nets/Ground false}} {
  lappend words -display_option $option
}
save_image -area [list $x0 0 $x1 $y1] -width 1200 {*}$words $::env(PICTURE_PNG)
puts "congestion picture: $::env(PICTURE_PNG)"
