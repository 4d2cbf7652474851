============================
Felting-CPE specification
============================

1 Design
========

Felting-CPE evaluates the clock network of the emulated user design (clock
muxes, clock gates, XORs and generated-clock dividers) once in each emulation
substep, in levelized order and with zero-delay edge ordering. The chip
contains eight copies, one for each clock region. The network is compiled off
line into a program of up to 4,096 evaluations spread over four lanes. Each
lane fetches one bundle of four evaluations of the same level a cycle
from its netlist SRAMs, reads their sources from its value file and writes the
results back. Nets that are read in another lane are forwarded by the
exchange. After the final pass of a substep the egress compares each derived
clock with its value at the end of the previous substep and sends a 256-bit
edge vector east.

The block is built in ASAP7 for 850 MHz (1,176 ps). It consists of two
hardened partitions, one of them placed four times, and the top logic. The
levels are listed in the following table. The cell counts are first estimates,
and the limits are those of the sign-off configuration.

=========== ============ =================== ===================== =============== ===========
Level       Module       Instances           Macros                Est. cells      Cell limit
=========== ============ =================== ===================== =============== ===========
top         felting_cpe  1                   none of its own               11,000      22,000
lane        cpe_lane     u_lane0 to u_lane3  2 x fakeram_256x128     23,000 each      46,000
exchange    cpe_exchange u_exchange          2 x fakeram_256x64            19,000      38,000
block total                                  10                           122,000
=========== ============ =================== ===================== =============== ===========

The size parameter is VALUE_DEPTH, the number of value-file slots of
cpe_lane. It is planned at 512 and accepted from 384 to 768. Throughput does
not depend on it. Net addresses are 10 bits wide at any depth, and the
program format does not change. VALUE_DEPTH is fixed after the first
synthesis to bring the placed total nearest 122,000 cells. All four lane
copies use the same value.

The ports, packets, program format and the outcome of each request are given
in the Felting-CPE interface document, which is cited below by section number
and title.

2 Operation
===========

2.1 Configuration
-----------------

While the block is idle, packets on the stimulus link load the netlist SRAMs,
the cross-lane net table, the divider ratios and the bundle counts, and write
the value-file inputs (interface, 4 Packets and 5 Program format). A PROGRAM
packet sets the bundle count of every lane and clears all value state.

2.2 Substep
-----------

A SUBSTEP packet starts an evaluation once the last VALUES write before it has
reached the lanes. The sequencer starts the first pass, and all lanes begin
at bundle 0 in the same cycle. Each lane issues one bundle a cycle up to its
bundle count. An evaluation whose destination is exported and changes sends its new
value to the exchange, which looks it up in the cross-lane net table and
writes it into each lane that reads it. A bundle with the mark bit starts a
new level and waits for a barrier release. No lane reads a value of a later
level before all imports of the earlier levels have been written
(interface, 6.2 Barriers).

A change of a net marked as feedback sets the lane's feedback flag for the
pass. After a pass with any flag set the exchange starts another pass, up to
eight in all, and after the eighth the edge vector is sent with
``edge_nonconv`` high. Latch and divider state is written to a pending copy
during a pass and committed after the final pass. A repeated pass thus neither
counts an edge twice nor keeps a value latched from a stale input
(interface, 5.3 Latches and 5.4 Dividers). The egress then forms the edge
vector from the current and previous values of the 128 derived clocks
(interface, 6.4 Edge vector).

3 Units and pipelines
=====================

3.1 Lane
--------

Each lane holds two fakeram_256x128 macros, read at the same address for the
two halves of a 256-bit bundle, and a value file of VALUE_DEPTH one-bit slots
in flops. The value file has twelve read ports (three sources for each of four
evaluations) and seven write ports: four from W, two imports from the
exchange and one 64-slot group write from VALUES. Writes are clock-gated in
groups of 64 slots. Each lane also holds 64 latch states and 32 dividers. The
lane is pipelined in four stages, as shown in the following table.

===== ===============================================================================
Stage Work
===== ===============================================================================
F     The bundle counter addresses both SRAMs.
D     The bundle register is loaded. Source addresses are predecoded, and each
      source is compared with the four destinations now in E to form the bypass
      selects. A marked bundle waits here for its release.
E     Twelve value-file reads (one of VALUE_DEPTH), bypass from the result
      registers of the previous bundle, gate functions and latch and divider next
      state. The result registers load at the end of E.
W     Results are written to the value file. The transition detector forms the
      change flag of each write port as an AND-OR of its write decode with the old
      values of the upper half of the slots. The read ports serve only sources.
===== ===============================================================================

The critical loop runs from a result register through the bypass mux and the
gate function back to a result register. The longest path starts at a
value-file flop and passes the 512-to-1 read mux (at the planned depth), the
bypass mux and the gate function. Both must close at the slow corner with scan flops, OCV and
uncertainty, under the SLVT cap of section 9.3.

Nets that are exported, imported, fed back, derived clocks, latch outputs or
VALUES inputs are pinned to one slot for the whole program, and the others
reuse slots as nets die. Evaluations with an export, feedback or derived-clock
flag write slots in the upper half of the value file, which is the half that
the transition detector covers. VALUE_DEPTH must therefore hold the pinned
nets plus the largest number of temporaries live at once.

Changed exports enter a 16-entry queue, up to four a cycle, and leave one a
cycle on the ``exp_`` port while the lane holds an export credit. Mark and end
tokens travel in the same queue behind the exports before them. The issue rule
that keeps the queue from overflowing is given in the interface document,
7 Shared resources.

3.2 Exchange
------------

The exchange holds the cross-lane net table in two fakeram_256x64 banks
indexed by export number, with bit 0 selecting the bank. It also holds the
barrier counter, the pass counter and the non-convergence decision. Its lookup
pipeline is shown in the following table, with edges counted from the result
register of the exporting evaluation.

==== ====================== ==============================================================
Edge Stage                  Work
==== ====================== ==============================================================
2    Input register         The ``exp_`` pins are registered. An export that finds its
                            lane's eight-entry buffer empty passes straight on to
                            arbitration. Tokens are counted at the buffer head without a
                            lookup, and a credit returns for each entry freed.
