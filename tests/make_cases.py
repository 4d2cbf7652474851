#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py
# Generates the testbench stimulus and expected vectors
# ------------------------------------------------------------------

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import cpe_model as cpe                                     # noqa: E402
from cpe_model import (OP_BUF, OP_INV, OP_AND, OP_OR, OP_XOR,  # noqa: E402
                       OP_XNOR, OP_MUX, OP_LATCH, OP_DIV)

# ------------------------------------------------------------------
# Slot layout
# ------------------------------------------------------------------

# Every case stays below slot 384 and keeps flagged nets at 256 and above,
# so one set of cases serves any VALUE_DEPTH from 384 to 512. The
# old-value sweep of export_burst is the exception, because it flags every
# slot of the upper half of the model's 384-slot file.
SLOT_LIMIT        = 384
FLAGGED_BASE      = 256
UPPER_HALF        = cpe.VALUE_DEPTH // 2
IMPORT_BASE       = 16
TEMPORARY_BASE    = 144
OLD_VALUE_EXPORTS = 128

# ------------------------------------------------------------------
# Stream entry codes
# ------------------------------------------------------------------

KIND_BEAT      = 1
KIND_IDLE      = 2
KIND_RESET     = 3
KIND_END       = 4

EDGE_KEEP      = 0
EDGE_HIGH      = 1
EDGE_RANDOM    = 2
EDGE_TOGGLE    = 3
EDGE_LOW       = 4

GAP_LIMIT      = 4095
LENGTH_LIMIT   = 15

OPCODES_2      = (OP_AND, OP_OR, OP_XOR, OP_XNOR)


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

class Net:
    def __init__(self, ident, lane, level, opcode, inputs, kind="gate"):
        self.ident = ident
        self.lane = lane
        self.level = level
        self.opcode = opcode
        self.inputs = list(inputs)
        self.kind = kind
        self.number = 0
        self.clock = None
        self.order = 1.0
        self.value = 0
        self.sent = None
        self.readers = []
        self.export = False
        self.feedback = False
        self.importers = set()
        self.slot = None
        self.import_slots = {}
        self.export_number = None
        self.bundle = None
        self.period = 1
        self.phase = 0
        self.stateful = False
        self.clock_source = None

    def flagged(self):
        return self.export or self.feedback or self.clock is not None

    def pinned(self):
        return (self.flagged() or self.kind == "input"
                or self.opcode == OP_LATCH)


class Network:
    def __init__(self):
        self.nets = []
        self.latches = [0] * cpe.LANES
        self.dividers = [0] * cpe.LANES
        self.ratios = [dict() for _ in range(cpe.LANES)]
        self.clocks = 0

    def _add(self, net):
        self.nets.append(net)
        for source in net.inputs:
            source.readers.append(net)
        return net

    def input(self, lane, value=0):
        net = Net(len(self.nets), lane, -1, None, [], kind="input")
        net.value = value
        return self._add(net)

    def gate(self, lane, level, opcode, *inputs, order=1.0):
        count = {OP_BUF: 1, OP_INV: 1, OP_MUX: 3}.get(opcode, 2)
        require(len(inputs) == count, "opcode %d takes %d inputs"
                % (opcode, count))
        net = Net(len(self.nets), lane, level, opcode, inputs)
        net.order = order
        return self._add(net)

    def latch(self, lane, level, data, enable, order=1.0):
        net = Net(len(self.nets), lane, level, OP_LATCH, [data, enable])
        net.number = self.latches[lane]
        net.order = order
        self.latches[lane] += 1
        require(net.number < cpe.LATCHES, "latches exhausted")
        return self._add(net)

    def divider(self, lane, level, source, ratio, order=1.0):
        net = Net(len(self.nets), lane, level, OP_DIV, [source])
        net.number = self.dividers[lane]
        net.order = order
        self.dividers[lane] += 1
        require(net.number < cpe.DIVIDERS, "dividers exhausted")
        self.ratios[lane][net.number] = ratio
        return self._add(net)

    def ring(self, top_lane, top_level, low_lane, low_level, enable):
        """Inverter loop that oscillates while enable is 1."""
        top = Net(len(self.nets), top_lane, top_level, OP_INV, [])
        self.nets.append(top)
        low = self.gate(low_lane, low_level, OP_AND, top, enable)
        top.inputs = [low]
        low.readers.append(top)
        return top, low

    def derive(self, net):
        if net.clock is None:
            require(self.clocks < cpe.DERIVED_CLOCKS, "derived clocks exhausted")
            net.clock = self.clocks
            self.clocks += 1
        return net

    def gates(self, lane=None):
        return [net for net in self.nets if net.kind == "gate"
                and (lane is None or net.lane == lane)]

    def inputs(self):
        return [net for net in self.nets if net.kind == "input"]

    # --------------------------------------------------------------
    # Lowering to bundles, slots and table entries
    # --------------------------------------------------------------

    def build(self, rng, order="early", full_marks=False, layout="packed",
              numbering=None, garbage=False, mark_empty_lanes=False):
        for net in self.nets:
            net.export = False
            net.feedback = False
            net.importers = set()
            net.slot = None
            net.import_slots = {}
            net.export_number = None

        # cross-lane reads and feedback
        for net in self.gates():
            for source in net.inputs:
                if source.kind == "input":
                    require(source.lane == net.lane,
                            "input %d read from lane %d" % (source.ident,
                                                            net.lane))
                    continue
                require(source.level != net.level,
                        "net %d reads net %d of its own level"
                        % (net.ident, source.ident))
                if source.lane != net.lane:
                    source.export = True
                    source.importers.add(net.lane)
                if source.level > net.level:
                    source.feedback = True

        top = max([net.level for net in self.gates()] + [0])
        program = Program(self)
        for lane in range(cpe.LANES):
            program.lanes.append(self._place(lane, top, order, full_marks,
                                             mark_empty_lanes))
        for lane in range(cpe.LANES):
            self._slots(lane, program.lanes[lane], layout, rng)
        self._numbers(program, numbering)
        program.encode(rng if garbage else None)
        return program

    def _place(self, lane, top, order, full_marks, mark_empty_lanes):
        gates = self.gates(lane)
        last = max([net.level for net in gates] + [-1])
        if full_marks and (gates or mark_empty_lanes):
            last = top
        bundles = []
        for level in range(last + 1):
            members = [net for net in gates if net.level == level]
            if order == "early":
                key = (lambda net: (0 if net.export else 1, net.order,
                                    net.ident))
            elif order == "late":
                key = (lambda net: (1 if net.export else 0, net.order,
                                    net.ident))
            else:
                key = (lambda net: (net.order, net.ident))
            members.sort(key=key)
            if not members and level > 0:
                bundles.append({"mark": 1, "nets": []})
                continue
            for start in range(0, len(members), 4):
                chunk = members[start:start + 4]
                mark = 1 if level > 0 and start == 0 else 0
                bundles.append({"mark": mark, "nets": chunk})
        require(len(bundles) <= cpe.BUNDLES, "lane %d has %d bundles"
                % (lane, len(bundles)))
        for index, bundle in enumerate(bundles):
            for net in bundle["nets"]:
                net.bundle = index
        return bundles

    def _slots(self, lane, bundles, layout, rng):
        gates = [net for bundle in bundles for net in bundle["nets"]]
        flagged = [net for net in gates if net.flagged()]
        pinned = [net for net in self.inputs() if net.lane == lane]
        pinned += [net for net in gates
                   if not net.flagged() and net.opcode == OP_LATCH]
        imports = [net for net in self.gates() if lane in net.importers]
        temporaries = [net for net in gates if not net.pinned()]

        upper = list(range(FLAGGED_BASE, SLOT_LIMIT))
        lower = list(range(0, FLAGGED_BASE))
        if layout == "packed":
            flagged_order = upper
            pinned_order = lower[::-1] + upper[::-1]
            temporary_order = lower + upper
        elif layout == "interleave":
            flagged_order = upper[0::2]
            pinned_order = lower[0::2] + upper[1::2][::-1]
            temporary_order = lower[1::2] + upper[1::2] + lower[0::2]
        elif layout == "swap":
            flagged_order = upper[1::2] + upper[0::2]
            pinned_order = lower[1::2] + lower[0::2]
            temporary_order = upper[0::2] + lower[0::2] + lower[1::2]
        elif layout == "shuffle":
            flagged_order = upper[:]
            rng.shuffle(flagged_order)
            pinned_order = lower + upper
            rng.shuffle(pinned_order)
            temporary_order = lower + upper
            rng.shuffle(temporary_order)
        else:
            raise CaseError("unknown layout %s" % layout)

        used = set()

        def take(order_list, what):
            for slot in order_list:
                if slot not in used:
                    used.add(slot)
                    return slot
            raise CaseError("lane %d has no slot left for %s" % (lane, what))

        for net in flagged:
            net.slot = take(flagged_order, "a flagged net")
        for net in pinned:
            net.slot = take(pinned_order, "a pinned net")
        for net in imports:
            net.import_slots[lane] = take(pinned_order, "an import")

        # temporaries reuse a slot once its last reader has issued
        free = [slot for slot in temporary_order if slot not in used]
        releases = {}
        for net in temporaries:
            last = max([reader.bundle for reader in net.readers
                        if reader.lane == lane] + [net.bundle])
            releases.setdefault(last, []).append(net)
        rank = {slot: index for index, slot in enumerate(temporary_order)}
        for index, bundle in enumerate(bundles):
            for net in bundle["nets"]:
                if net.pinned():
                    continue
                require(free, "lane %d runs out of temporary slots" % lane)
                free.sort(key=lambda slot: rank[slot])
                net.slot = free.pop(0)
            for net in releases.get(index, []):
                free.append(net.slot)

    def _numbers(self, program, numbering):
        next_address = [0, 0]
        taken = set()
        for lane in range(cpe.LANES):
            index = 0
            for bundle in program.lanes[lane]:
                for net in bundle["nets"]:
                    if not net.export:
                        continue
                    if numbering is not None:
                        number = numbering(lane, index, net)
                    else:
                        bank = (index + lane) % 2
                        number = next_address[bank] << 1 | bank
                        next_address[bank] += 1
                    require(number not in taken and number < 512,
                            "export number %d" % number)
                    taken.add(number)
                    net.export_number = number
                    index += 1


