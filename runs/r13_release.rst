==========================================================
R13 Release run: rebuilt on a new machine, fed at the pads
==========================================================

R12's build folder was lost with its machine, so the release databases
and the hand-off views were rebuilt from the checkout into an empty build
folder. The top's sign-off now feeds each supply rail at the planned pads
in place of its whole M9 straps.

1 What ran
==========

.. code-block:: text

   git clone <repository> release && cd release     # at 71370ea
   ln -s <empty cache folder> build
   make signoff
   make handoff HANDOFF_DEPS=

The flow of 71370ea is that of d2dd136 (R12). While the partitions were
being built, the checkout was moved to 9d22ab4, which changes only the
top's sign-off configuration (``signoff/felting_cpe.feed.toml``, written
by ``scripts/feed_points.py``), that script and the specification. Every
sign-off run of R13 read the configurations of 9d22ab4. The partitions'
hand-off views were written beside the top's build with ``make
handoff-level``, and the top's after the own checks.

2 Partitions
============

Both partitions gave R12's figures to the last digit. The machine was
slower: the exchange's route took 946 s (376 s in R12) and the lane's
6,349 s (2,506 s), at the same thread counts.

.. code-block:: text

   cpe_exchange: ECO passes the database on unchanged
   SIGNOFF PASS cpe_exchange: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +55.7 ps (SS), hold +9.2 ps (FF), 573.5 um2 of cells, 11.39 mW,
   static drop 0.087%

   cpe_lane: ECO setup -31.1 to +4.3 ps with 66 flavour swaps, slew
   violations 3 to 0, 0 markers
   SIGNOFF PASS cpe_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +7.5 ps (SS), hold +6.0 ps (FF), 3,796.1 um2 of cells, 17.71 mW,
   static drop 0.46%

3 Top
=====

The tree stage gave R12's figures (insertion 504.5 ps mean at SS, setup
+30.8 ps, hold +9.1 ps at FF). From the route stage on, the top did not
repeat R12 at the same thread count: repair at global route left setup
+3.0 ps (R12 +11.8 ps) and hold +5.1 ps, with no overflow, and the router
ended with no marker after 2,996 s of detailed routing (835 s in R12).
The cause of the difference has not been found.

The ECO stage (``build/felting_cpe/reports/eco_summary.txt``):

.. code-block:: text

   cells swapped in flavour           15
   cells added and rerouted           yes
   figures left short of margin       yes
   setup WNS slow, before / after     44.8 / 44.6 ps
   hold WNS fast, before / after      3.1 / 3.7 ps
   hold WNS slow, before / after      19.2 / 21.4 ps
   slew violations, before / after    67 / 0
   cap violations, before / after     0 / 0
   cells new, resized or moved        37
   nets rerouted                      72
   router DRC markers                 0
   stage time                         2758 s

"Short of margin" is the fast-corner hold at +3.7 ps, under the ECO's
4 ps hold margin.

4 Top sign-off
==============

In ``make signoff`` the top's sign-off read 9d22ab4, whose feed points
were three on each strap under a pad, and whose pending list was empty:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 141 of the die's 703 windows
   PASS  lvs, slack, electrical, clocks, routing, levels and the 22 others
   figures: die_area_um2=67418 cell_area_um2=2536.1 power_mw=86.452
   setup_slack_ns=0.024618 hold_slack_ns=0.003719
   SIGNOFF FAIL felting_cpe (not signed off): 28 passed; failed: ir

The drop there was 2.43% on VDD and 3.08% on VSS. 8eb6aed feeds each strap
over its whole length under the pad, which is what a pad's via array
does, and ``signoff run --only ir`` on the same databases then read:

.. code-block:: text

   fail drop/VDD: 2.4204 % (at most 2), 16.9 mV at u_exchange (178.956, 91.8)
   fail drop/VSS: 3.1246 % (at most 2), 21.9 mV at u_exchange (177.876, 91.8)

