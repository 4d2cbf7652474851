============================================
R09 First full pass: routing, GDS, sign-off
============================================

1 Run
=====

Every level was taken to GDS and signed off whole, however dirty, so that
the real misses are known. The partitions are those of R07 and the top
that of R08. The top was routed against the partitions' views from their
clock tree databases (``ABSTRACT_SOURCE=5_cts``), and its GDS holds the
routed partitions' GDS. The commands were:

.. code-block:: text

   make route LEVEL=cpe_lane THREADS=9
   make finish LEVEL=cpe_lane THREADS=8
   make route LEVEL=felting_cpe ABSTRACT_SOURCE=5_cts THREADS=4
   make finish LEVEL=felting_cpe ABSTRACT_SOURCE=5_cts THREADS=8
   signoff run -j N signoff/LEVEL.toml --record --out build/signoff/LEVEL

2 Lane routing
==============

The lane's detailed router did not converge. With the layer adjustments of
R07 (M2 0.40, M3 to M5 0.10) and the stage's limit of four passes, its
violations fell from 27,126 after the first pass to 16,799, 16,724, 9,026
and 6,751 after the fifth, at 16 to 25 minutes a pass on nine threads
(detailed route 7,355 s in all). The limit is ``-droute_end_iter 4``, which
ends after iteration 4, the fifth pass. The last pass left these:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    333      0    168      0
   EOL                  0    187      0    306      0     95      0     50
   Metal Spacing       15    148      0    717      0     72      0     56
   Short                0    520     83    929     16    246      8    103
   eolKeepOut           0    852      0   1062      0    602      0    183

The stage summary gave -40.3 ps of setup at global route before repair,
+0.3 ps after the two setup repairs, and -1.9 ps of hold after repair at
the fast corner, all with global route parasitics. The stage's last line,
which prints the summary, failed with ``invalid command name "k"``,
because ``flow/route.tcl`` had been edited while the stage ran and
OpenROAD reads its script as it goes. The database and the summary had
been written by then. The stage's record was written by hand for the
committed script, which differs from the one that ran only in a
legalisation option that is empty for the lane.

Global routing had no overflow, and the logic area is 40 to 55% full in
5 um bins, so neither the track count nor the placement density explains
the count alone. The lane's grid has an M5 strap every 1.08 um (VDD and
VSS at a 2.16 um pitch), each joined to the M2 rails by a via stack every
0.54 um, which puts a V2 to V4 stack about every 1.08 um along every row.
The cut spacing markers on V3 and V4 and the spacing markers on M3 point
at those stacks. This is a reasoned cause, not yet a shown one.

A sparser grid was tried on a copy of the same floorplan: M5 straps every
5.4 um (VDD and VSS at a 10.8 um pitch) in place of every 1.08 um. The
placement came out the same (setup +6.4 ps, 28,759 cells), and the trial
route after placement, at 0.25 on every layer, overflowed by 14 in place
of 6,198, because the stacks had taken 10% of M3 and 14% of M5:

.. code-block:: text

   grid           M3 tracks   M5 tracks   M3 usage   overflow
   2.16 um pitch  302,541     212,875     78.6%      6,198
   10.8 um pitch  335,598     248,478     71.0%      14

The copy was not routed further for lack of time, and the drop inside
the lane with the sparser grid (limit 1%) has not been measured. The
change is the first step of the lane's next pass.

3 Lane sign-off
===============

``signoff run -j 5 signoff/cpe_lane.toml --record`` took 36 minutes:

.. code-block:: text

   figures: bench_pass_cycles=304 synth_cells=29442 die_area_um2=12373
   core_area_um2=12179 cell_area_um2=3792.8 wire_length_um=3.3536e+05
   power_mw=17.726 period_ns=1.176 setup_slack_ns=-0.07282
   hold_slack_ns=-0.00259 timed_endpoints=10472
   SIGNOFF FAIL cpe_lane (not signed off): 22 passed; failed: routing, drc,
   lvs, slack, electrical

The five failures follow from the unfinished route and are listed in
``signoff/pending``. LVS found 110 shorts and the deck found spacing
markers on M4, M5 and V4 at x 39 to 47 um and y 59 to 77 um, just below
the SRAM seam, where the routing check also found 333 V3 cut spacings
against VDD stacks. Setup missed by 72.8 ps at SS on 260 of 5,183
endpoints (``u_values.gen_group[5].value[53]`` to
``u_state.latch_pending[46]``), hold by 2.6 ps at FF on ``dist_data[114]``,
and 110 pins exceed the 0.32 ns slew limit at SS. Static drop was 0.092%
of the supply against the 1% share, so a sparser grid has room. Grid,
structure, equivalence, crossings, power, IR drop, the bench, gate-level
simulation, coverage (100% of lines and branches of the lane) and mutants
passed.

The mutant check passed its bounds (26 of 30, 19 of 20 control) with
these survivors, listed as open weaknesses of the bench: a divider's
next_count bit 7 stuck at 0 and its write condition stuck at 0
(``cpe_state_file.sv`` line 125), ``u_queue.direct`` stuck at 1
(``cpe_export_queue.sv`` line 145), a constant bit of
``eval_group[p] & group_old`` inverted (``cpe_value_file.sv`` line 243), and
``last_committed[21]`` stuck at 0 (``cpe_state_file.sv`` line 163). No
better test has been written for them yet.

4 Top routing
=============

The top's global route, with nothing of M6 held back, ended without
overflow. Repair at global route buffered the long port and bus nets. One
such buffer stood over the middle of a lane, 34 um from the nearest row,
beyond the legaliser's search (DPL-0036), so the top's route stage now
searches 40 um. The first detailed pass took 50 minutes at four threads
and left 3,795 violations, and the run was restarted at ten threads with a
limit of two passes:

