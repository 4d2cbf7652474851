==============================
Felting-CPE integration
==============================

1 Design
========

Felting-CPE is a hard block of 367.2 x 183.6 um in ASAP7, with one clock
(``clk``, 850 MHz) and one synchronous reset. Stimulus packets enter on the
west edge and edge vectors leave on the east edge, and the block abuts the
stimulus source on its west side and the flop update on its east side. Inside
it, four lane partitions and the exchange stand in one row, with the top
logic in the channels between them and in a west and an east region. The
chip sees one block with one clock pin and one supply mesh.

Figures in this document come from run R16 (commit 160357c), which
rebuilt every level from an empty build folder, and from its flat timing
check, which read the sign-off netlists and parasitics of every level.
Every level gives SIGNOFF PASS, and every own check passes.

2 Outline and placement
=======================

The outline is given in the following table.

=============================== ==============================================
Item                            Value
=============================== ==============================================
Die                             367.2 x 183.6 um, origin at the lower left
Core (cell rows)                0.432 um in from the west and east edges, the
                                full height less one row at the north and
                                south edges
Site and grid                   asap7sc7p5t, 0.054 x 0.27 um
Neighbours                      stimulus source on the west edge, flop
                                update on the east edge
=============================== ==============================================

The block must be placed at a multiple of 0.432 um in x and 2.16 um in y, so
that its rows and its M1 to M5 tracks lie on the chip's grid. Only R0 has
been built and timed.

3 Signal pins
=============

All signal pins stand on the west and east edges, none on the north or south
edge. The data pins are M4 rectangles that touch the die edge, and the clock
pin is an M6 rectangle at mid-height. The pins are listed from south to north
in the following table, which ``scripts/pin_table.tcl`` generated from the
final database of R16 (``DATABASE`` names another database). The y figure
is the centre of the pin.

====================== ========= ==== ===== ============= ===== ================== ==========
Pins                   Direction Edge Layer Shape (um)    Count y (um)             Pitch (um)
====================== ========= ==== ===== ============= ===== ================== ==========
``stim_data[127:0]``   input     west M4    0.192 x 0.024 128   6.924 to 86.172    0.624
``rst_n``              input     west M4    0.192 x 0.024 1     86.796
``scan_en``            input     west M4    0.192 x 0.024 1     87.420
``stim_ready``         output    west M4    0.192 x 0.024 1     88.044
``stim_valid``         input     west M4    0.192 x 0.024 1     88.668
``test_mode``          input     west M4    0.192 x 0.024 1     89.292
``stim_data[255:128]`` input     west M4    0.192 x 0.024 128   89.916 to 169.164  0.624
``clk``                input     west M6    0.192 x 0.032 1     91.792
``scan_in[11:0]``      input     west M4    0.192 x 0.024 12    169.788 to 176.652 0.624
``edge_data[127:0]``   output    east M4    0.192 x 0.024 128   7.548 to 86.796    0.624
``edge_nonconv``       output    east M4    0.192 x 0.024 1     87.420
``edge_ready``         input     east M4    0.192 x 0.024 1     88.044
``edge_valid``         output    east M4    0.192 x 0.024 1     88.668
``edge_data[255:128]`` output    east M4    0.192 x 0.024 128   89.292 to 168.540  0.624
``scan_out[11:0]``     output    east M4    0.192 x 0.024 12    169.164 to 176.028 0.624
====================== ========= ==== ===== ============= ===== ================== ==========

The pitch of 0.624 um is thirteen M4 tracks, and every pin lies on an M4
track. The function of each port is given in the Felting-CPE interface
document, section 2.

4 Clock
=======

``clk`` is the only clock. It enters on M6 at the west edge, and a scripted
H-tree on M6 and M7 carries it to the partitions and the three top region
trees (specification, section 7). The chip's clock route must land on the
M6 pin at y = 91.792 um, and the constraints assume that the pin is driven
by a BUFx2_ASAP7_75t_R.

The port budgets of section 5 count from the mean clock arrival at the
block's flops, not from the pin. The chip's clock must therefore reach the
``clk`` pin earlier than the flops of the abutting neighbours by the block's
mean insertion delay, or the neighbours' budgets must carry the difference.
The arrivals after the pin are given in the following table, from the flat
timing check of R16.

=========================================== ============ ============
Arrival after the ``clk`` pin               SS (ps)      FF (ps)
=========================================== ============ ============
Taps of the H-tree, midway                  182.7 to     125.0 to
                                            188.0        129.5
