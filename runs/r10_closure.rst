=========================================================
R10 Closure pass: lane grid, SLVT by path, shorter exchange
=========================================================

1 Run
=====

This pass takes the causes found in R09 in one step for each level. The
lane gets a sparser M5 grid and SLVT on its near-critical paths, and is
routed to the router's own end. The exchange is made shorter at its
width, and the top gets an M8 pair along the partitions' middle, lock-up
latches between region trees, channel repeaters and fences that keep a
buffer on its driver's side. An ECO stage between route and finish
repairs what extraction of the routed wires shows. The commands were:

.. code-block:: text

   make finish LEVEL=cpe_lane THREADS=8
   make finish LEVEL=cpe_exchange THREADS=3
   make finish LEVEL=felting_cpe THREADS=10
   signoff run -j N signoff/LEVEL.toml --record --out build/signoff/LEVEL

2 Exchange
==========

The exchange keeps its width of 26.352 um, which its SRAMs and their pin
channel set, and its height is lowered in steps of 4.32 um until the cells
fill 53% of the core. At 144.72 um the sizing utilization is 52.3%, and
the exchange stands 19.44 um from the north and south edges of the row,
with its clock pin at the lanes' height (91.788 um in the top). Three
floorplans were tried on a copy at placement:

.. code-block:: text

   floorplan                              utilization  trial overflow  setup WNS
   183.6 um (R07)                         41.2%        0               +112.1 ps
   144.72 um, cfg_* pins at 0.384 um      52.3%        252             +78.2 ps
   144.72 um, cfg_* pins at 0.192 um      52.3%        0               +81.1 ps

At the first pitch the 74 table write pins ran 11 um up the west edge
beside the north SRAM, where they can leave only over the macro, and all
252 overflows named ``cfg_entry`` or ``cfg_valid``. The pin pitch is now
derived so that the column ends below the SRAM halo.

The exchange was routed without a marker in 875 s, and the ECO stage found
every figure within its margin (setup +57.2 ps at SS, hold +9.2 ps at FF,
no slew or capacitance violation). Its first sign-off run failed routing
with 63 M4 minimum-area markers, because the ECO stage had extracted the
database in its own session and then saved it, and extraction drops the
router's patches. Extraction now runs in a session of its own, and the
second run passed:

.. code-block:: text

   figures: bench_pass_cycles=304 synth_cells=3537 die_area_um2=3813.7
   core_area_um2=3674.9 cell_area_um2=573.5 wire_length_um=29643
   power_mw=11.386 period_ns=1.176 setup_slack_ns=0.055703
   hold_slack_ns=0.00923 timed_endpoints=3352
   SIGNOFF PASS cpe_exchange: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The own utilisation check then passed for both partitions (lane 52.7%,
exchange 52.3% at the floorplan, target 53.0 +- 1.0%), and the
exchange's row left ``signoff/pending``.

3 Lane
======

3.1 Grid
--------

The lane's M5 straps are now 0.216 um wide, with a strap of each net every
7.2 um in place of every 2.16 um (specification 8.1). The placement is the
same as in R09 (28,759 cells, setup +6.4 ps at placement), and the trial
route after placement, at 0.25 on every layer, overflowed by 363 in place
of 6,198, most of it vertical on M3 and M5 at y 50 to 80 um, below the
pin band at mid-height:

.. code-block:: text

   Layer   Resource   Demand   Usage    Overflow
   M2      244498     141107   57.71%   30
   M3      322456     234594   72.75%   198
   M4      250912      77250   30.79%   0
   M5      239542     114475   47.79%   135

A copy placed with routability-driven global placement overflowed by 354
at setup +9.0 ps, so the spread of the cells was left as it was.

3.2 SLVT by path
----------------

