==============================
Felting-CPE verification
==============================

1 Environment
=============

Felting-CPE is verified at the top level by one self-checking testbench,
``felting_cpe_tb``, which drives the stimulus link with recorded packet streams
and compares every edge vector with the vector that a Python reference model
predicts for the same stream. The bench and the model are written from the
interface specification alone (Felting-CPE interface, sections 2 to 8). The
bench instantiates the block as ``dut`` and so also tests each copy of
``cpe_lane`` and ``cpe_exchange`` where it stands.

The environment consists of the files in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``model/cpe_model.py``
     - Reference model of packets, passes, state and the edge vector, program
       checks, and the pass-length estimate
   * - ``tests/make_cases.py``
     - Builds the clock networks and packet streams of every run and writes
       them with the model's vectors
   * - ``tests/cases/<run>/stim.hex``
     - Stream of one run, one entry a line
   * - ``tests/cases/<run>/expect.hex``
     - Expected vector of every SUBSTEP of the stream, in order
   * - ``tests/test_cpe_model.py``
     - Unit tests of the model and the generator
   * - ``tb/felting_cpe_tb.sv``
     - Top-level testbench

The case files are generated and are kept in the repository so that the bench
needs no Python. ``python3 tests/make_cases.py`` rewrites them, and
``python3 -m unittest tests/test_cpe_model.py`` fails when a committed file
differs from a fresh one.

2 Reference model
=================

2.1 Evaluation order
--------------------

The model holds the netlist SRAMs, the cross-lane net table, the divider
ratios and bundle counts, a 1,024-slot value file for each lane, the committed
and pending state of every latch and divider, and the current and previous
derived-clock values of the egress. Packets are applied in stream order.

A SUBSTEP is evaluated in passes. Each lane's program is cut at its marks into
segments, and segment *k* of every lane is evaluated before segment *k* + 1 of
any lane. Within a lane, bundles are evaluated in order, and the four results
of a bundle are computed before any of them is written. The imports of every
export that changed in segment *k* are written at the end of that segment. A
lane with fewer marks simply has no later segments. This order gives the
outcome that the barrier rules of the interface (section 6.2) guarantee for
every program that passes the checks in section 2.2.

The model follows the interface on the remaining points: change detection
against the old slot value, the feedback flag and the limit of eight passes,
latch and divider pending state committed after the final pass, the
initialising substep, and the edge vector. PROGRAM clears value, latch,
divider and egress state and keeps ratios. Reset also clears ratios and
bundle counts. SRAM and table contents survive both.

Latches in the initialising substep are evaluated and committed as in any
other substep, because the interface exempts only dividers and the edge
vector.

2.2 Program checks
------------------

At every SUBSTEP the model checks the program that it is about to evaluate and
raises ``ProgramError`` on the faults in the following table. The generator
therefore cannot write a case whose outcome depends on a race.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Rule
   * - Pinned slot reused
     - A slot written by an evaluation with the export, feedback or
       derived-clock flag, by a LATCH, by an import or by VALUES since the
       last PROGRAM has exactly one writer for the whole program
   * - Flagged net in the lower half
     - Flagged destinations lie at ``VALUE_DEPTH/2`` or above
   * - Same-bundle read
     - No evaluation reads a destination of its own bundle, and no bundle
       writes one slot twice
   * - Same-level import
     - No lane reads an imported slot in the segment in which it is exported
   * - Temporary read before write
     - A slot that is not pinned is written earlier in the pass before it is
       read
   * - Shared state or clock
     - Latch, divider, derived-clock and export numbers are each used once

3 Pass length
=============

The model also estimates the pass length that the workload run measures (the
E stage of the first bundle to the E stage of the last, in the slowest lane).
It steps a cycle model of one pass with the rules below.