3    SRAM address           A round-robin arbiter for each bank picks among the lanes
                            whose oldest export wants that bank. The bank samples
                            export number bits 8:1.
4    Lookup register        For each lane whose valid bit is set, the destination slot
                            and value are loaded into that lane's ``imp_`` output
                            register, bank *j* on import port *j*.
==== ====================== ==============================================================

A barrier release is issued when all four lanes have sent their mark or end
token. It enters the import path behind the lookups already granted and
reaches each lane one edge behind the last import for that lane. The next
pass starts only when all end tokens of the current pass have arrived and all
imports have been written.

3.3 Top logic
-------------

The top logic is listed by unit in the following table, with the part of the
floorplan where it is placed (section 6.3).

================ ====================== =========================================================
Unit             Placed in              Work
================ ====================== =========================================================
Ingress          west region            Four-entry buffer behind the west port, registered
                                        ``stim_ready``, decode register. Packets behind a
                                        SUBSTEP are held here. XTABLE goes to ``cfg_``.
Distribution bus west and centre        Registered west-to-east bus with a centre station and
                 regions, channels      one lane station in the channel beside each lane.
                                        All lanes see a beat in the same cycle.
Import stations  channels 1 to 4        One register stage on ``imp_`` and ``bar_release``
                                        between the exchange and each lane, equal for all
                                        lanes.
Egress           east region            Stations for ``dck_`` updates, the 128-bit current and
                                        previous registers and the edge output register, which
                                        ``edge_ready`` enables directly.
Sequencer        east region            Starts a substep after the last VALUES write has
                                        landed, broadcasts PASS and COMMIT, and hands the end
                                        of a substep to the egress.
Reset tree       west region, channels  Pipelined so that the ``rst_n`` inputs of all
                                        partitions change in the same cycle.
================ ====================== =========================================================

Top outputs come directly from flops, and a top input reaches a flop
through at most the logic of one handshake. Partition inputs and outputs are
registered inside the partition next to their pins.

4 Latency
=========

Latency is counted in clock edges from edge 0, the edge that registers the
cause (interface, 8.2 Latency). The stage reached at each edge on the three
bounded paths is shown in the following table.

==== ============================ ================================ ================================
Edge West port to value file      Final-pass value to east port    Cross-lane change
==== ============================ ================================ ================================
0    beat taken into the ingress  result register of the last      result register of the
     buffer                       evaluation                       exporting evaluation
1    decode register              lane ``pass_`` and ``dck_``      W stage, queue and ``exp_``
                                  output registers                 output register
2    centre station               channel station                  exchange input register
3    lane station                 pass decision (``seq_final``)    SRAM samples the address
4    lane ``dist_`` input         egress current register          lookup register (``imp_``
     register                                                      output)
5    value file written           ``edge_data`` output register    channel station
6                                                                  lane import register
7                                                                  value file written
==== ============================ ================================ ================================

The bounds and the margin left by these stage counts are given in the
following table.

=================================== =========== ========= =======
Path                                Bound       Planned   Margin
=================================== =========== ========= =======
West port to a lane's value file    6           5         1
Final-pass value to east port       6           5         1
Cross-lane change, every lane       7           7         0
=================================== =========== ========= =======

The cross-lane path has no margin. No register can be added between the
exchange and the lanes. Its wires must close in one cycle per stage from
u_lane0 and u_lane3, the copies farthest from the exchange.

Without contention, a pass takes 256 cycles plus at most eight for each
barrier, measured from the E stage of the first bundle to the E stage of the
last in the slowest lane. The testbench reports this as ``pass_cycles`` in its
workload run, a 4,096-evaluation program in eight levels with 256 cross-lane
nets that change in every pass. Its limit is 312 cycles (256 plus eight for
each of the seven barriers). The workload places the exports of each level
early in the level and alternates export banks, as a compiler would, because
an export in the last bundle before a mark costs at least seven cycles of
stall.

5 Special cases
===============

The rules in this section settle cases that the normal flow of section 2 does
not decide. Each is stated in full in the interface document, at the section
given.

5.1 Stimulus transfer
---------------------

A beat is taken only in a cycle in which ``stim_valid`` and ``stim_ready`` are
both high. A beat held on the link while ``stim_ready`` is low is taken once,
in the first cycle in which ready is high again (interface, 3.1 Stimulus
link).

5.2 Finished lanes at a barrier
-------------------------------

A lane with fewer marks than the others, or no bundles at all, must not hang
the block. Once it has issued its last bundle it counts as present at all
later marks, but only after its end token, which follows its last export, has
reached the exchange (interface, 6.2 Barriers).

5.3 Idle and packets behind a SUBSTEP
-------------------------------------

The block is idle when the substep has ended, all end tokens of the last pass
have reached the exchange and all imports of that pass have been written.
Packets behind a SUBSTEP wait in the ingress buffer until the block is idle
again. The edge vector can leave before that (interface, 4.3 Ordering).

5.4 PROGRAM and the edge link
-----------------------------

PROGRAM clears the egress current and previous values. It does not clear a
vector that is waiting on the edge link, which stays there until it is taken
(interface, 7 Shared resources).

5.5 Initialising substep
------------------------

The first SUBSTEP after PROGRAM or reset is an initialising one. It settles
the network and sends an all-zero edge vector. The egress loads the previous
values from the settled derived clocks, and each divider takes only the last
seen value of its source, keeping its count and output
(interface, 6.3 Initialising substep).

5.6 Reset
---------

There is one clock domain and one synchronous reset. A reset therefore clears
the whole block (interface, 8.1 Reset). The registered reset of each partition
is ORed into all its clock-gate enables, to avoid gated flops keeping their
power-up values. ``stim_ready`` and ``edge_valid`` stay low until the last
partition has left reset, and no port accepts a transfer while the logic
behind it is in reset.

6 Sizes and floorplan
=====================

6.1 Partition areas
-------------------

Each partition is sized from its area at 53% utilization, counting cells and
macros over the partition core. The first estimate takes 0.11 um2 a cell and
the SRAM sizes from their LEF views (16.72 x 84 um for fakeram_256x128 and
16.72 x 42 um for fakeram_256x64). The partitions are full height, and their
widths follow from their areas. The estimates are given in the following
table.