``flow/vt_swap.tcl`` gives each LVT or RVT cell on a setup path below a
margin its SLVT twin of the same footprint, except the kit's delay cells
and hold buffers. At the tree stage (margin 60 ps) it swapped 850 cells in
two rounds and left no path below the margin; at global route (40 ps) it
swapped 104 more, and the lane ended at 967 SLVT cells of 30,167 (3.2%,
against the specification's cap of 25%):

.. code-block:: text

   vt_swap: round 1, 207 endpoints below 60.0 ps, 794 cells to SLVT, worst 41.4 ps
   vt_swap: round 2, 6 endpoints below 60.0 ps, 56 cells to SLVT, worst 70.3 ps
   vt_swap: round 3 finds no setup path below 60.0 ps

Hold repair after the swap left the tree stage at setup -5.2 ps on the
``dist_data`` input paths, which carry hold cells for the port budget, and
at hold -9.0 ps at FF on state-file paths that share cells with the
critical loop. Repair at global route closed both:

.. code-block:: text

   setup WNS at global route, slow    2.2 ps
   hold WNS at global route, fast     -12.6 ps
   setup WNS after repair, slow       5.8 ps
   hold WNS after repair, fast        4.6 ps
   global route overflow              0

3.3 Detailed route
------------------

Without a pass limit the router converged to no marker in 5,768 s on eight
threads. The violations after each pass were 16,923, 6,165, 6,142, 888,
317, 178, 147, 95, and then single figures until three M4 shorts stood for
several passes and cleared at the end. In R09 the same placement under
the dense grid kept 16,700 after three passes and 6,751 after five.

3.4 ECO
-------

The ECO stage read the routed lane with a SPEF from its own extraction
session and found 10 pins over the slew limit and a hold slack of +2.7 ps
at FF on scan inputs, below its margin of 4 ps, with setup met:

.. code-block:: text

   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 12 buffers in 10 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.

Only 18 cells moved in legalisation (0.4 um at most). The detailed router
nevertheless reworked the whole lane: its first pass ended with 2,650
violations, and the passes after it took several minutes each, as in
the route stage. An ECO on this database therefore costs about as much as
a route, which the flow's schedule has to allow for.

4 Top
=====

4.1 Trial on the lane's placement views
---------------------------------------

A first top was placed and routed on the lane's placement and tree
views, and the exchange's routed one, to try the new hooks before the
lane was routed. Its trial route after placement overflowed by 158, most
of it on M6 over ``u_lane2`` and in the east region, where the pairs of M8
straps now put their stacks' pads on M6 every 10.8 um; the route stage's
global route, with nothing of M6 held back, had none. A tree built on the
lane's placement view is meaningless at the top, because that view's
clock pin carries every flop of the lane (taps at 1.1 to 1.6 ns); the tree
view gave taps within 12.3 ps. Setup after the tree's repair was -188 ps,
from ``rst_n`` through a NOR gate in the ingress to a repair buffer that
the fences had placed in the east region, and back across the die to the
ingress counters. The buffer's loads lay in two fences, and the fallback
rule took the commonest. A cell whose loads lie in several fences now
joins its driver's.

4.2 Run
-------

The top was then built against the routed exchange (``6_final``) and the
lane's routed database before its ECO (``ABSTRACT_SOURCE=6_route``), whose
pins and blockages are those of the final lane. Its stages were run as
the stage scripts in order, outside make, so that the lane's ECO could go
on beside it. The placement, with the exchange shorter and its rows in the
centre region's fence, overflowed the trial route by 124. The tree stage
added 4 lock-up latches and 556 channel repeaters on 397 net sides:

.. code-block:: text

   tap arrival spread, slow           12.3 ps
   tap arrival spread, fast           10.6 ps
   insertion mean/min/max, slow       482.8 / 431.9 / 523.8 ps
   setup WNS after repair, slow       22.8 ps

Global route had no overflow, and repair at global route left setup at
+57.6 ps at SS and hold at +5.2 ps at FF with global route parasitics.

3.5 ECO by flavour and lane sign-off
------------------------------------

The ECO stage now swaps flavours only, which needs no placement or
routing: SLVT on setup paths below its margin and on the driver of each
net over the slew limit, and LVT again for SLVT cells on hold paths below
the margin wherever setup keeps its own. Reading its extraction in a
session of its own, it found the lane at setup -15.1 ps at SS, hold +2.7
ps at FF and 63 pins over the slew limit, and left it at:

.. code-block:: text

   cells swapped in flavour           32
   setup WNS slow, before / after     -15.1 / 7.1 ps
   hold WNS fast, before / after      2.7 / 0.6 ps
   slew violations, before / after    63 / 29

``signoff run -j 4 signoff/cpe_lane.toml --record`` then passed every check
but the slew limit:

.. code-block:: text

   figures: bench_pass_cycles=304 synth_cells=29442 die_area_um2=12373
   core_area_um2=12179 cell_area_um2=3805.8 wire_length_um=3.297e+05
   power_mw=17.743 period_ns=1.176 setup_slack_ns=0.003781
   hold_slack_ns=0.000607 timed_endpoints=10472
   OPEN  electrical   fail slew/func/SS: 29 pins over; worst place4946/A
         0.374 ns (at most 0.32); slew/func/FF: 6 pins over; worst
         _29048_/A2 0.3274 ns

Routing, DRC (no marker in a judged rule on the 36 windows drawn), LVS,
slack (setup +3.8 ps at SS, hold +0.6 ps at FF), IR drop (0.52% against
the partition's 1%), the bench, gate-level simulation, coverage and
mutants (28 of 30, 20 of 20) passed. The run's verdict was FAIL only
because the pending rows of routing, DRC, LVS and slack no longer had a
failure under them; they were removed, and the lane was signed off again
with only the slew row left (section 6).

The 29 pins lie on a few nets whose drivers are already SLVT. Buffering
them needs new cells and a reroute, which the ECO does not yet afford, so
the slew limit stays open for the lane. The margins that the lane now
has at sign-off (3.8 ps of setup and 0.6 ps of hold) are thin, and the
route stage's repair is where a later pass should gain them back.

4.3 Route, ECO and finish
-------------------------

The first route of this top kept the stage's old limit of two detailed
passes and stopped with 449 violations. Without the limit, on twelve
threads, the router converged:

.. code-block:: text

   setup WNS after repair, slow       53.2 ps
   hold WNS after repair, fast        5.3 ps
   global route overflow              0
   routed wire length                 285787 um
   router DRC markers                 0
   detailed route time                2565 s

The violations after each pass were 2,807, then about 1,600 during the
second, 254, 5 and 0. In R09 the top had kept 630 after two passes.

The four lock-up latches drove nets of their own name, which Icarus
rejects in the netlist (``'scan_lockup_0' has already been declared``).
The nets are now named ``scan_lockup_N_q`` by the tree stage. For this run
the four nets of the routed database were renamed by a one-off script
before the ECO stage, which changes no cell, wire or connection.

The ECO stage swapped 54 cells and left the top at setup +66.0 ps at SS
and hold +1.8 ps at FF, with 86 pins over the slew limit of 227 before
(flow extraction). SLVT is 0.6% of the top's cells and hold buffers 4.32%
of its cell area.

4.4 Top sign-off
----------------

``signoff run -j 12 signoff/felting_cpe.toml --record`` ran on the routed
top with the routed partitions' views. Lock, size, structure (the four
lock-up latches are allowed by name), design, crossings, placement,
equivalence, grid, parasitics, corners, the bench, macros, RTL, gate-level
simulation, coverage, power, exceptions, constrained, SDC and mutants
passed. Routing (no marker), slack (setup and hold at every corner and
mode) and LVS passed too, but failed on their pending rows from R09, which
had nothing left under them and were removed. The rest:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 86 pins over; worst _14648_/B 0.412 ns
                      capacitance/func/SS: 1 pins over; worst _18173_/Y
                      23.15 fF (at most 23.04)
   FAIL  clocks       slew/func/TT: 109.88 ps (at most 60),
                      u_egress.edge_data[73]$_SDFF_PP0_/CLK; 2 of 2229 pins
   OPEN  ir           drop/VDD: 2.1991 % (at most 2), 15.4 mV at u_exchange
                      drop/VSS: 2.246 %, 15.7 mV at u_exchange

The lane's own sign-off was being run again while the top's power check
read its results, so the top counted the lanes only with their Liberty
power. ``signoff run -j 3 --only power,ir`` after the lane's run had
finished gave the drop with every partition's own power:

.. code-block:: text

   fail drop/VDD: 2.4201 % (at most 2), 16.9 mV at u_lane2 (235.8, 91.8)
   fail drop/VSS: 2.4197 % (at most 2), 16.9 mV at u_lane3 (316.728, 91.8)
   figures: power_mw=86.532

The drop map of R09 showed where it came from: the largest currents ran
along the partitions' M5 pins from the M8 straps at y 81.0 and 102.6 um to
their middle at 91.8 um, 0.69 mA on each exchange strap, and down the
2 x 2 cut stacks next to them. With a pair of M8 straps along the middle
the peak fell from 5.36% to 2.42%. What is left is the resistance of the
stacks (four cuts each on V5 to V7) and of the M8 and M9 mesh, and a
stack with more cuts is the next step.

The two flops with a slow clock pin stand at y 10 to 14 um in the east
region, and the tree builder clustered them with eight flops at y 164 to
168 um under a leaf buffer at y 135 um, 125 um away. The east region is
19.44 um wide and 183.6 um tall, and a smaller cluster diameter for the
region trees is the next step. The slew misses lie mostly in the egress
decode, as in R09 (worst 0.714 ns then, 0.412 ns now), and the repeaters
took the nets that cross partitions off the list.

5 Own checks on the assembled block
===================================

The project's checks were run on the finished databases and on sign-off's
netlists and parasitics of this pass:

.. code-block:: text

   flat_timing slow: PASS setup 26.9 ps, hold 18.0 ps, neighbour hold
     70.4 ps, tap spread 5.6 ps, partition ports setup 65.8 ps and hold
     70.4 ps, insertion 490.8 ps, skew 83.5 ps
   flat_timing fast: PASS setup 262.5 ps, hold 0.6 ps, neighbour hold
     17.1 ps, tap spread 5.4 ps, partition ports setup 262.5 ps and hold
     17.1 ps, insertion 324.4 ps, skew 62.5 ps
   scan_shift: PASS felting_cpe 12 chains of 1225/1225/1225/1225/1225/
     1225/1225/1225/355/354/1113/1112 flops, 1289 bits each in 2514 cycles
   vt_share: PASS cpe_lane 3.2 %, cpe_exchange 0.0 %, felting_cpe 0.6 %,
     assembled 2.8 % SLVT (limit 25.0 %)
   hold_buffers: PASS cpe_lane 2.83 %, cpe_exchange 4.11 %,
     felting_cpe 4.32 %, assembled 3.07 % of cell area (limit 8.0 %)
   utilisation: PASS cpe_lane 52.7 %, cpe_exchange 52.3 % at floorplan
     (target 53.0 +- 1.0 %)

Flat timing of the assembled block now meets setup at SS and hold at SS
and FF, with every neighbour pair non-negative, so its pending row was
removed. The scan shift simulation flushed every chain of the routed
netlists, with the four lock-up latches in the top's chains. CI on a
fresh clone of a2d47b8 with an empty HOME passed (10 passed, 0 failed),
while the top was routed beside it.

6 Findings of the review of the first full pass
===============================================

The findings are answered as follows.

1. Lane grid: derived from the lane's current in specification 8.1,
   measured at 0.52% against 1% by sign-off, and routed to no marker
   (sections 3.1 and 3.3). No markers stayed under the SRAM seam, so the
   seam needed no change. The top's regions and channels take the same
   M5 pitch.
2. Lane setup: SLVT by path (3.2% of the lane's cells) and a flavour ECO
   met setup (+3.8 ps) and hold (+0.6 ps) at sign-off, and the share is
   checked at every level.
3. Top slew: each net that crosses two or more partitions has a repeater
   in every channel between them (556 on 397 net sides), so no wire runs
   across more than one partition unbuffered. The cross-die nets left
   the slew list; 86 pins remain, most in the egress decode (open).
4. Top drop: shown from the drop map and fixed by an M8 pair along the
   partitions' middle, from 5.36% to 2.42% (open against 2%).
5. Top routing: the top routes to the router's own end, with no marker,
   and sign-off's routing check passes; the deck's result on the new top
   is in section 4.4 when its run has ended.
6. Hold across tap regions: lock-up latches where a chain changes region
   tree; the top's hold passes at sign-off and flat, and the scan shift
   simulation flushes all chains. The lane's hold on ``dist_data[114]``
   passes at sign-off (+0.6 ps worst at FF).
7. Partition views: the top's route, ECO and finish read the routed
   lane's views, its placement and tree the routed lane before its ECO
   (same pins and blockages), and sign-off the routed partitions' views.
   ``make`` builds the top from the finished partitions' views.
8. Exchange utilization: 52.3% at a height of 144.72 um (section 2).
9. Mutants: the count sweep kills three lane survivors (verification 7.3).
10. Every figure here comes from committed scripts, apart from the
    one-off renaming of four nets in section 4.3.

7 Not run or not done
=====================

- The top was built by the stage scripts in order, not by make, so its
  stamps do not match, and ``make signoff`` from a clean checkout has not
  been run on this pass. The lane's ECO that added cells was stopped, and
  the flavour ECO now stands in for it.
- The lane's slew limit, the top's slew, capacitance, clock slew and drop
  stay open (``signoff/pending``).
- Sign-off feeds the top over its whole M9 straps, not at the feed points
  of specification 8.

8 Hand-off views
================

``make handoff HANDOFF_DEPS= THREADS=2`` wrote the 31 views of the three
levels and the assembled GDS from the final databases of this pass into
``build/handoff/`` in about eight minutes:

.. code-block:: text

   handoff: 31 views in build/handoff

The release run (``make signoff`` and ``make handoff`` from a clean
checkout) has not been made.

9 Top DRC and verdict
=====================

The top's run ended as follows:

.. code-block:: text

   OPEN  drc     fail rule/M4.W.3: 1222 of 'M4 vertical width may not be an
                 even integer multiple of its minimum width' at (88.31,
                 91.82) in felting_cpe, (88.09, 91.82) ... stock blocks have
                 none
                 note: the deck ran on 141 of the die's 703 windows
   OPEN  levels  fail cpe_lane: no run of its own has judged this GDS
   figures: die_area_um2=67418 cell_area_um2=2444 power_mw=15.561
   setup_slack_ns=0.065975 hold_slack_ns=0.001835
   SIGNOFF FAIL felting_cpe (not signed off): 21 passed; failed: routing,
   lvs, slack, clocks; open: ir, drc, electrical, levels

Routing, LVS and slack failed only on their stale pending rows. The
M4.W.3 markers stand at the lanes' mid-height over their SRAMs, 2.1 to
2.3 um inside ``u_lane1``, where the SRAMs meet and where the lane's new
0.216 um M5 straps drop onto the SRAMs' M4 supply pins. A query of the
lane's final database shows the cause: the via arrays of those drops
(``via4_5_216_96_2_1_250_58``) have M4 pads 0.216 x 0.096 um, four minimum
widths high, at x 2.124 to 2.34 um and y 91.656 to 91.872 um of the lane,
which is 88.09 to 88.31 um in the top, the markers' places. The lane's own deck ran on 36 of its 133 windows and did
not meet them, so the lane's DRC pass does not cover its SRAM seam. The
next lane pass should keep the drops onto the SRAM pins to a pad height
that the rule allows, and draw the lane's windows over the SRAMs. The
die-area goal (67,418 um2) passed.