* Every lane puts bundle 0 in E in cycle 0 and one bundle a cycle after it.
* Changed exports of a bundle in E at cycle *t* enter the lane's export queue
  and may leave the lane at *t* + 2, one a cycle, while the lane holds one of
  its eight credits.
* The exchange looks up one export a cycle in each bank, taking only the
  oldest entry of each lane, with a round-robin choice between lanes. A lookup
  at cycle *l* writes the reading lanes at edge *l* + 4, so a bundle in E at
  *t* + 8 reads an export made at *t*, as the seven-edge bound requires.
* The mark token follows the exports of the bundle before the mark. Release
  *k* leaves once every lane's token *k* or end token has been taken, and
  reaches a lane four edges later but never before one edge after that lane's
  last import. The marked bundle enters E in the next cycle.
* A bundle issues only while sixteen entries, less the queue contents and the
  unchanged export flags of the two bundles ahead of it, cover its own flags.
* Credits return two cycles after the exchange takes an entry.

A barrier thus costs eight cycles of stall behind an exporting bundle and
seven behind one that exports nothing. The offsets follow from the
seven-edge cross-lane bound (Felting-CPE interface, section 8.2), with four
stages from lookup to the value file and the release one edge behind the last
import. They are not taken from the RTL. The estimate leaves out distribution,
pass start and egress, which are the same for every program and cancel in the
measurement. It is meant for passes in which the export queue does not fill,
as in the workload.

4 Case files
============

4.1 Stream
----------

Each line of ``stim.hex`` is one entry, a 288-bit word of which bits 31:0 are
the control word and bits 287:32 the packet. The packet header
(``stim_data[255:240]``) is stored in bits 47:32 and ``stim_data[239:0]`` in
bits 287:48, so that lines can leave out leading zeros. The fields of the
control word are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - kind
     - 1 beat, 2 idle (no beat), 3 reset, 4 end of stream
   * - 4
     - doomed
     - Beat presented while a reset is counting down, dropped when it fires
   * - 5
     - wait idle
     - Wait until every vector sent for has been taken
   * - 6
     - wait edge
     - Wait until ``edge_valid`` is high
   * - 7
     - held
     - Beat: must see ``stim_ready`` low before it is taken. Reset: a beat
       must be held on the link when it fires
   * - 10:8
     - edge mode
     - 0 keep, 1 ``edge_ready`` high, 2 random, 3 toggling, 4 low
   * - 11
     - measure
     - SUBSTEP whose latency enters ``pass_cycles``
   * - 12
     - reference
     - SUBSTEP of the one-bundle reference program
   * - 13
     - lost
     - Doomed NETLIST or XTABLE beat that waits in the ingress buffer when
       the reset fires, so the model never applies it. The bench ignores it
   * - 27:16
     - gap
     - Idle cycles before the beat, or the reset delay in cycles
   * - 31:28
     - length
     - Cycles for which ``rst_n`` is held low

The end entry carries the model's pass-length estimate in packet bits 15:0 and
the number of SUBSTEP beats in bits 31:16.

4.2 Expected vectors
--------------------

Each line of ``expect.hex`` holds 264 bits: the edge vector in bits 255:0,
``edge_nonconv`` in bit 256, a flag for an initialising substep in bit 257 and
the model's pass count in bits 263:260. Only bits 256:0 are compared.

4.3 Slot layout
---------------

All cases use slots below 384. Every run except ``export_burst`` places
flagged nets at slot 256 and above, and is therefore valid for any
``VALUE_DEPTH`` from 384 to 512. The old-value sweep of ``export_burst``
flags every slot of the upper half of a 384-slot file (slots 192 to 383),
which is the depth that the RTL is built with and that the model assumes
(``VALUE_DEPTH`` in the model). Another depth needs ``VALUE_DEPTH``,
``FLAGGED_BASE`` and ``SLOT_LIMIT`` moved to the new half and depth, and the
cases generated again.

5 Bench operation
=================