.. code-block:: text

   setup WNS at global route, slow    -68.6 ps
   hold WNS at global route, fast     -17.9 ps
   setup WNS after repair, slow       4.2 ps
   hold WNS after repair, fast        5.5 ps
   global route overflow              0
   routed wire length                 316069 um
   router DRC markers                 630
   detailed route time                2822 s

The 630 markers left after the second pass are spread over M1 to M7,
mostly spacing and end-of-line markers on M2 and M3, which the top uses
only in its regions and channels.

The finish stage reported +20.6 ps of setup at SS and -5.5 ps of hold at
FF on one endpoint, with the flow's own extraction. The routed top is
drawn in ``doc/pictures/felting_cpe_route.png``.

5 Top sign-off
==============

``signoff run -j 12 signoff/felting_cpe.toml --record`` ran on the top's
GDS, which holds the routed partitions, in 45 minutes:

.. code-block:: text

   figures: bench_pass_cycles=304 synth_cells=15158 die_area_um2=67418
   core_area_um2=67259 cell_area_um2=2511.1 wire_length_um=3.1607e+05
   power_mw=86.564 period_ns=1.176 setup_slack_ns=0.014233
   hold_slack_ns=-0.005472 timed_endpoints=11088
   SIGNOFF FAIL felting_cpe (not signed off): 21 passed; failed: structure,
   routing, ir, drc, lvs, slack, electrical, levels

The failing checks gave:

.. code-block:: text

   FAIL  structure    112 unread inputs: stim_data[239:128]
   FAIL  electrical   slew/func/SS: 428 pins over; worst _15680_/A 0.7138 ns
   FAIL  slack        hold/func/FF: -0.005472 ns,
                      g_channel[0].u_station.imp_slot[9] to
                      g_channel[1].u_station.dist_data[25]/SI; 1 of 5273 endpoints
   FAIL  routing      630 markers of the unfinished route
   FAIL  ir           drop/VDD: 5.358 % (at most 2), 37.5 mV at u_exchange
                      drop/VSS: 2.3256 % (at most 2), 16.3 mV at u_exchange

   FAIL  lvs          39 shorts: VDD to VSS to _00507_ to _03899_, ...
                      (partitions traced to their pins only)
   FAIL  drc          markers on M4, M5, M7 and V4, most at x 350 to 366 um
   FAIL  levels       cpe_lane: build/signoff/cpe_lane/report.json says FAIL

Lock, size, design, equivalence, placement, crossings, parasitics, grid,
corners, macros, RTL, exceptions, clocks, constraints, SDC, bench,
gate-level simulation, coverage, power, goals and mutants passed. Setup
was met at SS with +14.2 ps. The mutant
check's two survivors (95 and 107, both control) are those listed in
verification 7.3. No packet type uses
stim_data[239:128] (interface 4.2), so those inputs are now allowed in the
configuration with that reason. The other misses stand in
``signoff/pending``. The drop at the top peaks over the exchange, whose M5
pins meet the fewest M8 straps; this is reasoned, not shown.

6 Own checks on the assembled block
===================================

The project's checks were run on the finished databases and on
sign-off's netlists and parasitics:

.. code-block:: text

   scan_shift: PASS ... felting_cpe 12 chains of 1225/1225/1225/1225/1225/
     1225/1225/1225/355/354/1113/1112 flops, 1289 bits each in 2514 cycles
   vt_share: PASS cpe_lane 0.1 %, cpe_exchange 0.0 %, felting_cpe 0.2 %,
     assembled 0.1 % SLVT (limit 25.0 %)
   hold_buffers: PASS cpe_lane 2.47 %, cpe_exchange 4.34 %,
     felting_cpe 4.17 %, assembled 2.76 % of cell area (limit 8.0 %)
   flat_timing slow: FAIL setup -72.8 ps, hold 13.3 ps, neighbour hold
     68.1 ps, tap spread 5.5 ps, insertion 485.4 ps, skew 76.6 ps
   flat_timing fast: FAIL setup 196.9 ps, hold -6.0 ps, neighbour hold
     11.4 ps, tap spread 4.4 ps, insertion 324.4 ps, skew 61.3 ps

The worst neighbour hold paths are the exchange's ``imp_slot[63]`` to lane
3's station (+11.4 ps at FF), lane 3's ``dck_valid[0]`` to its station
(+17.9 ps) and station 0's ``dist_data[114]`` into lane 0 (+24.5 ps). Flat
setup fails inside the lanes, as the lane's own sign-off does, and flat
hold on the top's station scan path above.

The first run of flat timing showed two faults of the script, which were
found by reading its output. Its neighbour hold window was given in
seconds where ``find_timing_paths`` takes ps, so only failing paths were
sorted, and the launch of each path was read from the clock port, so every
pair looked like a path from the top. Both are fixed, and the figures above
come from the fixed script. ``make check-utilisation`` failed on the
exchange's 41.2% at the floorplan, as listed in ``signoff/pending``.

7 Not run or not finished
=========================

- The partition views of the top came from the partitions' clock tree
  databases, not from the routed ones. Flat timing, which reads the routed
  partitions, is the figure to trust across the boundaries.
- The sparser lane grid was not routed, and its drop not measured.
- No ECO stage was written for the last violations.

8 CI
====

A fresh clone of commit 084e0c9, run by ``.ci/run`` with an empty
``HOME`` while the top's sign-off ran beside it, ended with
``10 passed, 0 failed`` in about 21 minutes.
