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

The picture, made by `flow/picture.py` from the final top of R16, shows
from west to east the lanes `u_lane0` and `u_lane1`, the shorter exchange,
the mirrored lanes `u_lane2` and `u_lane3`, and the east region. The
partitions are grey, the top's M6 wires green and its M7 wires orange.

**Status (run R16, `runs/r16_reset_repair.rst`, commit 160357c).** Every
level gives SIGNOFF PASS and every own check passes. R16 rebuilt every
level to GDS with its ECO stage from an empty build folder, from the RTL of
83d1622, signed off every level with `--record`, ran the own checks and
wrote the hand-off views. The partitions repeat R15's figures, and the top
was laid out anew for the changed ingress. The release bars
(`signoff run --release`) pass at every level on the same databases.
`signoff/pending` is empty.

## Targets and results

The targets of the specification are listed against the measured results
below. Each figure names the run (see `runs/index.rst`) and the commit that
made it.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1,176 ps, slack >= 0 | sign-off: exchange +55.7 ps, lane +7.5 ps (estimate), top +47.1 ps; flat on the assembled block +3.0 ps (estimate) | R16, 160357c |
| Hold at FF, 8 ps uncertainty | slack >= 0 | sign-off: exchange +9.2 ps, lane +6.0 ps (estimate), top +4.5 ps; flat +4.1 ps (estimate) | R16, 160357c |
| Hold buffers | under 8% of cell area | lane 2.48%, exchange 4.11%, top 4.68%, assembled 2.84% (`make check-hold_buffers`) | R16, 160357c |
| SLVT share | at most 25% of cells | lane 3.2%, exchange 0.0%, top 0.6%, assembled 2.8% (`make check-vt_share`) | R16, 160357c |
| Cells as placed | about 122,000 | 135,428 (4 x 28,759 + 3,685 + 16,707) at VALUE_DEPTH 384, the smallest accepted depth | R16, 160357c |
| Outline | 2:1, west to east, at most 67,418 um2 | 367.2 x 183.6 um (67,417.9 um2), derived from the measured partition areas (specification 6.6) | R07, R10 |
| Starting utilisation | 53% per partition | lane 52.7%, exchange 52.3% at 144.72 um height (`make check-utilisation`) | R16, 160357c |
| Channels | at most 12 um | 9.936 and 11.664 um | R07 |
| Routing layers | partitions M1 to M5, top to M7 | every level routed to no router marker on its layers | R16, 160357c |
| Latency: west port to value file | 6 edges | 5 | `make check-latency`, RTL |
| Latency: final-pass value to east port | 6 edges | 5 | `make check-latency`, RTL |
| Latency: cross-lane change to every lane | 7 edges | 7 | `make check-latency`, RTL |
| Workload pass length | 312 cycles | 304 (model 304) | bench run test=workload |
| Mutants caught | 26 of 30, 14 of 20 control | lane 28 of 30 and 20 of 20, top 30 of 30 and 18 of 20, exchange 28 of 30 and 18 of 20; the survivors are listed in verification 7.3 | sign-off of each level, R16, 160357c |
| RTL coverage | 90% lines and branches | 99.5% lines (768 of 772), 99.3% branches (281 of 283) | top sign-off, R16, 160357c |
| Insertion delay, skew, tap spread | 595 ps, 100 ps, 20 ps | flat on the assembled block: 525.7 ps, 95.1 ps and 5.3 ps at SS; 360.3 ps, 82.0 ps and 4.5 ps at FF | R16, 160357c |
| Neighbour hold, flat | slack >= 0 at SS and FF | +49.6 ps at SS, +4.1 ps at FF (`make check-flat_timing`) | R16, 160357c |
| Slew and capacitance | 0.32 ns, Liberty's capacitance | electrical passes at every level; the top's 96 slew misses on its own extraction were buffered by its ECO stage | R16, 160357c |
| Clock pin slew at TT | 60 ps | clocks passes at every level | R16, 160357c |
| Static IR drop | 3% (1% partition, 2% top) | exchange 0.09%, lane 0.46%, top fed at the planned pads 1.17% VDD and 1.49% VSS, read from the voltage maps of sign-off's ir check | R16, 160357c |
| DRC and LVS | no error beyond a stock block's | drc and lvs pass at every level (the top's deck ran on 141 of 703 windows, the lane's on 36 of 133, the exchange's on 36 of 45) | R16, 160357c |
| Scan | every chain flushes | all twelve chains of the routed netlists (`make check-scan_shift`) | R16, 160357c |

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
the four-state and latency checks, the lane bench at the lane's own ports,
and `signoff run --early` at every level.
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
the thread count (default 8). The stamps leave it out, but a run repeats
exactly only at the same count, so `make signoff` pins one for each level
(`THREADS_cpe_lane` 12, `THREADS_cpe_exchange` 3, `THREADS_felting_cpe` 11).
It builds the two partitions side by side, starts the top when both are
finished, signs the top off after the partitions, and then runs the own
checks four at a time. `build/` can be a link to a cache folder.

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

The RTL last changed at commit 83d1622, where the ingress stops taking
packets from its buffer at an edge that sees `rst_n` low. The testbench,
the reference model and the RTL are complete at full size, and all twelve
bench runs pass on the RTL and on the netlists, with coverage in CI.

The outline is derived from the measured partition areas at 53% and
channels of at most 12 um (specification 6.6): 367.2 x 183.6 um, with
lanes 67.392 x 183.6 um (52.7% at the floorplan), the exchange 26.352 x
144.72 um (52.3%), centred in the row with its rows above and below in the
centre region, an 8.64 um west region and a 19.44 um east region (R07,
R10).

The following items are not covered by sign-off or by the own checks, or
are covered only in part:

- The DRC deck runs on a sample of windows of each level (the top's on
  141 of 703, the lane's on 36 of 133, the exchange's on 36 of 45), as sign-off notes.
- The kit has one set of extraction rules, so the SS and FF parasitics are
  one extraction under two names.
- `fakeram_256x128` (the two netlist SRAMs of every lane) and
  `fakeram_256x64` (the exchange's net table) each have a single timing
  view at 0.7 V and 25 C, which the flow reads for both corners with a 10%
  derate (specification 9.1). Paths that touch them are estimates at SS and
  FF, and the figures in the targets table that rest on such paths are
  marked as estimates.
- A capture cycle at speed (`test_mode` 1, `scan_en` 0) is not timed, and
  no test patterns have been generated.
- Spacing to a neighbour's shapes across the west and east edges has not
  been checked, and only the R0 orientation of the block has been built.
- Current density is not judged, because the kit gives no limits.
- Two mutants of the lane, four of the exchange and two of the top survive
  the benches (verification 7.3).
- A `bar_release` at a lane's pins in the same cycle as PASS is cleared by
  the PASS. Interface 9.5 does not list that case, the top never sends it,
  and no bench drives it.
