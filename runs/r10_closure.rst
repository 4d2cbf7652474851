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
