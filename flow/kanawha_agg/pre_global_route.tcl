# Global route set-up

# Keep a quarter of each transition limit in hand in this stage's repair, for the later
# revision. The margin is set here alone, so that placement keeps its own.
set ::env(SLEW_MARGIN) 25

# Time as sign-off does, with the timer's own settings
if {[info exists ::env(TOP_TIMING_TCL)]} {
  source $::env(TOP_TIMING_TCL)
}