The bench reads ``+test=NAME`` (and ``+seed=N`` for the random run) and loads
``tests/cases/NAME`` (``random_N``). It drives ``clk`` from ``+period_ns``,
holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0, and holds ``rst_n`` low
for the first ten cycles. Beats are presented in stream order, and a beat
stays on the link until a rising edge sees ``stim_valid`` and ``stim_ready``
high. While no beat is presented, ``stim_data`` carries random bits.

The bench makes the checks in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Failure reported
   * - Vector contents
     - ``edge_data`` or ``edge_nonconv`` differs from the next expected vector
   * - Vector without cause
     - ``edge_valid`` is high while no SUBSTEP is waiting for its vector
   * - Held vector
     - A waiting vector drops ``edge_valid`` or changes before it is taken
   * - Missing vector
     - Vectors are still outstanding when the watchdog expires at the end
   * - Extra vector
     - A vector appears in the 100 cycles after the last one
   * - Held SUBSTEP
     - A SUBSTEP marked as held is taken without seeing ``stim_ready`` low
   * - Ready after reset
     - ``stim_ready`` is not seen high by the ninth edge after ``rst_n``
       rises, which a rise within eight cycles meets
   * - Pass length
     - The measured pass length is longer than the model's estimate in the
       end entry, or a stream has measured substeps without a reference
       substep
   * - Watchdog
     - No beat or vector moves for 20,000 cycles, or a run passes 400,000
       cycles

For a reset, the bench lowers ``stim_valid`` and ``edge_ready`` with
``rst_n``, forgets the vectors of every SUBSTEP not yet answered, and skips the
doomed beats that were not taken. It holds ``edge_ready`` low until
``stim_ready`` has been seen low and then high again, because a short reset
reaches the partitions through the reset pipeline a few cycles after ``rst_n``
rises. The next beat is presented from the cycle after ``stim_ready`` was seen
low, so it is taken in the first cycle of ``stim_ready``. ``+trace`` prints
every transfer, and ``+cases=DIR`` reads the cases from another folder. The
last line is ``BENCH PASS`` or ``BENCH FAIL``.

6 Runs
======

The twelve runs are listed in the following table. Every run uses all four
lanes.

