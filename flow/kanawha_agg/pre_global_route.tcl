# Global route set-up

# Keep a quarter of each transition limit in hand in this stage's repair, for the later
# revision. The margin is set here alone, so that placement keeps its own.
set ::env(SLEW_MARGIN) 25
