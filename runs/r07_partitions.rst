=====================================
R07 Partitions at 183.6 um, rebuilt
=====================================

1 Run
=====

Both partitions were rebuilt from synthesis after the RTL changes of the
last runs (checks armed by a full reset, kept reset leaves, one
``bar_release`` flop for each lane) and a new partition height. The
exchange ran ``make finish LEVEL=cpe_exchange THREADS=4`` and
``signoff run signoff/cpe_exchange.toml --record`` (two cores). The lane
ran ``make route LEVEL=cpe_lane`` at eight threads to the clock tree and
nine after it. Figures come from the stage summaries in
``build/LEVEL/reports`` and from the sign-off log.

2 Partition height
==================

At 181.44 um the partition row left about 20 um for both regions, and the
east region, which holds the egress decode of about 1,100 um2 of cells,
would have been 9 to 14 um wide. The partition height was raised by one
grid step to 183.6 um. The lane keeps its area at 53% and narrows from
68.256 um to 67.392 um, the die grows to 367.2 x 183.6 um, and the row
leaves an 8.64 um west region and a 19.44 um east region. The top
floorplan report gives 183.60 um as the least height at which the row fits
with an east region of at least 17.28 um.

3 Exchange
==========

The exchange was routed with no router marker and passed every sign-off
check but ``record``, which had no row for it yet and wrote one in the same
run:

.. code-block:: text

   figures: bench_pass_cycles=304 synth_cells=3537 die_area_um2=4838.2
   core_area_um2=4665.8 cell_area_um2=578.75 wire_length_um=34315
   power_mw=11.399 period_ns=1.176 setup_slack_ns=0.010804
   hold_slack_ns=0.008805 timed_endpoints=3352
   SIGNOFF FAIL cpe_exchange (not signed off): 27 passed; failed: record

The name clash of R05 is gone, so gatesim, equiv, rtl, structure,
crossings, power, ir and parasitics all passed, and their pending rows were
removed. ``structure`` found ``test_mode`` unread, since the exchange has
no clock gate. It is allowed in the configuration with that reason.

The route stage was changed after this run (section 4). The exchange was
routed again with it, which gave the same database figures (34,315 um of
wire, +5.5 ps setup after repair at global route), and signed off again
with the pending rows removed (``signoff run -j 2
signoff/cpe_exchange.toml --out build/signoff/cpe_exchange``, 28 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1613 s
   PASS  mutants      2 of 2 items passed, 1659 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cpe_exchange: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The mutant check passed its bounds with five survivors, which are listed
here as open weaknesses of the bench: a reset leaf of the export buffer
stuck at 1, bit 59 of the table write data stuck at 1, an export buffer's
arrival_valid stuck at 0 in its head_valid logic, and two terms of
pipe_empty stuck at 1 (release_q and imp_valid). No better test has been
written for them yet.

4 Lane
======

The following table compares the lane with R06.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R06
     - R07
   * - Width (um)
     - 68.256
     - 67.392
   * - Cells placed (no taps)
     - 29,153
     - 28,759
   * - Setup WNS placed, slow (ps)
     - +38.2
     - +6.4
   * - Trial route overflow, 0.25 on every layer
     - 857
     - 6,198
   * - Clock insertion mean, slow (ps)
     - 255.7
     - 256.9
   * - Flop latency spread, slow (ps)
     - 42.9
     - 40.3
   * - Setup WNS after the tree, slow (ps)
     - +7.6
     - -2.0
   * - Hold WNS after the tree, fast (ps)
     - +9.1
     - +7.9
   * - Hold buffers (share of cell area)
     - 2.26%
     - 2.47%
   * - Global route overflow (lane adjustments)
     - 0
     - 0
   * - M3 usage at global route
     - 67.3%
     - 68.5%
   * - Router violations after pass 0
     - 20,457
     - 28,283

The first route stage stopped before detailed routing. Setup repair at
global route met timing (+0.1 ps), but the hold step and the incremental
route of the moved cells brought it back to -41.0 ps, below the stage's
-30 ps floor:

.. code-block:: text

   u_values.gen_group[3].value[12] -> u_queue.entry[22]
   91.4 1353.1 ^ _42294_/Y (INVx1_ASAP7_75t_L)   behind place2667 (BUFx24)
   -41.0 slack (VIOLATED)

The route stage now repairs setup once more after the hold step, and the
lane passed the floor on the second attempt.

The first detailed route on that global route was stopped during its
second pass (19,352 violations at 90% of it, about 20 minutes a pass at
nine threads), because it would not have ended within the session. Its
first pass had 28,283 violations, 13,368 of them on M2 and 9,637 on M3,
mostly end-of-line keep-outs, spacing and shorts:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1556      0    914      0    227      0     92
   Metal Spacing      175      0    674      0   3396      0    246      0    145
   Short                0      1   2243    198   1702     40    477     33    572
   eolKeepOut           0      0   7572      0   2710      0   1373      0    390

M2 carried 55% of its tracks and M4, the other horizontal layer, 29%. Two
settings of the global routing adjustments were then tried, each chosen
from these figures. Holding back 0.40 of M2 and 0.30 of M3 (with 0.10 on
M4 and 0.05 on M5) left the global router with overflow after 30 rounds,
since the vertical tracks are short, and it was stopped. Holding back 0.40
of M2 and 0.10 on the other layers routed without overflow and moved
22,800 of M2's demand to M4:

.. code-block:: text

   M2              190122        112633           59.24%             0 /  0 /  0
   M3              358636        245107           68.34%             0 /  0 /  0
   M4              272137         89895           33.03%             0 /  0 /  0
   M5              255096        111546           43.73%             0 /  0 /  0
