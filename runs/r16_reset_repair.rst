=========================================================
R16 Ingress reset repair: every level rebuilt
=========================================================

The ingress kept taking the head of its buffer (``pop``) at the edges that
saw ``rst_n`` low, until its own reset arrived through the reset tree four
edges later. ``push`` was already closed by ``ports_closed`` and ``pop``
was not. An XTABLE or NETLIST packet held behind a SUBSTEP could therefore
leave the buffer after the first low edge and still reach the exchange's
net table or a lane SRAM, which reset keeps. Interface 8.1 says that such
packets are lost. Commit 83d1622 gates ``pop`` with ``ports_closed`` and
lets ``decode_next_edge`` allow for the closed ports.

The same commit changes the lane's release assertion to check
``release_ready`` alone. A marked bundle that reaches D while the bundle
before it is in E sends no mark token, and on a release counted before it
arrived it issues at once (interface 9.5). The assertion demanded the mark
token as well and stopped the simulation. The lane netlist does not change.

1 Tests
=======

The reset run of the bench ends with held-write resets (verification 6).
Built by hand with Verilator and ``--assert``:

.. code-block:: text

   cpe_ingress.sv of 718d460
   BENCH FAIL reset cycle 6561: vector 45 (1 passes, initialising 0):
     expected rise ...07010700, seen rise ...07010600
   BENCH FAIL reset: stopped after 4 errors

   cpe_ingress.sv of 83d1622
   bench reset: 75 vectors checked, 22 resets, 51 held beats, 8845 cycles
   BENCH PASS

Run one at a time on the old ingress, the table rewrites were written
at the resets one edge before, at and one edge after the edge that loads
the held vector (one, two and three entries), and the netlist rewrites
at the reset one edge after it (one word). Reset lengths of one and three
cycles behaved alike. The netlist points one edge before and at that
edge pass on both versions, because the lane's reset reaches the SRAM
write before the word does, so only the others tell the versions apart.

The sign-off design check allows at most twelve bench runs, so the held
writes are part of ``reset`` rather than a run of their own. The lane
bench (``make check-lane_bench``):

.. code-block:: text

   assertion of 718d460 (tests/cases/checks/lane_bench_mark_sent.sed)
   lane_bench: [49000] %Error: cpe_lane.sv:632: Assertion failed in
     cpe_lane_tb.dut: marked bundle entered E without its release
   lane_bench: FAIL lane ports, early and late barrier release

   83d1622
   lane_bench: early release: bundle 1 issued on the counted release, 0 mark tokens
   lane_bench: release after mark: bundle 1 left W 3 cycles after the release
   lane_bench: PASS lane ports, early and late barrier release

2 What ran
==========

The build folder was empty, because the machine had been replaced. The two
partitions were started from the RTL of 83d1622 by the targets that
``make signoff`` calls for them, and ``make signoff`` at 160357c then found
them up to date and went on with the top, every sign-off and the own
checks. Its exit status was 0. The commits between 83d1622 and 160357c
change only the bench, the cases, the own checks and documents.

.. code-block:: text

   make -j 2 level-finish-cpe_lane level-finish-cpe_exchange   # 01:55 UTC
   make signoff                                                # 02:51 to 04:28 UTC
   signoff run -j N signoff/LEVEL.toml --release --out build/release/LEVEL
   make handoff HANDOFF_DEPS= THREADS=2                         # beside the release runs

The thread counts were those that ``make signoff`` pins (lane 12,
exchange 3, top 11). Stage times, from the logs of both make runs:

.. code-block:: text

   stage        cpe_exchange   cpe_lane   felting_cpe
   synth              7 s         50 s        28 s
   floorplan         12 s         13 s        15 s
   pdn                3 s         13 s        35 s
   place             22 s        305 s       430 s
   cts               28 s        141 s        74 s
   route            413 s      2,697 s     1,594 s
   eco               16 s         52 s     1,207 s
   finish            21 s         67 s        55 s
   abstract          25 s         73 s         -

The stages ran about twice as fast as in R15 on this machine, at the same
thread counts.

3 Partitions
============

The lane and the exchange gave R15's figures to the last digit, and the
lane's ECO summary is R15's (66 flavour swaps, setup -31.1 to +4.3 ps,
slew violations 3 to 0). The two runs did not change their rows of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS cpe_exchange: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +55.7 ps (SS), hold +9.2 ps (FF), 573.5 um2 of cells, 11.386 mW

   SIGNOFF PASS cpe_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +7.5 ps (SS), hold +6.0 ps (FF), 3,796.1 um2 of cells, 17.714 mW

The mutant draws are those of verification 7.3: lane 28 of 30 and 20 of
20, exchange 28 of 30 and 18 of 20, with the same survivors.

4 Top
=====

The gate on ``pop`` changes the top's netlist, so its layout differs from
R15's. Synthesis gives 15,474 cells against 15,158 at 718d460 (130 more
buffers and 186 more logic cells, 4.9 um2 more), as a synthesis of
718d460's RTL in a separate folder showed. The stage reports:

.. code-block:: text

   place   setup WNS -215.2 ps, TNS -367.9 ps (trial route, ideal clocks),
           66 overflows in the trial route
   cts     insertion 505.8 / 483.3 / 535.1 ps at SS, 1,090 hold buffers,
           setup WNS -40.8 ps, hold WNS +8.5 ps at FF
   route   no overflow, setup +3.8 ps and hold +5.0 ps after repair,
           0 router markers
   eco     47 flavour swaps, setup -29.5 to +31.0 ps, hold at FF +1.0 to
           +4.5 ps, slew violations 96 to 0, 35 cells new, resized or
           moved, 65 nets rerouted, 0 markers

