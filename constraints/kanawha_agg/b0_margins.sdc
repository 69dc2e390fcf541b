# Top margins of revision B0

# Hold against 10 ps of uncertainty in place of 5 ps. Characterization of the first
# stepping showed hold spread that the base margin does not cover.
set_clock_uncertainty -hold 10 [all_clocks]

# Limit data transitions to 75 ps in place of 100 ps, the stepping's limit for data
# nets. Clock paths keep the 50 ps of the base revision.
set_max_transition 75 [current_design]
set_max_transition -clock_path 50 [all_clocks]