============ ========= ========== ========== ============ ===========
Partition    Cells     Cell area  SRAM area  Area at 53%  Width
                       (um2)      (um2)      (um2)        (um)
============ ========= ========== ========== ============ ===========
cpe_lane     23,000    2,530      2,809      10,074       58
cpe_exchange 19,000    2,090      1,404      6,593        38
top logic    11,000    1,210      0          2,283        in regions
============ ========= ========== ========== ============ ===========

The widths are 10,074 / 177 = 56.9 um and 6,593 / 177 = 37.3 um, rounded up.
The top logic has no partition of its own and stands in the regions and
channels.

6.2 Outline
-----------

The height is set by the lane, whose two 84 um SRAMs are stacked at its outer
edge. The 168 um stack plus about 9 um for halos and boundary rows gives a
height of about 177 um, and the 2:1 aspect ratio then gives about 354 um. Note
that the summed area alone (about 49,200 um2) would fit a 2:1 outline of only
157 x 314 um, which cannot hold the SRAM stack. The outline is therefore set
by height, and the regions and channels have room to spare for stations, tree
buffers and hold buffers.

Partition widths are multiples of 0.432 um and heights multiples of 2.16 um,
the least common multiples of the site (0.054 x 0.27 um) and the M1 to M5
track pitches. Partitions are placed at such multiples too, which keeps the
mirrored copies on rows and tracks. The nearest such height is 177.12 um.

6.3 Columns
-----------

The partitions stand in one row that follows the data flow from the ingress
at the west through the lanes and exchange to the egress at the east. The
columns are listed from west to east in the following table. Channels are at
most 12 um wide, and the width left over goes to the west and east regions.

============ ====================================== =========== ============ ==============
Column       Content                                Orientation Width (um)   x range (um)
============ ====================================== =========== ============ ==============
west region  ingress, reset tree, west pins                     18           0 to 18
u_lane0      lane                                   R0          58           18 to 76
channel 1    lane 0 stations                                    12           76 to 88
u_lane1      lane                                   R0          58           88 to 146
channel 2    lane 1 stations, centre region                     12           146 to 158
u_exchange   exchange                               R0          38           158 to 196
channel 3    lane 2 stations, centre region                     12           196 to 208
u_lane2      lane                                   MY          58           208 to 266
channel 4    lane 3 stations                                    12           266 to 278
u_lane3      lane                                   MY          58           278 to 336
east region  egress, sequencer, east pins                       18           336 to 354
============ ====================================== =========== ============ ==============

All widths and positions are estimates at 177 um height. Top cells stand only
in the regions and channels, which give about 14,900 um2 for 1,210 um2 of top
logic cells.

Inside a lane, the upper SRAM is placed MY and the lower one R180, at the
west edge of the R0 lane. Their pins then face the logic, and both read-data
groups lie near mid-height where the bundle register and evaluators stand.
The exchange places its SRAMs at its north and south ends with read data
toward the middle.

6.4 Partition pins
------------------

Partition pins stand on M4. The lane's pins, with its clock pin at
mid-height, all stand on its exchange-facing edge, which is east in the R0
copies. The mirrored copies keep that edge toward the exchange, and the port
paths of a lane are alike in all four placements. The lane's pins are counted
from the interface document (9.1 Lane) in the following table.

=============================================== ===== ====== ======
Group                                           In    Out    Total
=============================================== ===== ====== ======
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  4     0      4
``scan_in``, ``scan_out``                       2     2      4
``dist_`` (valid, kind, data)                   141   0      141
``exp_`` (valid, kind, number, value, credit)   1     13     14
``imp_``, ``bar_release``                       25    0      25
``pass_``                                       0     2      2
``dck_``                                        0     36     36
Total, exchange-facing edge                     173   53     226
=============================================== ===== ====== ======

The exchange has its lane ports on its west edge for lanes 0 and 1 and on its
east edge for lanes 2 and 3, grouped by lane. Each lane slice takes 41 pins
(``exp_`` 13 in and 1 out, ``imp_`` 24 out, ``bar_release`` 1 out,
``pass_`` 2 in). The ``cfg_`` port faces the ingress and the ``seq_`` port the
sequencer. The exchange pins are counted from the interface document
(9.2 Exchange) in the following table.

========= ================================================================ =======
Edge      Groups                                                           Pins
========= ================================================================ =======
west      lanes 0 and 1 (82), ``cfg_`` (74), ``clk``, ``rst_n``,           162
          ``scan_en``, ``test_mode`` (4), ``scan_in`` (2)
east      lanes 2 and 3 (82), ``seq_`` (5), ``scan_out`` (2)               89
========= ================================================================ =======

The top pins are counted in the following table. ``scan_en`` and
``test_mode`` are placed with ``scan_in`` on the west edge.

========= ================================================================== =======
Edge      Ports                                                              Pins
========= ================================================================== =======
west      ``clk``, ``rst_n``, ``stim_valid``, ``stim_ready``,                274
          ``stim_data`` (256), ``scan_en``, ``test_mode``, ``scan_in`` (12)
east      ``edge_valid``, ``edge_ready``, ``edge_data`` (256),               271
          ``edge_nonconv``, ``scan_out`` (12)
========= ================================================================== =======

Pin density sets no limit. Even at four M4 tracks a pin (0.192 um), the 226
lane pins take 43 um of the 177 um edge.

6.5 Routing layers
------------------

Partitions route M1 to M5 and have their supply pins on M5. The top routes M2
to M7, with M6 (horizontal) and M7 (vertical) reserved for the clock tree and
the buses that cross partitions, and M8 and M9 carry power. The 256-bit buses
cross the lane row on M6 above the partitions, with their stations in the
channels.

6.6 Outline from measured areas
-------------------------------

The outline is derived again from the synthesized partitions, as measured at
the floorplan in R07. Each partition keeps its cell and macro area at 53% of
its core, and the top logic stands in the regions. The figures are listed in
the following table.

============ ================ ================ ============ ============
Partition    Cell and macro   Core (um2) at    Width (um)   Utilization
             area (um2)       183.06 um height
============ ================ ================ ============ ============
cpe_lane     6,468.1          12,178.6         67.392       53.1%
cpe_exchange 1,967.9          4,665.8          26.352       42.2%
============ ================ ================ ============ ============

