#!/usr/bin/env python3
# ------------------------------------------------------------------
# cpe_model.py
# Reference model of the Felting-CPE substep
# ------------------------------------------------------------------

from collections import deque

# ------------------------------------------------------------------
# Sizes and codes
# ------------------------------------------------------------------

LANES          = 4
BUNDLES        = 256
SLOTS          = 1024
LATCHES        = 64
DIVIDERS       = 32
DERIVED_CLOCKS = 128
MAX_PASSES     = 8
VALUE_DEPTH    = 384

PKT_VALUES     = 1
PKT_NETLIST    = 2
PKT_XTABLE     = 3
PKT_DIVIDER    = 4
PKT_PROGRAM    = 5
PKT_SUBSTEP    = 6

OP_NOP         = 0
OP_BUF         = 1
OP_INV         = 2
OP_AND         = 3
OP_OR          = 4
OP_XOR         = 5
OP_XNOR        = 6
OP_MUX         = 7
OP_LATCH       = 8
OP_DIV         = 9

MASK_64        = (1 << 64) - 1
MASK_128       = (1 << 128) - 1

# Sources that each opcode reads as value-file slots
SOURCES_READ = {
    OP_BUF:   "a",
    OP_INV:   "a",
    OP_AND:   "ab",
    OP_OR:    "ab",
    OP_XOR:   "ab",
    OP_XNOR:  "ab",
    OP_MUX:   "abc",
    OP_LATCH: "ab",
    OP_DIV:   "a",
}


class ProgramError(Exception):
    pass


# ------------------------------------------------------------------
# Evaluation word
# ------------------------------------------------------------------

class Evaluation:
    __slots__ = ("opcode", "source_a", "source_b", "source_c", "destination",
                 "export", "export_number", "derived", "clock", "feedback",
                 "mark")

    def __init__(self, opcode=OP_NOP, source_a=0, source_b=0, source_c=0,
                 destination=0, export=0, export_number=0, derived=0,
                 clock=0, feedback=0, mark=0):
        self.opcode = opcode
        self.source_a = source_a
        self.source_b = source_b
        self.source_c = source_c
        self.destination = destination
        self.export = export
        self.export_number = export_number
        self.derived = derived
        self.clock = clock
        self.feedback = feedback
        self.mark = mark

    @classmethod
    def decode(cls, word):
        return cls(opcode=word & 0xF,
                   source_a=(word >> 4) & 0x3FF,
                   source_b=(word >> 14) & 0x3FF,
                   source_c=(word >> 24) & 0x3FF,
                   destination=(word >> 34) & 0x3FF,
                   export=(word >> 44) & 1,
                   export_number=(word >> 45) & 0x1FF,
                   derived=(word >> 54) & 1,
                   clock=(word >> 55) & 0x7F,
                   feedback=(word >> 62) & 1,
                   mark=(word >> 63) & 1)

    def encode(self):
        return ((self.opcode & 0xF)
                | (self.source_a & 0x3FF) << 4
                | (self.source_b & 0x3FF) << 14
                | (self.source_c & 0x3FF) << 24
                | (self.destination & 0x3FF) << 34
                | (self.export & 1) << 44
                | (self.export_number & 0x1FF) << 45
                | (self.derived & 1) << 54
                | (self.clock & 0x7F) << 55
                | (self.feedback & 1) << 62
                | (self.mark & 1) << 63)

    def active(self):
        return OP_BUF <= self.opcode <= OP_DIV

    def read_slots(self):
        if not self.active():
            return []
        fields = {"a": self.source_a, "b": self.source_b, "c": self.source_c}
        return [fields[name] for name in SOURCES_READ[self.opcode]]


# ------------------------------------------------------------------
# Packet encoders
# ------------------------------------------------------------------

def packet_values(lane, group, mask, values):
    return (PKT_VALUES << 252 | lane << 250 | group << 246
            | (mask & MASK_64) << 64 | (values & MASK_64))


def packet_netlist(lane, sram, address, word):
    return (PKT_NETLIST << 252 | lane << 250 | sram << 249 | address << 240
            | (word & MASK_128))


def packet_xtable(bank, address, entry):
    return PKT_XTABLE << 252 | bank << 249 | address << 240 | (entry & MASK_64)


def packet_divider(lane, divider, ratio):
    return PKT_DIVIDER << 252 | lane << 250 | divider << 240 | (ratio & 0xFF)


def packet_program(counts):
    word = PKT_PROGRAM << 252
    for lane, count in enumerate(counts):
        word |= (count & 0x1FF) << (9 * lane)
    return word


def packet_substep():
    return PKT_SUBSTEP << 252


