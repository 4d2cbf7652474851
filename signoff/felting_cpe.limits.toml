# ------------------------------------------------------------------
# felting_cpe.limits.toml
# Top-level sign-off limits of the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 22000

[limits]
# top share of the 3% static drop; each partition takes 1%
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# west inputs and east outputs abut their neighbours
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
against   = "mean"

# scan shift ports get half the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
against   = "mean"

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# workload pass of 4,096 evaluations with seven level barriers
[[goal]]
figure = "bench_pass_cycles"
max    = 312

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 367.2 x 183.6 um, derived at RTL freeze from the partitions at 53%
# starting utilization with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max    = 67418