.. list-table::
   :header-rows: 1
   :widths: 17 53 18 12

   * - Run
     - Content
     - Checks
     - Finding
   * - ``config``
     - Random network of five levels with clock gates, dividers and ten
       feedback nets, loaded with random bits in every ignored field and
       ignored opcode, unknown packet types between configuration beats and
       random gaps; 17 substeps, each of two or more passes. Then the state
       and count sweeps of section 6.1
     - Vectors
     -
   * - ``workload``
     - 4,096 evaluations in eight levels, 256 bundles a lane, 256 exports that
       all change in every substep, exports early in each level with
       alternating banks; a one-bundle reference program, then four measured
       single-pass substeps
     - Vectors, pass length, ``FIGURE pass_cycles``
     - R9
   * - ``barrier_race``
     - In every lane the last bundle before each of seven marks exports to the
       next lane's marked bundle; the last bundle of the pass exports a
       feedback net to the next lane's bundle 0
     - Vectors
     - R1
   * - ``export_burst``
     - Sixteen back-to-back four-export bundles in every lane, all lanes in one
       bank at once, then in the other, then mixed; each export read by two
       lanes. The same program again with all 256 exports in bank 0, which
       fills every exchange buffer to its credit limit. Then the old-value
       sweep of section 6.1
     - Vectors
     - R2
   * - ``slot_reuse``
     - Two programs whose temporaries reuse a few slots beside pinned nets,
       with the second placing flagged nets on the first one's temporaries;
       loaded A, B, A, each also reloaded by PROGRAM alone. Then the slot
       sweep of section 6.1
     - Vectors
     - R3
   * - ``gated_feedback``
     - Sixteen clock gates behind muxes whose select is a feedback net, half of
       them from another lane; in 29 of 41 substeps a later pass corrects a
       latch that the first pass opened on a stale select
     - Vectors
     - R5
   * - ``backpressure``
     - VALUES and SUBSTEP beats at full rate with runs of three SUBSTEP beats,
       first with ``edge_ready`` random, then toggling every cycle
     - Vectors, held vector
     - R6
   * - ``reset``
     - Resets with a beat held on the link, in mid-pass for one cycle, five
       times during an export burst, with a vector waiting, and during
       configuration for twelve cycles; SUBSTEP, PROGRAM or DIVIDER as the
       first beat after reset; SRAMs and table kept, ratios reloaded. Then
       three XTABLE or three NETLIST beats held behind a SUBSTEP, with
       ``rst_n`` low for one or three cycles from one edge before to one
       edge after the one that loads its vector, and once two edges after it,
       when the first NETLIST beat has left the buffer and is written
     - Vectors, ready after reset
     - R7
   * - ``unequal_marks``
     - Four programs with lanes of seven, four, two and no marks, rotated so
       that each lane is once empty; the finished lane's last bundle exports
       to later levels, a lane starts with a marked bundle 0, and feedback
       reruns the pass; then all lanes empty
     - Vectors
     - R8
   * - ``nonconv``
     - Feedback chains that converge in exactly eight passes and that fail at
       the eighth, an oscillator with an enable, and a divider and a latch
       behind it; the initialising substep takes eight passes
     - Vectors, ``edge_nonconv``
     -
   * - ``ordering``
     - PROGRAM straight after a non-converged substep whose eighth pass
       changed exported feedback nets; three SUBSTEP beats held behind
       running substeps; PROGRAM while a vector waits with ``edge_ready``
       low; first substep after PROGRAM with a clock that idles high and
       three dividers. Then the bypass sweep of section 6.1
     - Vectors, held SUBSTEP, held vector
     -
   * - ``random +seed=1``
     - Two random programs with random layout, marks, gaps and edge modes,
       and one reset
     - Vectors
     -

R4 and R10 are judged by synthesis and layout, not by the bench.

6.1 Directed sweeps
-------------------

Four runs end with sweeps that are written evaluation by evaluation
(``Directed`` in the generator), so that every state number, slot, port and
pipeline pairing is reached on purpose rather than by chance. A fault can
only show at the ports as a wrong edge, so every swept net changes during
its program and every error alters a derived clock. The sweeps are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Sweep
     - Run
     - Content
   * - State
     - ``config``
     - 16 latch programs, each with 32 latches of every lane as derived
       clocks, open in substeps 0 and 2 with the data inverted between them.
       Then 12 divider programs with all 32 dividers of every lane on one
       clock. Every latch and divider number is evaluated from every
       position, and over the 16 latch programs every derived clock is
       written from every lane and position
   * - Count
     - ``config``
     - One program with all 32 dividers of every lane at ratio 129 on one
       clock, which lane 0 takes from VALUES and forwards to the other
       lanes through the exchange. Divider *n* of lane *k* is evaluated
       from position (*n* + *k*) mod 4, so each divider number is counted
       from every position in one of the lanes. The clock rises 129 times
       in the 261 substeps after the initialising one, and all 128 derived
       clocks rise at the last edge
   * - Slots
     - ``slot_reuse``
     - Two programs that use every slot of every lane. Each lane exports 32
       nets, and every export is imported into all four lanes, so each lane
       takes 64 imports through each bank on 64 different offsets. Parity
       trees of six leaves read every import and input into 128 derived
       clocks
   * - Old value
     - ``export_burst``
     - Six programs in which every lane exports 128 slots of the upper
       half, 768 slot and position pairs in all, so that each of slots 192
       to 383 is written from every position of every lane. Each export
       falls from 1 to 0 once in its program, and the next lane reduces the
       imports by XOR, four to each of the 128 derived clocks
   * - Bypass
     - ``ordering``
     - In every lane, each of the 12 read ports of a bundle reads each of
       the four write ports of the bundle before it, once as a real result
       of a chain that toggles in every substep and once as the destination
       field of a NOP or reserved opcode. The 48 NOP readers reduce by XOR
       into 12 derived clocks

