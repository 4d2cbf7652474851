# ------------------------------------------------------------------
# felting_cpe.toml
# Sign-off configuration of the assembled block
# ------------------------------------------------------------------

include  = ["signoff/felting_cpe.limits.toml", "signoff/felting_cpe.feed.toml"]
design   = "designs/felting_cpe.json"
patience = 4

[files]
synth = "build/felting_cpe/1_synth.v"
odb   = "build/felting_cpe/6_final.odb"
gds   = "build/felting_cpe/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/felting_cpe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/felting_cpe.shift.sdc"]

# ------------------------------------------------------------------
# Macros and partitions
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "cpe_lane"
lef   = "build/cpe_lane/abstract/cpe_lane.lef"
gds   = "build/cpe_lane/6_final.gds"
lib   = { slow = "build/cpe_lane/abstract/cpe_lane_slow.lib", fast = "build/cpe_lane/abstract/cpe_lane_fast.lib", typical = "build/cpe_lane/abstract/cpe_lane_typical.lib" }

[[macro]]
name  = "cpe_exchange"
lef   = "build/cpe_exchange/abstract/cpe_exchange.lef"
gds   = "build/cpe_exchange/6_final.gds"
lib   = { slow = "build/cpe_exchange/abstract/cpe_exchange_slow.lib", fast = "build/cpe_exchange/abstract/cpe_exchange_fast.lib", typical = "build/cpe_exchange/abstract/cpe_exchange_typical.lib" }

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

# No packet type uses bits 239:128 of a beat (interface 4.2), so the
# ingress never reads them.
[[allow]]
what   = "unread_input"
names  = [
  "stim_data[128]", "stim_data[129]", "stim_data[130]", "stim_data[131]",
  "stim_data[132]", "stim_data[133]", "stim_data[134]", "stim_data[135]",
  "stim_data[136]", "stim_data[137]", "stim_data[138]", "stim_data[139]",
  "stim_data[140]", "stim_data[141]", "stim_data[142]", "stim_data[143]",
  "stim_data[144]", "stim_data[145]", "stim_data[146]", "stim_data[147]",
  "stim_data[148]", "stim_data[149]", "stim_data[150]", "stim_data[151]",
  "stim_data[152]", "stim_data[153]", "stim_data[154]", "stim_data[155]",
  "stim_data[156]", "stim_data[157]", "stim_data[158]", "stim_data[159]",
  "stim_data[160]", "stim_data[161]", "stim_data[162]", "stim_data[163]",
  "stim_data[164]", "stim_data[165]", "stim_data[166]", "stim_data[167]",
  "stim_data[168]", "stim_data[169]", "stim_data[170]", "stim_data[171]",
  "stim_data[172]", "stim_data[173]", "stim_data[174]", "stim_data[175]",
  "stim_data[176]", "stim_data[177]", "stim_data[178]", "stim_data[179]",
  "stim_data[180]", "stim_data[181]", "stim_data[182]", "stim_data[183]",
  "stim_data[184]", "stim_data[185]", "stim_data[186]", "stim_data[187]",
  "stim_data[188]", "stim_data[189]", "stim_data[190]", "stim_data[191]",
  "stim_data[192]", "stim_data[193]", "stim_data[194]", "stim_data[195]",
  "stim_data[196]", "stim_data[197]", "stim_data[198]", "stim_data[199]",
  "stim_data[200]", "stim_data[201]", "stim_data[202]", "stim_data[203]",
  "stim_data[204]", "stim_data[205]", "stim_data[206]", "stim_data[207]",
  "stim_data[208]", "stim_data[209]", "stim_data[210]", "stim_data[211]",
  "stim_data[212]", "stim_data[213]", "stim_data[214]", "stim_data[215]",
  "stim_data[216]", "stim_data[217]", "stim_data[218]", "stim_data[219]",
  "stim_data[220]", "stim_data[221]", "stim_data[222]", "stim_data[223]",
  "stim_data[224]", "stim_data[225]", "stim_data[226]", "stim_data[227]",
  "stim_data[228]", "stim_data[229]", "stim_data[230]", "stim_data[231]",
  "stim_data[232]", "stim_data[233]", "stim_data[234]", "stim_data[235]",
  "stim_data[236]", "stim_data[237]", "stim_data[238]", "stim_data[239]"
]
reason = "no packet type uses stim_data[239:128], and bits that a type does not list are ignored (interface 4.2)"

# Where a top scan chain passes from one region clock tree to the next,
# a latch open on the low phase of the launching flop's clock holds
# each bit for half a cycle, so the skew between the trees cannot break
# hold in shift. The latches sit on the scan input path only.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches between region clock trees on the top scan chains (flow/felting_cpe/cts.tcl)"
