===================================================
R12 Release run: every level rebuilt and signed off
===================================================

R11's build folder was lost with its machine before the top's sign-off
ended (``r11_release.rst``), so every level was rebuilt from the
checkout on a new machine into an empty build folder.

1 What ran
==========

- Partitions: ``make -j 2 level-finish-cpe_lane level-finish-cpe_exchange``
  in a clean clone at c14b780, whose flow equals 2612c5b (R11).
- d2dd136 changed ``flow/eco.tcl`` (a level's ECO settings are read
  before the swaps; repair of slew and capacitance takes a margin) and
  added ``flow/felting_cpe/eco.tcl`` (the top's ECO buffers, resizes and
  reroutes, at 15 ps of setup margin and 10% below the slew and
  capacitance limits). ``make signoff`` then ran in the same clone at
  d2dd136. The stage stamps hash the inputs' content, so every partition
  stage up to route was taken as built, and the two partition ECO stages
  ran again because ``flow/eco.tcl`` had changed; both gave back the same
  database, and the finish stages stayed up to date.
- The top's sign-off in that run failed only on the two rows of
  ``signoff/pending`` under which nothing failed any more. 69cec6f
  emptied the list, and the top was signed off again at 69cec6f with
  ``signoff run -j 14 signoff/felting_cpe.toml --record --out
  build/signoff/felting_cpe`` on the same databases.

The reroute branch of the ECO had not run before at any level. Before
the top reached its ECO stage, it was run once on R12's routed exchange
in a scratch checkout, with its setup margin set to 75 ps so that
flavour swaps alone could not reach it: 43 cells swapped, 63 cells new,
resized or moved, 105 nets rerouted, no router marker, setup +57.2 to
+77.0 ps, 292 s. That trial is not part of the release.

2 Partitions
============

Both partitions gave R11's results to the last figure.

.. code-block:: text

   cpe_exchange: route 376 s, ECO passes the database on unchanged
   SIGNOFF PASS cpe_exchange: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +55.7 ps (SS), hold +9.2 ps (FF), 573.5 um2 of cells, 11.39 mW

   cpe_lane: route stage 2,506 s on 12 threads (detailed route 2,414 s),
   0 markers; ECO setup -31.1 to +4.3 ps with 66 flavour swaps, slew
   violations 3 to 0
   SIGNOFF PASS cpe_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup +7.5 ps (SS), hold +6.0 ps (FF), 3,796.1 um2 of cells, 17.71 mW

The lane's route took 2,506 s here against 6,938 s in R11 at the same
thread count and with the same result; the machines differ.

3 Top
=====

The tree stage gave R11's figures (insertion 504.5 ps mean at SS, 4
lock-up latches, setup +30.8 ps, hold +9.1 ps at FF). Global route had
no overflow; repair there left setup +11.8 ps and hold +5.1 ps; the
router ended with no marker (detailed route 835 s on 11 threads).

The ECO stage (``build/felting_cpe/reports/eco_summary.txt``):

.. code-block:: text

   cells swapped in flavour           6
   cells added and rerouted           yes
   figures left short of margin       yes
   setup WNS slow, before / after     -1.2 / 29.2 ps
   hold WNS fast, before / after      3.5 / 4.0 ps
   hold WNS slow, before / after      20.1 / 21.7 ps
   slew violations, before / after    34 / 0
   cap violations, before / after     0 / 0
   cells new, resized or moved        32
   nets rerouted                      66
   router DRC markers                 0
   stage time                         779 s

"Short of margin" is the fast-corner hold at +4.0 ps, 0.0 ps above the
ECO's 4 ps hold margin after rounding; sign-off reads +3.99 ps there.

Sign-off at d2dd136, with R11's two pending rows still listed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row
         felting_cpe:electrical: remove the row
   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row
         felting_cpe:slack: remove the row
   PASS  ir, routing, lvs, mutants, levels, goals and the 21 others
   PASS  drc          3 of 3 items passed
         note: the deck ran on 141 of the die's 703 windows
   figures: die_area_um2=67418 cell_area_um2=2525.4 power_mw=86.436
   setup_slack_ns=0.023918 hold_slack_ns=0.003987

4 Own checks
============

``make checks`` in the same run, on the final databases:

.. code-block:: text

   hold_buffers: PASS lane 2.48 %, exchange 4.11 %, top 4.14 %,
                 assembled 2.76 % of cell area (limit 8.0 %)
   vt_share:     PASS lane 3.2 %, exchange 0.0 %, top 0.4 %,
                 assembled 2.8 % SLVT (limit 25.0 %)
   utilisation:  PASS lane 52.7 %, exchange 52.3 % at floorplan
   four_state:   PASS 0 unknown samples at every level
   latency:      PASS west_to_value 5/6, final_to_east 5/6, cross_lane 7/7
   flat_timing slow: PASS setup 7.6 ps, hold 21.0 ps, neighbour hold
                 59.2 ps, tap spread 5.6 ps, insertion 483.9 ps,
                 skew 74.5 ps (3 of 3 SPEF files)
   flat_timing fast: PASS setup 233.2 ps, hold 4.0 ps, neighbour hold
                 18.4 ps, tap spread 5.3 ps, insertion 317.2 ps,
                 skew 54.6 ps
   scan_shift:   PASS all twelve chains of the top flush (1,225 to 354
                 flops each), and both chains of each partition

Flat timing read the four lane copies with the lane's SPEF, mirrored
ones included; the worst neighbour hold is u_exchange to channel_2 at
FF, +18.4 ps.

5 Top sign-off at 69cec6f
=========================

.. code-block:: text

   SIGNOFF PASS felting_cpe: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   setup +23.9 ps (SS), hold +4.0 ps (FF), 2,525.4 um2 of top cells,
   86.44 mW, die 67,418 um2

Not run in R12: ``make handoff``. CI passed at 71370ea in 379 s. The
build folder was lost with its machine, and the views were written in R13
(``r13_release.rst``).