The divider ratios are chosen so that a stuck ratio bit shows within two
rising edges of the source. The first four divider programs give every
divider ratio 1, in each position once. The other eight give each divider
every ratio of the following table once.

=========== ===================================================
Ratio       Bit that it checks
=========== ===================================================
1           bits 7 to 1 stuck at 1, bit 0 stuck at 0
2           bit 0 stuck at 1
3           bit 1 stuck at 0
2^k + 1     bit k stuck at 0, for k from 2 to 7
=========== ===================================================

In latch program *s* the derived clock of lane *k*, bundle *b* and position
*p* is number 32((*k* + *s*) mod 4) + 4\ *b* + ((*p* + *s* div 4) mod 4).

The state sweep gives each divider only two rising edges, on a clock that
changes in every substep. The count sweep covers the two divider faults
that this leaves open. Ratio 129 is the least that carries a count into
bit 7, and a count that loses bit 7 wraps from 127 to 0 and never toggles.
After its 1st, 43rd and 86th rising edge the clock stays high for one more
substep. That is no edge to a divider that keeps its last seen value, and an
edge to one that loses it, which then toggles three edges early.

In the slot sweep every lane writes one temporary into each group after the
last temporaries and before the roots. Without it, a slot that loses its
value when a neighbour in its group is written was read before any such
write, in one slot of each lane.

In the old-value sweep, slot *s* of turn *t* is written from position
(*s* + *t*) mod 4, and the 768 pairs of each lane are taken in turn order,
128 to a program. Every export is a BUF or INV of one of two inputs. The
fast input toggles in each of the three substeps after the initialising one,
and the slow input in the first and third. Every export therefore falls once,
and each derived clock, with three fast leaves and one slow leaf, flips in
the second substep alone. A lost import flips its clock in the wrong
substep, and a lost exchange leaves every clock still.

6.2 Lane bench
--------------

The top never releases a barrier before a lane has reached its marked
bundle, so the outcome of interface 9.5 for that case is run at the lane's
own ports by ``tb/cpe_lane_tb.sv`` (``make check-lane_bench``). The bench
loads a program of two bundles with bundle 1 marked through NETLIST,
PROGRAM and VALUES beats. Its two passes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pass
     - Content and checks
   * - Early release
     - Two ``bar_release`` pulses in the two cycles after PASS. Bundle 1
       must leave W one cycle after bundle 0, the exports, the end token,
       the derived clocks and ``pass_done`` must follow the program, and no
       assertion may fire. Whether a mark token is sent is not judged
   * - Release after mark
     - After a COMMIT, new VALUES and a PASS. Bundle 1 must wait at least
       eight cycles for its release after the mark token, so the count of
       the first pass must have been cleared, and then issue with the
       exports and derived clocks that the program gives

A release in the same cycle as PASS is cleared by the PASS in the RTL.
Interface 9.5 does not list that case, and the bench does not drive it.

7 Results
=========

7.1 Model and generator
-----------------------

``python3 -m unittest tests/test_cpe_model.py`` runs 42 tests, all passing:
opcode truth tables, latch and divider rules, the initialising substep, pass
counts of the feedback chains, each program check of section 2.2 on a faulty
program and on a clean one, the pass-length estimate on small cases, the reach
of each sweep of section 6.1, and a replay of every case file through a fresh
model. The reach of the count sweep is every pair of divider number and
position, 128 in all, each at ratio 129. Each sweep test was seen to fail once
on a broken generator: with the clock numbers of the latch programs fixed to
one position, with three ratio-1 divider programs, with divider *n* of the
count program placed in position *n* mod 4 in every lane (32 pairs instead of
128), with the first slot program repeated, with the MUX readers of the bypass
sweep replaced by XOR, and with every export of the old-value sweep written
from position *s* mod 4 in every turn.

