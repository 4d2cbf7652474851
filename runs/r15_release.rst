=========================================================
R15 Release run: every level from a clean checkout
=========================================================

R14 took the partitions from R13 and rebuilt only the top, so the release
figures came from two runs. R15 is one ``make signoff`` from a clean
checkout at the release commit, which rebuilds every level to GDS with
its ECO stage, signs off every level and runs the own checks.

1 What ran
==========

.. code-block:: text

   git clone <repository> clean && cd clean      # at 93754c6
   ln -s <empty cache folder> build
   make signoff
   make handoff HANDOFF_DEPS= THREADS=2          # beside the top's sign-off

The flow of 93754c6 is that of 3663a7c; the commits between change only
documents, records and ``signoff/pending``. The thread counts were those
that ``make signoff`` pins (lane 12, exchange 3, top 11). The hand-off
views were written while the top's sign-off ran, since no view is read
from sign-off's outputs.

The whole ``make signoff`` took 5 h 7 min (05:17 to 10:24 UTC on 23
December 2026), of which the top's sign-off took 2,786 s and its drc
check most of that. Stage times (``build/make_signoff.log``):

.. code-block:: text

   stage        cpe_exchange   cpe_lane   felting_cpe
   synth             12 s         93 s        48 s
   floorplan         23 s         20 s        23 s
   pdn                6 s         24 s        55 s
   place             37 s        636 s       670 s
   cts               51 s        263 s       176 s
   route          1,012 s      5,771 s     3,402 s
   eco               26 s         87 s     2,932 s
   finish            35 s        107 s        98 s
   abstract          45 s        130 s         -

2 Repeatability
===============

Every level's outputs came out as in R13 (partitions) and R14 (top).
Compared with the build folder of R14, which holds R13's partitions:

- the hand-off netlists, with and without supplies, the LEF abstracts and
  the SS timing models of all three levels are equal byte for byte;
- the SPEF files of all three levels are equal apart from their ``*DATE``
  line;
- the GDS of all three levels have the same records, apart from the dates
  in each library and structure header (compared record by record with a
  short script that was not committed).

The stage reports repeat R14's figures to the last digit at the top
(tree stage: insertion 506.6/482.6/536.0 ps at SS, 981 hold buffers;
route: setup +43.9 ps and hold +5.2 ps after repair, no overflow, no
marker; ECO as below) and R13's at the partitions. The top's placement
report differs from R14's in its trial route only (118 overflows against
117, TNS -587.4 against -587.8 ps); the stages after it repeat R14.

3 Partitions
============

.. code-block:: text

   cpe_exchange: ECO passes the database on unchanged
   SIGNOFF PASS cpe_exchange: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +55.7 ps (SS), hold +9.2 ps (FF), 573.5 um2 of cells, 11.386 mW

   cpe_lane: ECO setup -31.1 to +4.3 ps with 66 flavour swaps, slew
   violations 3 to 0, 0 markers
   SIGNOFF PASS cpe_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +7.5 ps (SS), hold +6.0 ps (FF), 3,796.1 um2 of cells, 17.714 mW

4 Top
=====

ECO (``reports/eco_summary.txt``):

.. code-block:: text

   cells swapped in flavour           18
   setup WNS slow, before / after     54.2 / 53.3 ps
   hold WNS fast, before / after      -4.5 / 3.6 ps
   hold WNS slow, before / after      12.3 / 24.8 ps
   slew violations, before / after    89 / 0
   cells new, resized or moved        49
   nets rerouted                      97
   router DRC markers                 0
   stage time                         2928 s

Sign-off (``make signoff`` calls ``signoff run -j 14 signoff/felting_cpe.toml
--record --out build/signoff/felting_cpe``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 975 s
         note: static, with ideal supplies: VDD at the 570 points of
         power.sources; VSS at the 570 points of power.sources
   PASS  lvs          7 of 7 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 2786 s
         note: the deck ran on 141 of the die's 703 windows
   PASS  slack, electrical, clocks, routing, grid, power, mutants, levels,
         goals and the 18 others
   figures: die_area_um2=67418 cell_area_um2=2532.2 power_mw=86.574
   setup_slack_ns=0.074854 hold_slack_ns=0.003601
   SIGNOFF PASS felting_cpe: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Every figure that the three runs recorded equals the one that
``runs/signoff.csv`` held from R13 and R14, so the file is unchanged. The
voltage maps of this run were not read again; the static drop of 1.17% on
VDD and 1.49% on VSS was read from R14's maps, on the same database.

5 Own checks
============

``make signoff`` then ran ``make checks`` on the final databases and the
sign-off parasitics of this run. Each check passed with R14's figures:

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

The worst neighbour hold at FF is again ``u_exchange`` into channel 4,
+12.8 ps, from ``u_exchange/imp_slot[69]`` to
``g_channel[3].u_station.imp_slot[9]``.

Each level's status file (``build/signoff/LEVEL.status``) reads 0, and
the log of ``make signoff`` holds no "did not pass" line and no make error.
Its exit status was not kept, since it ran in the background.

6 Hand-off
==========

.. code-block:: text

   handoff: 31 views in build/handoff

None of them is committed.

7 Open
======

Nothing that sign-off or the own checks judge is open, and
``signoff/pending`` is empty. The items that neither covers are listed in
the README: the DRC deck's sample of windows, one extraction for SS and
FF, the typical-only view of ``fakeram_256x64``, no at-speed capture
timing and no test patterns, no check across the west and east edges, no
current-density limits, and the surviving mutants. The release bars
(``signoff run --release``) were not run again on these databases; at
63149c3 they passed at every level on databases that R15 repeats (R14
record, section 7).

8 CI
====

``.ci/run`` on a fresh clone of 70c23af, with an empty HOME, on an
otherwise idle machine: ``10 passed, 0 failed`` in 781 s. The commit after
70c23af changes only this record.
