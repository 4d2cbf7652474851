===============================
Felting-CPE project checks
===============================

1 Scope
=======

Felting-CPE is signed off by the ``signoff`` command at each level. The checks
on this page measure what that command does not: unknown states after reset
in the netlists, scan shift through the stitched chains, the SLVT and
hold-buffer shares, the starting utilisation of the partitions, the latency
bounds of the interface, and flat timing of the assembled block. The lane
bench of the verification document, at the lane's own ports, runs beside
them. Each check prints one line that starts with its name and ``PASS`` or
``FAIL`` and gives the measured figure, and it fails on a missing input, a
tool error, a time-out or an output line that it cannot read.

The checks are run from the repository root by make, one target each. Limits
are read from ``scripts/checks/limits.txt``, and ``CHECK_LIMITS`` names
another file. Work files and logs go to ``build/checks``. The targets are
listed in the following table.

======================== ============================================ ===========================
Target                   Script                                       Tool
======================== ============================================ ===========================
``check-four_state``     ``scripts/checks/four_state.py``             Icarus Verilog
``check-scan_shift``     ``scripts/checks/scan_shift.py``             Icarus Verilog, OpenROAD
``check-vt_share``       ``scripts/checks/vt_share.tcl``              OpenROAD
``check-hold_buffers``   ``scripts/checks/hold_buffers.tcl``          OpenROAD
``check-utilisation``    ``scripts/checks/utilisation.tcl``           OpenROAD
``check-latency``        ``scripts/checks/latency.py``                Verilator
``check-lane_bench``     ``scripts/checks/lane_bench.py``             Verilator
``check-flat_timing``    ``scripts/checks/flat_timing.tcl``           OpenSTA
``checks``               every target above
======================== ============================================ ===========================

2 Netlist simulations
=====================

The kit ships Verilog models of its RVT cells only. The simulations read
run-time copies in ``build/checks/models``, where the same models are
renamed to the LVT (``_L``) and SLVT (``_SL``) suffixes. The ``ifnone`` edge
paths of the sequential cells and the specify blocks of the SRAM models are
left out of the copies, because Icarus rejects them. Taps, fillers and decaps
get empty modules, and any other cell without a model stops the check.

2.1 Four-state simulation
-------------------------

``four_state`` simulates ``build/<level>/1_synth.v`` of each level, and the
top with the lane and exchange netlists below it. Every flop and SRAM word
starts unknown. ``rst_n`` is held low for four cycles with ``scan_en`` and
``test_mode`` at 0, and every other input is held at 0. From the release of
reset, the control outputs in the following table are sampled in the middle
of every cycle, over 40 idle cycles, a substep and the cycles after it. One
unknown or floating sample fails the level.

============== ===================================================== ============================
Level          Outputs sampled                                       Substep stimulus
============== ===================================================== ============================
felting_cpe    ``stim_ready``, ``edge_valid``, ``edge_nonconv``      one SUBSTEP packet
cpe_lane       ``exp_valid``, ``exp_kind``, ``pass_done``,           PASS beat, then COMMIT
               ``pass_feedback``, ``dck_valid``
cpe_exchange   ``exp_credit``, ``imp_valid``, ``bar_release``,       ``seq_start``, then an end
               ``seq_pass``, ``seq_final``, ``seq_nonconv``,         token and ``pass_done``
               ``seq_idle``                                          from every lane
============== ===================================================== ============================

The substep must end (an edge vector, a ``pass_done`` pulse or a
``seq_final`` pulse), or the level fails, because the check would otherwise
not have run the logic that it claims to cover. An SRAM model warning of an
unknown enable, address or write strobe fails the level once reset is
released.

2.2 Scan shift
--------------

``scan_shift`` reads ``build/<level>/6_final.v`` when it exists, and
otherwise writes the netlist of ``build/<level>/4_place.odb`` with
``write_verilog``. The chain list is ``build/<level>/reports/scan_chains.txt``.
The top is simulated with the partition netlists below it, so its run covers
all twelve chains. The chain rules checked before simulation are given in the
following table.

=============================== ================================================
Rule                            Limit
=============================== ================================================
Chains in each level            2 (scan port bits 0 and 1, 10 and 11 at the top)
Chains over the top             12
Flops in a chain                1,600 or fewer
Listed flops                    every one exists, and every scan flop is listed
=============================== ================================================

With ``scan_en`` and ``test_mode`` at 1, each chain is fed a pseudo-random
pattern 64 bits longer than the longest chain, followed by as many bits as
the longest chain holds. Every SDFH cell has only a QN output, so a chain of
*N* flops delivers each bit *N* edges later, inverted when *N* is odd. Every
pattern bit is compared at ``scan_out``. In the last 16 cycles, the QN pin of
every listed flop is compared with the bit that its place in the list
predicts, so a chain list in the wrong order fails as well as a broken chain.