7.2 Bench on the RTL
--------------------

The bench was built with Verilator 5.046 (``--binary --timing``) on the RTL
of ``rtl/common``, ``rtl/lane``, ``rtl/exchange`` and ``rtl/top``, with the
kit's ``fakeram_256x128`` and ``fakeram_256x64`` models changed to write the
word instead of ORing it into the old one, and a behavioural model of
``ICGx1_ASAP7_75t_L``. The results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - Run
     - Result
     - Cycles
     - Note
   * - ``config``
     - pass
     - 19,586
     -
   * - ``workload``
     - pass
     - 4,271
     - ``FIGURE pass_cycles 304``, model 304, limit 312
   * - ``barrier_race``
     - pass
     - 2,031
     -
   * - ``export_burst``
     - pass
     - 13,513
     -
   * - ``slot_reuse``
     - pass
     - 10,966
     -
   * - ``gated_feedback``
     - pass
     - 4,126
     -
   * - ``backpressure``
     - pass
     - 5,089
     -
   * - ``reset``
     - pass
     - 8,845
     -
   * - ``unequal_marks``
     - pass
     - 3,776
     -
   * - ``nonconv``
     - pass
     - 4,327
     -
   * - ``ordering``
     - pass
     - 3,171
     -
   * - ``random +seed=1``
     - pass
     - 2,697
     -

The cycle counts come from the bench check of ``signoff`` (``signoff run
-j 3 --only lock,design,bench signoff/felting_cpe.toml``), run on 24 December
2026 on the tree of commit 633bd3c, which passed all twelve runs. The times
come from the same check at commit 7240c47 on 21 December 2026, whose
simulations took 14.6 s of CPU time together on the shared build machine
under a load average of about 14. The count sweep makes ``config``
the longest run, at 3.7 s. The full old-value sweep makes ``export_burst``
2.6 s long, against 0.85 s with the earlier sweep of eight slots in an
earlier build. The measured pass length equals the estimate of section 3.

The bench was seen to fail on bad input: with one bit of an expected
vector of ``nonconv`` inverted it reports the vector and ends with
``BENCH FAIL``, and on a port-only stub of the block it reports
``stim_ready`` not returning after reset and ends on the watchdog. With the
estimate in the end entry of ``workload`` lowered from 304 to 300, the run
reports ``pass of 304 cycles is longer than the model's 300`` and fails.

The NETLIST resets of ``reset`` one edge before and at the edge that loads
the held vector cannot fail on an ingress that still takes packets at an
edge with ``rst_n`` low, because the lane's reset reaches the SRAM write
before the word does. The other held-write resets fail on such an ingress.

The lane bench of section 6.2 passes at commit 633bd3c in about 20 s, most
of it compilation. With the release assertion of ``cpe_lane`` changed by
``tests/cases/checks/lane_bench_mark_sent.sed`` to demand a mark token as
well, the early-release pass stops on ``marked bundle entered E without its
release`` and the check fails.

7.3 Mutants
-----------

The mutant check of ``signoff`` (``--only mutants``) draws its mutants from
the whole block at the top (``felting_cpe``), and from the lane and the
exchange alone in their own configurations (``cpe_lane``,
``cpe_exchange``). All three run this bench. A lane or exchange mutant is
placed in every copy of its partition, and a top mutant in one instance.
The figures are listed in the following table, where the bars are 26 of 30
and 14 of 20.