Sign-off (``make signoff`` calls ``signoff run -j 14
signoff/felting_cpe.toml --record --out build/signoff/felting_cpe``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 699 s
   PASS  lvs          7 of 7 items passed, 744 s
   PASS  drc          3 of 3 items passed, 1477 s
         note: the deck ran on 141 of the die's 703 windows
   figures: die_area_um2=67418 cell_area_um2=2514.2 power_mw=86.567
   setup_slack_ns=0.047125 hold_slack_ns=0.004507
   SIGNOFF PASS felting_cpe: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The worst static drop, read from this run's voltage maps, is 8.18 mV
(1.17%) on VDD at the middle of ``u_lane3`` and 10.43 mV (1.49%) on VSS at
the middle of ``u_exchange``, as in R14. The top's mutant draw is 30 of 30
and 18 of 20, with the survivors of verification 7.3. The figures against
R15 are given in the following table.

==================================== ============ ============
Figure                               R15          R16
==================================== ============ ============
Setup slack, SS (sign-off)           +74.9 ps     +47.1 ps
Hold slack, FF (sign-off)            +3.6 ps      +4.5 ps
Cell area                            2,532.2 um2  2,514.2 um2
Power, TT workload                   86.57 mW     86.57 mW
Synthesized cells                    15,158       15,474
Routed wire length                   295,329 um   292,326 um
==================================== ============ ============

5 Own checks
============

``make signoff`` ran ``make checks`` on the final databases and this run's
sign-off parasitics. Every check passed:

.. code-block:: text

   hold_buffers: PASS cpe_lane 2.48 %, cpe_exchange 4.11 %, felting_cpe 4.68 %,
                 assembled 2.84 % of cell area (limit 8.0 %)
   utilisation:  PASS cpe_lane 52.7 %, cpe_exchange 52.3 % at floorplan
   vt_share:     PASS cpe_lane 3.2 %, cpe_exchange 0.0 %, felting_cpe 0.6 %,
                 assembled 2.8 % SLVT (limit 25.0 %)
   four_state:   PASS 0 unknown samples at every level
   latency:      PASS west_to_value 5/6, final_to_east 5/6, cross_lane 7/7
   lane_bench:   PASS lane ports, early and late barrier release
   flat_timing slow: PASS setup 3.0 ps, hold 21.0 ps, neighbour hold 49.6 ps,
                 tap spread 5.3 ps, partition ports setup 3.0 ps and hold
                 49.6 ps, insertion 525.7 ps, skew 95.1 ps
   flat_timing fast: PASS setup 213.1 ps, hold 4.1 ps, neighbour hold 4.1 ps,
                 tap spread 4.5 ps, partition ports setup 213.1 ps and hold
                 4.1 ps, insertion 360.3 ps, skew 82.0 ps
   scan_shift:   PASS all twelve chains of the top flush (1,225 to 354
                 flops each), and both chains of each partition

Against R15 the flat figures lost margin: setup 7.6 to 3.0 ps at SS, hold
3.1 to 4.1 ps at FF, skew 63.8 to 95.1 ps at SS and 56.9 to 82.0 ps at FF,
neighbour hold at FF 12.8 to 4.1 ps. The flat setup path is
``scan_in[6]`` into ``u_lane3/u_queue.entry[88]`` (SI). At SS the midway
arrivals run from 397.0 to 492.1 ps, against 402.0 to 465.8 ps in R14, and
the partition means differ by 5.0 ps.

The 25 latest flops at SS are all flops of lane 3's station in channel 4
(``g_channel[3].u_station.dck_clock`` and ``dck_valid``), at 491.6 to
492.1 ps, and the earliest are ingress decode flops in the west region, at
397.0 ps. The tree stage pads early leaves and leaves late ones as they
are (specification 7). These arrivals were listed by a copy of the check's
timing set-up, run by hand and not committed.

6 Release bars
==============

After ``make signoff``, on the same databases, each level was run once more
with the release bars, in folders of their own:

.. code-block:: text

   signoff run -j 3 signoff/cpe_exchange.toml --release --out build/release/cpe_exchange
   SIGNOFF PASS cpe_exchange: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   signoff run -j 4 signoff/cpe_lane.toml --release --out build/release/cpe_lane
   SIGNOFF PASS cpe_lane: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   signoff run -j 7 signoff/felting_cpe.toml --release --out build/release/felting_cpe
   SIGNOFF PASS felting_cpe: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The record check of each run compared its figures with
``runs/signoff.csv`` and passed.

7 Hand-off
==========

``make handoff HANDOFF_DEPS= THREADS=2``, after ``make signoff`` and beside
the release runs, wrote every level's views from the final databases:

.. code-block:: text

   handoff: 31 views in build/handoff

None of them is committed.

8 Open
======

Nothing that sign-off or the own checks judge is open, and
``signoff/pending`` is empty. The flat skew at SS (95.1 ps against 100 ps)
and the neighbour hold at FF (+4.1 ps) pass with less margin than in R15.
The items that neither covers are listed in the README.

9 CI
====

``.ci/run`` on a fresh clone of 160357c, with an empty HOME, while the top
was routed: ``11 passed, 0 failed`` in 593 s. On a fresh clone of
de7400b, on an otherwise idle machine: ``11 passed, 0 failed`` in 615 s.
The commits after de7400b change only this record, the layout of one
paragraph of the interface and a paragraph of the verification document.
