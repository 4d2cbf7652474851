==========================
Felting-CPE interface
==========================

1 Overview
==========

Felting-CPE evaluates the clock network of an emulated user design once per
emulation substep. Configuration and stimulus arrive as 256-bit packets on the
west stimulus link. Each substep ends with one 256-bit edge vector on the east
edge link. Every port is synchronous to ``clk``, and ``rst_n`` is the only reset.

The block holds four lanes and one exchange. Each lane runs a program of up
to 256 bundles of four evaluations from its own netlist SRAMs and keeps its
nets in a value file of VALUE_DEPTH one-bit slots. In this build VALUE_DEPTH
is 384, so each lane has slots 0 to 383 in six groups of 64, and the upper
half of the value file begins at slot 192. A net that another lane reads is
forwarded by the exchange, which looks it up in the cross-lane net table. The
top logic joins the two links to the lanes and forms the edge vector. The
ports of the partitions, which the top connects, are given in section 9.

2 Top-level ports
=================

The top-level ports are listed in the following table. Inputs are sampled on
the rising edge of ``clk``. Every output except ``scan_out`` comes directly
from a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 850 MHz (1,176 ps) in operation, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``stim_valid``
     - in
     - 1
     - Stimulus beat is valid
   * - ``stim_ready``
     - out
     - 1
     - Ingress can take a beat
   * - ``stim_data``
     - in
     - 256
     - Stimulus packet, one packet a beat
   * - ``edge_valid``
     - out
     - 1
     - Edge vector is valid
   * - ``edge_ready``
     - in
     - 1
     - Flop update takes the edge vector
   * - ``edge_data``
     - out
     - 256
     - Rising edges in bits 127:0, falling edges in bits 255:128
   * - ``edge_nonconv``
     - out
     - 1
     - The substep did not converge in eight passes, valid with ``edge_valid``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode, forces every clock gate open
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` must be held at 0.

3 Handshakes
============

3.1 Stimulus link
-----------------

A beat is transferred in every cycle in which ``stim_valid``, ``stim_ready``
and ``rst_n`` are all high at the rising edge. A beat presented while
``stim_ready`` is low is not taken, and the sender must hold it until it is.
``stim_ready`` comes from a flop. The ingress has a four-entry buffer and
raises ``stim_ready`` while at least two entries will be free after the
current edge. ``stim_data`` is not sampled when no transfer takes place.

3.2 Edge link
-------------

An edge vector is transferred in every cycle in which ``edge_valid`` and
``edge_ready`` are both high at the rising edge. Once ``edge_valid`` is high,
``edge_valid``, ``edge_data`` and ``edge_nonconv`` hold their values until the
transfer. ``edge_ready`` may change in any cycle, and it may be high while
``edge_valid`` is low. Exactly one edge vector is sent for every SUBSTEP
packet, in the order of the packets.

4 Packets
=========

4.1 Packet types
----------------

The packet type is held in ``stim_data[255:252]``. The lane number, where a
packet has one, is held in ``stim_data[251:250]``. The types are listed in the
following table. A packet of any other type is taken from the link and
ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - Type
     - Effect
   * - 1
     - VALUES
     - Writes up to 64 slots of one group of a lane's value file
   * - 2
     - NETLIST
     - Writes one 128-bit word of one of a lane's two netlist SRAMs
   * - 3
     - XTABLE
     - Writes one 64-bit entry of the cross-lane net table
   * - 4
     - DIVIDER
     - Sets the ratio of one of a lane's 32 dividers
   * - 5
     - PROGRAM
     - Sets the bundle count of every lane and clears all value state
   * - 6
     - SUBSTEP
     - Evaluates the network from the values written so far

4.2 Field positions
-------------------

The fields of each type are listed in the following table. Bits that are not
listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Type
     - Field
     - Bits of ``stim_data``
   * - VALUES
     - lane, group, mask, values
     - lane 251:250, group 249:246, mask 127:64, values 63:0
   * - NETLIST
     - lane, SRAM, address, word
     - lane 251:250, SRAM 249, address 247:240, word 127:0
   * - XTABLE
     - bank, address, entry
     - bank 249, address 247:240, entry 63:0
   * - DIVIDER
     - lane, divider, ratio
     - lane 251:250, divider 244:240, ratio 7:0
   * - PROGRAM
     - bundle count of lane *k*
     - 9 bits at 9k+8:9k (lane 0 in 8:0, lane 3 in 35:27)
   * - SUBSTEP
     - none
     -

A VALUES packet writes slot ``64*group + i`` with ``values[i]`` for every bit
``i`` whose ``mask[i]`` is 1. A VALUES packet for a group above the value file
(group 6 to 15 in this build) writes nothing. A bundle count above 256 is not
used by a valid program. The lane then issues that many bundles, and bundle
*b* is read from address *b* mod 256.

4.3 Ordering
------------

Packets are executed in the order in which they are taken. A SUBSTEP holds
every later packet in the ingress buffer until the block is idle again. The
SUBSTEP itself leaves the buffer, so up to three later beats are taken while
it runs. The block is idle when the substep has ended, every lane's end token
of the last pass has reached the exchange and every import of that pass has
been written. The substep ends when its edge vector is loaded into the output
register.
The edge vector may leave before the block is idle. A packet therefore never
changes the state that a running substep uses, and no later packet is applied
to an earlier substep.

4.4 Stored state
----------------

The block has no address-mapped registers. The state that packets write, and
what PROGRAM and reset do to it, is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 17 17

   * - State
     - Size
     - Written by
     - PROGRAM
     - Reset
   * - Netlist SRAMs
     - 2 x 256 x 128 bits a lane
     - NETLIST
     - kept
     - kept
   * - Cross-lane net table
     - 2 x 256 x 64 bits
     - XTABLE
     - kept
     - kept
   * - Divider ratios
     - 32 x 8 bits a lane
     - DIVIDER
     - kept
     - cleared to 0
   * - Bundle counts
     - 9 bits a lane
     - PROGRAM
     - set
     - cleared to 0
   * - Value file
     - 384 slots a lane
     - VALUES, evaluations, imports
     - cleared
     - cleared
   * - Latch state, committed and pending
     - 64 latches a lane
     - LATCH, final pass
     - cleared
     - cleared
   * - Divider count, output and last seen value, committed and pending
     - 32 dividers a lane
     - DIV, final pass
     - cleared
     - cleared
   * - Egress current and previous values
     - 2 x 128 bits
     - derived-clock writes, end of substep
     - cleared
     - cleared
   * - Initialising substep pending
     - 1 bit
     - initialising substep clears it
     - set
     - set
   * - Edge vector waiting on the link
     - 257 bits
     - end of substep
     - kept
     - lost

The SRAMs are not initialised at power-up. Every netlist word up to each
lane's bundle count, and every table entry that an export number of the
program selects, must be written before the first SUBSTEP that uses it.

5 Program format
================

5.1 Bundles
-----------

A lane's program is up to 256 bundles. Bundle *b* is stored at address *b* of
both netlist SRAMs: evaluations 0 and 1 in SRAM 0, evaluations 2 and 3 in SRAM
1. Evaluation *i* of a bundle occupies bits ``64*(i%2)+63 : 64*(i%2)`` of its
SRAM word. The fields of an evaluation are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - See section 5.2
   * - 13:4
     - source a
     - Value-file slot
   * - 23:14
     - source b
     - Value-file slot
   * - 33:24
     - source c
     - Value-file slot, or the state number of LATCH and DIV
   * - 43:34
     - destination
     - Value-file slot written with the result
   * - 44
     - export
     - The destination net is read by other lanes
   * - 53:45
     - export number
     - Entry of the cross-lane net table (bit 45 selects the bank)
   * - 54
     - derived clock
     - The destination net is a derived clock
   * - 61:55
     - clock number
     - Bit of the edge vector
   * - 62
     - feedback
     - The destination net is read earlier in the same pass
   * - 63
     - mark
     - In evaluation 0 only, whatever its opcode: the bundle waits for the
       next barrier release

The four evaluations of a bundle are of one level. No evaluation reads the
destination of another evaluation in the same bundle. An evaluation with the
export, feedback or derived-clock flag writes a slot in the upper half of the
value file (slot ``VALUE_DEPTH/2`` and above).

5.2 Opcodes
-----------

The opcodes are listed in the following table, where *a*, *b* and *c* are the
values of the source slots.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Code
     - Name
     - Result
   * - 0
     - NOP
     - Nothing is written, exported or sent
   * - 1
     - BUF
     - *a*
   * - 2
     - INV
     - not *a*
   * - 3
     - AND
     - *a* and *b*
   * - 4
     - OR
     - *a* or *b*
   * - 5
     - XOR
     - *a* xor *b*
   * - 6
     - XNOR
     - not (*a* xor *b*)
   * - 7
     - MUX
     - *b* if *c* is 1, else *a*
   * - 8
     - LATCH
     - Latch *n* = source c bits 5:0, data *a*, enable *b*; see 5.3
   * - 9
     - DIV
     - Divider *n* = source c bits 4:0, source clock *a*; see 5.4
   * - 10 to 15
     - reserved
     - As NOP

5.3 Latches
-----------

Each lane holds 64 latches, each with a committed and a pending state. In a
pass, LATCH returns *a* when *b* is 1 (open) and the committed state when *b*
is 0 (closed). The result is written to the destination and to the pending
state. After the final pass of a substep the pending state of every latch
evaluated in the substep becomes its committed state. A repeated pass thus
never keeps a value that an earlier pass latched from a stale input.

5.4 Dividers
------------

Each lane holds 32 dividers, each with an 8-bit ratio *R*, an 8-bit count, an
output bit and the last seen value of its source clock. All four hold a
committed and a pending copy, except the ratio. In a pass, DIV sees a rising
edge when the committed last seen value is 0 and *a* is 1. On a rising edge,
when the committed count equals *R* - 1 the count becomes 0 and the output
toggles; otherwise the count increments. Without a rising edge, count and
output keep their committed values. *R* = 0 never toggles the output. The
result is the new output, and the new count, output and *a* are written to the
pending copy. After the final pass the pending copy becomes the committed one.
A divider of ratio *R* therefore toggles once every *R* rising edges of its
source, and divides the source frequency by 2 *R*.

5.5 Cross-lane net table
------------------------

The table has two banks of 256 entries. Export number *x* selects bank
``x[0]`` and address ``x[8:1]``. Entry bits ``11k+9 : 11k`` hold the
destination slot in lane *k* and bit ``11k+10`` its valid bit, for *k* from 0
to 3. Bits 63:44 are stored and not used.

5.6 Program rules
-----------------

A valid program keeps the rules in the following table. The outcome when a
rule is broken is given in the second column, and a compiler must not rely
on it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Outcome when broken
   * - Every destination and source slot lies below VALUE_DEPTH (384).
     - Not specified.
   * - A destination with the export, feedback or derived-clock flag lies in
       the upper half (slot 192 or above).
     - The old value reads as 0, so an export is sent, or the feedback flag
       set, whenever the result is 1.
   * - The mark bit is set only in evaluation 0 of a bundle.
     - The mark bit of evaluations 1 to 3 is ignored.
   * - No two evaluations of one bundle write the same slot.
     - The slot takes 1 if either writes 1. Each evaluation's export, feedback
       flag and derived-clock write follow its own result.
   * - No evaluation reads a slot that its own bundle writes.
     - The evaluation reads the value from before the bundle.
   * - Each latch number is used by at most one LATCH, and each divider
       number by at most one DIV, in a lane's program.
     - Every such evaluation reads the committed state. The pending state
       takes the last one, and within a bundle the higher evaluation number.
   * - Each derived-clock number is written by at most one evaluation in the
       block.
     - The egress keeps the last value written, and in one cycle a 1 wins.
   * - Each export number is used by at most one evaluation in the block.
     - Each export is looked up and imported on its own, and the order
       between lanes is free.
   * - A pinned slot (a VALUES input, a flagged or LATCH destination, or an
       import destination) has exactly one writer in the program.
     - The last write wins, and writes in one cycle follow section 7.
   * - Any other slot is written earlier in the same pass before it is read.
     - The read returns the last value written, by an earlier pass, an
       earlier substep or VALUES, or 0 after PROGRAM.
   * - A lane reads an imported slot at a later level than the evaluation
       that exports it, or, for a feedback net, at an earlier level, where it
       reads the value imported before the pass.
     - At the same level the read returns the old or the new value, and which
       one is not specified.

6 Substep
=========

6.1 Passes
----------

A SUBSTEP evaluates the network in one or more passes. Every lane starts each
pass at bundle 0 in the same cycle and issues one bundle a cycle up to its
bundle count. A bundle issues only while the export queue can take all its
exports. A lane whose bundle count is 0 finishes each pass at once.

An evaluation whose export flag is set and whose result differs from the old
value of its destination sends its export number and new value to the
exchange. The exchange writes the value to the destination slot of every lane
whose valid bit is set in the table entry. An evaluation whose feedback flag
is set and whose result differs from the old value sets the lane's feedback
flag for the pass. After a pass in which any lane's feedback flag is set, the
block runs another pass, up to eight passes in all. When the eighth pass still
sets a feedback flag, the edge vector is sent with ``edge_nonconv`` at 1.

6.2 Barriers
------------

A bundle with the mark bit set is the first of a new level, and waits for the
next barrier release. Each lane sends its *k*-th mark to the exchange behind
every export of the bundles before it. When every lane has sent its *k*-th mark
or its end token, the exchange sends the *k*-th release to each lane behind
every import for that lane. A lane thus reads no value of a later level before
every import of the earlier levels is written. A lane that has finished its
bundles counts as present at a later mark only once its end token, which
follows its last export, has reached the exchange.

6.3 Initialising substep
------------------------

The first SUBSTEP after PROGRAM or after reset is an initialising substep. It
settles the network without advancing history. Its dividers keep their counts
and outputs, and take only the last seen value of their source. Its edge
vector is all zero (``edge_nonconv`` still reports non-convergence), and the
egress takes the settled derived clocks as their previous values. Its latches
open, close and commit as in any substep. Without this
step every clock that idles high would report a false rising edge, and its
dividers would advance one source edge early.

6.4 Edge vector
---------------

The egress holds the current value of each of the 128 derived clocks and its
value at the end of the previous substep. After the final pass, bit *n* of
``edge_data[127:0]`` is 1 when derived clock *n* rose (previous 0, current 1)
and bit *n* of ``edge_data[255:128]`` is 1 when it fell. The previous values
then take the current ones. The vector of a substep is loaded only after the
previous vector has been taken.

7 Shared resources
==================

The outcome wherever requests meet on one address or resource is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Resource
     - Outcome
   * - Value-file slot, two writes in one cycle
     - A valid program never lets two write ports write one slot in a cycle.
       If it does, the evaluation write (W) wins over an import, and an import
       over VALUES. Between writes of equal rank (the four evaluation writes,
       or the two imports) the slot takes 1 if any of them writes 1.
   * - Value-file slot, a read and a write in one cycle
     - An evaluation reads the value file as it stood before the edge, with
       the results of the bundle before it passed on directly. It therefore
       sees every write of the earlier bundles of its lane, and an import or
       VALUES write only if that was written at an earlier edge.
   * - Export queue
     - Sixteen entries. A bundle issues only while the free entries, less one
       for every export flag of the bundles in D, E and W, cover its own
       export flags. The queue never overflows and no export is lost.
   * - Exchange banks, two lanes exporting to one bank
     - Each bank looks up one export a cycle. A round-robin arbiter chooses
       among the lanes whose oldest export wants that bank, starting after
       the lane that it chose last. The other lanes' exports wait in their
       input buffers. The order between lanes is free, and each lane's
       exports keep their order. Exports to the two banks are looked up in
       the same cycle.
   * - Import ports of one lane
     - Bank 0 imports on port 0 and bank 1 on port 1, and both are written
       in the same cycle.
   * - Table write and lookup
     - XTABLE packets are applied only while the block is idle, so a table
       write never meets a lookup.
   * - Mark and end tokens
     - Travel in a lane's export queue, in order behind its exports.
   * - Release
     - Reaches each lane at least one edge behind its last import of the
       earlier levels.
   * - Derived-clock value in the egress
     - Each derived-clock write of a lane replaces the current value. Two
       writes of one clock in one cycle give 1 if either is 1. Writes from
       bundles in W in the same cycle meet in one cycle, because every lane's
       path to the egress has the same length.
   * - Latch and divider state
     - An evaluation reads the committed state and writes the pending state.
       The committed state changes only after the final pass.
   * - Divider ratio
     - A DIVIDER packet replaces the ratio and keeps count and output. A count
       above the new *R* - 1 counts on through 255 and wraps to 0 before it
       reaches the new terminal count.
   * - PROGRAM
     - Clears every value-file slot, latch and divider state, the egress
       current and previous values and the pass state, and makes the next
       SUBSTEP an initialising one. It keeps SRAM contents, divider ratios and
       a waiting edge vector, which stays on the edge link until taken.
   * - Packets behind SUBSTEP
     - Held in the ingress buffer until the block is idle (section 4.3).
   * - Edge vector behind a waiting one
     - The next vector is loaded in the cycle in which the waiting one is
       taken, or later. No vector is lost or sent twice.
   * - Unequal mark counts
     - A lane with fewer marks counts as present at later marks once its end
       token has arrived. The substep ends normally.
   * - Unknown packet type
     - Taken and ignored.
   * - Reset during a transfer or substep
     - See section 8.1.

8 Reset and latency
===================

8.1 Reset
---------

``rst_n`` is synchronous and active low, and may be held low for one cycle or
more. The port register feeds a pipelined reset tree that reaches every
partition in the same cycle. Reset clears every flop: value files, latch and
divider state, ratios, bundle counts, queues, pass state and both link
registers. SRAM contents are kept but unused until PROGRAM is sent again.
``stim_ready`` and ``edge_valid`` fall after the first edge at which ``rst_n``
is low, stay 0 while any partition is in reset, and ``stim_ready`` rises within
8 cycles after ``rst_n`` rises. An edge vector is not transferred in a cycle in
which ``rst_n`` is low. A beat presented in
the first cycle of ``stim_ready`` is taken. A vector waiting at reset is lost.
A SUBSTEP after reset is an initialising one with empty programs, and sends an
all-zero vector.

A reset that meets work in progress has the outcomes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - At the first edge with ``rst_n`` low
     - Outcome
   * - A beat is presented with ``stim_valid`` and ``stim_ready`` high
     - The beat is not taken.
   * - Packets wait in the ingress buffer
     - They are lost. A NETLIST or XTABLE packet that left the buffer before
       that edge is written.
   * - A substep is running
     - It stops, and no edge vector is sent for its SUBSTEP. The partitions
       and the egress keep running at the first four edges, the one that
       sees ``rst_n`` low included, until the reset tree reaches them.
       Meanwhile only ``edge_data`` and ``edge_nonconv`` can change, with
       ``edge_valid`` at 0, and both are 0 once the egress is reset.
   * - An edge vector waits with ``edge_ready`` high
     - It is not transferred, and it is lost.

8.2 Latency
-----------

Latency counts clock edges from edge 0, the edge that registers the cause. The
bounds in the following table hold without contention.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Path
     - Bound (edges)
     - Edge 0
   * - West port to a lane's value file
     - 6
     - Beat taken into the ingress buffer
   * - Final-pass value to east port
     - 6
     - Result register of the last evaluation
   * - Cross-lane change to readable in every lane
     - 7
     - Result register of the exporting evaluation

A substep of one pass takes a fixed number of cycles plus the pass length
(from the E stage of the first bundle to the E stage of the last, in the
slowest lane). The pass length is thus the difference between the substep's
latency and that of a program of one bundle in each lane.

9 Partition ports
=================

9.1 Lane (``cpe_lane``)
-----------------------

The lane ports are listed in the following table. Every input and output is
registered inside the lane next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and the partition's synchronous reset from the reset tree,
       registered at the pin, so inputs at the first edge with ``rst_n`` high
       are ignored
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Two scan chains
   * - ``dist_valid``
     - in
     - 1
     - A distribution beat for this lane
   * - ``dist_kind``
     - in
     - 3
     - 0 VALUES, 1 NETLIST, 2 DIVIDER, 3 PROGRAM, 4 PASS, 5 COMMIT
   * - ``dist_data``
     - in
     - 137
     - Payload, see 9.3
   * - ``exp_valid``
     - out
     - 1
     - An export or token
   * - ``exp_kind``
     - out
     - 2
     - 0 export, 1 mark token, 2 end token
   * - ``exp_number``, ``exp_value``
     - out
     - 9, 1
     - Export number and new value
   * - ``exp_credit``
     - in
     - 1
     - One entry of the exchange's input buffer was freed
   * - ``imp_valid``
     - in
     - 2
     - Imports from bank 0 and bank 1
   * - ``imp_slot``, ``imp_value``
     - in
     - 20, 2
     - Destination slot (bank *j* in bits 10j+9:10j) and value
   * - ``bar_release``
     - in
     - 1
     - One barrier release
   * - ``pass_done``
     - out
     - 1
     - One-cycle pulse when the last bundle of the pass has passed W
   * - ``pass_feedback``
     - out
     - 1
     - The lane's feedback flag for the pass, valid with ``pass_done``
   * - ``dck_valid``
     - out
     - 4
     - Derived-clock writes of the bundle in W, one for each evaluation
   * - ``dck_clock``, ``dck_value``
     - out
     - 28, 4
     - Clock number (7 bits each) and value

9.2 Exchange (``cpe_exchange``)
-------------------------------

The exchange ports are listed in the following table. Lane *k* uses the slice
*k* of each vector. Every input and output is registered inside the exchange
next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As for the lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Two scan chains
   * - ``exp_valid``, ``exp_kind``, ``exp_number``, ``exp_value``
     - in
     - 4, 8, 36, 4
     - Lane exports and tokens
   * - ``exp_credit``
     - out
     - 4
     - Credit return to each lane
   * - ``imp_valid``, ``imp_slot``, ``imp_value``
     - out
     - 8, 80, 8
     - Imports to each lane (lane *k* in bits 2k+1:2k, 20k+19:20k, 2k+1:2k)
   * - ``bar_release``
     - out
     - 4
     - Release to each lane
   * - ``pass_done``, ``pass_feedback``
     - in
     - 4, 4
     - Lane pass status
   * - ``cfg_valid``, ``cfg_bank``, ``cfg_address``, ``cfg_entry``
     - in
     - 1, 1, 8, 64
     - XTABLE write
   * - ``seq_start``
     - in
     - 1
     - Start a substep
   * - ``seq_pass``
     - out
     - 1
     - Start the next pass in every lane
   * - ``seq_final``, ``seq_nonconv``
     - out
     - 1, 1
     - Pulse after the final pass, and whether it failed to converge
   * - ``seq_idle``
     - out
     - 1
     - Every end token of the last pass has arrived and every import is written

9.3 Distribution payload
------------------------

The lane payload ``dist_data`` is laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Kind
     - Fields of ``dist_data``
   * - VALUES
     - group 131:128, mask 127:64, values 63:0
   * - NETLIST
     - SRAM 136, address 135:128, word 127:0
   * - DIVIDER
     - divider 132:128, ratio 7:0
   * - PROGRAM
     - bundle count 8:0
   * - PASS
     - None. Starts a pass at bundle 0.
   * - COMMIT
     - None. Commits the pending latch and divider state. The passes from
       PROGRAM or reset to the first COMMIT form the initialising substep.

Bits that are not listed are ignored. The top sets ``dist_valid`` of every
lane for PROGRAM, PASS and COMMIT, and of the addressed lane for the other
kinds. Every lane sees a broadcast beat in the same cycle.

9.4 Export credits
------------------

The exchange has an input buffer of eight entries for each lane. A lane holds
eight credits after reset, spends one for every beat with ``exp_valid`` at 1,
and regains one for every cycle with ``exp_credit`` at 1. A lane sends only
while it holds a credit, so the input buffer never overflows. The exchange
returns a credit one edge after the entry leaves its buffer, for tokens as
for exports.

9.5 Partition port outcomes
---------------------------

The top drives the partition ports only as sections 2 to 8 describe. The
outcome of the remaining cases at a partition's own ports is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``dist_kind`` 6 or 7 with ``dist_valid`` at 1
     - Ignored by the lane.
   * - A VALUES, NETLIST, DIVIDER, PROGRAM or COMMIT beat while a pass runs,
       or PASS while a pass runs
     - Not specified. The top sends none.
   * - ``bar_release`` before the lane has reached its marked bundle
     - Counted. The marked bundle issues as soon as it reaches D, and the
       count is cleared by the next PASS. Whether that bundle sends its mark
       token is not specified.
   * - ``imp_valid`` on both ports for one slot
     - The slot takes 1 if either writes 1.
   * - ``exp_kind`` 3 at the exchange
     - Taken from the input buffer without a lookup, and its credit
       returned.
   * - ``cfg_valid`` while an export waits for the same bank
     - The table write holds the bank for its cycle, and the export is looked
       up in the next one.
   * - ``seq_start`` while a substep runs, or ``pass_done`` twice in a pass
     - Not specified. The top sends neither.
