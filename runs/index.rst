===================
Felting-CPE runs
===================

Every run that reached a stage is listed in the following table, newest
last. WNS and TNS are setup figures at the slow corner in func mode, and
hold is the worst hold slack at the fast corner. Placement figures use
ideal clocks and placement parasitics. A dash means that the stage did not
produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 10 10 10 10 16

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - cpe_lane
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,446
   * - R01
     - cpe_exchange
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 492
   * - R01
     - felting_cpe
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,681
   * - R02
     - cpe_lane
     - placement
     - +38.2
     - 0
     - \-
     - 857
     - \-
     - 3,700
   * - R02
     - cpe_exchange
     - placement
     - +95.9
     - 0
     - \-
     - 0
     - \-
     - 608
   * - R02
     - felting_cpe
     - placement
     - +46.0
     - 0
     - \-
     - 12,164
     - \-
     - \-
   * - R03
     - felting_cpe
     - placement (trial)
     - -914.5
     - \-
     - \-
     - 29,013
     - \-
     - \-
   * - R04
     - cpe_exchange
     - GDS
     - +11.7
     - 0
     - +7.0
     - 0
     - 0
     - 606
   * - R06
     - cpe_lane
     - clock tree
     - +7.6
     - 0
     - +9.1
     - 0
     - \-
     - 3,805
   * - R07
     - cpe_exchange
     - GDS, sign-off
     - +10.8
     - 0
     - +8.8
     - 0
     - 0
     - 579
   * - R07
     - cpe_lane
     - clock tree
     - -2.0
     - -3.0
     - +7.9
     - \-
     - \-
     - 3,790
   * - R08
     - felting_cpe
     - placement
     - -340.4
     - -797.5
     - \-
     - 270
     - \-
     - 2,434
   * - R08
     - felting_cpe
     - clock tree
     - -7.4
     - -13.0
     - +9.8
     - \-
     - \-
     - 2,367
   * - R09
     - cpe_lane
     - GDS, sign-off
     - -72.8
     - -7,032
     - -2.6
     - 0
     - 6,751
     - 3,793
   * - R09
     - felting_cpe
     - GDS
     - +20.6
     - 0
     - -5.5
     - 0
     - 630
     - 2,511
   * - R10
     - cpe_exchange
     - GDS, sign-off
     - +55.7
     - 0
     - +9.2
     - 0
     - 0
     - 574
   * - R10
     - cpe_lane
     - GDS, sign-off
     - +3.8
     - 0
     - +0.6
     - 0
     - 0
     - 3,806
   * - R12
     - cpe_exchange
     - GDS, sign-off
     - +55.7
     - 0
     - +9.2
     - 0
     - 0
     - 574
   * - R12
     - cpe_lane
     - GDS, sign-off
     - +7.5
     - 0
     - +6.0
     - 0
     - 0
     - 3,796
   * - R12
     - felting_cpe
     - GDS, ECO, sign-off
     - +23.9
     - 0
     - +4.0
     - 0
     - 0
     - 2,525
   * - R13
     - cpe_exchange
     - GDS, sign-off
     - +55.7
     - 0
     - +9.2
     - 0
     - 0
     - 574
   * - R13
     - cpe_lane
     - GDS, sign-off
     - +7.5
     - 0
     - +6.0
     - 0
     - 0
     - 3,796
   * - R13
     - felting_cpe
     - GDS, ECO, sign-off
     - +24.6
     - 0
     - +3.7
     - 0
     - 0
     - 2,536
   * - R14
     - felting_cpe
     - placement
     - -332.0
     - -587.8
     - \-
     - 117
     - \-
     - 2,427
   * - R14
     - felting_cpe
     - GDS, ECO, sign-off
     - +74.9
     - 0
     - +3.6
     - 0
     - 0
     - 2,532
   * - R15
     - cpe_exchange
     - GDS, ECO, sign-off
     - +55.7
     - 0
     - +9.2
     - 0
     - 0
     - 574
   * - R15
     - cpe_lane
     - GDS, ECO, sign-off
     - +7.5
     - 0
     - +6.0
     - 0
     - 0
     - 3,796
   * - R15
     - felting_cpe
     - GDS, ECO, sign-off
     - +74.9
     - 0
     - +3.6
     - 0
     - 0
     - 2,532
   * - R16
     - cpe_exchange
     - GDS, ECO, sign-off
     - +55.7
     - 0
     - +9.2
     - 0
     - 0
     - 574
   * - R16
     - cpe_lane
     - GDS, ECO, sign-off
     - +7.5
     - 0
     - +6.0
     - 0
     - 0
     - 3,796
   * - R16
     - felting_cpe
     - GDS, ECO, sign-off
     - +47.1
     - 0
     - +4.5
     - 0
     - 0
     - 2,514

The records of the runs that decided something are:

- R01 First synthesis and value depth (``r01_first_synthesis.rst``)
- R02 First placement of every level (``r02_placement.rst``)
- R03 Top placement by region, trial (``r03_top_placement.rst``)
- R04 Exchange from placement to GDS (``r04_exchange_gds.rst``)
- R05 First whole sign-off of the exchange (``r05_exchange_signoff.rst``)
- R06 Lane clock tree and first detailed route (``r06_lane_clock_route.rst``)
- R07 Partitions at 183.6 um, rebuilt (``r07_partitions.rst``)
- R08 Top by fences, H-tree and region trees (``r08_top_fences_clock.rst``)
- R09 First full pass: routing, GDS, sign-off (``r09_first_full_pass.rst``)
- R10 Closure pass: lane grid, SLVT by path, shorter exchange (``r10_closure.rst``)
- R11 Release run cut off by a machine shutdown (``r11_release.rst``)
- R12 Release run: every level rebuilt and signed off (``r12_release.rst``)
- R13 Release run on a new machine, fed at the pads (``r13_release.rst``)
- R14 Release run: top rebuilt from its grid (``r14_release.rst``)
- R15 Release run: every level from a clean checkout (``r15_release.rst``)
- R16 Ingress reset repair: every level rebuilt (``r16_reset_repair.rst``)

``signoff.csv`` is written by ``signoff run --record`` and holds the
figures of the last recorded sign-off run of each level.
