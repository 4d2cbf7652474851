==========================================================
R11 Release run: SRAM drops, stack cuts, clock sinks, slew
==========================================================

1 Run
=====

This pass fixes each item that R10 left open at its cause, tries the top's
changes on the top's own databases first, and then rebuilds every level
with one ``make signoff`` from a clean checkout. The commands were:

.. code-block:: text

   git clone <repository> release && cd release     # at 2612c5b
   ln -s <empty cache folder> build
   make signoff

``make signoff`` builds ``cpe_lane`` (12 threads) and ``cpe_exchange`` (3
threads) side by side, starts ``felting_cpe`` (11 threads) when both are
finished, beside the lane's sign-off run (``-j 4``), signs the top off
after the partitions (``-j 14``), and then runs the project's own checks
four at a time. Each level's ECO stage runs between route and finish.

2 Causes and fixes
==================

2.1 Lane drops onto the SRAM pins
---------------------------------

The top's run of R10 found 1,222 M4.W.3 markers at the lanes' SRAM seam.
The SRAMs' M4 supply pins are 0.096 um high, and pdngen's via arrays under
the lane's 0.216 um straps (``via4_5_216_96_2_1``) had M4 pads of the same
height, four minimum widths, which the rule forbids. The lane's grid now
has one cut bar per drop (``-max_rows 1``), and ``pdn_after`` sets the
bar's M4 enclosure across the pin to 0, so that the pad is the bar's own
0.216 x 0.024 um, the via of the straps' stacks down to the rails. The
stage log of the release run shows the edit:

.. code-block:: text

   pdn: via4_5_216_96_1_1_250_58 M4 pad height 96 to 24 (M4.W.3)
   pdn: 1 via definitions edited for M4.W.3

``pdn_after`` then fails the stage if any via of the level still has an M4
pad of an even multiple of the minimum width. Run on R10's routed lane,
it failed as it should:

.. code-block:: text

   pdn_after failed: pdn: via4_5_216_96_2_1_250_58 has an M4 pad 96 high over 2 cut rows

The exchange's drops under its 0.12 um straps (``VIA45_1_2_58_58``) have
M4 pads 0.024 um high and were left as they are.

2.2 Slew and capacitance margins at global route
------------------------------------------------

In R10 repair at global route met the slew limit on global route
parasitics, and after detailed routing the lane had 29 pins up to 17% over
0.32 ns and the top 86 up to 29% over, with one output 0.5% over its
capacitance limit. The worst top nets are decode nets of the egress, for
example ``_12936_``, a NOR2x1 at y 100.7 um driving loads from y 26.7 to
137.2 um in the east region. ``repair_design`` now aims 20% below the
slew and capacitance limits, and 30% below the slew limit at the top.

2.3 Partition via stacks
------------------------

Sign-off's current map of R10 (``--only power,ir``) put 1.78 mA down the
V5 to V7 stack beside the middle of ``u_lane2``, where the lane's current
enters each M5 pin at the die's mid-height, and 2.25 mA along the 0.65 um
of M5 below it. With two by two cuts the stack has 11.8/4 + 8.2/4 +
8.2/4 = 7.05 ohm, which is 12.5 mV of the lane's 16.9 mV. The partition
stacks now have three columns, all that a 0.216 um strap holds at the
0.078 um cut pitch, and four rows: 2.35 ohm, for a reasoned drop of about
8.6 mV, 1.2%. The exchange's 0.12 um straps hold one column, four cuts a
layer. The M6 pads of these stacks are 0.27 um high across each M8 strap.

2.4 Clock pins far from their leaf buffer
-----------------------------------------

In R10 the tree builder put two egress flops at y 10 to 14 um on a leaf
buffer at y 135 um, with eight flops at y 164 to 168 um. After the region
trees are built, a clock pin more than 40 um from its leaf buffer now moves
to the nearest leaf buffer of the same tree. On the top's trial placement
it moved exactly those two:

.. code-block:: text

   u_egress.edge_data[73]  from clknet_leaf_14_u_egress.output_clk (126.2 um)
                           to   clknet_leaf_13_u_egress.output_clk (6.0 um)
   u_egress.edge_data[202] from clknet_leaf_14_u_egress.output_clk (122.1 um)
                           to   clknet_leaf_13_u_egress.output_clk (3.1 um)

The stage fails if no leaf of the tree lies within the reach. With a reach
of 1 um on the same database it failed on the first far pin:

.. code-block:: text

   cts: u_egress.edge_data\[250\]$_SDFF_PP0_ is 22.2 um from its leaf buffer
   and no leaf of u_egress.output_clk is within 1.0 um

2.5 SLVT swaps and clock cells
------------------------------

``vt_swap_paths`` takes the cells of each path below its margin, and a
path's pins include its propagated clock path. R10's lane had 19 SLVT
tree buffers, and the trial top had four SLVT H-tree buffers on its west
branches (``htree_root``, ``htree_centre``, ``htree_west``,
``htree_channel_1``) and an SLVT clock gate in the egress. A swap there
moves a branch's latency off the balance that the tree was built for. The
swap and the ECO's slew and hold swaps now skip every cell that drives a
clock net. With the H-tree all LVT, the trial top's mean insertion at SS
after the tree stage rose from 482.5 to 504.4 ps.

