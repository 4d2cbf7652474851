=====================================================
R14 Release run: top rebuilt from its grid
=====================================================

R13 left the top open on two misses: its static drop at the planned pads
(2.42% on VDD and 3.12% on VSS against its 2% share) and the skew at the
flops of the assembled block at SS (106.6 ps against 100 ps). R14 rebuilt
the top from its grid stage on R13's partitions, with a new grid and the
padding of early leaves in the tree stage, and signed it off.

1 What ran
==========

.. code-block:: text

   cd release                              # R13's clean clone, moved to 3663a7c
   make finish LEVEL=felting_cpe THREADS=11
   signoff run -j 14 signoff/felting_cpe.toml --record --out build/signoff/felting_cpe
   make checks
   make handoff HANDOFF_DEPS=

The partitions' stages were all up to date by their stamps, so their
databases, views and sign-off runs are R13's (``runs/r13_release.rst``,
SIGNOFF PASS for both). The top's synthesis and floorplan were up to date,
and the stages from the grid on ran again. The checkout was moved to
d446a00 before the top's sign-off; the commits between change only
documents and ``signoff/pending``, whose row for the top's static drop
came out. The flow is that of 3663a7c.

No whole ``make signoff`` from a clean checkout was run at the flow of
3663a7c. The partitions' sign-off results are those of R13's
``make signoff`` from a clean checkout, on the same databases, since none
of their stage inputs changed; the top's are those of this run.

A first start of the run was stopped after a minute: a line added to the
shared tree-stage script (``flow/cts.tcl``) changed the hash of every
level's tree stage, and the lane's tree stage had begun again. The line
was taken out (3663a7c), the lane's tree-stage stamp was written again
from the unchanged inputs and database, and every partition stage then
read as up to date.

2 Diagnosis
===========

Static drop. Sign-off's current map of R13 at the worst point, the middle
of ``u_exchange``, put about 7.5 mV of each rail's drop in the 0.5 to
0.8 um of 0.12 um M5 pin between sign-off's load and the via stack and in
the stack's single column of four cuts (7.05 ohm), and the rest in the
mesh, most of it along the 0.8 um M8 strap of the middle line, with up to
4.5 mA in one segment, from pad columns up to 25 um away. Grids were built
in place of the old one on a copy of R13's routed top, and sign-off's ir
check was run alone on each (``signoff run --only ir`` with a scratch
configuration that named the copy):

.. code-block:: text

   grid tried on R13's routed top                        VDD      VSS
   R13 grid                                              2.42 %   3.12 %
   every M8 pair 2.0 um wide, 1.0 um apart               2.65 %   2.39 %
     the same, M9 3.2 um wide                            2.49 %   2.09 %
   2.0 um pairs, the middle pair kept at 0.8 um with a   1.76 %   2.18 %
     2.0 um strap of each rail beside it
     the same, eight-row stacks onto the partitions      1.45 %   1.94 %
     the same, M9 1.6 um every 5.4 um a rail             1.17 %   1.49 %

With the middle pair widened, its stacks land 2.2 um from the loads and
VDD grew worse; kept narrow, the stacks stay 0.65 um away. The last grid
was taken (``flow/felting_cpe/pdn.tcl``, specification 8.2), and the feed
points follow the new M9 straps (``scripts/feed_points.py``).

Skew. The flat run's arrival at every flop (``make check-flat_timing``
with a dump of each flop's midway arrival, not committed) showed that the
arrivals are even inside each leaf net (under 1 ps) and differ between
leaves of one region tree: the 204 flops of channel 1, on the leaves of
the west tree nearest its root, at 375 to 388 ps, and 47 channel 4 flops
on five leaves of the east tree at 478 to 482 ps, against 401 to 454 ps
for the rest of the top. The same offsets stood in R13's tree-stage
database (placement parasitics), 62 ps between the means of channel 1 and
channel 4, so the tree builder set them, and routing kept them. The tree
stage now pads a leaf net that is more than 15 ps early against its
tree's target (specification 7).

3 Top
=====

Placement gave R13's figures (setup -332.0 ps and 4 violating endpoints
with ideal clocks); the trial route had 117 overflows in place of 102, and
its M6 resources were 0.4% fewer under the eight-row stacks. The tree
stage added 20 buffers at the heads of early leaves, 19 on the west tree
and one on the east tree (``reports/cts_leaf_pads.txt``):

.. code-block:: text

                                       R13                  R14
   insertion mean/min/max, slow        504.5/460.5/536.0    506.6/482.6/536.0 ps
   latency spread at flops, slow       75.5 ps              53.4 ps
   latency spread at flops, fast       65.0 ps              51.9 ps
   setup WNS, slow                     30.8 ps              27.3 ps
   hold WNS, fast                      9.1 ps               8.1 ps
   hold buffers                        1005                 981
   stage time                          123 s                166 s

Route (``reports/route_summary.txt``): setup +43.9 ps and hold +5.2 ps
after repair at global route, no overflow, no router marker, 3,209 s of
detailed routing, 3,757 s in all. ECO (``reports/eco_summary.txt``):

