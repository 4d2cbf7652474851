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
8.64 um channel beside the macros (signoff/pending). The row then needs
the following width::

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

There is one clock, ``clk``, entering on the west edge. A scripted H-tree on
M6 and M7 runs from the ``clk`` pin to the eight taps listed in the following
table.

===== ==================================== =====================================
Tap   Sink                                 Position
===== ==================================== =====================================
1     u_lane0 clock pin                    east edge of u_lane0, mid-height
2     u_lane1 clock pin                    east edge of u_lane1, mid-height
3     u_exchange clock pin                 west edge of u_exchange, mid-height
4     u_lane2 clock pin                    west edge of u_lane2, mid-height
5     u_lane3 clock pin                    west edge of u_lane3, mid-height
6     west region tree root                west region
7     centre region tree root              centre region
8     east region tree root                east region
===== ==================================== =====================================

The tree uses one buffer cell throughout, the same number of stages on each
path from the pin to a tap, and wire lengths matched within 5%. Its buffers
stand in the channels and regions. The wires are 0.16 um wide with double
spacing. The double minimum width of 0.064 um is not used because the kit's
rules M6.W.3 and M7.W.3 reject any even multiple of the minimum width, and
0.16 um is an entry of the technology LEF's width table. The tree's RC is
derived from that width. Each partition and region builds its own tree from
its tap to the same insertion target.

The delay budget at the slow corner is given in the following table. The
split of 290 ps above the taps and 260 ps below them leaves 45 ps of the
insertion limit.

========================== ============ ============= =======
Figure                     Limit (ps)   Plan (ps)     Margin
========================== ============ ============= =======
Pin to tap                              290 or less
Tap to flop                             260 or less
Insertion delay            595          550 or less   45
Tap arrival spread         20           12 or less    8
Skew at flops, flat        100          80 or less    20
========================== ============ ============= =======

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
pitch the outline holds seven columns and three rows of feed points a rail
(estimate).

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
cpe_exchange width                           38 um                26.352 um (R02)
Outline                                      177 x 354 um         181.44 x 362.88 um (R02), 183.6 x 367.2 um (R07)
cpe_lane utilization                         53%                  53.4% (R02), 53.1% (R07)
cpe_exchange utilization                     53%                  43.6% (R02), 42.2% (R07)
Longest lane scan chain                      1,402 flops          1,225 flops (R02)
Longest top scan chain                       1,380 flops          910 flops (R02)
SLVT share, worst level                      25% at most          0% placed (R02)
Hold buffer area share                       under 8%             4.34%, exchange only (R04)
============================================ ==================== ================================================
