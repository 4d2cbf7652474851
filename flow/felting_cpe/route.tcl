# ------------------------------------------------------------------
# route.tcl
# Top global routing adjustments
# ------------------------------------------------------------------

# Over the partitions only M6 runs west to east, and the buses to the
# lanes meet on it in a band around mid-height. At 0.25 the trial route
# after placement overflowed by 299 on M6 there, with M6 at 25% usage
# over the die. At 0.10 global routing still ended with an overflow of 2
# on M6 after 30 rounds (R08), so nothing of M6 is held back.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.00 M7 0.10}

# Repair at global route buffers long wires over the partitions, where
# no row exists. The legaliser searches 27 um by default and could not
# place such a buffer from the middle of a lane (DPL-0036), 34 um from
# the nearest channel row.
set legalise_options {-max_displacement {40 30}}

# The top is routed to the router's own end. With a limit of two passes
# it had left 449 violations (R10).

# The top's slew misses after detailed routing reached 29% over the
# limit on decode nets that run 110 um along the east region (R10), so
# its repair aims 30% below the limit.
set slew_margin 30

# No SLVT swap at global route. At the top, any swap there (20 cells on
# two paths, no clock cell) made the hold repair after it stop with
# EST-0104, "inconsistent parasitics state", whether the swap came
# before or after the setup repair and with or without an incremental
# global route around it (R11 trials). The top had +53.2 ps of setup at
# this point in R10, and its tree stage and ECO stage still swap.
set swap_margins {}