=========================================== ============ ============
Run                                         All draw     Control
=========================================== ============ ============
Top, cases without the sweeps               20 of 30     14 of 20
Top, cases with the sweeps                  28 of 30     18 of 20
Top, before the full old-value sweep        29 of 30     18 of 20
Top, before the count sweep                 30 of 30     18 of 20
Top, present bench                          30 of 30     18 of 20
Lane, before the count sweep                26 of 30     19 of 20
Lane, present bench                         28 of 30     20 of 20
Exchange, before the pass-length check      28 of 30     17 of 20
Exchange, present bench                     28 of 30     18 of 20
=========================================== ============ ============

The first two top runs used earlier lane RTL and differ from the later draws
in part. The runs before the present bench are the sign-off runs of each
configuration on the RTL of that time. The present runs were made with
``signoff run -j 3 --only mutants signoff/NAME.toml`` on the same RTL and
have the same draws as the runs before them. In the top draw,
``any_leaf_reset_q`` stuck at 0 is set aside by rule and one clock-gate
enable of lane 2 is proved equivalent. In the lane draw one reset constant
of ``e_valid`` is proved equivalent, and in the exchange draw a lost reset
of ``cfg_entry_q`` is set aside. All of these are redrawn.

The survivors of the earlier runs that the bench now catches are listed in
the following table. The numbers are those of the mutant report of each
draw.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Outcome
   * - Old value of slot 210 of lane 2, position 2, stuck at 0
       (``cpe_value_file``, ``gen_old[2]``), top draw
     - Killed by the full old-value sweep of ``export_burst`` (section
       6.1), which writes slot 210 of lane 2 from position 2 in its first
       program. The earlier sweep covered eight slots of groups 4 and 5
   * - Flow-through of lane 2's export buffer lost (``cpe_export_buffer``,
       ``head_valid``), exchange 96
     - Killed by the pass-length check of ``workload``. Every export and
       token of lane 2 waits one more cycle in the exchange, each barrier
       is one cycle late, and the pass takes 311 cycles against the
       estimate of 304
   * - Count bit 7 written from position 3 stuck at 0 for divider 16
       (``cpe_state_file``, ``count_pending_next``), lane 0
     - Killed by the count sweep of ``config``. Lane 3 counts divider 16
       from position 3, so its count wraps from 127 to 0, and derived clock
       112 stays low at the 129th rising edge
   * - Committed last seen value of divider 21 stuck at 0
       (``cpe_state_file``, ``last_committed``), lane 14
     - Killed by the count sweep of ``config``. The three substeps with a
       held clock each count as a rising edge, so clocks 21, 53, 85 and 117
       rise six substeps early
   * - Pending last seen value of divider 20 not written from position 0
       (``cpe_state_file``, ``last_pending_next``), lane 94
     - Killed by the count sweep of ``config``. The committed value stays
       0, and clock 20, which lane 0 counts from position 0, rises six
       substeps early. The state sweep toggles its clocks in every substep,
       where a lost last seen value makes no difference