3 Database checks
=================

``vt_share`` and ``hold_buffers`` read the latest of ``6_final.odb``,
``5_cts.odb`` and ``4_place.odb`` of each level. Macros, partitions, taps,
fillers and decaps are not counted as cells. The assembled block counts the
lane four times, and the exchange and top once. Both checks also read a cell
list instead (``CELL_LIST``), which is how their bad inputs are given.

3.1 SLVT share
--------------

The flavour comes from the master's suffix, and a master without one stops
the check. SLVT cells must be 25% or less of the cells at each level and over
the assembled block.

3.2 Hold buffers
----------------

Hold cells are found by the names that ``repair_timing -hold`` gives them
(``hold`` and a number). Their area must be under 8% of the cell area at each
level and over the assembled block. A level read from ``4_place.odb`` has had
no hold repair yet, and the check says so beside its figure of 0.

3.3 Utilisation
---------------

The utilisation of each partition is the area of its cells and macros over
its core in ``build/<level>/2_floorplan.odb``, where the target sizes the
core. It must lie within 1 point of the 53% starting target. The width is
rounded up to the 0.432 um grid, which lowers the figure by at most 0.9
points on the narrowest partition (25.5 um of core). The placed figure from
``4_place.odb`` is printed beside it and not judged.

4 Latency
=========

``latency`` builds the RTL with Verilator, from the file list of the top's
design description, with the testbench ``tests/checks/latency_tb.sv``. The
bench reads the lane value files and the lane result registers through
hierarchical references, which the sign-off testbench must not do. The
clock gate is simulated by the model in ``tests/checks/latency_cells.sv``,
because the kit model is a UDP.

The bench loads one bundle into lane 0, whose first evaluation buffers slot 10
into slot 250 as an exported derived clock (export number 2, clock 5), and a
table entry that imports export 2 into slot 200 of lanes 1 to 3. After the
initialising substep, a VALUES packet sets slot 10 and a second SUBSTEP
evaluates the bundle. Edges are counted from edge 0 as Felting-CPE interface,
section 8.2 defines it, and each measured figure must be 1 or more and no more
than its bound. The measurements are listed in the following table.

=========================================== ======================================= ============================= =======
Path                                        Edge 0                                  End                           Bound
=========================================== ======================================= ============================= =======
West port to a lane value file              VALUES beat taken at the west port      slot 10 of lane 0 written     6
Final-pass value to east port               lane 0 result register (W) written      ``edge_valid`` high           6
Cross-lane change to readable in every lane lane 0 result register (W) written      slot 200 written in lanes 1-3 7
=========================================== ======================================= ============================= =======

5 Flat timing
=============

``flat_timing`` runs one OpenSTA session for each corner (``CORNER`` slow or
fast), and ``check-flat_timing-slow`` or ``check-flat_timing-fast`` runs one
corner alone. It reads the netlists that sign-off wrote for the three levels
(``build/signoff/<level>/layout/final.v``), links ``felting_cpe`` and reads
the parasitics that sign-off extracted from them, from
``build/signoff/<level>/parasitics/SS.spef`` or ``FF.spef``. ``CHECK_SIGNOFF``
names another folder of sign-off results. The partition files are read once
for each copy with ``read_spef -path``. The constraints are
``constraints/felting_cpe.func.sdc`` with the clock tree built, and the SRAMs
are derated by a further 10% as in the partition constraints. A missing
netlist stops the check. A missing SPEF fails the check, and the rest is
still timed and printed.

5.1 Regions
-----------

Every cell is sorted into a region by its name. Each partition instance is a
region, and the top's ports form one more. A top cell takes the region of
the fence that held its module at placement, as listed in the following
table. A top cell of any other module belongs to no region, and a region
without a cell fails the check.

============== ===============================================================
Region         Top modules
============== ===============================================================
``west``       ``u_ingress``, ``u_reset_port``, ``u_reset_spine``,
               ``u_reset_west*``
``channel_1``  ``g_channel[0]``
``channel_2``  ``g_channel[1]``, ``u_centre_station``, ``u_reset_centre*``,
               ``u_reset_exchange``
``channel_3``  ``g_channel[2]``
``channel_4``  ``g_channel[3]``
``east``       ``u_egress``, ``u_sequencer``, ``u_reset_east*``
============== ===============================================================

The pins of each partition other than ``clk`` are split into two groups. The
``scan_`` pins meet only the top's scan ports and are called ports. The
other pins meet the top logic and the other partitions and are called
neighbours. A partition with no pin in one of the four groups (inputs or
outputs, ports or neighbours) fails the check.