Mean midway arrival at the flops            431.3        278.0
Earliest and latest midway arrival          397.0 to     255.4 to
                                            492.1        337.4
Latest late arrival (insertion delay)       525.7        360.3
=========================================== ============ ============

The spread of 95.1 ps at SS and 82.0 ps at FF meets the block's 100 ps
skew target.

Midway is the mean of the early and the late arrival with the 5% derates
of the constraints. The SS and FF figures are the slow and fast corners of
the specification (section 9.1).

5 Port budgets
==============

Every input and output of the block is timed against the mean clock arrival
at its flops, and the neighbours are expected to meet the complement. The
budgets are given in the following table. Every output comes straight from
a flop except ``scan_out``, and every input reaches a flop through at most
the logic of one handshake.

=================== =============== =============== ===============
Mode                Ports           Maximum (ps)    Minimum (ps)
=================== =============== =============== ===============
func                every input     530             0
func                every output    470             0
shift               every input     5,000           0
shift               every output    5,000           0
=================== =============== =============== ===============

An input maximum of 530 ps lets the west neighbour take 530 ps from the
mean clock edge to the pin, and the block then has 1,176 - 530 - 35 =
611 ps to its first flop. An output maximum of 470 ps is the time that the
east neighbour needs from the pin to its own setup. A minimum of 0 means
that an input changes no earlier than the mean clock edge, and that the
east neighbour needs no hold time beyond that edge. Inputs are driven by a
BUFx2_ASAP7_75t_R and outputs drive 4 fF in these budgets. The handshakes
that run against their links (``stim_ready`` out on the west edge,
``edge_ready`` in on the east edge) take the figures of their direction. The partitions' own budgets are internal to the block
(specification, section 9.4).

6 Power
=======

6.1 Supply pins
---------------

VDD and VSS are each a set of M9 straps that run the full height of the
block. They are given in the following table, generated with the pin table
of section 3.

=== ===== ====== ========== ================ ================= ==========
Net Layer Straps Width (um) x span (um)      y span (um)       Pitch (um)
=== ===== ====== ========== ================ ================= ==========
VSS M9    68     1.600      1.232 to 364.632 -0.009 to 183.609 5.400
VDD M9    67     1.600      3.932 to 361.932 -0.009 to 183.609 5.400
=== ===== ====== ========== ================ ================= ==========

The straps overhang the north and south edges by 0.009 um. Below them the
block has an M8 mesh, M5 straps in the top regions and channels, M1 and M2
rails, and via stacks from M8 onto the partitions' M5 supply pins.

6.2 Chip grid
-------------

The chip's grid must feed every M9 strap from above, and nothing of the
chip's may run on M9 or below over the block. The static drop limit is 3% of
the supply on each rail, of which 2% belongs to the top level of the block
and 1% to each partition, so the chip's own drop comes on top. The
specification (section 8) plans one feed point a rail every 50 um in each
direction, each on the M9 straps under a 16 um pad, which is seven columns
and three rows of feed points a rail over the outline.

The figures of the release run are given in the following table.

=================================== ================================== ======
Figure                              Value                              Run
=================================== ================================== ======
Power at TT in the workload run     86.57 mW                           R16
Static drop at the top, VDD         1.17% (8.2 mV) at u_lane3          R16
Static drop at the top, VSS         1.49% (10.4 mV) at u_exchange      R16
Static drop in the lane             0.46% (3.3 mV)                     R16
Static drop in the exchange         0.087% (0.6 mV)                    R16
=================================== ================================== ======

The top's figures are those with the chip's supply at the planned feed
points, and they meet the top's 2% share with the grid of the
specification, section 8.2. The partitions' figures are their own
drops with their M5 pins held at the supply.

7 Layers
========

The block uses every layer from M1 to M9 over its whole outline, as the
following table shows. The top's abstract is written with
``-bloat_occupied_layers`` (README, Hand-off views), so it blocks every
layer that the block occupies, and the chip routes nothing across the
block.

========= ====================================================== ==========
Layer     Use inside the block                                   Chip
========= ====================================================== ==========
M1, M2    Rails, cell pins, signal routing                       blocked
M3        Signal routing                                         blocked
M4        Signal routing, partition pins, top signal pins        blocked
M5        Signal routing, partition supply pins, top M5 straps   blocked
M6, M7    Clock H-tree, buses across the partitions, top routing blocked
M8        Supply mesh                                            blocked
M9        Supply mesh and supply pins                            feeds only
Pad       Not used                                               free
========= ====================================================== ==========