The exchange is wider than 53% would make it, because its SRAM pins need an
8.64 um channel beside the macros. Its height is therefore lowered instead,
in steps of two grid steps (4.32 um) so that it stays centred on the grid,
to 144.72 um, where its sizing utilization is 52.3% (R10). It stands 19.44
um from the north and south edges, its pins and clock pin at the lanes'
mid-height, and the rows above and below it belong to the centre region.
The row then needs the following width::

    width = 4 x 67.392 + 26.352 + 43.2 (channels) + 8.64 (west) + 19.44 (east)
          = 367.2 um

and a 2:1 outline of that width is 183.6 um tall. The channels are 9.936,
11.664, 11.664 and 9.936 um wide. The west region holds the ingress and the
reset spine (370 um2 of cells, 26% of its box after placement). The east
region must be at least 17.28 um wide, because the egress decode (about
1,100 um2 of cells) overflowed the trial route at 74% in a 9 um region
(R03). At 181.44 um the row leaves only 13.8 um for it, so 183.6 um, one
grid step more, is the least height at which the row fits. The outline is
the following::

    367.2 x 183.6 um, 67,417.9 um2

7 Clock distribution
====================

7.1 Taps
--------

There is one clock, ``clk``, which enters on the west edge on M6 at
mid-height. A scripted H-tree on M6 and M7 carries it from the pin to eight
taps: the clock pins of the five partitions and the roots of three top
region trees. Every partition tree and every region tree is then built from
its tap to the same insertion target of 260 ps at the slow corner, so that
flops in neighbouring trees are clocked together. The taps are listed in the
following table, with the x position of each pin as placed in R08 and
routed in R09. All eight stand within 0.2 um of y = 91.7 um.

===== ================================ ============== =========
Tap   Sink                             x (um)         Channel
===== ================================ ============== =========
1     u_lane0 clock pin (east edge)    75.9           1
2     west tree root, BUFx12           84.5           1
3     u_lane1 clock pin (east edge)    153.3          2
4     u_exchange clock pin (west edge) 165.1          2
5     centre tree root, BUFx12         192.1          3
6     u_lane2 clock pin (west edge)    203.1          3
7     east tree root, BUFx12           271.1          4
8     u_lane3 clock pin (west edge)    280.5          4
===== ================================ ============== =========

Channels 1, 3 and 4 have only one partition clock pin on their edges, so each
of them holds a region root, placed across the channel from that pin. Every
channel then holds exactly two taps, and one leaf buffer of the H-tree drives
each pair. Each flop and clock gate of the top joins the region tree whose
root is nearest along the row. The west tree thus clocks the west region and
channel 1, the centre tree channels 2 and 3, and the east tree channel 4 and
the east region.

7.2 H-tree
----------

The die centre lies over the exchange, where no buffer can stand, and the
taps stand on one line. The levels of the tree are therefore offset
vertically inside the channels, so that every path from the pin to a tap has
the same length. The geometry follows from three spacings of the channel
centres: *d* = 78.192 um from channel 1 to 2 and from channel 3 to 4,
*g* = 38.016 um from channel 2 to 3, and the vertical offset
*v* = (78.192 + 78.192) / 4 = 39.096 um. The buffers are listed in the
following table, with their positions as designed. Each is moved to the
nearest row and free site, so the placed offsets in R09 are 38.9 and
39.2 um for *v* and 58.05 um for *v* + *g*/2.

=================== ================== =================== =====================
Buffer              Cell               x                   y from the tap line
=================== ================== =================== =====================
``htree_root``      BUFx24_ASAP7_75t_L centre of the west  0
                                       region (4.5 um)
``htree_centre``    BUFx24_ASAP7_75t_L channel 2           -*v*
``htree_west``      BUFx24_ASAP7_75t_L channel 2           -*v* - *g*/2
``htree_east``      BUFx24_ASAP7_75t_L channel 3           -*v*
``htree_channel_1`` BUFx24_ASAP7_75t_L channel 1           -*v*
``htree_channel_2`` BUFx24_ASAP7_75t_L channel 2           +*v*
``htree_channel_3`` BUFx24_ASAP7_75t_L channel 3           +*v*
``htree_channel_4`` BUFx24_ASAP7_75t_L channel 4           -*v*
=================== ================== =================== =====================

The segment lengths that follow from this geometry are given in the following
table. Below ``htree_centre`` every path is *g* + *d* = 116.208 um long.

=============================================== ==================
Segment                                         Length (um)
=============================================== ==================
``clk`` pin to root                             4.5
Root to centre (trunk)                          154.656 + *v* = 193.752
Centre to west                                  *g*/2 = 19.008
Centre to east                                  *g* = 38.016
West to the leaves of channels 1 and 2          *d* + *g*/2 = 97.200
East to the leaves of channels 3 and 4          *d* = 78.192
Leaf to tap                                     *v* plus 3.5 to 5.8
=============================================== ==================

A path from the pin to a tap is thus about 358 um long. The flow fails the
tree when two paths differ by more than 5%. In R08 the placed paths ran from
354.7 to 361.3 um, 1.9% apart.

Every path passes four BUFx24_ASAP7_75t_L stages, so that corners and
derates move all paths alike and only the wires differ. The x24 drive keeps
the slew of the 194 um trunk and of the branches low. The region roots and
the region trees use BUFx12_ASAP7_75t_L, the cell of the partition trees, and
each region tree is padded at its root to the 260 ps target (8 padding
buffers in R08).

Root padding sets the mean of a region tree, not its leaves. In R13 the
leaves of the west tree in channel 1, nearest its root, came about 45 ps
before the mean of the flops after routing, a group of channel 4 leaves of
the east tree about 28 ps after the rest of that channel, and the skew at
the flops of the assembled block was 106.6 ps at SS against 100 ps. After
root padding, a leaf net whose mean arrival at SS lies more than 15 ps
below its tree's target gets a BUFx12_ASAP7_75t_L at its head, one a round,
until every leaf is within that floor; the stage fails if one is not after
four rounds. A late leaf is left as it is. The buffers are listed in
``reports/cts_leaf_pads.txt``. In R14 they were 20, and the spread of the
top's flop arrivals at the tree stage fell from 75.5 to 53.4 ps at SS
(placement parasitics), and flat timing of the routed block read a skew
at the flops of 63.8 ps at SS and 56.9 ps at FF.

