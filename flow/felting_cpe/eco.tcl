# ------------------------------------------------------------------
# eco.tcl
# Top ECO settings
# ------------------------------------------------------------------

# In R11 the top's ECO could only swap flavours. Its extraction read 34
# slew violations at the slow corner, mostly egress decode nets along
# the east region such as one OR3x1 driving loads 80 um apart, and the
# swaps left 32 (sign-off found 32, worst 0.460 ns against 0.32 ns). A
# stronger twin does not mend a wire that long: it needs buffers, so the
# top's ECO adds and resizes cells and reroutes their nets. The top's
# router ran 2,815 s from no wires on 11 threads (R11), against the
# lane's 6,938 s on 12.
set eco_reroute 1

# R11's ECO read setup at -1.2 ps on its own extraction where sign-off
# read -6.6 ps on the same path (u_lane0/scan_out[0] to the east port
# scan_out[0]), so the top's ECO aims 15 ps above zero.
set setup_margin 15.0

# The nets that the ECO buffers are judged on estimated wires until they
# are routed and extracted again, so repair aims 10% below the limits.
set eco_slew_margin 10
set eco_cap_margin  10
