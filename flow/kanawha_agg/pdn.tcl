# Top power grid

# Connect every supply pin
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Build the slice's lower grid in the top's own regions: rails on M1 and M2, straps on M5
# and M6 that also cross the SRAMs
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# Add M7 straps over the whole die, the slices included, and the M8/M9 mesh under the bumps.
# Each rail's bumps stand 30 um apart and are fed at every crossing of their rail's
# straps in a 12 x 12 um area, so the mesh repeats every 6 um a rail, with the other
# rail 3 um over: a bump then sits on 3 x 3 crossings of its rail. The offsets put the
# first VDD bump of the specification's map, centred on the die, at (14.544, 18.580) um,
# on a crossing: strap centres stand at the core's edge plus the offset, and the M9
# offset is the bump's x less the core edge, modulo the 6 um repeat (4.464 um).
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.32} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.4} -pitch {6.0} -offset {2.500}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.4} -pitch {6.0} -offset {4.464}

# Join the layers. The M6-M7 and M8-M9 cuts get a wider pitch, since pdngen's default
# arrays break the kit's via spacing there.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# Reach the slices' M6 supply pins from M7 straps at a quarter of the die's pitch above
# them. The first routed top dropped most at the slices' pins, with M7 straps 10.8 um
# apart there, and its top routed no signal on M7 over a slice.
define_pdn_grid -name {slice} -voltage_domains {CORE} -macro -cells {agg_slice} -grid_over_boundary
add_pdn_stripe -grid {slice} -layer {M7} -width {0.544} -spacing {0.32} -pitch {2.7} -offset {1.35}
add_pdn_connect -grid {slice} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {slice} -layers {M7 M8}

# Reach the SRAMs' M4 supply pins from the M5 straps over them
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