The east region is 19.44 um wide and 183.6 um tall, and the egress flops
stand in a column along its east edge. The tree builder's sink clusters
there do not keep to a diameter: in R10 it put two flops at y 10 to 14 um
on a leaf buffer at y 135 um, 125 um away, and their clock slew was
109.9 ps at TT against 60 ps. After the region trees are built, a clock
pin more than 40 um from its leaf buffer therefore moves to the nearest
leaf buffer of the same tree, and the flow fails if none is within 40 um.
The moves are listed in ``reports/cts_rehomed.txt``.

The tree's nets carry a rule of 0.16 um width on M6 and M7 with 0.064 um
spacing, twice the 0.032 um minimum. At 0.38 ohm a square, a wire of
0.16 um has 2.4 ohm/um against 11.9 ohm/um at the minimum width, so the trunk
has about 0.46 kohm in place of 2.3 kohm. The double minimum width of
0.064 um is not used, because the kit's rules M6.W.3 and M7.W.3 reject any
even multiple of the minimum width, and 0.16 um is an entry of the technology
LEF's width table. The double spacing keeps the coupling to the buses that
run beside the tree on M6 and M7 low. No crosstalk analysis has been run to
measure it.

7.3 Delay budget and measured arrivals
--------------------------------------

The delay budget at the slow corner is given in the following table with the
figures measured so far. The split of 290 ps above the taps and 260 ps below
them leaves 45 ps of the insertion limit. R08 measured the top alone after
its clock tree, with placement parasitics. The flat figures come from flat
timing of the assembled block on the sign-off netlists and parasitics of R09
(``make check-flat_timing``).

================================ ======= ============ ============== ==============
Figure at SS                     Limit   Plan         R08            Flat, R09
                                 (ps)    (ps)         (ps)           (ps)
================================ ======= ============ ============== ==============
Pin to tap                               290 or less  242.5 to 255.0 177.6 to 183.1
Tap to flop                              260 or less  260 target     249 to 251
Insertion delay                  595     550 or less  535.1 (top)    485.4
Tap arrival spread               20      12 or less   12.5           5.5
Skew at flops                    100     80 or less   73.8 (top)     76.6
================================ ======= ============ ============== ==============

At FF the flat figures are a tap spread of 4.4 ps, insertion of 324.4 ps and
skew of 61.3 ps (R09). R08 reported the taps about 70 ps later than flat
timing does. The cause of the difference has not been established. The tap
to flop figure of the flat column is the mean flop arrival of each partition
less its tap arrival, from the run below. The region trees give 201 to
254 ps by region.

The arrival at each tap is given in the following table, from the flat
timing run of 21 December 2026 (working tree of commit 81c97cf). It is
measured at the first cells past the tap, midway between the early and the
late arrival.

===================== ============== ============== ============== ==============
Tap                   SS early (ps)  SS late (ps)   SS midway (ps) FF midway (ps)
===================== ============== ============== ============== ==============
``u_lane0/clk``       169.3          195.4          182.3          124.6
``clock_tap_west``    169.1          195.2          182.2          124.5
``u_lane1/clk``       170.1          196.1          183.1          125.1
``u_exchange/clk``    170.0          196.0          183.0          125.1
``clock_tap_centre``  164.8          190.4          177.6          120.8
``u_lane2/clk``       164.9          190.4          177.6          120.8
``clock_tap_east``    165.6          191.2          178.4          121.3
``u_lane3/clk``       165.7          191.4          178.5          121.4
===================== ============== ============== ============== ==============

The mean midway arrival at the flops of each partition and top region is
given in the following table, from the same run.

============== ======== ========== ==========
Flops of       Flops    SS (ps)    FF (ps)
============== ======== ========== ==========
u_lane0        2,450    432.5      278.2
u_lane1        2,450    433.7      278.8
u_exchange     709      433.6      278.2
u_lane2        2,450    427.4      274.0
u_lane3        2,450    427.6      274.1
west region    735      422.2      271.9
channel 1      204      383.2      246.9
channel 2      351      427.3      276.6
channel 3      204      415.7      265.7
channel 4      204      432.2      287.1
east region    526      419.0      269.5
all flops      12,734   428.5      275.4
============== ======== ========== ==========

The partition means lie within 6.4 ps of each other at SS and 4.8 ps at FF,
well inside the 40 ps that the partition port budgets assume (section 9.4).
The stations of channel 1 are clocked 49.3 ps before u_lane0 at SS (31.3 ps
at FF). The west tree's root stands in channel 1, and its padding sets the
mean over channel 1 and the west region, whose flops lie 80 um further
west. That is the reasoned cause, and it has not been shown. The path from
station 0 into u_lane0 (``dist_data[114]``) is among the tightest in hold,
with 24.5 ps at FF.

Lanes and the exchange load the clock differently, and neighbour hold fails
first on the paths between them. Partition ports are registered on both
sides, the taps and tree targets are matched, and the partition port budgets
carry a hold margin. Those budgets hold only if each partition tree meets
its insertion target. Tap arrivals and neighbour hold are judged by flat
timing of the assembled block, with the parasitics of both levels, at SS and
FF.

8 Power
=======

The partitions have M1 and M2 rails, M5 straps that reach the SRAMs' M4
supply pins, and M5 supply pins. The top has rails and M5 straps in its
regions and channels and an M8 and M9 mesh, which is joined to the partition
M5 pins by via stacks. Note that the via stacks cross M6 and M7. Their
pitch must leave tracks for the clock tree and the buses. The static drop
figures are given in the following table.

=============================== ===============================================
Figure                          Value
=============================== ===============================================
Static drop limit, each rail    3%
Share inside a partition        1.0%
Share at the top                2.0%
Feed points                     one a rail every 50 um in each direction, each
                                on the M9 straps under a 16 um pad
fakeram_256x128                 4 mW each, 32 mW for the eight
fakeram_256x64                  2.5 mW each, 5 mW for the two
=============================== ===============================================