The remaining survivors change nothing that the ports show, or only the
latency, which the interface bounds but does not fix. They stay as
weaknesses of the bench and are listed in the following table. Each reason
is argued from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - Port register of the export queue loaded with the first push in
       every cycle (``cpe_export_queue``, ``direct``), lane 2
     - ``exp_kind``, ``exp_number`` and ``exp_value`` change only in
       cycles with ``exp_valid`` low. The exchange registers them, stores
       an arrival only with its valid bit, and uses the head of each buffer
       only while ``head_valid`` is set, which an empty buffer sets only
       for a valid arrival. The bank address and lookup value come from a
       granted lane, and a grant needs a valid head
   * - Old value of group 1 read as 1 (``cpe_value_file``,
       ``eval_old_value``), lane 12
     - The old value feeds only the change flag, which is used only with
       the export or feedback flag. A valid program writes flagged results
       in the upper half of the value file (Felting-CPE interface, section
       5.1), which is groups 3 to 5 at a depth of 384, so only a program
       that breaks the rule can show it. The model rejects such a program
   * - Reset of the entries of lane 2's export buffer lost
       (``cpe_export_buffer``, ``entry_q``), exchange 0
     - Reset clears the count and both pointers. An entry is read only at
       the read pointer while the count is not zero, and every such entry
       was written after the reset, so the old contents are never read.
       ``reset``, with five resets during an export burst, passes with it
   * - Bit 59 of the table write data stuck at 1 (``cpe_sram_256x64``),
       exchange 5
     - Bits 63:44 of a table entry are stored and never read (Felting-CPE
       interface, section 5.5), and no port shows them
   * - ``!release_q`` dropped from ``pipe_empty`` (``cpe_exchange``),
       exchange 101
     - A release needs a lane that holds a mark, and that lane sends its
       end token only after the release. Pass start and idle both wait for
       every end token, so the term never decides
   * - ``imp_valid == 0`` dropped from ``pipe_empty`` (``cpe_exchange``),
       exchange 104
     - Pass start or idle comes one cycle early while the last import is in
       the exchange's output register. Counted from the edge that loads
       that register, the import is written into the value file at the
       third edge, the PASS beat reaches the lane's pin registers at the
       fourth (``seq_pass``, centre station, lane station, lane pin) and a
       packet let through by idle at the fifth. ``barrier_race``, whose
       last bundle exports a feedback net to the next lane's bundle 0 in
       every pass, passes with it
   * - ``settle_q == 0`` stuck at 1 (``cpe_sequencer``), top 95
     - Without the count, the PASS beat still reaches a lane five edges
       after the value-file write of a VALUES beat decoded just before the
       SUBSTEP, because it travels through the exchange. Only the substep
       latency changes, by two cycles after such a beat. With the count it
       already depends on how close the last packet came, so no check of a
       fixed latency can tell
   * - Ingress entry 2 written in every cycle (``cpe_ingress``), top 107
     - ``stim_ready`` keeps at most three beats in the buffer, so the entry
       at the write pointer never holds a beat that is still to be decoded.
       With the buffer empty that entry is the head, and its kind and
       payload reach the decode register, but every station and partition
       uses them only with a valid beat
   * - ``exp_credit`` reset value, bit 1 (``cpe_exchange``), in the draw of
       the first two top runs only
     - Lane 1 starts with nine credits. The bank arbiters serve every lane
       at least once in four cycles, so its exchange buffer peaks at eight
       entries and never overflows, which was seen with a probe on a private
       copy of the RTL during the bank-0 burst of ``export_burst``. Only the
       lookup timing changes

An earlier mutant build did not send an export written in slots 192 to 255
when it fell from 1 to 0, with no mutant selected, while Verilator on the
RTL, a Yosys generic netlist and the mapped lane netlist all sent it. The
cases therefore kept flagged nets at slot 256 and above. The cause in that
build was not found. The present mutant builds of both configurations pass
the full old-value sweep, which writes every slot from 192 to 383 from
every position, in their runs with no mutant selected.

7.4 Coverage
------------

The coverage check of ``signoff`` (``--only coverage``) was run on the twelve
runs before and after the sweeps, and again on the present bench and RTL.
The last run counts 90 more lines and 68 more branches than the earlier two,
which used earlier RTL. The figures are listed in the following table.

============================== ================ ================
Run                            Lines            Branches
============================== ================ ================
Cases without the sweeps       678 of 682       213 of 215
Cases with the sweeps          678 of 682       213 of 215
Present bench                  768 of 772       281 of 283
============================== ================ ================

All three reach at least 99.4% of lines and 99.1% of branches against a bar
of 90%. The only code not reached is the ``default`` arm of the state
``case`` in ``cpe_pass_control`` and in ``cpe_sequencer``. Each state register has two
bits and three codes, and no input leads to the fourth. No exclusion was
added, because the bar is met without one.

Not run: gate-level simulation, and ``VALUE_DEPTH`` values other than the one
the RTL is built with.