The partitions route M1 to M5, and the top routes M2 to M7 (specification,
section 6.5).

8 Abutment
==========

The west and east edges abut the neighbours. Each M4 pin reaches 0.192 um
into the die from the edge, and the neighbour's matching pin must meet it at
the same y on M4, as listed in section 3. Standard cells and the rails stand
at least 0.432 um in from both edges. The nearest supply shapes to the two
edges are given in the following table, which the pin table script also
generated.

===== ========= =========
Layer West (um) East (um)
===== ========= =========
M1    0.432     0.432
M2    0.432     0.432
M3    2.133     1.269
M5    2.124     1.260
M6    2.166     1.302
M8    1.232     1.260
M9    1.232     2.568
===== ========= =========

Signal wires reach the pins at the edge. Spacing to a neighbour's shapes
across the edge has not been checked, because no neighbour's layout was
available.

9 Reset
=======

``rst_n`` is active low and synchronous to ``clk``, and it is timed as a
data input with the budgets of section 5. It must be asserted for at least
one cycle and released synchronously. Inside the block a pipelined reset
tree brings it to every partition in the same cycle, three edges after the
pin, and each partition registers it once more. ``stim_ready`` and
``edge_valid`` fall after the first edge with ``rst_n`` low, and
``stim_ready`` rises within 8 cycles after ``rst_n`` rises. The SRAM
contents survive a reset. The outcome of a reset during a transfer or a
substep is given in the interface document, section 8.1.

10 Scan and test
================

10.1 Modes
----------

Every flop is a scan flop without an asynchronous reset, and the clock gates
are ICGx1 cells whose test input is ``test_mode``. The controls are given in
the following table.

=============== ============ ============ ==================================
Control         func         shift        Effect
=============== ============ ============ ==================================
``scan_en``     0            1            Flops shift from their scan inputs
``test_mode``   0            1            Every clock gate is held open
``clk`` period  1,176 ps     10,000 ps
=============== ============ ============ ==================================

Only these two modes are timed. A capture cycle with ``test_mode`` at 1 and
``scan_en`` at 0 has not been timed at speed.

10.2 Chains
-----------

There are twelve chains. Each partition has two chains between its own scan
ports, and the top logic has two. The chains and their lengths in R16 are
given in the following table.

============== =============== ============================ =================
``scan_in``    ``scan_out``    Chain through                Flops (R16)
============== =============== ============================ =================
1:0            1:0             u_lane0                      1,225 each
3:2            3:2             u_lane1                      1,225 each
5:4            5:4             u_lane2                      1,225 each
7:6            7:6             u_lane3                      1,225 each
9:8            9:8             u_exchange                   355 and 354
11:10          11:10           top logic                    1,113 and 1,112
============== =============== ============================ =================

The chains are stitched by location after global placement, and the order
of each level's chains is written to ``build/<level>/reports/scan_chains.txt``
at placement. A top chain that passes from one region clock tree to the next
gets a lock-up latch there (DLLx1_ASAP7_75t_L), which holds the bit for
half a cycle. The shift simulation of the project's checks flushed all twelve
chains of the routed netlists in R16. No test patterns have been generated.

11 Views and open items
=======================

11.1 Views
----------

The integration views of every level are written by ``make handoff`` into
``build/handoff/``. The README's hand-off table lists each view with the
script and the command that writes it: netlists with and without supplies,
SS and FF parasitics, abstracts, timing models of each corner, the SDC of
both modes and the assembled GDS. ``make handoff HANDOFF_DEPS=`` writes the
views from the final databases as they stand, and ``make handoff-level
LEVEL=<level>`` those of one level. The tables of sections 3, 6.1 and 8 are
written again with the following command::

    openroad -exit -no_init scripts/pin_table.tcl

11.2 Open items
---------------

Every level gives SIGNOFF PASS in R16, and ``signoff/pending`` is empty. The items that sign-off and the own checks
do not cover, and that concern integration, are listed in the following
table.

================================= ================================================
Item                              State
================================= ================================================
DRC of the whole outline          The deck runs on a sample of windows (141 of
                                  703 at the top in R16)
Spacing across the west and east  Not checked, because no neighbour's layout was
edges                             available
Orientations other than R0        Not built or timed
Capture at speed                  Not timed, and no test patterns generated
Current density                   Not judged, because the kit gives no limits
================================= ================================================