The limit is shared because the drops of the two levels add. At a 50 um
pitch the outline holds seven columns and three rows of feed points a rail.
The VDD and VSS pads alternate along each row, 25 um apart, with the middle
pair either side of the die's centre line and the rows at y = 41.8, 91.8
and 141.8 um. A pad covers two or three M9 straps of its rail, and sign-off
feeds each of them over its length under the pad
(``signoff/felting_cpe.feed.toml``, written by ``scripts/feed_points.py``).
Fed so, the top's drop was 2.42% on VDD and 3.12% on VSS with the grid of
R13, over its 2% share; section 8.2 gives the grid that replaced it and
its figures.

8.1 Partition grid
------------------

The lane's grid is sized from its current. At the workload the lane draws
17.7 mW, 25.3 mA at 0.7 V, of which the two SRAMs take 13.0 mW and the
logic 4.8 mW (R09). The logic current spread over the 9,370 um2 of the
core outside the SRAMs is 0.73 nA/um2, so each rail pair carries 0.20 nA
per um of row. The M1 and M2 rails in parallel have 28 ohm/um, and with a
strap of each net every 7.2 um no rail point is more than 3.6 um from a
strap. The drop along the rails is then::

    0.20e-9 x 28 x 3.6^2 / 2 = 0.04 mV, 0.005% of the supply

Each SRAM (9.3 mA) stands under three straps of each net at that pitch,
which drop onto its M4 supply pins. Along a 0.216 um M5 strap (2.1 ohm/um)
fed every 10.8 um by the top's M8 pairs, the SRAM current of 37 uA per um
of strap gives 1.2 mV, 0.16%, between two feeds. Both figures are well
inside the partition's 1% share, so the pitch is set by routing. The first
full pass had a strap of each net every 2.16 um, whose stacks down to the
rails every 0.54 um took 10 to 14% of the M3 and M5 tracks and left the
detailed router with 6,751 markers (R09). At 7.2 um the stacks take a
third of that, and the trial route after placement overflowed by 363 in
place of 6,198 (R10). The exchange keeps its grid of the first pass, a
strap of each net every 2.16 um, because it routed without a marker.