2.6 No SLVT swap at the top's global route
------------------------------------------

On the trial top, the swap at global route (20 data cells on two paths,
none a clock cell) made the following hold repair stop:

.. code-block:: text

   vt_swap: 20 cells swapped, 100 of 18849 cells SLVT (0.5%)
   [ERROR EST-0104] inconsistent parasitics state

Three variants on the same tree database failed in the same way: the swap
before the setup repair, the swap inside ``global_route
-start_incremental`` and ``-end_incremental`` with ``estimate_parasitics
-global_routing`` after it (which passed), and a probe that showed
``estimate_parasitics`` passing after the setup repair and the hold repair
failing after the swap. The lane's route stage swaps 186 cells there and
repairs hold after them without the error. The cause inside the tool has
not been found. The route stage now takes its swap margins from
``swap_margins``, and the top's settings leave the swap out there. Its tree
and ECO stages still swap, and the trial top reached global route with:

.. code-block:: text

   [INFO RSZ-0034] Found 285 slew violations.
   [INFO RSZ-0038] Inserted 550 buffers in 263 nets.
   [INFO RSZ-0046] Found 49 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 56 hold buffers.
   setup +24.8 ps at SS and hold +5.2 ps at FF after repair

2.7 Top trial placement and global route
----------------------------------------

The top's trial was placed on R10's partition views with the new grid. Its
trial route after placement, at 0.25 on every layer, overflowed by 282 in
place of R10's 124, 278 of it on M6, where the larger stack pads now stand
under each M8 strap. The route stage's global route, with nothing of M6
held back, had no overflow, and M6 was 15.48% used (15.47% in R10).

2.8 Pending list
----------------

Each row of R10's ``signoff/pending`` had a fix in this pass, and a row
under which nothing fails makes its check fail, so the list was emptied
before the run (3e47a58).

3 Partitions
============

Both partitions were rebuilt from synthesis in the clean checkout. The
exchange's results equal R10's to the last figure (the new slew margin
found nothing to buffer there), and it was signed off again:

.. code-block:: text

   SIGNOFF PASS cpe_exchange: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +55.7 ps at SS, hold +9.2 ps at FF, static drop 0.09%

The lane's tree stage swapped 771 cells to SLVT (no clock cell) and ended
at setup -3.5 ps and hold +7.9 ps on placement parasitics. Repair at
global route found 24 slew violations against the 20% margin and buffered
17 nets; the swap at 40 ps gave 120 more cells SLVT (3.0% of cells). The
router converged to no marker in 21 passes without a limit (route stage
6,938 s on 12 threads; the passes fell from 17,278 to 6,566, 1,352, 511,
270 and then to single figures). The ECO stage read the lane's own
extraction at setup -31.1 ps, swapped 66 cells, and left it at +4.3 ps,
with 3 slew violations taken to 0. Sign-off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 133 windows; --seed draws others
   SIGNOFF PASS cpe_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +7.5 ps at SS, hold +6.0 ps at FF, static drop 0.46%,
   17.71 mW, 30,065 cells, 3,796.1 um2 of cells

4 Top
=====

The top was placed, built and routed on the partitions' routed views. Its
trial route after placement overflowed by 104. The tree stage added the 4
lock-up latches and 556 channel repeaters of R10, moved the same two
egress clock pins as the trial, and swapped 35 cells to SLVT:

.. code-block:: text

   tap arrival spread, slow           12.3 ps
   insertion mean/min/max, slow       504.5 / 460.5 / 536.0 ps
   setup WNS after repair, slow       30.8 ps
   hold WNS after repair, fast        9.1 ps

Repair at global route found 290 slew violations against the 30% margin
and inserted 548 buffers in 261 nets, and left setup at +11.8 ps at SS and
hold at +5.1 ps at FF. Global route had no overflow, and the router ended
with no marker in 2,815 s on 11 threads. The ECO stage found setup -1.2 ps
and 34 slew violations on its own extraction, swapped 6 cells, and left
32.

5 Top sign-off, cut off
=======================

The machine running R11 was shut down while the top's sign-off was
still running, and its build folder did not survive. What the top's
sign-off had reported by then:

.. code-block:: text

   PASS  lock, size, placement, design, structure, crossings, grid,
         equiv, parasitics, corners, macros, rtl, bench, exceptions,
         clocks, constrained, sdc, gatesim, coverage, routing, power
   FAIL  electrical   32 pins over 0.32 ns at SS, worst 0.4597 ns at
                      _17613_/B (net _07634_, an OR3x1 at x 353.4,
                      y 69.4 um driving NOR2 gates at y 36 and 116 um);
                      1 pin at TT, 0.332 ns
   FAIL  slack        output setup, func, SS: -6.59 ps from
                      u_lane0/scan_out[0] to the port scan_out[0], 300 um
                      through 3 channel repeaters; the lane view gives
                      476 ps from clock to scan_out

Not seen before the stop: the top's ir, drc, lvs, mutants, levels and
goals items, its verdict, and every own check (``make checks``) and the
hand-off views. R11's ``runs/signoff.csv`` rows were lost with the
folder. The run is rebuilt from the checkout as R12.
