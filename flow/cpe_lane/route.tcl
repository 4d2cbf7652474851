# ------------------------------------------------------------------
# route.tcl
# Lane global routing adjustments
# ------------------------------------------------------------------

# The lane is short of vertical tracks, not horizontal ones. At 0.25 on
# every layer the trial route after placement overflowed on M3 and M5
# below the SRAM seam, and with 0.10 on M3 and M5 it routed without
# overflow. The detailed router then ended its first pass with 28,283
# violations, nearly half of them on M2, which stood at 55% against 29%
# on M4 (R07). M2 is held back more, so that the global router moves
# horizontal wires up to M4, where no cell pin needs the tracks.
# Holding back 0.30 of M3 as well left too few vertical tracks, and the
# global router did not remove its overflow in 30 rounds.
set layer_adjustments {M2 0.40 M3 0.10 M4 0.10 M5 0.10}

# The lane is routed to the router's own end. The first full pass had
# ended after five passes with 6,751 markers under a strap every
# 1.08 um; the grid now leaves the tracks that the router lacked.