def bundle_words(evaluations):
    """SRAM 0 and SRAM 1 words of a bundle of four evaluation words."""
    words = list(evaluations) + [0] * (4 - len(evaluations))
    return (words[1] << 64 | words[0], words[3] << 64 | words[2])


def xtable_entry(slots):
    """Entry from a mapping of lane to destination slot."""
    entry = 0
    for lane, slot in slots.items():
        entry |= (slot & 0x3FF | 1 << 10) << (11 * lane)
    return entry


# ------------------------------------------------------------------
# Substep outcome
# ------------------------------------------------------------------

class SubstepResult:
    def __init__(self, edge_data, nonconv, passes, initialising):
        self.edge_data = edge_data
        self.nonconv = nonconv
        self.passes = passes
        self.initialising = initialising
        # export_log[pass][lane][bundle] lists the changed export numbers
        self.export_log = []
        self.export_flags = []
        self.marks = []
        self.targets = {}
        self.stale_latches = 0

    def pass_cycles(self, pass_index=0):
        return predict_pass_cycles(self.export_log[pass_index],
                                   self.export_flags, self.marks, self.targets)


# ------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------

class CpeModel:
    def __init__(self, value_depth=VALUE_DEPTH):
        self.value_depth = value_depth
        self.sram = [[[0] * BUNDLES for _ in range(2)] for _ in range(LANES)]
        self.xtable = [[0] * 256 for _ in range(2)]
        self.reset()

    # --------------------------------------------------------------
    # Reset and program
    # --------------------------------------------------------------

    def reset(self):
        self.ratio = [[0] * DIVIDERS for _ in range(LANES)]
        self.counts = [0] * LANES
        self.clear_state()

    def clear_state(self):
        self.values = [[0] * SLOTS for _ in range(LANES)]
        self.latch = [[0] * LATCHES for _ in range(LANES)]
        self.divider = [[(0, 0, 0)] * DIVIDERS for _ in range(LANES)]
        self.current = 0
        self.previous = 0
        self.initialising = True
        self.values_slots = [set() for _ in range(LANES)]

    # --------------------------------------------------------------
    # Packets
    # --------------------------------------------------------------

    def apply(self, packet):
        kind = packet >> 252 & 0xF
        lane = packet >> 250 & 0x3
        if kind == PKT_VALUES:
            group = packet >> 246 & 0xF
            mask = packet >> 64 & MASK_64
            values = packet & MASK_64
            for bit in range(64):
                if mask >> bit & 1:
                    slot = 64 * group + bit
                    self.values[lane][slot] = values >> bit & 1
                    self.values_slots[lane].add(slot)
        elif kind == PKT_NETLIST:
            sram = packet >> 249 & 1
            address = packet >> 240 & 0xFF
            self.sram[lane][sram][address] = packet & MASK_128
        elif kind == PKT_XTABLE:
            bank = packet >> 249 & 1
            address = packet >> 240 & 0xFF
            self.xtable[bank][address] = packet & MASK_64
        elif kind == PKT_DIVIDER:
            self.ratio[lane][packet >> 240 & 0x1F] = packet & 0xFF
        elif kind == PKT_PROGRAM:
            self.counts = [packet >> (9 * k) & 0x1FF for k in range(LANES)]
            self.clear_state()
        elif kind == PKT_SUBSTEP:
            return self.substep()
        return None

    # --------------------------------------------------------------
    # Program decode and checks
    # --------------------------------------------------------------

    def bundles(self, lane):
        program = []
        for address in range(min(self.counts[lane], BUNDLES)):
            low = self.sram[lane][0][address]
            high = self.sram[lane][1][address]
            words = [low & MASK_64, low >> 64, high & MASK_64, high >> 64]
            program.append([Evaluation.decode(word) for word in words])
        return program

    def import_slots(self, number):
        entry = self.xtable[number & 1][number >> 1]
        slots = []
        for lane in range(LANES):
            field = entry >> (11 * lane) & 0x7FF
            if field >> 10:
                slots.append((lane, field & 0x3FF))
        return slots

    @staticmethod
    def segments(program):
        result = [[]]
        for index, bundle in enumerate(program):
            if bundle[0].mark:
                result.append([])
            result[-1].append(index)
        return result

    def check_program(self, programs):
        half = self.value_depth // 2
        writers = [dict() for _ in range(LANES)]
        pinned = [set(self.values_slots[lane]) for lane in range(LANES)]
        clocks = {}
        numbers = {}

        def add_writer(lane, slot, source):
            writers[lane].setdefault(slot, set()).add(source)

        for lane in range(LANES):
            for slot in self.values_slots[lane]:
                add_writer(lane, slot, ("values",))
            latches = set()
            dividers = set()
            for index, bundle in enumerate(programs[lane]):
                destinations = set()
                for position, evaluation in enumerate(bundle):
                    if not evaluation.active():
                        continue
                    where = "lane %d bundle %d evaluation %d" % (lane, index,
                                                                  position)
                    slot = evaluation.destination
                    if slot >= self.value_depth:
                        raise ProgramError("%s writes slot %d beyond the value "
                                           "file" % (where, slot))
                    flagged = (evaluation.export or evaluation.feedback
                               or evaluation.derived)
                    if flagged and slot < half:
                        raise ProgramError("%s flags slot %d in the lower half"
                                           % (where, slot))
                    if slot in destinations:
                        raise ProgramError("%s writes slot %d twice in one "
                                           "bundle" % (where, slot))
                    destinations.add(slot)
                    add_writer(lane, slot, ("evaluation", index, position))
                    if flagged or evaluation.opcode == OP_LATCH:
                        pinned[lane].add(slot)
                    if evaluation.opcode == OP_LATCH:
                        number = evaluation.source_c & 0x3F
                        if number in latches:
                            raise ProgramError("%s reuses latch %d"
                                               % (where, number))
                        latches.add(number)
                    if evaluation.opcode == OP_DIV:
                        number = evaluation.source_c & 0x1F
                        if number in dividers:
                            raise ProgramError("%s reuses divider %d"
                                               % (where, number))
                        dividers.add(number)
                    if evaluation.derived:
                        if evaluation.clock in clocks:
                            raise ProgramError("%s reuses derived clock %d"
                                               % (where, evaluation.clock))
                        clocks[evaluation.clock] = where
                    if evaluation.export:
                        number = evaluation.export_number
                        if number in numbers:
                            raise ProgramError("%s reuses export number %d"
                                               % (where, number))
                        numbers[number] = lane
                        for target, target_slot in self.import_slots(number):
                            add_writer(target, target_slot, ("import", number))
                            pinned[target].add(target_slot)
                for evaluation in bundle:
                    for slot in evaluation.read_slots():
                        if slot in destinations:
                            raise ProgramError("lane %d bundle %d reads slot %d "
                                               "written in the same bundle"
                                               % (lane, index, slot))

        for lane in range(LANES):
            for slot in pinned[lane]:
                sources = writers[lane].get(slot, set())
                if len(sources) > 1:
                    raise ProgramError("lane %d reuses pinned slot %d (%d "
                                       "writers)" % (lane, slot, len(sources)))
                if slot >= self.value_depth:
                    raise ProgramError("lane %d pins slot %d beyond the value "
                                       "file" % (lane, slot))

        # temporaries must be written earlier in the same pass
        for lane in range(LANES):
            written = set()
            for index, bundle in enumerate(programs[lane]):
                for evaluation in bundle:
                    for slot in evaluation.read_slots():
                        if slot not in pinned[lane] and slot not in written:
                            raise ProgramError("lane %d bundle %d reads "
                                               "temporary slot %d before it "
                                               "is written" % (lane, index,
                                                               slot))
                for evaluation in bundle:
                    if evaluation.active():
                        written.add(evaluation.destination)

        # an import landing in the segment that reads it is a race
        segments = [self.segments(programs[lane]) for lane in range(LANES)]
        for lane in range(LANES):
            for k, segment in enumerate(segments[lane]):
                for index in segment:
                    for evaluation in programs[lane][index]:
                        if not (evaluation.active() and evaluation.export):
                            continue
                        for target, slot in self.import_slots(
                                evaluation.export_number):
                            if target == lane or k >= len(segments[target]):
                                continue
                            for reader in segments[target][k]:
                                for other in programs[target][reader]:
                                    if slot in other.read_slots():
                                        raise ProgramError(
                                            "lane %d bundle %d reads slot %d "
                                            "that lane %d exports at the same "
                                            "level" % (target, reader, slot,
                                                       lane))
        return segments

    # --------------------------------------------------------------
    # Substep
    # --------------------------------------------------------------

    def substep(self):
        programs = [self.bundles(lane) for lane in range(LANES)]
        segments = self.check_program(programs)
        depth = max(len(lane_segments) for lane_segments in segments)
        latch_pending = [dict() for _ in range(LANES)]
        divider_pending = [dict() for _ in range(LANES)]
        export_log = []
        first_latches = []
        stale_latches = 0
        feedback = False

        for _ in range(MAX_PASSES):
            feedback = False
            log = [[[] for _ in programs[lane]] for lane in range(LANES)]
            for k in range(depth):
                imports = []
                for lane in range(LANES):
                    if k >= len(segments[lane]):
                        continue
                    for index in segments[lane][k]:
                        changed = self.run_bundle(lane, programs[lane][index],
                                                  latch_pending[lane],
                                                  divider_pending[lane],
                                                  imports)
                        log[lane][index] = [number for number, _ in changed[0]]
                        feedback |= changed[1]
                for number, value in imports:
                    for target, slot in self.import_slots(number):
                        self.values[target][slot] = value
            export_log.append(log)
            if len(export_log) == 1:
                first_latches = [dict(pending) for pending in latch_pending]
            if not feedback:
                break

        # latches that a later pass corrected
        for lane in range(LANES):
            for number, state in latch_pending[lane].items():
                if first_latches[lane].get(number) != state:
                    stale_latches += 1

        # commit
        for lane in range(LANES):
            for number, state in latch_pending[lane].items():
                self.latch[lane][number] = state
            for number, state in divider_pending[lane].items():
                self.divider[lane][number] = state

        # edge vector
        initialising = self.initialising
        if initialising:
            edge_data = 0
        else:
            rise = self.current & ~self.previous & MASK_128
            fall = self.previous & ~self.current & MASK_128
            edge_data = fall << 128 | rise
        self.previous = self.current
        self.initialising = False

        result = SubstepResult(edge_data, int(feedback), len(export_log),
                               initialising)
        result.export_log = export_log
        result.export_flags = [[sum(1 for e in bundle if e.export)
                                for bundle in programs[lane]]
                               for lane in range(LANES)]
        result.marks = [[bundle[0].mark for bundle in programs[lane]]
                        for lane in range(LANES)]
        for lane in range(LANES):
            for bundle in programs[lane]:
                for evaluation in bundle:
                    if evaluation.active() and evaluation.export:
                        number = evaluation.export_number
                        result.targets[number] = [
                            target for target, _ in self.import_slots(number)]
        result.stale_latches = stale_latches
        return result

    def run_bundle(self, lane, bundle, latch_pending, divider_pending, imports):
        values = self.values[lane]
        results = []
        for evaluation in bundle:
            if not evaluation.active():
                results.append(None)
                continue
            a = values[evaluation.source_a]
            b = values[evaluation.source_b]
            c = values[evaluation.source_c]
            opcode = evaluation.opcode
            if opcode == OP_BUF:
                result = a
            elif opcode == OP_INV:
                result = a ^ 1
            elif opcode == OP_AND:
                result = a & b
            elif opcode == OP_OR:
                result = a | b
            elif opcode == OP_XOR:
                result = a ^ b
            elif opcode == OP_XNOR:
                result = a ^ b ^ 1
            elif opcode == OP_MUX:
                result = b if c else a
            elif opcode == OP_LATCH:
                number = evaluation.source_c & 0x3F
                result = a if b else self.latch[lane][number]
                latch_pending[number] = result
            else:
                number = evaluation.source_c & 0x1F
                result = self.divide(lane, number, a, divider_pending)
            results.append(result)

        changed_exports = []
        feedback = False
        for evaluation, result in zip(bundle, results):
            if result is None:
                continue
            old = values[evaluation.destination]
            values[evaluation.destination] = result
            if evaluation.export and result != old:
                changed_exports.append((evaluation.export_number, result))
            if evaluation.feedback and result != old:
                feedback = True
            if evaluation.derived:
                bit = 1 << evaluation.clock
                self.current = (self.current | bit) if result else (
                    self.current & ~bit)
        imports.extend(changed_exports)
        return changed_exports, feedback

    def divide(self, lane, number, source, pending):
        count, output, last = self.divider[lane][number]
        ratio = self.ratio[lane][number]
        if not self.initialising and last == 0 and source == 1:
            if ratio != 0 and count == ratio - 1:
                count = 0
                output ^= 1
            else:
                count = (count + 1) & 0xFF
        pending[number] = (count, output, source)
        return output


