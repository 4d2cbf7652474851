# ------------------------------------------------------------------
# cpe_exchange.toml
# Sign-off configuration of the exchange partition
# ------------------------------------------------------------------

include = "signoff/cpe_exchange.limits.toml"
design  = "designs/cpe_exchange.json"

[files]
synth = "build/cpe_exchange/1_synth.v"
odb   = "build/cpe_exchange/6_final.odb"
gds   = "build/cpe_exchange/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cpe_exchange.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpe_exchange.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every partition port is registered next to its pin, so the partition
# keeps 300 ps of each port path and the rest is the top's wire. The
# 20 ps hold margin covers the offset between partition clock trees.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.020, 0.841]
output_ns = [-0.020, 0.841]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.020, 9.665]
output_ns = [-0.020, 9.665]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
against   = "mean"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# The top's other partition holds this memory. The bench builds the
# whole block around this partition, so its model is named here too.
[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ------------------------------------------------------------------
# Allowed findings
# ------------------------------------------------------------------

# Every partition has the same test pins. The exchange has no clock
# gate, so test_mode reaches nothing inside it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the exchange has no clock gate, and test_mode stands on every partition for one test interface"