.. code-block:: text

   cells swapped in flavour           18
   setup WNS slow, before / after     54.2 / 53.3 ps
   hold WNS fast, before / after      -4.5 / 3.6 ps
   hold WNS slow, before / after      12.3 / 24.8 ps
   slew violations, before / after    89 / 0
   cells new, resized or moved        49
   nets rerouted                      97
   router DRC markers                 0
   stage time                         2647 s

"Short of margin" in the ECO summary is the fast-corner hold at +3.6 ps,
under the ECO's 4 ps hold margin.

4 Top sign-off
==============

At d446a00, with the top's static-drop row out of ``signoff/pending``:

.. code-block:: text

   signoff run -j 14 signoff/felting_cpe.toml --record --out build/signoff/felting_cpe
   PASS  ir           2 of 2 items passed, 948 s
         note: static, with ideal supplies: VDD at the 570 points of
         power.sources; VSS at the 570 points of power.sources
   PASS  drc          3 of 3 items passed, 2420 s
         note: the deck ran on 141 of the die's 703 windows
   PASS  lvs, slack, electrical, clocks, routing, grid, power, mutants,
         levels, goals and the 18 others
   figures: die_area_um2=67418 cell_area_um2=2532.2 power_mw=86.574
   setup_slack_ns=0.074854 hold_slack_ns=0.003601
   SIGNOFF PASS felting_cpe: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The worst static drop, read from the run's voltage maps, is 8.17 mV
(1.17%) on VDD at the middle of ``u_lane3`` and 10.43 mV (1.49%) on VSS at
the middle of ``u_exchange``, as in the trial. ``runs/signoff.csv`` holds
the figures of this run and of the partitions' runs in R13.

5 Own checks
============

``make checks`` on the final databases, with the top's parasitics from the
sign-off run above and the partitions' from R13:

.. code-block:: text

   hold_buffers: PASS cpe_lane 2.48 %, cpe_exchange 4.11 %, felting_cpe 4.37 %,
                 assembled 2.80 % of cell area (limit 8.0 %)
   utilisation:  PASS cpe_lane 52.7 %, cpe_exchange 52.3 % at floorplan
   vt_share:     PASS cpe_lane 3.2 %, cpe_exchange 0.0 %, felting_cpe 0.5 %,
                 assembled 2.8 % SLVT (limit 25.0 %)
   four_state:   PASS 0 unknown samples at every level
   latency:      PASS west_to_value 5/6, final_to_east 5/6, cross_lane 7/7
   flat_timing slow: PASS setup 7.6 ps, hold 21.0 ps, neighbour hold 69.7 ps,
                 tap spread 6.0 ps, partition ports setup 35.9 ps and hold
                 69.7 ps, insertion 497.7 ps, skew 63.8 ps
   flat_timing fast: PASS setup 236.0 ps, hold 3.1 ps, neighbour hold 12.8 ps,
                 tap spread 6.2 ps, partition ports setup 236.0 ps and hold
                 12.8 ps, insertion 335.2 ps, skew 56.9 ps
   scan_shift:   PASS all twelve chains of the top flush (1,225 to 354
                 flops each), and both chains of each partition

The skew at SS fell from 106.6 to 63.8 ps: the midway arrivals run from
402.0 to 465.8 ps, with channel 1 at a mean of 410.0 ps (R13: 383.7 ps)
and channel 4 at 458.9 ps (458.3 ps). The late channel 4 leaves were left
as they were. The worst neighbour hold at FF is from ``u_exchange`` into
channel 4, +12.8 ps (R13: +9.8 ps):

.. code-block:: text

   u_exchange -> channel_4   12.8 ps  u_exchange/imp_slot[69]$_SDFF_PN0_/QN
                                      to g_channel[3].u_station.imp_slot[9]$_SDFF_PN0_/D
   u_exchange -> channel_3   30.2 ps
   u_lane1 -> channel_2      32.2 ps
   u_lane3 -> channel_4      32.4 ps

6 Hand-off
==========

``make handoff HANDOFF_DEPS=`` found the partitions' views up to date,
wrote the top's views again from its new databases and copied the
assembled GDS:

.. code-block:: text

   handoff: 31 views in build/handoff

None of them is committed.

7 Release bars
==============

At 63149c3, on the same databases, each level was run once more with the
release bars, in folders of their own:

.. code-block:: text

   signoff run -j 3 signoff/cpe_exchange.toml --release --out build/signoff/release_cpe_exchange
   SIGNOFF PASS cpe_exchange: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   signoff run -j 4 signoff/cpe_lane.toml --release --out build/signoff/release_cpe_lane
   SIGNOFF PASS cpe_lane: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   signoff run -j 8 signoff/felting_cpe.toml --release --out build/signoff/release_felting_cpe
   SIGNOFF PASS felting_cpe: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The record check of each run compared its figures with
``runs/signoff.csv`` and passed.

8 CI
====

``.ci/run`` on a fresh clone of 6c39020, with an empty HOME, beside the
top's route stage: ``10 passed, 0 failed`` in 1,018 s. On a fresh clone of
63149c3, beside the three release-bar runs: ``10 passed, 0 failed`` in
1,209 s, 9 s over the 20 minutes that CI aims at, on a machine that the
three sign-off runs shared. The commits after 63149c3 change only this
record.
