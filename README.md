# Felting-CPE

Felting-CPE is the clock-path evaluator of an emulation processor chip. In
each emulation substep it evaluates the user design's clock network (clock
muxes, gates, latches, XORs and dividers) in levelized order, with zero-delay
edge ordering, and sends a 256-bit vector of rising and falling edges of 128
derived clocks to flop update. Packets on a 256-bit stimulus link load the
program and the input values. The block is built in ASAP7 for 850 MHz as four
copies of a hardened lane partition (`cpe_lane`, two 256x128 SRAMs each), one
exchange partition (`cpe_exchange`, two 256x64 SRAMs) and top logic
(`felting_cpe`).

![Routed top level: M6 and M7 wires over the partitions](doc/pictures/felting_cpe_route.png)

The picture, made by `flow/picture.py` from the routed top of R09, shows
from west to east the lanes `u_lane0` and `u_lane1`, the exchange, the
mirrored lanes `u_lane2` and `u_lane3`, and the east region. The
partitions are grey, the top's M6 wires green and its M7 wires orange. The
M7 wires over the east half of `u_lane3` lie beside the egress decode in the
east region.

**The design is not signed off.** The exchange partition is signed off;
the lane and the top have a first GDS and sign-off run with open misses
(see Status).

## Targets and results

The targets of the specification are listed against the measured results
below. Each figure names the run (see `runs/index.rst`) and the commit that
made it.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1,176 ps, slack >= 0 | exchange in sign-off timing +10.8 ps; lane in sign-off timing -72.8 ps (unfinished route); top in sign-off timing +14.2 ps; assembled block flat -72.8 ps, inside the lanes | R07, R09 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | exchange +8.8 ps and lane -2.6 ps in sign-off timing; top -5.5 ps on one station scan path; assembled block flat -6.0 ps | R07, R09 |
| Hold buffers | under 8% of cell area | lane 2.47%, exchange 4.34%, top 4.17%, assembled 2.76% (`make check-hold_buffers`) | R09 |
| SLVT share | at most 25% of cells | lane 0.1%, exchange 0.0%, top 0.2%, assembled 0.1% (`make check-vt_share` on the finished databases) | R09 |
| Cells as placed | about 122,000 | 135,175 (4 x 28,759 + 3,678 + 16,461) at VALUE_DEPTH 384, the smallest accepted depth | R07, R08 |
| Outline | 2:1, west to east | 367.2 x 183.6 um, derived from the measured partition areas (specification 6.6) | R07 |
| Starting utilisation | 53% per partition | lane 53.1%, exchange 42.2% (missed, see pending) | R07 |
| Channels | at most 12 um | 9.936 and 11.664 um | R07 |
| Routing layers | partitions M1 to M5, top to M7 | set in the flow; the exchange routed on M1 to M5 with 0 router markers | R07 |
| Latency: west port to value file | 6 edges | 5 | `make check-latency`, RTL |
| Latency: final-pass value to east port | 6 edges | 5 | `make check-latency`, RTL |
| Latency: cross-lane change to every lane | 7 edges | 7 | `make check-latency`, RTL |
| Workload pass length | 312 cycles | 304 (model 304) | bench run test=workload |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 of 30 and 20 of 20, top 30 of 30 and 18 of 20, exchange 28 of 30 and 18 of 20; the survivors are listed in verification 7.3 | `signoff run -j 3 --only mutants` of each level, 21 December 2026 (verification 7.3, present bench) |
| RTL coverage | 90% lines and branches | 99.5% lines (768 of 772), 99.3% branches (281 of 283) | `signoff run --only coverage` at b68b264 |
| Insertion delay, skew, tap spread | 595 ps, 100 ps, 20 ps | flat on the assembled block: 485.4 ps, 76.6 ps and 5.5 ps at SS; 324.4 ps, 61.3 ps and 4.4 ps at FF | R09 |
| Neighbour hold, flat | slack >= 0 at SS and FF | +68.1 ps at SS, +11.4 ps at FF (`make check-flat_timing`) | R09 |
| Static IR drop | 3% (1% partition, 2% top) | exchange 0.12%, lane 0.09%, top 5.36% on VDD at the exchange (missed, see pending) | R07, R09 |
| DRC and LVS | no error beyond a stock block's | exchange: sign-off drc and lvs pass; lane: 110 LVS shorts and DRC markers from its unfinished route; top: see R09 | R07, R09 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, SRAM, clock-gate and reset wrappers), `lane/`, `exchange/`, `top/` |
| `tb/`, `model/`, `tests/` | Self-checking testbench, Python reference model, case generator and generated cases (`tests/cases/`) |
| `constraints/` | SDC of each level in the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts by stage, with level settings in `flow/<level>/` |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI, floorplan and flow checks, and the project's own checks (`scripts/checks/`) |
| `doc/` | Specification, interface, constraints, verification, checks and design review (reStructuredText) |
| `runs/` | Table of runs and the records of runs that decided something |

## Tools

The flow needs the tools installed on the ASAP7 implementation machine:
Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Test command

```
bash scripts/ci.sh
```

It runs the model's unit tests, `signoff run --only lock,design,bench` at
every level with mutants and coverage at the top, synthesis of every level, the lane
through placement with the flow checks (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies) and the floorplan check,
the four-state and latency checks, and `signoff run --early` at every level.
It ends with a line `N passed, N failed`.

## Building

```
make synth-all                      # every level
make place LEVEL=cpe_lane           # one level through placement
make place LEVEL=felting_cpe        # the top, with partition views
make checks                         # the project's own checks
signoff run signoff/cpe_lane.toml   # sign-off of one level
make signoff                        # every level to GDS, sign-off and own checks
```