5.2 Neighbour pairs
-------------------

The pairs of regions that a port path joins are timed for hold, launch
first. Each lane is paired with the exchange, with its own channel and with
the ports, in both directions, and the exchange launches into every
channel. The exchange is also paired in both directions with ``west``
(``cfg_`` pins), ``east`` (``seq_`` pins) and the ports, and the reset leaf
in ``channel_2`` launches into it. That makes 35 pairs, and the worst hold
path of each is found by one search from one region to the other (section
7.1). A pair for which the search finds no path, or stops with an error,
fails the check.

5.3 Figures
-----------

The clock taps are found from the netlist. The nets below ``clk`` are walked
through buffers and inverters, and the partition clock pins give the depth of
the last H-tree nets. Every partition pin and cell input on a net at that
depth is a tap, and eight must be found. A region tap is timed at its own
pin and a partition tap at the first cells inside the partition, whose
arrivals are averaged. Every clock arrival is taken midway between the early
and the late arrival, as the port budgets take it. The figures are listed in
the following table.

=============================== ================================================ ==========
Figure                          Measured as                                      Limit
=============================== ================================================ ==========
Setup WNS                       worst setup slack                                0 ps
Hold WNS                        worst hold slack                                 0 ps
Neighbour hold                  worst hold slack of each neighbour pair          0 ps
Partition setup                 worst setup slack into and out of each           0 ps
                                partition, by group
Partition hold                  worst hold slack into and out of each            0 ps
                                partition, by group
Tap spread                      latest midway tap arrival less the earliest      20 ps
Insertion delay                 latest late arrival at a flop clock pin          595 ps
Skew at flops                   spread of the midway arrivals at flops           100 ps
=============================== ================================================ ==========

Partition setup is judged against the setup WNS limit and partition hold
against the neighbour hold limit. The partition figures count each lane copy
on its own, so the mirrored copies are checked against the one port budget
that the four copies share.

5.4 Report
----------

The report of each corner is written to
``build/checks/flat_timing/<corner>.txt``, and the same lines go to the log
in ``build/checks/logs``. Its sections are listed in the following table.

=============================== ==============================================================
Section                         Content
=============================== ==============================================================
Setup and hold                  setup WNS and hold WNS
Hold between neighbours         one line for each of the 35 pairs, with its slack, launch pin
                                and capture pin
Into and out of partitions      setup and hold for each partition, direction and group (40
                                lines), with slack, launch pin and capture pin
Tap arrivals                    early, late and midway arrival of each of the eight taps,
                                then the tap spread
Insertion delay and skew        latest late arrival, the number of flops and the range of
                                their midway arrivals
Mean flop arrival               mean midway arrival at the flops of each partition and
                                region, of all flops, and the difference between the
                                partition means
=============================== ==============================================================

The partition port budgets assume that the mean flop arrivals of two
partitions differ by at most 40 ps (Felting-CPE specification, section 9.4).
The difference is printed beside that figure and is not judged, because the
hold paths between the partitions are judged directly. The check fails if
flops are not found in all five partitions. The last line gives the verdict
with the setup and hold WNS, neighbour hold, tap spread, worst partition
setup and hold, insertion delay, skew and the number of SPEF files read.

6 Bad inputs
============

Each check was run once on a bad input kept in ``tests/cases/checks`` and
failed. The inputs, the commands and the failures seen are given in the
following table.

========================================= =================================================== ==============================================================
Input                                     Command                                             Failure seen
========================================= =================================================== ==============================================================
``four_state_reset_tie.sed``              ``make check-four_state CHECK_LEVELS=cpe_exchange   1,987 unknown samples, from the first cycle after reset,
                                          FOUR_STATE_EDIT=...``                               and no ``seq_final``
``scan_shift_swap.txt``                   ``make check-scan_shift CHECK_LEVELS=cpe_exchange   8 of 5,648 flop samples of chain 0 differ from the list
                                          SCAN_CHAIN_EDIT=...``
``scan_shift_cut.sed``                    ``make check-scan_shift CHECK_LEVELS=cpe_exchange   197 of 417 bits at ``scan_out[1]`` differ
                                          SCAN_NETLIST_EDIT=...``
``vt_share_slvt.txt``                     ``make check-vt_share CELL_LIST=...``               SLVT share 33.3%
``hold_buffers_heavy.txt``                ``make check-hold_buffers CELL_LIST=...``           hold cells at 12.91% of the cell area
``utilisation_wrong_target.txt``          ``make check-utilisation CHECK_LIMITS=...``         both partitions outside 60% +- 1 point
``latency_short_bound.txt``               ``make check-latency CHECK_LIMITS=...``             west port to value file 5 edges against a bound of 4
``lane_bench_mark_sent.sed``              ``python3 scripts/checks/lane_bench.py              assertion ``marked bundle entered E without its release``
                                          --rtl-override FILE``