# ------------------------------------------------------------------
# Pass length
# ------------------------------------------------------------------

# Cycle offsets, counted from the E stage of the exporting bundle (t):
# the export leaves the lane at t+2, is looked up at t+3 at the earliest and
# is written into the reading lane at edge t+7, so a bundle reads it in E at
# t+8. A release leaves the exchange one cycle after the last mark token is
# taken and reaches the lane four edges later, one edge behind that lane's
# last import, and the marked bundle enters E in the cycle after.
EXPORT_DEPART   = 2
IMPORT_WRITE    = 4
RELEASE_DELAY   = 4
CREDIT_RETURN   = 2
EXPORT_CREDITS  = 8
QUEUE_ENTRIES   = 16


def predict_pass_cycles(changed, flags, marks, targets):
    """E stage of the first bundle to E stage of the last, slowest lane.

    changed[lane][bundle] lists the export numbers that change in the pass,
    flags[lane][bundle] counts export flags, marks[lane][bundle] is the
    mark bit of each bundle and targets maps an export number to the lanes
    that import it.
    """
    lanes = len(changed)
    length = [len(changed[lane]) for lane in range(lanes)]
    next_bundle = [0] * lanes
    last_e = [None] * lanes
    e_cycle = [[None] * length[lane] for lane in range(lanes)]
    queue = [deque() for _ in range(lanes)]
    exchange = [deque() for _ in range(lanes)]
    credits = [EXPORT_CREDITS] * lanes
    credit_back = []
    marks_seen = [0] * lanes
    ended = [False] * lanes
    releases = [dict() for _ in range(lanes)]
    released = 0
    last_import = [-1] * lanes
    pointer = [0, 0]
    mark_count = [sum(marks[lane]) for lane in range(lanes)]
    total_marks = max(mark_count) if mark_count else 0
    mark_index = [0] * lanes

    for lane in range(lanes):
        if length[lane] == 0:
            ended[lane] = True

    cycle = 0
    limit = 100000
    while cycle < limit:
        # credits regained
        for when, lane in list(credit_back):
            if when == cycle:
                credits[lane] += 1
        credit_back = [(w, l) for w, l in credit_back if w > cycle]

        # bundle issue into E
        for lane in range(lanes):
            b = next_bundle[lane]
            if b >= length[lane]:
                continue
            if marks[lane][b]:
                k = mark_index[lane] + 1
                if k not in releases[lane] or cycle < releases[lane][k] + 1:
                    continue
            # the queue already holds the changed exports of bundles in E
            # and W, so only their unchanged flags are still reserved
            reserved = sum(flags[lane][x] - len(changed[lane][x])
                           for x in range(max(0, b - 2), b)
                           if e_cycle[lane][x] >= cycle - 2)
            if QUEUE_ENTRIES - len(queue[lane]) - reserved < flags[lane][b]:
                continue
            e_cycle[lane][b] = cycle
            last_e[lane] = cycle
            if marks[lane][b]:
                mark_index[lane] += 1
            for number in changed[lane][b]:
                queue[lane].append(("export", number, cycle + EXPORT_DEPART))
            if b + 1 == length[lane]:
                queue[lane].append(("end", None, cycle + EXPORT_DEPART))
            elif marks[lane][b + 1]:
                queue[lane].append(("mark", None, cycle + EXPORT_DEPART))
            next_bundle[lane] = b + 1

        # lane port, one item a cycle against credits
        for lane in range(lanes):
            if queue[lane] and queue[lane][0][2] <= cycle and credits[lane]:
                item = queue[lane].popleft()
                credits[lane] -= 1
                exchange[lane].append((item[0], item[1], cycle + 1))

        # exchange lookups, one a bank, oldest item of each lane only
        taken = set()
        for bank in range(2):
            for offset in range(lanes):
                lane = (pointer[bank] + offset) % lanes
                if lane in taken or not exchange[lane]:
                    continue
                kind, number, ready = exchange[lane][0]
                if kind != "export" or ready > cycle or number & 1 != bank:
                    continue
                exchange[lane].popleft()
                taken.add(lane)
                credit_back.append((cycle + CREDIT_RETURN, lane))
                pointer[bank] = (lane + 1) % lanes
                for target in targets.get(number, []):
                    last_import[target] = max(last_import[target],
                                              cycle + IMPORT_WRITE)
                break
        for lane in range(lanes):
            if lane in taken or not exchange[lane]:
                continue
            kind, number, ready = exchange[lane][0]
            if kind == "export" or ready > cycle:
                continue
            exchange[lane].popleft()
            credit_back.append((cycle + CREDIT_RETURN, lane))
            if kind == "mark":
                marks_seen[lane] += 1
            else:
                ended[lane] = True

        # barrier release
        while released < total_marks:
            k = released + 1
            if all(ended[lane] or marks_seen[lane] >= k
                   for lane in range(lanes)):
                for lane in range(lanes):
                    releases[lane][k] = max(cycle + RELEASE_DELAY,
                                            last_import[lane] + 1)
                released += 1
            else:
                break

        if all(next_bundle[lane] >= length[lane] for lane in range(lanes)):
            break
        cycle += 1

    if cycle >= limit:
        raise RuntimeError("pass timing did not finish")
    finished = [value for value in last_e if value is not None]
    return max(finished) if finished else 0