Feeding the whole pad changed the drop by less than 0.05 points, so the
drop lies in the grid and not at the feeds. The worst point on both rails
is where sign-off loads the exchange, at the middle of its M5 pins. The
current map puts up to 2.9 mA in one segment of the 0.8 um M8 straps along
the die's middle, which carry each partition's current for up to 25 um
from the nearest pad column. Fed along its whole M9 straps, the same grid
passed in R12. The fix is more M8 width along the middle, which rebuilds
the top from its grid, and it was not made in this run. The row stands in
``signoff/pending``.

The top's sign-off was then run again at 8eb6aed, with the ir row in
``signoff/pending``, on the same databases:

.. code-block:: text

   signoff run -j 8 signoff/felting_cpe.toml --record --out build/signoff/felting_cpe_final
   OPEN  ir           0 of 2 items passed
   PASS  drc          3 of 3 items passed, 3906 s
         note: the deck ran on 141 of the die's 703 windows
   figures: die_area_um2=67418 cell_area_um2=2536.1 power_mw=86.452
   setup_slack_ns=0.024618 hold_slack_ns=0.003719
   SIGNOFF OPEN felting_cpe (not signed off): 28 passed; open: ir; not
   applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of this run and of the partitions'
runs in ``make signoff``.

5 Own checks
============

``make checks`` in the same run, on the final databases:

.. code-block:: text

   hold_buffers: PASS cpe_lane 2.48 %, cpe_exchange 4.11 %, felting_cpe 4.46 %,
                 assembled 2.81 % of cell area (limit 8.0 %)
   utilisation:  PASS cpe_lane 52.7 %, cpe_exchange 52.3 % at floorplan
   vt_share:     PASS cpe_lane 3.2 %, cpe_exchange 0.0 %, felting_cpe 0.5 %,
                 assembled 2.8 % SLVT (limit 25.0 %)
   four_state:   PASS 0 unknown samples at every level
   latency:      PASS west_to_value 5/6, final_to_east 5/6, cross_lane 7/7
   flat_timing slow: FAIL setup 7.6 ps, hold 21.0 ps, neighbour hold 60.0 ps,
                 tap spread 5.1 ps, partition ports setup 17.7 ps and hold
                 60.0 ps, insertion 514.9 ps, skew 106.6 ps
   flat_timing fast: PASS setup 238.2 ps, hold 3.7 ps, neighbour hold 9.8 ps,
                 tap spread 4.8 ps, partition ports setup 238.2 ps and hold
                 9.8 ps, insertion 348.9 ps, skew 86.5 ps
   scan_shift:   PASS all twelve chains of the top flush (1,225 to 354
                 flops each), and both chains of each partition

The skew at SS misses its 100 ps target. The mean midway arrival is
430.0 ps over all flops, and 458.3 ps at the 204 flops of channel 4 against
383.7 ps in channel 1. R12's top, from the same flow, had 74.5 ps of skew
at SS. The tree stage gave R12's insertion figures to the last digit, so
the arrivals moved in the route or ECO stage, and which one has not been
found. The worst neighbour hold at FF is from ``u_exchange`` into
channel 4, +9.8 ps (R12: +18.4 ps into channel 2), where the late
channel 4 flops capture. The port paths of every lane copy, the mirrored
ones included, pass at both corners.

.. code-block:: text

   u_exchange -> channel_4    9.8 ps  u_exchange/imp_value[7]$_SDFF_PN0_/QN
                                      to g_channel[3].u_station.imp_value[1]$_SDFF_PN0_/D
   u_exchange -> channel_2   18.8 ps
   u_lane3 -> channel_4      27.5 ps
   u_lane1 -> channel_2      28.7 ps

6 Hand-off
==========

``make handoff-level`` wrote the partitions' views beside the top's build
and the top's after its ECO, and ``make handoff HANDOFF_DEPS=`` then found
every stage up to date, copied the assembled GDS and counted the views:

.. code-block:: text

   handoff: 31 views in build/handoff

Each level has its netlist with and without supplies, SS and FF SPEF, the
abstract, Liberty at the slow, fast and typical corners and the SDC of
both modes, beside the assembled GDS. None of them is committed.

7 CI
====

``.ci/run`` on a fresh clone of 73d5e97, with an empty HOME, beside the
top's last sign-off run: ``10 passed, 0 failed`` in 17 min 21 s. The
commits after it change only documents and run records.