Stages are redone when the content of their inputs changes. `THREADS` sets
the thread count (default 8), which changes no result. `build/` can be a link
to a cache folder.

## Hand-off views

The views for chip integration are written from the final database of
each level into `build/handoff/`, one folder for each level. Every view is
a stage of its level, so a second `make handoff` without changes writes
nothing.

```
make handoff                        # every level to GDS, then every view
make handoff HANDOFF_DEPS=          # views from the final databases as they stand
make handoff-level LEVEL=cpe_lane   # the views of one level
```

By default the target first runs `finish-all` and then `make abstract
ABSTRACT_SOURCE=6_final` for each partition, so from a clean checkout it
rebuilds every level. The views of a level are listed below, with the
script and the command that writes each of them.

| View | File in `build/handoff/<level>/` | Script | Command |
|---|---|---|---|
| Netlist | `<level>.v` | `flow/handoff.tcl` | `write_verilog` |
| Netlist with supplies | `<level>_pg.v` | `flow/handoff.tcl` | `write_verilog -include_pwr_gnd` |
| Parasitics, SS and FF | `<level>_slow.spef`, `<level>_fast.spef` | `flow/handoff.tcl` | `extract_parasitics`, `write_spef` |
| Abstract, partitions | `<level>.lef` | `flow/abstract.tcl` (copied) | `write_abstract_lef -bloat_occupied_layers` |
| Abstract, top | `felting_cpe.lef` | `flow/handoff.tcl` | `write_abstract_lef -bloat_occupied_layers` |
| Timing model, partitions | `<level>_slow.lib`, `_fast.lib`, `_typical.lib` | `flow/abstract.tcl` (copied) | `write_timing_model` |
| Timing model, top | `felting_cpe_slow.lib`, `_fast.lib`, `_typical.lib` | `flow/handoff_timing.tcl` | `write_timing_model` |
| Constraints | `<level>.func.sdc`, `<level>.shift.sdc` | `flow/handoff_sdc.tcl` | `write_sdc` |
| Assembled GDS | `build/handoff/felting_cpe.gds` | `mk/handoff.mk` | `cp build/felting_cpe/6_final.gds` |

The kit has one set of extraction rules (`rcx_patterns.rules`), so the SS
and FF parasitics are the same extraction under two names. The top's SPEF
holds the top's nets only, and each partition instance takes its own
level's SPEF. Ports and SRAM outputs without a load have no wire, so they
have no net in the SPEF.

Each timing model is written in an OpenROAD session with its corner alone
loaded, in functional mode, with the built clock tree, the level's own
extraction and a source latency of 0. The models are written without port
driving cells, because `write_timing_model` would fold them into the arcs.
The partitions' SDC leaves drivers out for these views, and the top's
model reads a run-time copy of its SDC without `set_driving_cell`.

The SDC of each mode is read with the SS and FF corners and the built
clock tree and is written back with `write_sdc`. Port delays then refer to
a fixed register clock pin (`-reference_pin`), and the file does not need
`/opt/signoff/sdc.tcl`, which the source SDC calls. The SDC keeps the
drivers and loads of the source.

The netlists leave out fill, tap and end-cap cells. The SRAM timing views
have no supply pins, so STA warns on their supply connections in the
`_pg` netlist, which is meant for physical checks. No view is taken from
the sign-off outputs under `build/signoff/`, and none is committed.

## Status

The RTL is frozen at commit 2074b41 (the last change gave each lane its own
`bar_release` flop). From here on an RTL change needs a reason from a
report, a review or a failing test. The testbench, the reference model and
the RTL are complete at full size, and all twelve bench runs pass on the
RTL, with coverage in CI (99.5% of lines and 99.3% of branches in
`signoff run --only coverage` at b68b264).

The outline is derived from the measured partition areas at 53% and
channels of at most 12 um (specification 6.6): 367.2 x 183.6 um, with
lanes 67.392 um wide (53.1%), the exchange 26.352 um wide (42.2%, see
pending), an 8.64 um west region and a 19.44 um east region (R07).

The first full pass (R07 to R09) took every level to GDS:

- `cpe_exchange` is signed off: `SIGNOFF PASS`, 28 checks, with +10.8 ps
  of setup slack at SS and +8.8 ps of hold slack at FF (R07).
- `cpe_lane` was routed with a limit of five detailed passes, since its
  router did not converge, and left 6,751 markers. Its sign-off passed 22
  checks and failed routing, drc, lvs (110 shorts), slack (-72.8 ps at SS)
  and electrical (R09). A sparser M5 grid lowered the trial route's
  overflow from 6,198 to 14 on the same placement, which is the lead for
  the next pass.
- `felting_cpe` was placed in fences by column, with the egress alone in
  the east region (trial overflow 270 against 12,164), given its scripted
  H-tree and region trees (R08), and routed with a limit of two detailed
  passes, which left 630 markers (R09). Its sign-off passed 21 checks,
  met setup with +14.2 ps, and missed routing, drc, lvs (39 shorts), slew,
  one hold path of 5.5 ps, static drop (5.36% at the exchange against 2%)
  and levels (the lane's run fails).
- On the assembled block, flat timing in OpenSTA gives neighbour hold of
  +11.4 ps at FF, H-tree taps within 5.5 ps, insertion of 485.4 ps and skew
  of 76.6 ps at the flops, and misses setup inside the lanes. The scan
  shift simulation flushes all twelve chains of the routed netlists.

Nothing but the exchange is signed off. Open items stand in
`signoff/pending`, each with its figure.
