==========================================
R08 Top by fences, H-tree and region trees
==========================================

1 Run
=====

The top was floorplanned at 367.2 x 183.6 um on the partition views of
R07, written from the partitions' clock tree databases
(``ABSTRACT_SOURCE=5_cts``), and taken through placement and the clock
tree at four threads:

.. code-block:: text

   make cts LEVEL=felting_cpe ABSTRACT_SOURCE=5_cts THREADS=4

Figures come from ``place_summary.txt``, ``place_fences.txt``,
``cts_summary.txt`` and ``htree_taps.txt`` in
``build/felting_cpe/reports``. Placement figures use ideal clocks and
placement parasitics at the slow corner in func mode.

2 Fences
========

Every region and channel is an exclusive fence of one box
(``flow/felting_cpe/place.tcl``). Flops and clock gates join the fence of
their module, port buffers the fence of their port, and other cells the
fence of their loads. The egress has the east region to itself, lane 3's
station stands in channel 4, and the sequencer joins the egress as the
specification places it. The fences are dropped before the database is
saved, so that clock and repair buffers of later stages can stand anywhere.
Their fill after global placement is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 20 15

   * - Fence
     - Cells
     - Cell area (um2)
     - Box (um2)
     - Fill
   * - west
     - 1,854
     - 369.6
     - 1,407.8
     - 26.3%
   * - channel_1
     - 657
     - 103.7
     - 1,626.0
     - 6.4%
   * - channel_2
     - 984
     - 172.5
     - 1,943.2
     - 8.9%
   * - channel_3
     - 598
     - 101.5
     - 1,943.2
     - 5.2%
   * - channel_4
     - 610
     - 102.5
     - 1,626.0
     - 6.3%
   * - east
     - 10,456
     - 1,095.4
     - 3,390.7
     - 32.3%

Three faults were found and mended on the way. A west region of 6.48 um
could not take its port buffers (DPL-0036), so it is 8.64 um wide. The
fence of a cell was first kept in a list by database id, and repair reuses
the ids of the buffers it removes, so four new port buffers inherited an
east fence without joining its group and could not be legalised. The
fence is now the cell's group. Input buffers that followed their loads
left the port's own driver with up to 48 fF of wire across the die, so
port buffers now stay at their port.

3 Placement
===========

The following table compares the placement with R02 (no fences, 181.44 um
height) and the fenced trial of R03.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R02
     - R03 trial
     - R08
   * - Trial route overflow
     - 12,164
     - 29,013
     - 270
   * - Overflow on M6
     - 10,891
     - 28,486
     - 252
   * - Setup WNS, slow, func (ps)
     - +46.0
     - -914.5
     - -340.4
   * - Setup violating endpoints
     - 0
     - 1,258
     - 4
   * - Cells (no taps)
     - 14,858
     - 15,755
     - 16,461

The four setup misses after placement are port paths that cross the die,
which placement does not repair: ``rst_n`` to ``u_egress.edge_valid``
(-340.4 ps), ``edge_ready`` to ``u_ingress.substep_open_q`` (-194.6 ps), and
lane 0's two scan outputs to the east edge (-142.2 and -120.3 ps). The
remaining M6 overflow lies in the band around mid-height where the
partitions' buses cross ``u_lane2`` and ``u_lane3``.

4 Clock
=======

``flow/htree.tcl`` builds the H-tree from the ``clk`` pin to the five
partition clock pins and the three region roots, with BUFx24 buffers in
the west region and the channels and 0.16 um wires at double spacing on M6
and M7. The region trees are then built from their roots and padded to the
same 260 ps insertion target as the partitions.

.. code-block:: text

   tap                     length um    slow ps    fast ps
   u_lane0/clk                 360.6      253.9      183.2
   clock_tap_west/A            357.0      253.7      183.0
   u_lane1/clk                 361.3      255.0      184.2
   u_exchange/clk              359.4      254.9      184.1
   u_lane2/clk                 357.3      243.6      174.4
   clock_tap_centre/A          358.5      243.6      174.5
   u_lane3/clk                 354.7      242.5      173.5
   clock_tap_east/A            355.7      242.6      173.5
   tap arrival spread, slow           12.5 ps
   path lengths                       354.7 to 361.3 um

The path lengths are matched within 1.9%, and the taps arrive within
12.5 ps at the slow corner and 10.7 ps at the fast one (limit 20 ps). The
figures of the tree stage are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - R08
   * - Insertion at the top's flops, mean / max, slow (ps)
     - 504.4 / 535.1
   * - Latency spread at the top's flops, slow (ps)
     - 73.8
   * - Setup WNS after repair, slow (ps)
     - -7.4
   * - Hold WNS after repair, fast (ps)
     - +9.8
   * - Hold buffers (share of cell area)
     - 1,015 (4.38%)

After the first tree run, lane 0's scan outputs missed by 62.9 ps because
the partition pin drove 50 fF of wire, and ``scan_in[6]`` and
``scan_in[7]`` missed by 36 ps at ``u_lane3``. With a buffer beside each
partition scan output and the port buffers at their ports, the worst miss
is 7.4 ps on the two scan inputs of ``u_lane3``, left to the route stage.

The partition clock insertion in these views comes from the partitions'
clock tree databases. The routed partitions' views will differ, and the
insertion and skew figures above count the top's own flops only. Flat
timing across the levels has not been run on this database.