# ------------------------------------------------------------------
# Lowered program
# ------------------------------------------------------------------

class Program:
    def __init__(self, network):
        self.network = network
        self.lanes = []
        self.words = []
        self.xtable = {}
        self.counts = []

    def counts_packet(self, counts=None):
        return cpe.packet_program(counts or self.counts)

    def encode(self, rng):
        def slot_of(net, lane):
            return net.slot if net.lane == lane else net.import_slots[lane]

        def filler():
            return rng.randrange(1024) if rng else 0

        self.words = []
        for lane, bundles in enumerate(self.lanes):
            lane_words = []
            for bundle in bundles:
                words = []
                for position in range(4):
                    if position < len(bundle["nets"]):
                        net = bundle["nets"][position]
                        fields = [slot_of(source, lane)
                                  for source in net.inputs]
                        evaluation = cpe.Evaluation(
                            opcode=net.opcode,
                            source_a=fields[0],
                            source_b=fields[1] if len(fields) > 1 else filler(),
                            source_c=fields[2] if len(fields) > 2 else filler(),
                            destination=net.slot,
                            export=int(net.export),
                            export_number=net.export_number or 0,
                            derived=int(net.clock is not None),
                            clock=net.clock or 0,
                            feedback=int(net.feedback))
                        if net.opcode == OP_LATCH:
                            evaluation.source_c = net.number | (
                                filler() & 0xF) << 6
                        elif net.opcode == OP_DIV:
                            evaluation.source_c = net.number | (
                                filler() & 0x1F) << 5
                        word = evaluation.encode()
                    elif rng:
                        word = rng.getrandbits(63) & ~0xF
                        word |= rng.choice([0, 10, 11, 12, 13, 14, 15])
                        word |= rng.getrandbits(1) << 63
                    else:
                        word = 0
                    if position == 0:
                        word = word & ~(1 << 63) | bundle["mark"] << 63
                    words.append(word)
                lane_words.append(words)
            self.words.append(lane_words)
        self.counts = [len(bundles) for bundles in self.lanes]

        self.xtable = {}
        for net in self.network.gates():
            if not net.export:
                continue
            entry = cpe.xtable_entry(net.import_slots)
            if rng:
                entry |= rng.getrandbits(20) << 44
                for lane in range(cpe.LANES):
                    if lane not in net.import_slots:
                        entry |= rng.randrange(1024) << (11 * lane)
            number = net.export_number
            self.xtable[(number & 1, number >> 1)] = entry

    # --------------------------------------------------------------
    # Configuration packets
    # --------------------------------------------------------------

    def netlist_packets(self, rng=None, lanes=None, previous=None):
        packets = []
        for lane, lane_words in enumerate(self.words):
            if lanes is not None and lane not in lanes:
                continue
            for address, words in enumerate(lane_words):
                low, high = cpe.bundle_words(words)
                old = (None, None)
                if previous and address < len(previous.words[lane]):
                    old = cpe.bundle_words(previous.words[lane][address])
                for sram, word in ((0, low), (1, high)):
                    if word == old[sram]:
                        continue
                    packet = cpe.packet_netlist(lane, sram, address, word)
                    if rng:
                        packet |= rng.getrandbits(112) << 128
                        packet |= rng.getrandbits(1) << 248
                    packets.append(packet)
        return packets

    def xtable_packets(self, rng=None):
        packets = []
        for (bank, address), entry in sorted(self.xtable.items()):
            packet = cpe.packet_xtable(bank, address, entry)
            if rng:
                packet |= rng.getrandbits(176) << 64
                packet |= rng.getrandbits(2) << 250
                packet |= rng.getrandbits(1) << 248
            packets.append(packet)
        return packets

    def divider_packets(self, rng=None):
        packets = []
        for lane, ratios in enumerate(self.network.ratios):
            for number, ratio in sorted(ratios.items()):
                packet = cpe.packet_divider(lane, number, ratio)
                if rng:
                    packet |= rng.getrandbits(232) << 8
                    packet &= ~(0x1F << 240)
                    packet |= number << 240
                    packet &= ~(0x3F << 250)
                    packet |= (cpe.PKT_DIVIDER << 2 | lane) << 250
                packets.append(packet)
        return packets


