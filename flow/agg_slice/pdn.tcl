# Slice power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 with straps on M2 along them, and M5 and M6 straps over the whole core.
# The M6 straps are the supply pins of the slice, which the top joins from M7.
#
# The slice's share of the static drop is 0.6%, 3.8 mV at the sign-off supply. M1 and M2
# rails of 18 nm run at about 28 ohm/um together and each M2 to M5 stack of cuts at about
# 20 ohm, so a clock buffer 5 um from its nearest stack read 12 mV with M5 straps 5.4 um
# apart. Straps 2.16 um apart (45 M5 tracks) keep every cell within 1.1 um of a stack;
# at 1.8 um the stacks took a fifth of M5 and global routing overflowed. The M6 straps stand
# 2.7 um apart, so that current that enters them only where the top's M7 straps (10.8 um
# apart) cross them spreads over twice as many straps toward the SRAM columns at the
# east and west edges.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply bars to the M5 straps that cross them, at least three of each
# net over every 8.36 um wide SRAM
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