``flat_timing_zero_spread.txt``           ``make check-flat_timing CHECK_LIMITS=...``         see section 7.2
``flat_timing_neighbour_margin.txt``      ``make check-flat_timing-fast CHECK_LIMITS=...      four neighbour pairs and three partition hold results
                                          CHECK_SIGNOFF=...``                                 under 30 ps, the worst 11.4 ps
========================================= =================================================== ==============================================================

For ``lane_bench_mark_sent.sed``, FILE is ``rtl/lane/cpe_lane.sv`` after
the sed script, written to a folder outside the checkout under the name
``cpe_lane.sv``.

``flat_timing_neighbour_margin.txt`` asks for 30 ps of neighbour hold and
lowers the setup and hold WNS limits to -100 and -10 ps, so only the
neighbour pairs and the partition results can fail. It was run at FF on
21 December 2026, on the working tree of commit 81c97cf with the present
script, with ``CHECK_SIGNOFF`` pointing at copies of the sign-off netlists
and SPEF of R09. The check failed with the following lines, and the tap,
insertion, skew and WNS figures passed.

.. code-block:: text

   flat_timing fast: hold channel_1 -> u_lane0 24.5 ps
   flat_timing fast: hold u_exchange -> channel_2 26.3 ps
   flat_timing fast: hold u_lane3 -> channel_4 17.9 ps
   flat_timing fast: hold u_exchange -> channel_4 11.4 ps
   flat_timing fast: hold into u_lane0 from neighbours 24.5 ps
   flat_timing fast: hold out of u_lane3 to neighbours 17.9 ps
   flat_timing fast: hold out of u_exchange to neighbours 11.4 ps

7 Flat timing notes
===================

7.1 Neighbour pair search
-------------------------

Each neighbour pair is timed by one ``find_timing_paths -path_delay min``
search that returns the worst path of the pair. A partition launches through
its output pins and captures through its input pins, except that a partition
launching into another partition (lane to exchange, exchange to lane) is
captured at the cells of the other partition. A top region launches from
and captures at its own cells, and the ports at the ports. The clock pins of
the partitions are not among the pins searched through, so only data paths
are found. The launch printed for a path is its first pin that is not on
the clock network.

The first version of the check took the worst hold path of each endpoint
within 100 ps of the limit and sorted it by the regions of its launch and
capture. That missed most of the lane to exchange pairs. The exchange
registers each lane's signals in flops with a synchronous reset, and at such
a flop the worst hold path can come from the exchange's own reset register
through the reset logic at D. The path from the lane is then not the worst
at its endpoint and is never sorted. A pair whose paths all lie more than
100 ps above the limit was not sorted either. Two such endpoints are given in
the following table, from single-endpoint searches at FF on 21 December 2026,
on the working tree of commit 7240c47 and the same copies of the R09
netlists and SPEF as section 6.

========================================= ================================= ===============
Endpoint                                  Worst path from                   Hold slack (ps)
========================================= ================================= ===============
``u_exchange/pass_done_q[0]`` (D)         ``u_exchange/u_reset_pin``        105.5
``u_exchange/pass_done_q[0]`` (D)         ``u_lane0/pass_done``             123.9
``u_exchange/pass_done_q[1]`` (D)         ``u_exchange/u_reset_pin``        71.9
``u_exchange/pass_done_q[1]`` (D)         ``u_lane1/pass_done``             101.4
========================================= ================================= ===============

A direct search from one region to the other finds the path of the pair
whatever else ends at the same flops, and it has no window.

7.2 Earlier runs and open items
-------------------------------

Flat timing was first run on the routed block in R09. Two faults of the
script were found there by reading its output, and both are fixed. The
window of the neighbour hold search was given in seconds, while
``find_timing_paths`` takes the library's unit (ps), so only failing paths
were sorted. The launch of a path was taken from its first pin, which is the
clock port once the tree is propagated, so every pair read as a path from
the top. No bad input has yet been written for either fault, and the
endpoint search that they affected has since been replaced.

Before R09 the check had been run only on the synthesized netlists without
parasitics, at both corners, where every step ran. It failed there on the
missing SPEF files, on 996 tap pins on the single ``clk`` net, and on timing
that has no clock tree behind it. With ``flat_timing_zero_spread.txt`` it
also reported the tap spread as a failure. That input was run with the
script of the time, before the neighbour pairs and the partition results
were added.