def values_packets(nets, full=False, rng=None):
    """VALUES packets for the inputs whose value differs from the one sent."""
    groups = {}
    for net in nets:
        if not full and net.sent == net.value:
            continue
        key = (net.lane, net.slot // 64)
        mask, values = groups.get(key, (0, 0))
        bit = net.slot % 64
        groups[key] = (mask | 1 << bit, values | net.value << bit)
        net.sent = net.value
    packets = []
    for (lane, group), (mask, values) in sorted(groups.items()):
        if rng:
            values |= rng.getrandbits(64) & ~mask
        packet = cpe.packet_values(lane, group, mask, values)
        if rng:
            packet |= rng.getrandbits(118) << 128
        packets.append(packet)
    return packets


def forget_sent(nets):
    for net in nets:
        net.sent = None



# ------------------------------------------------------------------
# Directed program
# ------------------------------------------------------------------

class Directed:
    """Program laid out word by word, for sweeps over slots and numbers."""

    def __init__(self):
        self.bundles = [[] for _ in range(cpe.LANES)]
        self.inputs = []
        self.xtable = {}
        self.ratios = {}
        self.used = [set() for _ in range(cpe.LANES)]
        self.roles = {}

    def claim(self, lane, slot):
        require(0 <= slot < SLOT_LIMIT and slot not in self.used[lane],
                "lane %d slot %d claimed twice" % (lane, slot))
        self.used[lane].add(slot)
        return slot

    def input(self, lane, slot, value=0, role="random"):
        net = Net(len(self.inputs), lane, -1, None, [], kind="input")
        net.slot = self.claim(lane, slot)
        net.value = value
        self.inputs.append(net)
        self.roles.setdefault(role, []).append(net)
        return net

    def role(self, name):
        return self.roles.get(name, [])

    def bundle(self, lane, evaluations, mark=0):
        """evaluations holds up to four Evaluation objects or None."""
        words = list(evaluations) + [None] * (4 - len(evaluations))
        self.bundles[lane].append((mark, words))
        return len(self.bundles[lane]) - 1

    def words(self, lane, address):
        mark, evaluations = self.bundles[lane][address]
        encoded = [evaluation.encode() if evaluation else 0
                   for evaluation in evaluations]
        encoded[0] = encoded[0] & ~(1 << 63) | mark << 63
        return cpe.bundle_words(encoded)

    def counts(self):
        return [len(bundles) for bundles in self.bundles]

    def counts_packet(self):
        return cpe.packet_program(self.counts())

    def netlist_packets(self, previous=None):
        """Every SRAM word, or only those that differ from previous."""
        packets = []
        for lane in range(cpe.LANES):
            for address in range(len(self.bundles[lane])):
                pair = self.words(lane, address)
                old = None
                if previous and address < len(previous.bundles[lane]):
                    old = previous.words(lane, address)
                for sram in range(2):
                    if old is None or old[sram] != pair[sram]:
                        packets.append(cpe.packet_netlist(lane, sram, address,
                                                          pair[sram]))
        return packets

    def xtable_packets(self, previous=None):
        packets = []
        for number, slots in sorted(self.xtable.items()):
            entry = cpe.xtable_entry(slots)
            if previous and previous.xtable.get(number) == slots:
                continue
            packets.append(cpe.packet_xtable(number & 1, number >> 1, entry))
        return packets

    def divider_packets(self, previous=None):
        return [cpe.packet_divider(lane, number, ratio)
                for (lane, number), ratio in sorted(self.ratios.items())
                if not previous or previous.ratios.get((lane, number))
                != ratio]

    def load(self, case, previous=None):
        case.beats(self.netlist_packets(previous))
        case.beats(self.xtable_packets(previous))
        case.beats(self.divider_packets(previous))
        case.beat(self.counts_packet())
        forget_sent(self.inputs)
        case.beats(values_packets(self.inputs, full=True))
        return case.substep()

    def step(self, case, **options):
        case.beats(values_packets(self.inputs))
        return case.substep(**options)

# ------------------------------------------------------------------
# Stream and expected vectors
# ------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = cpe.CpeModel()
        self.entries = []
        self.results = []
        self.figure = 0

    def add(self, kind, packet=0, gap=0, doomed=False, wait_idle=False,
            wait_edge=False, held=False, edge=EDGE_KEEP, measure=False,
            reference=False, lost=False, length=0):
        require(0 <= gap <= GAP_LIMIT, "gap %d" % gap)
        require(0 <= length <= LENGTH_LIMIT, "reset length %d" % length)
        control = (kind | int(doomed) << 4 | int(wait_idle) << 5
                   | int(wait_edge) << 6 | int(held) << 7 | edge << 8
                   | int(measure) << 11 | int(reference) << 12
                   | int(lost) << 13 | gap << 16 | length << 28)
        self.entries.append((control, packet))

    def beat(self, packet, lost=False, **options):
        self.add(KIND_BEAT, packet, lost=lost, **options)

        # A lost beat never reaches the model, so a SUBSTEP must not be
        # lost or the vectors would be numbered out of step.
        if lost:
            require(packet >> 252 != cpe.PKT_SUBSTEP, "lost SUBSTEP")
            return None
        result = self.model.apply(packet)
        if result is not None:
            self.results.append(result)
        return result

    def beats(self, packets, gap=0, **options):
        for packet in packets:
            self.beat(packet, gap=gap, **options)

    def idle(self, gap=0, **options):
        self.add(KIND_IDLE, 0, gap=gap, **options)

    def reset(self, delay, length, doomed=(), **options):
        """Reset after delay cycles; doomed beats go out meanwhile.
        Reset clears what the other doomed beats write, but SRAM and
        table writes stay, so those that the block drops are marked lost."""
        self.add(KIND_RESET, 0, gap=delay, length=length, **options)
        for packet, beat_options in doomed:
            self.beat(packet, doomed=True, **beat_options)
        self.model.reset()

    def substep(self, **options):
        return self.beat(cpe.packet_substep(), **options)

    def load(self, program, rng=None, gap=0, netlist=True, xtable=True):
        if netlist:
            self.beats(program.netlist_packets(rng), gap=gap)
        if xtable:
            self.beats(program.xtable_packets(rng), gap=gap)
        self.beats(program.divider_packets(rng), gap=gap)
        self.beat(program.counts_packet(), gap=gap)
        forget_sent(program.network.inputs())

    def values(self, program, full=False, rng=None, gap=0, **options):
        packets = values_packets(program.network.inputs(), full, rng)
        self.beats(packets, gap=gap, **options)
        return len(packets)

    def write(self, root):
        self.add(KIND_END, self.figure
                 | sum(1 for _, p in self.entries
                       if p >> 252 == cpe.PKT_SUBSTEP) << 16)
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        banner = "// Generated by tests/make_cases.py (case %s)\n" % self.name
        # The packet header is rotated to the bottom so that leading zeros
        # can be left out of the line, which keeps the files small.
        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            handle.write(banner)
            for control, packet in self.entries:
                payload = (packet & (1 << 240) - 1) << 16 | packet >> 240
                handle.write("%x\n" % (payload << 32 | control))
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.write(banner)
            for result in self.results:
                status = (min(result.passes, 15) << 4
                          | int(result.initialising) << 1 | result.nonconv)
                handle.write("%02x%064x\n" % (status, result.edge_data))


# ------------------------------------------------------------------
# Random clock network
# ------------------------------------------------------------------

class RandomNetwork:
    """Levelized clock network with inputs, gates, latches and dividers."""

    def __init__(self, rng, lanes=(0, 1, 2, 3), levels=5, width=(3, 8),
                 cross=0.3, feedback=0, clock_gates=0, dividers=0,
                 derived=8, clock_inputs=3, control_inputs=4,
                 ratios=(1, 2, 3, 5), network=None, reach=None):
        self.rng = rng
        self.reach = reach
        self.network = network or Network()
        self.lanes = list(lanes)
        self.levels = levels
        self.clock_nets = {lane: [] for lane in self.lanes}
        self.clock_inputs = []
        self.control_inputs = []
        for lane in self.lanes:
            for _ in range(clock_inputs):
                net = self.network.input(lane, rng.getrandbits(1))
                net.period = rng.choice([1, 1, 2, 3])
                self.clock_inputs.append(net)
                self.clock_nets[lane].append(net)
            for _ in range(control_inputs):
                self.control_inputs.append(
                    self.network.input(lane, rng.getrandbits(1)))

        feedback_left = feedback
        for level in range(levels):
            for lane in self.lanes:
                for _ in range(rng.randint(*width)):
                    use_feedback = (feedback_left > 0 and level < levels - 1
                                    and rng.random() < 0.3)
                    net = self._random_gate(lane, level, cross, use_feedback)
                    if use_feedback:
                        feedback_left -= 1
                    if net.opcode in (OP_MUX, OP_BUF, OP_AND, OP_OR):
                        self.clock_nets[lane].append(net)

        for lane in self.lanes:
            for _ in range(clock_gates):
                self.clock_gate(lane)
            for _ in range(dividers):
                if levels < 2:
                    break
                level = rng.randrange(1, levels)
                source = self._clock_source(lane, level)
                self.network.divider(lane, level, source, rng.choice(ratios))

        for lane in self.lanes:
            gates = self.network.gates(lane)
            sinks = [net for net in gates if not net.readers]
            others = [net for net in gates if net.readers]
            rng.shuffle(others)
            for net in (sinks + others)[:derived]:
                self.network.derive(net)

    def _clock_source(self, lane, level):
        choices = [net for net in self.clock_nets[lane] if net.level < level]
        return self.rng.choice(choices)

    def clock_gate(self, lane):
        """Latch plus AND, with the latch open while the clock is low."""
        if self.levels < 3:
            return None
        level = self.rng.randrange(0, self.levels - 2)
        clock = self._clock_source(lane, level)
        inverted = self.network.gate(lane, level, OP_INV, clock)
        enable = self._pick(lane, level + 1, 0.0)
        latch = self.network.latch(lane, level + 1, enable, inverted)
        gated = self.network.gate(lane, level + 2, OP_AND, clock, latch)
        self.network.derive(gated)
        return gated

    def _pick(self, lane, level, cross):
        rng = self.rng
        lowest = level - self.reach if self.reach else -1
        own = [net for net in self.network.nets
               if net.lane == lane and net.level < level
               and (net.kind == "input" or net.level >= lowest)]
        if rng.random() < cross:
            other = [net for net in self.network.gates()
                     if net.lane != lane and net.level < level]
            if other:
                own = other
        unread = [net for net in own if not net.readers]
        if unread and rng.random() < 0.6:
            return rng.choice(unread)
        return rng.choice(own)

    def _random_gate(self, lane, level, cross, use_feedback):
        rng = self.rng
        opcode = rng.choice([OP_MUX, OP_MUX, OP_MUX, OP_AND, OP_AND, OP_OR,
                             OP_OR, OP_XOR, OP_XNOR, OP_INV, OP_INV, OP_BUF])
        count = {OP_BUF: 1, OP_INV: 1, OP_MUX: 3}.get(opcode, 2)
        inputs = [self._pick(lane, level, cross) for _ in range(count)]
        if opcode == OP_MUX:
            inputs[0] = self._clock_source(lane, level) \
                if rng.random() < 0.7 else inputs[0]
        if use_feedback:
            target_lane = lane if rng.random() < 0.5 else rng.choice(
                self.lanes)
            target_level = rng.randint(level + 1, self.levels - 1)
            sources = [self._pick(target_lane, target_level, 0.2)
                       for _ in range(2)]
            late = self.network.gate(target_lane, target_level,
                                     rng.choice(OPCODES_2), *sources)
            inputs[-1] = late
        return self.network.gate(lane, level, opcode, *inputs)

    def step(self, control_rate=0.25):
        """Advance the inputs by one substep."""
        for net in self.clock_inputs:
            net.phase += 1
            if net.phase >= net.period:
                net.phase = 0
                net.value ^= 1
        for net in self.control_inputs:
            if self.rng.random() < control_rate:
                net.value ^= 1


# ------------------------------------------------------------------
# Common sequences
# ------------------------------------------------------------------

def start_program(case, program, rng=None, gap=0, netlist=True, xtable=True,
                  values_gap=0):
    case.load(program, rng=rng, gap=gap, netlist=netlist, xtable=xtable)
    case.values(program, full=True, rng=rng, gap=values_gap)
    return case.substep(gap=values_gap)


def run_substeps(case, program, network, count, gap=0, rng=None,
                 control_rate=0.25, **options):
    results = []
    for _ in range(count):
        network.step(control_rate)
        case.values(program, rng=rng, gap=gap)
        results.append(case.substep(gap=gap, **options))
    return results


# ------------------------------------------------------------------
# Sweeps over state numbers, slots and bypass paths
# ------------------------------------------------------------------

# Ratio 1 and 2 clear every bit once, and 2^k + 1 sets bit k beside bit
# 0, so a ratio bit stuck either way shows within two source edges. The
# first four settings give every divider ratio 1 in each position, where
# a divider that is never selected stays at 0 instead of toggling.
SWEEP_RATIOS   = (2, 3, 5, 9, 17, 33, 65, 129)
RATIO_ONE_RUNS = 4
NOP_CODES      = (0, 10, 11, 12, 13, 14, 15)


def sweep_clock(setting, lane, bundle, position):
    """Clock number of a sweep output. Over sixteen settings every clock
    is written once from each lane and position."""
    return (32 * ((lane + setting) % 4) + 4 * bundle
            + (position + setting // 4) % 4)


def latch_setting(rng, setting):
    """Half of the latches of every lane, each a derived clock."""
    program = Directed()
    half = setting % 2
    turn = setting // 2
    for lane in range(cpe.LANES):
        lower = rng.sample(range(FLAGGED_BASE), 5)
        flagged = rng.sample(range(FLAGGED_BASE, SLOT_LIMIT), 32)
        enable = program.input(lane, lower[0], 1, role="enable")
        data = [program.input(lane, slot, rng.getrandbits(1), role="data")
                for slot in lower[1:]]
        for bundle in range(8):
            evaluations = []
            for position in range(4):
                index = 4 * bundle + (position - turn) % 4
                number = 32 * half + index
                evaluations.append(cpe.Evaluation(
                    opcode=OP_LATCH, source_a=data[index % 4].slot,
                    source_b=enable.slot,
                    source_c=number | rng.getrandbits(4) << 6,
                    destination=program.claim(lane, flagged.pop()),
                    derived=1,
                    clock=sweep_clock(setting, lane, bundle, position)))
            program.bundle(lane, evaluations)
    return program


def divider_setting(rng, setting):
    """Every divider of every lane on one clock, each a derived clock."""
    program = Directed()
    for lane in range(cpe.LANES):
        lower = rng.sample(range(FLAGGED_BASE), 2)
        flagged = rng.sample(range(FLAGGED_BASE, SLOT_LIMIT), 32)
        clock = program.input(lane, lower[0], 0, role="clock")
        for bundle in range(8):
            evaluations = []
            for position in range(4):
                number = 4 * bundle + (position - setting) % 4
                ratio = 1
                if setting >= RATIO_ONE_RUNS:
                    ratio = SWEEP_RATIOS[(number + setting + lane)
                                         % len(SWEEP_RATIOS)]
                program.ratios[(lane, number)] = ratio
                evaluations.append(cpe.Evaluation(
                    opcode=OP_DIV, source_a=clock.slot,
                    source_b=rng.randrange(SLOT_LIMIT),
                    source_c=number | rng.getrandbits(5) << 5,
                    destination=program.claim(lane, flagged.pop()),
                    derived=1,
                    clock=sweep_clock(setting, lane, bundle, position)))
            program.bundle(lane, evaluations)
    return program


def state_sweep(case, rng):
    """Every latch and divider number from every position, every ratio
    bit both ways, and every clock number from every lane and position.
    Each setting runs an initialising substep and three more, in which
    every latch output and every ratio-1 divider toggles."""
    previous = None
    for setting in range(16):
        program = latch_setting(rng, setting)
        first = {net.ident: net.value for net in program.role("data")}
        program.load(case, previous)
        for step in (1, 2, 3):
            for net in program.role("enable"):
                net.value = step % 2 ^ 1
            for net in program.role("data"):
                net.value = (first[net.ident] ^ 1 if step == 2
                             else rng.getrandbits(1))
            program.step(case)
        previous = program

    for setting in range(RATIO_ONE_RUNS + len(SWEEP_RATIOS)):
        program = divider_setting(rng, setting)
        program.load(case, previous)
        for step in (1, 2, 3):
            for net in program.role("clock"):
                net.value = step % 2
            program.step(case)
        previous = program
    return previous


# Ratio 129 is the least that takes a count through bit 7. The clock
# stays high for one more substep after the listed rising edges, which
# is a rising edge only to a divider that lost its last seen value.
COUNT_RATIO = 129
COUNT_HOLDS = (1, 43, 86)


def count_setting():
    """All 32 dividers of every lane at ratio 129 on one clock. Divider n
    of lane k sits in position (n + k) mod 4, so over the four lanes every
    divider number is counted from every position."""
    program = Directed()
    clock = program.input(0, 0, 0, role="clock")

    # lane 0 forwards the clock to the other lanes
    forward = program.claim(0, FLAGGED_BASE)
    program.bundle(0, [cpe.Evaluation(opcode=OP_BUF, source_a=clock.slot,
                                      destination=forward, export=1,
                                      export_number=0)])
    program.xtable[0] = {lane: program.claim(lane, IMPORT_BASE)
                         for lane in range(1, cpe.LANES)}

    # dividers behind the barrier
    for lane in range(cpe.LANES):
        source = clock.slot if lane == 0 else IMPORT_BASE
        for bundle in range(cpe.DIVIDERS // 4):
            evaluations = [None] * 4
            for offset in range(4):
                number = 4 * bundle + offset
                program.ratios[(lane, number)] = COUNT_RATIO
                evaluations[(number + lane) % 4] = cpe.Evaluation(
                    opcode=OP_DIV, source_a=source, source_c=number,
                    destination=program.claim(lane, FLAGGED_BASE + 1 + number),
                    derived=1, clock=cpe.DIVIDERS * lane + number)
            program.bundle(lane, evaluations, mark=int(bundle == 0))
    return program


def count_sweep(case, previous=None):
    """Every divider counts to 128 and toggles at the 129th rising edge
    of its clock, where all 128 derived clocks rise at once."""
    program = count_setting()
    clock = program.role("clock")[0]
    program.load(case, previous)
    edges = 0
    while edges < COUNT_RATIO:
        clock.value = 1
        edges += 1
        result = program.step(case)
        if edges in COUNT_HOLDS:
            program.step(case)
        clock.value = 0
        program.step(case)
    require(result.edge_data == (1 << cpe.DERIVED_CLOCKS) - 1,
            "count sweep toggled %x" % result.edge_data)


def slot_setting(rng, turn):
    """Imports on every offset through both banks, in five of the six
    groups, read back through parity trees into derived clocks."""
    program = Directed()
    flagged_group = 4 + turn
    groups = [group for group in range(SLOT_LIMIT // 64)
              if group != flagged_group]
    roles = {}
    for lane in range(cpe.LANES):
        for offset in range(64):
            shift = (offset + turn + lane) % len(groups)
            order = groups[shift:] + groups[:shift]
            for role, group in zip(("bank0", "bank1", "input", "temporary",
                                    "temporary"), order):
                roles.setdefault((lane, role), []).append(64 * group + offset)
    flagged = {lane: [64 * flagged_group + offset for offset in range(64)]
               for lane in range(cpe.LANES)}
    for lane in flagged:
        rng.shuffle(flagged[lane])

    # level 0 exports, alternating banks
    inputs = {lane: [program.input(lane, slot, rng.getrandbits(1))
                     for slot in roles[(lane, "input")]]
              for lane in range(cpe.LANES)}
    exports = []
    for lane in range(cpe.LANES):
        evaluations = []
        for index in range(32):
            bank = index % 2
            order = 16 * lane + index // 2
            address = (3 * order + 64 * turn + 5) % 256
            number = address << 1 | bank
            evaluations.append(cpe.Evaluation(
                opcode=rng.choice([OP_XOR, OP_XNOR]),
                source_a=inputs[lane][2 * index].slot,
                source_b=inputs[lane][2 * index + 1].slot,
                destination=program.claim(lane, flagged[lane].pop()),
                export=1, export_number=number))
            exports.append((number, bank, order))
        for start in range(0, 32, 4):
            program.bundle(lane, evaluations[start:start + 4])

    # imports into every lane
    leaves = {lane: [net.slot for net in inputs[lane]]
              for lane in range(cpe.LANES)}
    for number, bank, order in exports:
        slots = {}
        for lane in range(cpe.LANES):
            offset = (order + 7 * lane + 13 * turn) % 64
            slot = roles[(lane, "bank%d" % bank)][offset]
            require(slot % 64 == offset, "import offset")
            slots[lane] = program.claim(lane, slot)
            leaves[lane].append(slot)
        program.xtable[number] = slots

    # level 1 parity trees of six leaves
    clocks = list(range(cpe.DERIVED_CLOCKS))
    rng.shuffle(clocks)
    for lane in range(cpe.LANES):
        rng.shuffle(leaves[lane])
        temporaries = list(roles[(lane, "temporary")])
        rng.shuffle(temporaries)
        first, second, third = [], [], []
        spent = {}
        for root in range(32):
            six = leaves[lane][6 * root:6 * root + 6]
            pair = []
            for k in range(3):
                slot = program.claim(lane, temporaries.pop())
                first.append(cpe.Evaluation(
                    opcode=rng.choice([OP_XOR, OP_XNOR]), source_a=six[2 * k],
                    source_b=six[2 * k + 1], destination=slot))
                pair.append(slot)
            slot = program.claim(lane, temporaries.pop())
            second.append(cpe.Evaluation(
                opcode=rng.choice([OP_XOR, OP_XNOR]), source_a=pair[0],
                source_b=pair[1], destination=slot))
            third.append(cpe.Evaluation(
                opcode=rng.choice([OP_XOR, OP_XNOR]), source_a=slot,
                source_b=pair[2],
                destination=program.claim(lane, flagged[lane].pop()),
                derived=1, clock=clocks.pop()))
            for dead in pair[:2]:
                spent.setdefault(dead // 64, dead)

        # A write into every group between the last temporaries and the
        # roots, so that a slot which loses its value on a neighbour's
        # write is read after one.
        flush = [cpe.Evaluation(opcode=OP_BUF, source_a=leaves[lane][group],
                                destination=slot)
                 for group, slot in sorted(spent.items())]
        evaluations = first + second + flush + third
        for start in range(0, len(evaluations), 4):
            program.bundle(lane, evaluations[start:start + 4],
                           mark=int(start == 0))
    return program


def slot_sweep(case, rng):
    """Every slot of every lane in use, with imports through both banks
    on every offset and group, and set and clear from every writer."""
    previous = None
    for turn in range(2):
        program = slot_setting(rng, turn)
        program.load(case, previous)
        for _ in range(7):
            for net in program.role("random"):
                net.value ^= rng.getrandbits(1)
            program.step(case)
        previous = program


def old_value_pairs():
    """(turn, slot) of every upper slot in each of the four turns, cut into
    programs of OLD_VALUE_EXPORTS slots. A slot of turn t is written from
    position (slot + t) mod 4."""
    pairs = [(turn, slot) for turn in range(4)
             for slot in range(UPPER_HALF, SLOT_LIMIT)]
    return [pairs[first:first + OLD_VALUE_EXPORTS]
            for first in range(0, len(pairs), OLD_VALUE_EXPORTS)]


def old_value_setting(pairs):
    """Each lane exports the slots of pairs, and the next lane reduces the
    imports by XOR, four to a derived clock."""
    program = Directed()
    fast = [program.input(lane, 8, 0, role="fast")
            for lane in range(cpe.LANES)]
    slow = [program.input(lane, 9, 0, role="slow")
            for lane in range(cpe.LANES)]

    # exports, four aligned slots to a bundle
    for lane in range(cpe.LANES):
        reader = (lane + 1) % cpe.LANES
        for first in range(0, len(pairs), 4):
            evaluations = [None] * 4
            for index in range(first, first + 4):
                turn, slot = pairs[index]
                number = OLD_VALUE_EXPORTS * lane + index
                source = slow[lane] if index % 4 == 3 else fast[lane]
                evaluations[(slot + turn) % 4] = cpe.Evaluation(
                    opcode=OP_INV if (index + index // 4) % 2 else OP_BUF,
                    source_a=source.slot,
                    destination=program.claim(lane, slot),
                    export=1, export_number=number)
                program.xtable[number] = {
                    reader: program.claim(reader, IMPORT_BASE + index)}
            program.bundle(lane, evaluations)

    # parity trees behind the barrier
    for lane in range(cpe.LANES):
        free = [slot for slot in range(UPPER_HALF, SLOT_LIMIT)
                if slot not in program.used[lane]]
        clocks = [program.claim(lane, slot)
                  for slot in free[:cpe.DERIVED_CLOCKS // cpe.LANES]]
        for first in range(0, len(clocks), 4):
            for half in range(2):
                evaluations = []
                for position in range(4):
                    leaf = 4 * (first + 2 * half) + 2 * position
                    evaluations.append(cpe.Evaluation(
                        opcode=OP_XOR, source_a=IMPORT_BASE + leaf,
                        source_b=IMPORT_BASE + leaf + 1,
                        destination=TEMPORARY_BASE + 4 * half + position))
                program.bundle(lane, evaluations,
                               mark=int(first == 0 and half == 0))
            evaluations = []
            for position in range(4):
                clock = first + position
                evaluations.append(cpe.Evaluation(
                    opcode=OP_XOR, source_a=TEMPORARY_BASE + 2 * position,
                    source_b=TEMPORARY_BASE + 2 * position + 1,
                    destination=clocks[clock], derived=1,
                    clock=len(clocks) * lane + clock))
            program.bundle(lane, evaluations)
    return program


def old_value_sweep(case):
    """The fast input toggles in every step and the slow one in the first
    and third, so every export falls from 1 to 0 once in each program and
    is lost if its old value reads 0. Each derived clock has three fast
    leaves and one slow leaf, and flips in the second step only."""
    previous = None
    for pairs in old_value_pairs():
        program = old_value_setting(pairs)
        program.load(case, previous)
        for step in range(3):
            for net in program.role("fast"):
                net.value ^= 1
            if step != 1:
                for net in program.role("slow"):
                    net.value ^= 1
            program.step(case)
        previous = program


def bypass_setting(rng):
    """Every read port of a bundle reads every write port of the bundle
    before it, once as a real result and once as a NOP's destination."""
    program = Directed()
    clocks = list(range(cpe.DERIVED_CLOCKS))
    rng.shuffle(clocks)
    for lane in range(cpe.LANES):
        slots = list(range(SLOT_LIMIT))
        rng.shuffle(slots)
        lower = [slot for slot in slots if slot < FLAGGED_BASE]
        upper = [slot for slot in slots if slot >= FLAGGED_BASE]
        toggle = program.input(lane, lower.pop(), 0, role="clock")
        low = program.input(lane, lower.pop(), 0, role="steady")
        high = program.input(lane, lower.pop(), 1, role="steady")
        steady = program.input(lane, lower.pop(), rng.getrandbits(1),
                               role="steady")
        named = [program.input(lane, lower.pop(), rng.getrandbits(1))
                 for _ in range(16)]

        def reader(source, port, destination, **flags):
            # the result follows the source, so a stale read shows
            if port == 0:
                return cpe.Evaluation(opcode=rng.choice([OP_XOR, OP_XNOR]),
                                      source_a=source, source_b=steady.slot,
                                      destination=destination, **flags)
            if port == 1:
                return cpe.Evaluation(opcode=rng.choice([OP_XOR, OP_XNOR]),
                                      source_a=steady.slot, source_b=source,
                                      destination=destination, **flags)
            return cpe.Evaluation(opcode=OP_MUX, source_a=low.slot,
                                  source_b=high.slot, source_c=source,
                                  destination=destination, **flags)

        # chain of real results
        chain = []
        evaluations = []
        for position in range(4):
            slot = program.claim(lane, lower.pop())
            evaluations.append(cpe.Evaluation(opcode=OP_BUF,
                                              source_a=toggle.slot,
                                              destination=slot))
            chain.append(slot)
        program.bundle(lane, evaluations)
        for turn in range(12):
            port = turn // 4
            last = turn == 11
            evaluations = []
            following = []
            for position in range(4):
                source = chain[(position + turn) % 4]
                if last:
                    slot = program.claim(lane, upper.pop())
                    flags = {"derived": 1, "clock": clocks.pop()}
                else:
                    slot = program.claim(lane, lower.pop())
                    flags = {}
                evaluations.append(reader(source, port, slot, **flags))
                following.append(slot)
            program.bundle(lane, evaluations)
            chain = following

        # NOP bundles naming four inputs
        outputs = []
        for turn in range(12):
            port = turn // 4
            names = [named[(4 * turn + position) % 16].slot
                     for position in range(4)]
            nops = [cpe.Evaluation.decode(rng.getrandbits(64) & ~0xF
                                          | rng.choice(NOP_CODES))
                    for _ in range(4)]
            for nop, name in zip(nops, names):
                nop.destination = name
                nop.mark = 0
            program.bundle(lane, nops)
            evaluations = []
            for position in range(4):
                slot = program.claim(lane, lower.pop())
                evaluations.append(reader(names[(position + turn) % 4],
                                          port, slot))
                outputs.append(slot)
            program.bundle(lane, evaluations)

        # four outputs to a derived clock
        pairs = []
        evaluations = []
        for start in range(0, len(outputs), 2):
            slot = program.claim(lane, lower.pop())
            evaluations.append(cpe.Evaluation(
                opcode=OP_XOR, source_a=outputs[start],
                source_b=outputs[start + 1], destination=slot))
            pairs.append(slot)
        for start in range(0, len(pairs), 2):
            evaluations.append(cpe.Evaluation(
                opcode=OP_XOR, source_a=pairs[start],
                source_b=pairs[start + 1],
                destination=program.claim(lane, upper.pop()),
                derived=1, clock=clocks.pop()))
        for start in range(0, len(evaluations), 4):
            program.bundle(lane, evaluations[start:start + 4])
    return program


def bypass_sweep(case, rng, steps=6):
    program = bypass_setting(rng)
    program.load(case)
    for _ in range(steps):
        for net in program.role("clock"):
            net.value ^= 1
        for net in program.role("random"):
            net.value ^= rng.getrandbits(1)
        program.step(case)


# ------------------------------------------------------------------
# config: configuration load and substeps with reruns
# ------------------------------------------------------------------

def case_config():
    case = Case("config", 101)
    rng = case.rng
    design = RandomNetwork(rng, levels=5, width=(4, 9), cross=0.35,
                           feedback=10, clock_gates=2, dividers=3,
                           derived=10)
    network = design.network
    program = network.build(rng, garbage=True)

    # spare dividers take ratios that no program uses
    for lane in range(cpe.LANES):
        case.beat(cpe.packet_divider(lane, 31, rng.choice([0, 255, 7])))

    unknown = [0, 7, 8, 9, 15]
    packets = (program.netlist_packets(rng) + program.xtable_packets(rng)
               + program.divider_packets(rng))
    for packet in packets:
        case.beat(packet, gap=rng.choice([0, 0, 0, 1, 3]))
        if rng.random() < 0.02:
            kind = unknown.pop(0) if unknown else 0
            case.beat(kind << 252 | rng.getrandbits(252))
    for kind in unknown:
        case.beat(kind << 252 | rng.getrandbits(252))
    case.beat(program.counts_packet() | rng.getrandbits(216) << 36)
    forget_sent(network.inputs())
    case.values(program, full=True, rng=rng)
    case.beat(cpe.packet_substep() | rng.getrandbits(252))

    results = []
    for _ in range(16):
        design.step(0.35)
        case.values(program, rng=rng, gap=rng.choice([0, 2]))
        results.append(case.substep(gap=rng.choice([0, 5])))
    reruns = sum(1 for result in results if result.passes > 1)
    require(reruns >= 4, "config has %d substeps with reruns" % reruns)
    require(any(result.edge_data for result in results), "config is silent")

    previous = state_sweep(case, rng)
    count_sweep(case, previous)
    return case


# ------------------------------------------------------------------
# workload: 4,096 evaluations, eight levels, 256 changing exports
# ------------------------------------------------------------------

class WorkloadBuilder:
    LEVELS = 8
    PER_LEVEL = 128
    EXPORTS = [10, 9, 9, 9, 9, 9, 9, 0]

    def __init__(self, rng):
        self.rng = rng
        self.network = Network()
        self.toggling = [[] for _ in range(cpe.LANES)]
        self.stable = [[] for _ in range(cpe.LANES)]
        self.values = {}
        self.inputs = []
        self.inverted = []
        self.latches = []
        for lane in range(cpe.LANES):
            for index in range(32):
                value = rng.getrandbits(1)
                net = self.network.input(lane, value)
                flips = index < 16
                self.values[net.ident] = (value, value ^ int(flips))
                net.stateful = False
                self.inputs.append(net)
                (self.toggling if flips else self.stable)[lane].append(net)
        self.build()

    def evaluate(self, opcode, inputs):
        pairs = [self.values[net.ident] for net in inputs]
        result = []
        for phase in range(2):
            bits = [pair[phase] for pair in pairs]
            if opcode == OP_BUF:
                value = bits[0]
            elif opcode == OP_INV:
                value = bits[0] ^ 1
            elif opcode == OP_AND:
                value = bits[0] & bits[1]
            elif opcode == OP_OR:
                value = bits[0] | bits[1]
            elif opcode == OP_XOR:
                value = bits[0] ^ bits[1]
            elif opcode == OP_XNOR:
                value = bits[0] ^ bits[1] ^ 1
            else:
                value = bits[1] if bits[2] else bits[0]
            result.append(value)
        return tuple(result)

    def add(self, lane, level, opcode, inputs, order=1.0):
        net = self.network.gate(lane, level, opcode, *inputs, order=order)
        net.stateful = any(source.stateful for source in inputs)
        if not net.stateful:
            self.values[net.ident] = self.evaluate(opcode, inputs)
        return net

    def build(self):
        rng = self.rng
        network = self.network
        window = {lane: [] for lane in range(cpe.LANES)}
        pending_imports = {lane: [] for lane in range(cpe.LANES)}
        for level in range(self.LEVELS):
            created = {lane: [] for lane in range(cpe.LANES)}
            exports_made = {lane: [] for lane in range(cpe.LANES)}
            for lane in range(cpe.LANES):
                pool = [net for net in window[lane] if not net.stateful]
                toggles = ([net for net in pool
                            if self.values[net.ident][0]
                            != self.values[net.ident][1]]
                           + self.toggling[lane] + pending_imports[lane])
                steady = ([net for net in pool
                           if self.values[net.ident][0]
                           == self.values[net.ident][1]] + self.stable[lane])
                count = 0

                # imports of the level below are read first
                for source in pending_imports[lane]:
                    other = rng.choice(steady)
                    net = self.add(lane, level, rng.choice([OP_XOR, OP_XNOR]),
                                   [source, other], order=0.5)
                    created[lane].append(net)
                    count += 1

                # exports toggle on every substep
                for _ in range(self.EXPORTS[level]):
                    source = rng.choice(toggles)
                    opcode = rng.choice([OP_INV, OP_BUF, OP_XOR, OP_XNOR])
                    if opcode in (OP_XOR, OP_XNOR):
                        inputs = [source, rng.choice(steady)]
                    else:
                        inputs = [source]
                    net = self.add(lane, level, opcode, inputs, order=0.0)
                    exports_made[lane].append(net)
                    count += 1

                # clock gates and dividers near the top of the program
                if level == 5:
                    for _ in range(4):
                        clock = rng.choice(self.toggling[lane])
                        inverted = self.add(lane, level, OP_INV, [clock])
                        inverted.clock_source = clock
                        self.inverted.append(inverted)
                        count += 1
                if level == 6:
                    for inverted in self.inverted:
                        if inverted.lane != lane:
                            continue
                        enable = rng.choice(self.stable[lane]
                                            + self.toggling[lane])
                        latch = network.latch(lane, level, enable, inverted)
                        latch.stateful = True
                        latch.clock_source = inverted.clock_source
                        self.latches.append(latch)
                        count += 1
                if level == 7:
                    for latch in self.latches:
                        if latch.lane != lane:
                            continue
                        gated = self.add(lane, level, OP_AND,
                                         [latch.clock_source, latch])
                        network.derive(gated)
                        count += 1
                    for _ in range(4):
                        source = rng.choice(self.toggling[lane])
                        net = network.divider(lane, level, source,
                                              rng.choice([1, 2, 3]))
                        net.stateful = True
                        network.derive(net)
                        count += 1

                # ordinary gates fill the level
                while count < self.PER_LEVEL:
                    opcode = rng.choice([OP_MUX, OP_AND, OP_OR, OP_XOR,
                                         OP_XNOR, OP_INV, OP_BUF])
                    arity = {OP_BUF: 1, OP_INV: 1, OP_MUX: 3}.get(opcode, 2)
                    candidates = window[lane] + toggles + steady
                    unread = [net for net in window[lane] if not net.readers]
                    inputs = []
                    for _ in range(arity):
                        if unread and rng.random() < 0.7:
                            inputs.append(unread.pop(
                                rng.randrange(len(unread))))
                        else:
                            inputs.append(rng.choice(candidates))
                    net = self.add(lane, level, opcode, inputs)
                    created[lane].append(net)
                    count += 1

            # readers of this level's exports sit one level up, in the next
            # lane round the ring
            pending_imports = {lane: [] for lane in range(cpe.LANES)}
            for lane in range(cpe.LANES):
                for index, net in enumerate(exports_made[lane]):
                    target = (lane + 1 + index % 3) % cpe.LANES
                    pending_imports[target].append(net)
            for lane in range(cpe.LANES):
                plain = [net for net in created[lane] if net.order >= 1.0]
                window[lane] = plain[-64:]

        # the rest of the derived clocks come from the top level
        for lane in range(cpe.LANES):
            top = [net for net in self.network.gates(lane)
                   if net.level == 7 and net.opcode != OP_DIV]
            rng.shuffle(top)
            need = 32 - sum(1 for net in self.network.gates(lane)
                            if net.clock is not None)
            for net in top[:need]:
                network.derive(net)

    def apply_phase(self, phase):
        for net in self.inputs:
            net.value = self.values[net.ident][phase]


def case_workload():
    case = Case("workload", 202)
    rng = case.rng
    builder = WorkloadBuilder(rng)
    network = builder.network
    program = network.build(rng)
    require(program.counts == [256] * 4, "workload counts %s" % program.counts)
    require(sum(1 for net in network.gates() if net.export) == 256,
            "workload exports")

    # reference: one bundle in each lane
    case.load(program)
    case.beat(cpe.packet_program([1, 1, 1, 1]))
    forget_sent(network.inputs())
    builder.apply_phase(0)
    case.values(program, full=True)
    case.substep(gap=20)
    builder.apply_phase(1)
    case.values(program, wait_idle=True)
    case.substep(gap=20, reference=True)

    # full program: every substep is a single pass
    case.beat(program.counts_packet(), wait_idle=True)
    forget_sent(network.inputs())
    builder.apply_phase(0)
    case.values(program, full=True)
    case.substep(gap=20)
    predictions = []
    for step in range(4):
        builder.apply_phase((step + 1) % 2)
        case.values(program, wait_idle=True)
        result = case.substep(gap=20, measure=True)
        require(result.passes == 1, "workload substep reran")
        changed = sum(len(bundle) for lane in result.export_log[0]
                      for bundle in lane)
        require(changed == 256, "workload changed %d exports" % changed)
        predictions.append(result.pass_cycles())
    case.figure = max(predictions)
    return case


# ------------------------------------------------------------------
# barrier_race: the bundle before every mark exports to the marked one
# ------------------------------------------------------------------

def case_barrier_race():
    case = Case("barrier_race", 303)
    rng = case.rng
    network = Network()
    levels = 8
    toggles = [network.input(lane, 0) for lane in range(cpe.LANES)]
    steady = [[network.input(lane, rng.getrandbits(1)) for _ in range(3)]
              for lane in range(cpe.LANES)]
    spans = [[rng.choice([1, 2, 3]) for _ in range(levels)]
             for _ in range(cpe.LANES)]
    carried = {lane: [] for lane in range(cpe.LANES)}
    below = {lane: [toggles[lane]] for lane in range(cpe.LANES)}
    for level in range(levels):
        incoming = dict(carried)
        for lane in range(cpe.LANES):
            slots = spans[lane][level] * 4
            readers = []
            for source in incoming[(lane - 1) % cpe.LANES]:
                net = network.gate(lane, level, rng.choice([OP_XOR, OP_XNOR]),
                                   source, rng.choice(steady[lane]),
                                   order=0.0)
                readers.append(net)
                if len(network.gates()) % 2:
                    network.derive(net)
            exports = []
            if level < levels - 1:
                for index in range(rng.choice([1, 2, 4])):
                    source = below[lane][index % len(below[lane])]
                    net = network.gate(lane, level, rng.choice(
                        [OP_INV, OP_BUF]), source, order=9.0)
                    exports.append(net)
            while slots < len(readers) + len(exports):
                slots += 4
            for _ in range(slots - len(readers) - len(exports)):
                network.gate(lane, level, OP_AND, rng.choice(below[lane]),
                             rng.choice(steady[lane]), order=5.0)
            carried[lane] = exports
            below[lane] = readers or below[lane]

    # pass end race: the last bundle feeds back to bundle 0 of the next lane
    for lane in range(cpe.LANES):
        late = network.gate(lane, levels - 1, OP_XOR, toggles[lane],
                            steady[lane][0], order=9.0)
        target = (lane + 1) % cpe.LANES
        first = network.gate(target, 0, OP_XNOR, late, steady[target][1],
                             order=0.0)
        network.derive(first)
    program = network.build(rng, order="order")

    # the last bundle before each mark must export to the next lane
    for lane, bundles in enumerate(program.lanes):
        for index in range(1, len(bundles)):
            if bundles[index]["mark"]:
                before = bundles[index - 1]["nets"]
                require(any(net.export for net in before),
                        "lane %d bundle %d does not export" % (lane, index - 1))

    start_program(case, program)
    reruns = 0
    for step in range(8):
        for lane in range(cpe.LANES):
            toggles[lane].value ^= 1
            if step % 3 == 2:
                steady[lane][0].value ^= 1
        case.values(program)
        result = case.substep()
        reruns += result.passes == 2
    require(reruns >= 5, "barrier_race reran %d times" % reruns)
    return case


# ------------------------------------------------------------------
# export_burst: four-export bundles back to back with bank conflicts
# ------------------------------------------------------------------

def case_export_burst():
    case = Case("export_burst", 404)
    rng = case.rng
    network = Network()
    a_inputs = [[network.input(lane, rng.getrandbits(1)) for _ in range(16)]
                for lane in range(cpe.LANES)]
    b_inputs = [[network.input(lane, rng.getrandbits(1)) for _ in range(4)]
                for lane in range(cpe.LANES)]
    exports = [[] for _ in range(cpe.LANES)]
    for lane in range(cpe.LANES):
        for index in range(64):
            net = network.gate(lane, 0, OP_XOR, a_inputs[lane][index % 16],
                               b_inputs[lane][index // 16], order=index)
            exports[lane].append(net)

    # every lane reads the exports of the next two lanes round the ring
    for lane in range(cpe.LANES):
        imported = [net for step in (1, 2)
                    for net in exports[(lane + step) % cpe.LANES]]
        rng.shuffle(imported)
        for group in range(32):
            four = imported[4 * group:4 * group + 4]
            first = network.gate(lane, 1, OP_XOR, four[0], four[1])
            second = network.gate(lane, 1, OP_XNOR, four[2], four[3])
            network.derive(network.gate(lane, 2, OP_XOR, first, second))

    # bundles 0, 1, 4, 5, ... put all four exports in one bank in every lane
    # at once; bundles 2, 6, ... mix the banks
    counters = [0, 0]

    def numbering(lane, index, net):
        bundle = index // 4
        if bundle % 4 == 2:
            bank = index % 2
        elif bundle % 4 == 3:
            bank = 1
        else:
            bank = bundle % 2
        number = counters[bank] << 1 | bank
        counters[bank] += 1
        return number

    def run(program, patterns):
        for pattern in patterns:
            for lane in range(cpe.LANES):
                if pattern.startswith("a"):
                    for net in a_inputs[lane]:
                        net.value ^= 1
                if pattern in ("b", "a+b"):
                    for net in b_inputs[lane]:
                        net.value ^= 1
                if pattern in ("b0", "b3"):
                    b_inputs[lane][int(pattern[1])].value ^= 1
            case.values(program)
            result = case.substep()
            if pattern in ("a", "b"):
                changed = sum(len(bundle) for lane in result.export_log[0]
                              for bundle in lane)
                require(changed == 256, "export_burst changed %d" % changed)

    program = network.build(rng, order="order", numbering=numbering)
    start_program(case, program)
    run(program, ["a", "a", "b0", "a", "none", "b", "a+b", "a", "b3", "a"])

    # All 256 exports go to bank 0. Each lane then wins one lookup in
    # four, and every exchange buffer fills to its credit limit.
    single = network.build(rng, order="order",
                           numbering=lambda lane, index, net:
                           (64 * lane + index) << 1)
    case.beats(single.netlist_packets(previous=program))
    case.beats(single.xtable_packets())
    case.beat(single.counts_packet())
    forget_sent(network.inputs())
    case.values(single, full=True)
    case.substep()
    run(single, ["a", "b"])

    old_value_sweep(case)
    return case


# ------------------------------------------------------------------
# slot_reuse: temporaries reuse slots beside pinned nets, then reload
# ------------------------------------------------------------------

def case_slot_reuse():
    case = Case("slot_reuse", 505)
    rng = case.rng
    designs = []
    for layout, seed in (("interleave", 1), ("swap", 2)):
        local = random.Random(seed)
        design = RandomNetwork(local, levels=8, width=(6, 12), cross=0.2,
                               feedback=6, clock_gates=2, dividers=2,
                               derived=10, reach=1)
        program = design.network.build(local, layout=layout)
        designs.append((design, program))

    # heavy reuse: count temporaries per slot
    for design, program in designs:
        for lane in range(cpe.LANES):
            slots = [net.slot for net in design.network.gates(lane)
                     if not net.pinned()]
            require(len(slots) > 2 * len(set(slots)),
                    "lane %d reuses too little" % lane)

    first, second = designs
    for design, program in (first, second, first):
        start_program(case, program)
        run_substeps(case, program, design, 6, control_rate=0.4)
        # reload of the same program without new netlist words
        case.beat(program.counts_packet())
        forget_sent(design.network.inputs())
        case.values(program, full=True)
        case.substep()
        run_substeps(case, program, design, 4, control_rate=0.4)

    slot_sweep(case, rng)
    return case


# ------------------------------------------------------------------
# gated_feedback: clock gate behind a feedback-selected mux
# ------------------------------------------------------------------

def case_gated_feedback():
    case = Case("gated_feedback", 606)
    rng = case.rng
    network = Network()
    clocks = []
    controls = []
    for lane in range(cpe.LANES):
        clock_a = network.input(lane, 0)
        clock_b = network.input(lane, 1)
        clocks += [clock_a, clock_b]
        for instance in range(4):
            select_source = network.input(lane, 0)
            enable = network.input(lane, 1)
            controls += [select_source, enable]
            home = lane if instance % 2 == 0 else (lane + 1) % cpe.LANES
            home_input = select_source
            if home != lane:
                home_input = network.input(home, 0)
                controls.append(home_input)
            select = network.gate(home, 4, OP_BUF, home_input)
            mux = network.gate(lane, 1, OP_MUX, clock_a, clock_b, select)
            inverted = network.gate(lane, 2, OP_INV, mux)
            latch = network.latch(lane, 3, enable, inverted)
            gated = network.gate(lane, 4, OP_AND, mux, latch)
            network.derive(gated)
            network.derive(mux)
    program = network.build(rng)
    start_program(case, program)

    stale = 0
    for step in range(40):
        for net in clocks:
            net.value ^= 1
        for net in controls:
            if rng.random() < 0.3:
                net.value ^= 1
        case.values(program)
        result = case.substep()
        stale += result.stale_latches
    require(stale >= 10, "gated_feedback corrected %d latches" % stale)
    return case


# ------------------------------------------------------------------
# backpressure: substeps and values at full rate, edge_ready random
# ------------------------------------------------------------------

def case_backpressure():
    case = Case("backpressure", 707)
    rng = case.rng
    design = RandomNetwork(rng, levels=3, width=(2, 5), cross=0.4,
                           feedback=2, clock_gates=1, dividers=2,
                           derived=12, clock_inputs=4, control_inputs=2)
    program = design.network.build(rng)
    start_program(case, program)
    for edge in (EDGE_RANDOM, EDGE_TOGGLE):
        case.idle(edge=edge, wait_idle=True)
        for step in range(36):
            design.step(0.3)
            case.values(program)
            case.substep()
            if step % 5 == 4:
                case.substep()
                case.substep()
    case.idle(edge=EDGE_HIGH)
    return case


# ------------------------------------------------------------------
# reset: reset alone in mid-traffic
# ------------------------------------------------------------------

def case_reset():
    case = Case("reset", 808)
    rng = case.rng
    network = Network()
    design = RandomNetwork(rng, levels=6, width=(6, 10), cross=0.3,
                           feedback=3, clock_gates=1, dividers=2, derived=10,
                           network=network)
    # a burst of exports at level 0 keeps the exchange busy
    clocks = {lane: [net for net in design.clock_inputs if net.lane == lane]
              for lane in range(cpe.LANES)}
    controls = {lane: [net for net in design.control_inputs
                       if net.lane == lane] for lane in range(cpe.LANES)}
    burst = []
    for lane in range(cpe.LANES):
        for index in range(16):
            burst.append(network.gate(lane, 0, OP_XOR,
                                      clocks[lane][index % 3],
                                      controls[lane][index % 4], order=0.0))
    for index, net in enumerate(burst):
        reader_lane = (net.lane + 1 + index % 3) % cpe.LANES
        reader = network.gate(reader_lane, 1, OP_XOR, net,
                              clocks[reader_lane][1])
        if index % 4 == 0:
            network.derive(reader)
    program = network.build(rng)
    inputs = network.inputs()

    def restart(first_beat=None):
        """Reload after reset: SRAM and table contents are kept."""
        if first_beat is not None:
            case.beat(first_beat)
        case.beats(program.divider_packets())
        case.beat(program.counts_packet())
        forget_sent(inputs)
        case.values(program, full=True)
        case.substep()
        run_substeps(case, program, design, 2)

    start_program(case, program)
    run_substeps(case, program, design, 2)

    # held beat: four values beats behind a running substep fill the buffer
    design.step()
    case.values(program, wait_idle=True)
    case.substep()
    doomed = []
    for _ in range(5):
        design.step()
        doomed += [(packet, {}) for packet in
                   values_packets(inputs, full=True)]
    case.reset(24, 3, doomed=doomed[:6], held=True)
    forget_sent(inputs)
    restart(cpe.packet_substep())

    # mid-pass, one-cycle reset
    design.step()
    case.values(program, wait_idle=True)
    case.substep()
    case.reset(30, 1)
    forget_sent(inputs)
    restart(cpe.packet_program(program.counts))

    # exports in flight, at several points of the burst
    for delay in (8, 11, 14, 17, 20):
        design.step()
        case.values(program, wait_idle=True)
        case.substep()
        case.reset(delay, 2)
        forget_sent(inputs)
        restart()

    # vector waiting on the edge link
    design.step()
    case.values(program, wait_idle=True)
    case.substep(edge=EDGE_LOW)
    case.reset(3, 4, wait_edge=True)
    forget_sent(inputs)
    case.idle(edge=EDGE_HIGH)
    restart(cpe.packet_substep())

    # during configuration, with a long reset
    case.idle(wait_idle=True)
    doomed = [(packet, {}) for packet in program.divider_packets()]
    case.reset(2, 12, doomed=doomed)
    forget_sent(inputs)
    restart()

    # table and netlist writes held behind a SUBSTEP, lost at resets
    # around its vector
    program = held_setting()
    program.load(case)
    held_check(case, program)
    table, netlist = held_rewrites(program)
    for rewrites in (table, netlist):
        for length in (1, 3):
            for offset in (-1, 0, 1):
                held_reset(case, program, rewrites, offset, length)

    # first word out of the buffer before the reset
    held_reset(case, program, netlist, 2, 1, written=1)
    return case


# ------------------------------------------------------------------
# Held writes at reset
# ------------------------------------------------------------------

# HELD_VALID counts the edges from the one that takes the held SUBSTEP
# to the one that loads its vector, as a run of this program without
# reset shows. The packets behind it leave the buffer one edge later.
HELD_VALID    = 28
HELD_SETTLE   = 40
HELD_EXPORTS  = (20, 22, 24)
HELD_IMPORTS  = (8, 9, 10)
HELD_BUFFERS  = (24, 25, 26)
HELD_LOCAL    = 16
HELD_INPUT    = 10


def held_setting():
    """Lane 0 exports three nets that lane 1 reads after the barrier,
    lane 2 buffers an input of its own and lane 3 buffers one input in
    three bundles."""
    program = Directed()
    exports = []
    readers = []
    for index, (number, clock) in enumerate(zip(HELD_EXPORTS, HELD_IMPORTS)):
        source = program.input(0, index)
        exports.append(cpe.Evaluation(
            opcode=OP_BUF, source_a=source.slot,
            destination=program.claim(0, FLAGGED_BASE + index),
            export=1, export_number=number))
        imported = program.claim(1, IMPORT_BASE + index)
        program.xtable[number] = {1: imported}
        readers.append(cpe.Evaluation(
            opcode=OP_BUF, source_a=imported,
            destination=program.claim(1, FLAGGED_BASE + index),
            derived=1, clock=clock))
    program.bundle(0, exports)
    program.bundle(1, readers, mark=1)

    source = program.input(2, HELD_INPUT)
    program.bundle(2, [cpe.Evaluation(
        opcode=OP_BUF, source_a=source.slot,
        destination=program.claim(2, FLAGGED_BASE), derived=1,
        clock=HELD_LOCAL)])

    source = program.input(3, HELD_INPUT)
    for index, clock in enumerate(HELD_BUFFERS):
        program.bundle(3, [cpe.Evaluation(
            opcode=OP_BUF, source_a=source.slot,
            destination=program.claim(3, FLAGGED_BASE + index),
            derived=1, clock=clock)])
    return program


def held_rewrites(program):
    """Table entries that import into lane 2 instead of lane 1, and lane
    3 words with INV in place of BUF, each with the packets that put the
    program back."""
    table = [cpe.packet_xtable(number & 1, number >> 1,
                               cpe.xtable_entry({2: IMPORT_BASE + index}))
             for index, number in enumerate(HELD_EXPORTS)]
    netlist = []
    words = []
    for address in range(len(HELD_BUFFERS)):
        low, _ = program.words(3, address)
        netlist.append(cpe.packet_netlist(3, 0, address, low & ~0xF | OP_INV))
        words.append(cpe.packet_netlist(3, 0, address, low))
    return ((table, program.xtable_packets()), (netlist, words))


def held_check(case, program):
    """Raise and lower every input, so that the edge vector shows which
    table entries and words are in force."""
    for value in (1, 0):
        for net in program.inputs:
            net.value = value
        program.step(case)


def held_reset(case, program, rewrites, offset, length, written=0):
    """Reset at offset edges from the one that loads the held vector.
    The first written rewrites leave the buffer before the reset."""
    packets, restores = rewrites
    case.idle(gap=HELD_SETTLE, wait_idle=True)
    doomed = [(cpe.packet_substep(), {})]
    doomed += [(packet, {"lost": index >= written})
               for index, packet in enumerate(packets)]
    case.reset(HELD_VALID + offset - 1, length, doomed=doomed)
    case.beat(program.counts_packet())
    forget_sent(program.inputs)
    case.beats(values_packets(program.inputs, full=True))
    case.substep()
    held_check(case, program)
    case.beats(restores)


# ------------------------------------------------------------------
# unequal_marks: lanes with fewer marks, an empty lane, a finished lane
# ------------------------------------------------------------------

def case_unequal_marks():
    case = Case("unequal_marks", 909)
    rng = case.rng
    for rotation in range(cpe.LANES):
        network = Network()
        roles = [(rotation + k) % cpe.LANES for k in range(cpe.LANES)]
        long_lane, short_lane, empty_lane, late_lane = roles
        inputs = {lane: [network.input(lane, rng.getrandbits(1))
                         for _ in range(4)] for lane in range(cpe.LANES)}
        clock = {lane: inputs[lane][0] for lane in range(cpe.LANES)}

        chain = clock[long_lane]
        for level in range(8):
            chain = network.gate(long_lane, level, rng.choice(
                [OP_XOR, OP_XNOR]), chain, inputs[long_lane][1 + level % 3])
            if level % 2:
                network.derive(chain)
        short = clock[short_lane]
        for level in range(2):
            short = network.gate(short_lane, level, OP_XOR, short,
                                 inputs[short_lane][1 + level])
        # the finished lane's last bundle exports to later levels
        last = network.gate(short_lane, 2, OP_INV, short, order=9.0)
        network.derive(network.gate(long_lane, 5, OP_XOR, last,
                                    inputs[long_lane][2]))
        network.derive(network.gate(late_lane, 3, OP_XNOR, last,
                                    inputs[late_lane][1]))
        # the late lane starts at level 1, so its bundle 0 is marked
        late = network.gate(late_lane, 1, OP_BUF, clock[late_lane])
        network.derive(network.gate(late_lane, 4, OP_XOR, late,
                                    inputs[late_lane][2]))
        # feedback from the long lane's top into the short lane
        top = network.gate(long_lane, 7, OP_BUF, inputs[long_lane][3])
        network.derive(network.gate(short_lane, 0, OP_XOR, top,
                                    inputs[short_lane][3]))
        network.derive(network.gate(late_lane, 2, OP_AND, top,
                                    clock[late_lane]))
        program = network.build(rng)
        require(program.counts[empty_lane] == 0, "empty lane has bundles")
        marks = [sum(bundle["mark"] for bundle in bundles)
                 for bundles in program.lanes]
        require(len(set(marks)) >= 3, "mark counts %s" % marks)
        require(program.lanes[late_lane][0]["mark"] == 1, "late lane")

        start_program(case, program)
        reruns = 0
        for step in range(6):
            for net in network.inputs():
                if net is clock[net.lane] or rng.random() < 0.3:
                    net.value ^= 1
            if step % 2 == 0:
                inputs[long_lane][3].value ^= 1
            case.values(program)
            result = case.substep()
            reruns += result.passes > 1
        require(reruns >= 2, "unequal_marks reruns %d" % reruns)

    # every lane empty
    case.beat(cpe.packet_program([0, 0, 0, 0]))
    case.substep()
    case.substep()
    return case


# ------------------------------------------------------------------
# nonconv: eight passes, converged or not
# ------------------------------------------------------------------

def feedback_chain(network, source, length, first_lane):
    """Each pass carries the change one step further round the lanes."""
    late = None
    current = source
    tails = []
    for step in range(length):
        lane = (first_lane + step) % cpe.LANES
        late = network.gate(lane, 7, OP_BUF, current)
        reader = (lane + 1) % cpe.LANES
        current = network.gate(reader, 0, OP_BUF, late)
        network.derive(current)
        tails.append(current)
    return tails


def case_nonconv():
    case = Case("nonconv", 1010)
    rng = case.rng
    network = Network()
    seven = network.input(0, 0)
    eight = network.input(2, 0)
    feedback_chain(network, seven, 7, 0)
    feedback_chain(network, eight, 8, 2)

    # an oscillator in lane 1 that an enable can stop
    enable = network.input(1, 0)
    ring_top, _ = network.ring(1, 3, 1, 1, enable)
    network.derive(ring_top)

    # state behind the oscillator commits after the eighth pass
    clock = network.input(1, 0)
    divider = network.divider(1, 4, ring_top, 1)
    network.derive(divider)
    inverted = network.gate(1, 2, OP_INV, clock)
    latch = network.latch(1, 4, ring_top, inverted)
    network.derive(network.gate(1, 5, OP_AND, clock, latch))
    program = network.build(rng)

    seven.value = 1
    result = start_program(case, program)
    require(result.nonconv == 0 and result.passes == 8,
            "initialising substep passes %d" % result.passes)
    plan = [("seven", 0, 8), ("eight", 1, 8), ("none", 0, 1),
            ("enable", 1, 8), ("enable_clock", 1, 8), ("disable", 0, None),
            ("both", 1, 8), ("clock", 0, 1), ("eight", 1, 8)]
    for action, nonconv, passes in plan:
        if action == "seven":
            seven.value ^= 1
        elif action == "eight":
            eight.value ^= 1
        elif action == "both":
            seven.value ^= 1
            eight.value ^= 1
        elif action == "enable":
            enable.value = 1
        elif action == "enable_clock":
            clock.value ^= 1
        elif action == "disable":
            enable.value = 0
        elif action == "clock":
            clock.value ^= 1
        case.values(program)
        result = case.substep()
        require(result.nonconv == nonconv
                and result.passes == (passes or result.passes),
                "nonconv %s gave %d after %d passes" % (action, result.nonconv,
                                                        result.passes))
    return case


# ------------------------------------------------------------------
# ordering: held SUBSTEP, PROGRAM after non-convergence and under
# backpressure, first substep after PROGRAM
# ------------------------------------------------------------------

def case_ordering():
    case = Case("ordering", 1111)
    rng = case.rng

    # PROGRAM right after a substep whose eighth pass changed exports
    network = Network()
    enables = []
    for lane in (0, 2):
        enable = network.input(lane + 1, 0)
        enables.append(enable)
        top, low = network.ring(lane, 3, lane + 1, 1, enable)
        network.derive(top)
        network.derive(low)
    ring = network.build(rng)
    start_program(case, ring)
    for enable in enables:
        enable.value = 1
    case.values(ring, wait_idle=True)
    result = case.substep()
    require(result.nonconv, "ring converged")
    require(any(numbers for lane in result.export_log[-1]
                for numbers in lane), "eighth pass exported nothing")
    for enable in enables:
        enable.value = 0
    case.beat(ring.counts_packet())
    forget_sent(network.inputs())
    case.values(ring, full=True)
    case.substep()
    case.substep()

    # held SUBSTEP behind a long substep
    design = RandomNetwork(rng, levels=6, width=(12, 16), cross=0.2,
                           feedback=0, clock_gates=1, dividers=1, derived=10)
    program = design.network.build(rng)
    start_program(case, program)
    for _ in range(3):
        design.step(0.5)
        case.values(program, wait_idle=True)
        case.substep()
        # three beats fill the buffer behind the running substep, so the
        # SUBSTEP after them waits with stim_ready low
        design.step(0.5)
        packets = values_packets(design.network.inputs())
        while len(packets) < 3:
            packets += values_packets(design.network.inputs(), full=True)
        case.beats(packets[:3])
        case.substep(held=True)
        case.beats(packets[3:])

    # PROGRAM while a vector waits on the edge link
    design.step(0.5)
    case.values(program, wait_idle=True)
    case.substep(edge=EDGE_LOW)
    case.idle(wait_edge=True)
    case.beat(program.counts_packet())
    forget_sent(design.network.inputs())
    case.values(program, full=True)
    case.substep()
    case.idle(gap=60)
    case.idle(edge=EDGE_HIGH)
    run_substeps(case, program, design, 2)

    # first substep after PROGRAM: a clock that idles high and dividers
    network = Network()
    clock = network.input(3, 1)
    network.derive(network.gate(3, 0, OP_BUF, clock))
    network.derive(network.gate(3, 0, OP_INV, clock))
    for ratio in (1, 2, 3):
        network.derive(network.divider(3, 1, clock, ratio))
    other = network.input(0, 1)
    network.derive(network.divider(0, 0, other, 1))
    first = network.build(rng)
    case.idle(wait_idle=True)
    result = start_program(case, first)
    require(result.initialising and result.edge_data == 0, "first substep")
    for _ in range(8):
        clock.value ^= 1
        other.value ^= 1
        case.values(first)
        case.substep()

    # each bundle reads the results of the bundle before it
    bypass_sweep(case, rng)
    return case


# ------------------------------------------------------------------
# random: seeded mix of everything
# ------------------------------------------------------------------

def case_random(seed):
    case = Case("random_%d" % seed, 7000 + seed)
    rng = case.rng
    for program_index in range(2):
        design = RandomNetwork(rng, levels=rng.randint(3, 7),
                               width=(1, 7), cross=rng.uniform(0.1, 0.5),
                               feedback=rng.randint(0, 6),
                               clock_gates=rng.randint(0, 2),
                               dividers=rng.randint(0, 3),
                               derived=rng.randint(4, 16),
                               lanes=[lane for lane in range(cpe.LANES)
                                      if program_index == 0
                                      or rng.random() < 0.8])
        program = design.network.build(
            rng, layout=rng.choice(["packed", "interleave", "shuffle"]),
            garbage=True, full_marks=rng.random() < 0.5)
        case.idle(edge=rng.choice([EDGE_HIGH, EDGE_RANDOM, EDGE_TOGGLE]),
                  wait_idle=True)
        start_program(case, program, rng=rng, gap=rng.choice([0, 1]))
        for _ in range(rng.randint(10, 16)):
            design.step(rng.uniform(0.1, 0.5))
            case.values(program, rng=rng, gap=rng.choice([0, 0, 2, 7]))
            case.substep(gap=rng.choice([0, 0, 1, 30]))
            if rng.random() < 0.1:
                case.idle(edge=rng.choice([EDGE_HIGH, EDGE_RANDOM,
                                           EDGE_TOGGLE]))
        if program_index == 0:
            case.reset(rng.randint(5, 60), rng.randint(1, 6))
            case.beats(program.divider_packets())
            case.beat(program.counts_packet())
            forget_sent(design.network.inputs())
            case.values(program, full=True)
            case.substep()
            run_substeps(case, program, design, 3)
    case.idle(edge=EDGE_HIGH)
    return case


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

CASES = {
    "config":         case_config,
    "workload":       case_workload,
    "barrier_race":   case_barrier_race,
    "export_burst":   case_export_burst,
    "slot_reuse":     case_slot_reuse,
    "gated_feedback": case_gated_feedback,
    "backpressure":   case_backpressure,
    "reset":          case_reset,
    "unequal_marks":  case_unequal_marks,
    "nonconv":        case_nonconv,
    "ordering":       case_ordering,
    "random_1":       lambda: case_random(1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        case = CASES[name]()
        case.write(arguments.out)
        passes = sum(result.passes for result in case.results)
        print("%-15s %5d entries %4d vectors %5d passes figure %d"
              % (name, len(case.entries), len(case.results), passes,
                 case.figure))


if __name__ == "__main__":
    main()