The SRAMs' M4 supply pins are 0.096 um high, four times the M4 minimum
width. A drop that covers the pin's height has an M4 pad of that height,
and the kit's deck forbids an M4 vertical width that is an even multiple of
the minimum width (M4.W.3). Such pads under the lane's 0.216 um straps gave
the top's run 1,222 markers at the lanes' SRAM seam (R10). Each lane drop
onto an SRAM pin is therefore one 0.216 x 0.024 um cut bar whose M4 pad is
the bar itself, the via that the straps' stacks down to the rails use
(``pdn_after`` in the lane's grid script). The exchange's drops under its
0.12 um straps already have 0.024 um pads.

8.2 Top grid
------------

Sign-off loads each partition at the middle of its M5 supply pins, which
is the die's mid-height for every partition. In the first full pass the
nearest M8 straps were 10.8 um above and below that line, and the whole
current of a partition ran along that length of its 0.12 um straps and
through two stacks of four cuts a strap (5.36% at the exchange, R09). A
VDD and VSS pair of 0.8 um M8 straps then came every 10.8 um, one pair
straddling the mid-height line 0.65 um either side of it, and sign-off's
current map put 1.78 mA down the stack beside the middle of ``u_lane2``
and 12.5 mV of its 16.9 mV drop across the stack's cuts: two by two cuts
on V5, V6 and V7 of 11.8, 8.2 and 8.2 ohm, 7.05 ohm in all (R10). The
stacks onto the lane straps got three columns, all that a 0.216 um strap
holds at the 0.078 um cut pitch, and four rows, 2.35 ohm.

Fed along its whole M9 straps, that grid passed the top's 2% share (R12).
Fed at the planned pads it dropped 2.42% on VDD and 3.12% on VSS (R13),
worst at the middle of ``u_exchange``. The current map there put about
7.5 mV of each rail's drop in the 0.5 to 0.8 um of 0.12 um M5 pin between
the load and its stack and in the stack's single column of four cuts
(7.05 ohm), and the rest in the mesh: every partition draws its current at
mid-height, so it ran from the pads along the 0.8 um M8 strap of that line
for up to 25 um, with up to 4.5 mA in one segment. The grid is now built
as given in the following table (``flow/felting_cpe/pdn.tcl``).

=========================== ================================================
Part                        Shape
=========================== ================================================
M8, middle line             VSS at y = 91.15 um and VDD at 92.45 um, 0.8 um
                            wide with 0.5 um between, so that their stacks
                            land 0.65 um from the loads
M8, beside the middle line  VDD at 87.75 um and VSS at 95.85 um, 2.0 um
                            wide, 2.0 um from the middle pair
M8, other pairs             16 pairs every 10.8 um, 2.0 um wide (the
                            layer's widest) with 1.0 um between
M9                          1.6 um straps every 5.4 um for each rail,
                            1.1 um between the rails, so that each 16 um
                            pad covers two or three straps of its rail
Stacks onto partitions      eight rows and up to three columns of cuts on
                            V5, V6 and V7: 1.18 ohm on a lane strap and
                            3.5 ohm on an exchange strap
Stacks in regions, channels two by two cuts, as before
=========================== ================================================

Widening the middle pair as well was tried and rejected: its stacks then
land 2.2 um from the loads, and VDD read 2.65%. The eight-row stacks cover
about eight M6 tracks across each M8 strap where four rows took four; the
M6 resources of the top's trial route fell by 0.4% (R14). M8 carries no
signal, so the wider M8 costs no track. Built on R13's routed top in a
trial, with sign-off's ir check alone at the planned pads, the grid read
1.17% on VDD and 1.49% on VSS.

The top rebuilt from this grid read the same in its sign-off run: 1.17%
(8.2 mV) on VDD at the middle of ``u_lane3`` and 1.49% (10.4 mV) on VSS at
the middle of ``u_exchange``, within the top's 2% share (R14).

9 Timing
========

9.1 Targets
-----------

Timing is closed at the slow corner and hold is also closed at the fast
corner. The targets are given in the following table.

=============================== =============================================
Figure                          Value
=============================== =============================================
Setup corner                    SS, 0.63 V, 100 C
Hold corners                    SS and FF
On-chip variation               5% on cells and nets
Clock uncertainty               35 ps setup, 8 ps hold
Input delay, all inputs         530 ps maximum, 0 ps minimum
Output delay, all outputs       470 ps maximum, 0 ps minimum
Port reference                  mean clock arrival
Port driver                     BUFx2_ASAP7_75t_R
Port load                       4 fF
=============================== =============================================

The input and output figures bind the handshake ports that run against the
data too (``stim_ready`` out on the west edge, ``edge_ready`` in on the east
edge). A register-to-register path has 1,176 - 35 = 1,141 ps before OCV. A
west input has 1,176 - 530 - 35 = 611 ps from the pin to the setup of its
first flop, and an east output 1,176 - 470 - 35 = 671 ps from the mean clock
arrival to the pin. A port flop clocked later than the mean gains that
difference on an input and loses it on an output.

The partition port budgets are derived from u_lane0, whose exchange ports
cross u_lane1 and two channels, and include a hold margin. They are given with
the constraints. The SRAM macros have a single timing view (0.7 V, 25 C), so
their paths are derated by a further 10%. Any figure that rests on them, or
on a partition abstract, is an estimate.

9.2 Modes
---------

The sign-off modes are listed in the following table.

====== ============== ================================
Mode   Clock period   Case analysis
====== ============== ================================
func   1,176 ps       ``scan_en`` = 0, ``test_mode`` = 0
shift  10,000 ps      ``scan_en`` = 1, ``test_mode`` = 1
====== ============== ================================

In shift mode the scan ports have half the period (5,000 ps) of input and
output delay.

9.3 Cell limits
---------------

SLVT cells are at most 25% of the cells at each level and in the whole
block. LVT is the first choice, and SLVT is used only where the value-file
loop needs it. Hold buffers must stay under 8% of the cell area.

The flow gives SLVT by path (``flow/vt_swap.tcl``): at the tree stage to
the cells of each setup path under 60 ps of slack, at global route under
40 and 20 ps, and in the ECO stage on extracted wires. Hold buffers, the
kit's delay cells and every cell that drives a clock net keep their
flavour, so that the trees keep the latency they were balanced for. The
top leaves out the swap at global route, where it stopped the hold repair
after it (R11).

9.4 Partition port budgets
--------------------------

Every partition port is registered next to its pin, so a path between
partitions runs from a port flop through one top-level wire, or through a
station in a channel, to a port flop on the other side. The lane and the
exchange take the same budgets, which are given in the following table. The
same figures stand in the partition constraints and in the port entries of
``signoff/cpe_lane.toml`` and ``signoff/cpe_exchange.toml``.

=============================== ==================================================
Figure                          Value
=============================== ==================================================
Input delay, func               841 ps maximum, -20 ps minimum
Output delay, func              841 ps maximum, -20 ps minimum
Input delay, shift              9,665 ps maximum, -20 ps minimum
Output delay, shift             9,665 ps maximum, -20 ps minimum
Reference of the delays         mean register arrival of the partition's own
                                clock tree
Input driver                    BUFx2_ASAP7_75t_R
Output load                     4 fF
Share kept inside the partition 300 ps of every port path
Hold margin                     20 ps on each side, 40 ps in all
Clock at the ``clk`` pin        ideal in the partition's own timing, and an
                                H-tree tap at the top, at most 290 ps after the
                                block's ``clk`` pin at SS
=============================== ==================================================

A register-to-register path has 1,176 - 35 = 1,141 ps. Each partition keeps
300 ps of a port path between its mean register arrival and its pin, so
1,141 - 300 = 841 ps lie outside it in either direction. Between the two
partitions' shares are 541 ps. The top wire takes an estimated 88 ps of it
on the longest route, from u_lane0 across u_lane1 to u_exchange (about
140 um of M6 and M7), the tap spread 20 ps and the difference between two
trees' mean insertions 20 ps, which leaves 413 ps of margin. The four lane
copies share one set of budgets, so this longest route sets them. The wire
estimate is derived in the Felting-CPE constraints document, section 4.1. In
shift mode the partition keeps the same 300 ps of the 10,000 ps period,
which gives 10,000 - 35 - 300 = 9,665 ps.

For hold, every partition tree must bring its mean register arrival within
10 ps of the common 260 ps target, and the taps arrive within 20 ps of each
other, so the mean arrivals of two partitions differ by at most 40 ps. That
margin is split into a minimum delay of -20 ps on each side, so a port path
holds even with a wire of zero delay. Each side also keeps the 8 ps hold
uncertainty.

The clock is ideal at the partition's ``clk`` pin in its own timing, and the
budgets count from its mean register arrival, so the arrival at the pin does
not enter them. At the top the pin is an H-tree tap, which must arrive within
290 ps of the block's ``clk`` pin at SS and within the 20 ps tap spread of
the other taps (section 7.3).

The budgets are checked by flat timing of the assembled block. The worst
paths into and out of each partition in the flat timing run of
21 December 2026 (working tree of commit 81c97cf), on the sign-off netlists
and parasitics of R09, are given in the following table. Neighbours are the
top logic and the other partitions, and ports are the top's scan ports,
which meet the partitions' scan pins.

================ ======================= ======= ======= ======= =======
Partition        Paths                   Setup   Hold    Setup   Hold
                                         SS (ps) SS (ps) FF (ps) FF (ps)
================ ======================= ======= ======= ======= =======
u_lane0 (R0)     from neighbours         720.4   80.1    916.9   24.5
u_lane0 (R0)     to neighbours           618.7   118.2   863.8   62.9
u_lane0 (R0)     from ports              173.5   186.9   340.8   92.9
u_lane0 (R0)     to ports                140.9   360.8   298.9   245.0
u_lane1 (R0)     from neighbours         666.0   117.7   916.8   48.7
u_lane1 (R0)     to neighbours           678.6   70.5    910.3   30.2
u_lane1 (R0)     from ports              -36.0   317.1   216.5   181.2
u_lane1 (R0)     to ports                46.5    491.6   269.5   303.5
u_lane2 (MY)     from neighbours         665.4   116.6   917.8   45.8
u_lane2 (MY)     to neighbours           703.4   80.3    920.4   39.2
u_lane2 (MY)     from ports              -7.1    343.4   221.7   199.1
u_lane2 (MY)     to ports                184.3   377.4   364.5   220.7
u_lane3 (MY)     from neighbours         616.8   125.3   847.1   61.6
u_lane3 (MY)     to neighbours           566.7   83.8    819.0   17.9
u_lane3 (MY)     from ports              15.8    331.8   196.9   223.5
u_lane3 (MY)     to ports                162.1   349.5   347.1   198.0
u_exchange (R0)  from neighbours         497.5   194.7   719.5   85.8
u_exchange (R0)  to neighbours           449.7   68.1    758.6   11.4
u_exchange (R0)  from ports              46.0    287.7   233.0   168.7
u_exchange (R0)  to ports                173.4   384.4   348.4   220.1
================ ======================= ======= ======= ======= =======

Every path between a partition and its neighbours meets setup and hold in
all four lane placements, the mirrored ones included. The tightest is hold
from the exchange's ``imp_slot[63]`` to the lane 3 station in channel 4, at
11.4 ps at FF. The mean register arrivals of the partitions differ by 6.4 ps
at SS and 4.8 ps at FF, against the 40 ps assumed. Two scan paths from the
top's ``scan_in`` pins miss setup at SS, by 36.0 ps into u_lane1 and by
7.1 ps into u_lane2. They run from the west edge to the scan pins of these
lanes on their exchange-facing edges, 150 to 200 um away, and their budget
is the top's input delay of 530 ps rather than the partition's.

10 Scan
=======

All flops are scan flops without asynchronous reset. Clock gates are ICGx1
cells with SE tied to ``test_mode``, and the partition scan ports are
declared in the RTL. There are twelve chains of at most 1,600 flops, listed in
the following table with their first flop estimates. The ``scan_in`` and
``scan_out`` columns give the bits of the top-level ports, which enter on the
west edge and leave on the east edge. Each partition has two chains of its own
between its two-bit scan ports.

============ ======== =========== ============ ================ ===================
Level        Chains   scan_in     scan_out     Flops            Longest chain
============ ======== =========== ============ ================ ===================
u_lane0      2        1:0         1:0          2,800 to 3,060   1,400 to 1,530
u_lane1      2        3:2         3:2          as u_lane0       as u_lane0
u_lane2      2        5:4         5:4          as u_lane0       as u_lane0
u_lane3      2        7:6         7:6          as u_lane0       as u_lane0
u_exchange   2        9:8         9:8          930              470
top logic    2        11:10       11:10        2,750            1,380
============ ======== =========== ============ ================ ===================

The lane is the tightest. Its estimate is built up in the following table,
for VALUE_DEPTH 512 and 768.

================================================ ======== ========
Lane flops                                       512      768
================================================ ======== ========
Value file                                       512      768
Latch state, committed and pending (64 x 2)      128      128
Dividers, ratio and both copies (32 x 28)        896      896
Export queue (16 x 12)                           192      192
Bundle register                                  256      256
Port registers                                   219      219
Pipeline and control (allowance)                 600      600
Total                                            2,803    3,059
Each of two chains                               1,402    1,530
================================================ ======== ========

At the largest depth the lane chains keep about 70 flops (4%) below the
limit. The top estimate is dominated by the ingress buffer (1,024 flops), the
distribution and import stations and the egress registers. The synthesized
flop counts replace these figures in section 12.

Chains are stitched by location after global placement, and each top
chain runs through the west, centre and east region trees. Where a chain
passes from one region tree to the next, a lock-up latch (DLLx1, open
while the launching flop's clock is low) stands beside the launching flop
on its clock, so that the bit reaches the next flop half a cycle late and
the skew between the trees cannot break hold in shift. Each top chain
crosses two such boundaries, so the top has four latches (R10). A latch
adds no bit to the chain.

11 Known risks
==============

The known risks and the design's answer to each are listed in the following
table.

=========================================== ===================================================
Risk                                        Answer
=========================================== ===================================================
Value-file loop at SS within the SLVT cap   Predecoded selects and bypass selects formed in D,
                                            LVT first and SLVT only on the loop, judged at the
                                            first placement of cpe_lane.
Exchange stations and taps crowd the middle Exchange in the centre column, with channels 2 and
                                            3 for its stations and the centre region.
Neighbour hold between partitions           Port registers on both sides, matched taps and tree
                                            targets, a hold margin in the budgets, flat timing
                                            at FF.
256-bit buses across the lane row           Carried on M6 over the partitions, with stations
                                            in the channels.
Exchange bandwidth                          Two lookups a cycle, 16-entry export queues with a
                                            reservation at issue, and stalls counted in
                                            ``pass_cycles``.
=========================================== ===================================================

12 Measured sizes
=================

The estimates of this specification are set against measured figures in the
following table. Each measured figure is entered together with the run that
produced it.

============================================ ==================== ================================================
Figure                                       Estimate             Measured (run)
============================================ ==================== ================================================
VALUE_DEPTH                                  512                  384 (R01)
cpe_lane cells                               23,000               29,742 synthesised (R01), 29,153 placed (R02)
cpe_exchange cells                           19,000               4,016 synthesised (R01), 4,170 placed (R02)
Top logic cells                              11,000               14,111 synthesised (R01), 14,858 placed (R02)
Block cells, placed                          122,000              135,640 (R02)
cpe_lane width                               58 um                68.256 um (R02), 67.392 um (R07)
cpe_exchange width                           38 um                26.352 um (R02), 26.352 x 144.72 um (R10)
Outline                                      177 x 354 um         181.44 x 362.88 um (R02), 183.6 x 367.2 um (R07)
cpe_lane utilization                         53%                  53.4% (R02), 53.1% (R07)
cpe_exchange utilization                     53%                  43.6% (R02), 42.2% (R07), 52.3% (R10)
Longest lane scan chain                      1,402 flops          1,225 flops (R02)
Longest top scan chain                       1,380 flops          910 flops (R02)
SLVT share, worst level                      25% at most          0% placed (R02)
Hold buffer area share                       under 8%             4.34%, exchange only (R04)
============================================ ==================== ================================================
