#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_cpe_model.py
# Unit tests of the reference model and case generator
# ------------------------------------------------------------------

import os
import random
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import cpe_model as cpe                                    # noqa: E402
from cpe_model import Evaluation, ProgramError             # noqa: E402
import make_cases                                          # noqa: E402

UPPER = 256


# ------------------------------------------------------------------
# Shared routines
# ------------------------------------------------------------------

def load(model, programs, xtable=None, ratios=None):
    """programs[lane] is a list of bundles, each a list of Evaluations."""
    for lane, bundles in enumerate(programs):
        for address, bundle in enumerate(bundles):
            words = [evaluation.encode() for evaluation in bundle]
            low, high = cpe.bundle_words(words)
            model.apply(cpe.packet_netlist(lane, 0, address, low))
            model.apply(cpe.packet_netlist(lane, 1, address, high))
    for number, slots in (xtable or {}).items():
        model.apply(cpe.packet_xtable(number & 1, number >> 1,
                                      cpe.xtable_entry(slots)))
    for (lane, number), ratio in (ratios or {}).items():
        model.apply(cpe.packet_divider(lane, number, ratio))
    counts = [len(programs[lane]) if lane < len(programs) else 0
              for lane in range(cpe.LANES)]
    model.apply(cpe.packet_program(counts))


def values(model, lane, settings):
    """settings maps slot to value, all in one group."""
    groups = {}
    for slot, value in settings.items():
        mask, bits = groups.get(slot // 64, (0, 0))
        groups[slot // 64] = (mask | 1 << slot % 64,
                              bits | value << slot % 64)
    for group, (mask, bits) in groups.items():
        model.apply(cpe.packet_values(lane, group, mask, bits))


def substep(model):
    return model.apply(cpe.packet_substep())


def rise(result, clock):
    return result.edge_data >> clock & 1


def fall(result, clock):
    return result.edge_data >> (128 + clock) & 1


def E(opcode, a=0, b=0, c=0, destination=0, **flags):
    return Evaluation(opcode=opcode, source_a=a, source_b=b, source_c=c,
                      destination=destination, **flags)


# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

class EvaluationWord(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(5)
        for _ in range(200):
            word = rng.getrandbits(64)
            self.assertEqual(Evaluation.decode(word).encode(), word)

    def test_field_positions(self):
        word = E(cpe.OP_MUX, 1, 2, 3, 300, export=1, export_number=0x155,
                 derived=1, clock=0x41, feedback=1, mark=1).encode()
        self.assertEqual(word & 0xF, 7)
        self.assertEqual(word >> 34 & 0x3FF, 300)
        self.assertEqual(word >> 45 & 0x1FF, 0x155)
        self.assertEqual(word >> 55 & 0x7F, 0x41)
        self.assertEqual(word >> 63, 1)


class Opcodes(unittest.TestCase):
    def test_truth_tables(self):
        table = {cpe.OP_BUF: lambda a, b, c: a,
                 cpe.OP_INV: lambda a, b, c: 1 - a,
                 cpe.OP_AND: lambda a, b, c: a & b,
                 cpe.OP_OR: lambda a, b, c: a | b,
                 cpe.OP_XOR: lambda a, b, c: a ^ b,
                 cpe.OP_XNOR: lambda a, b, c: 1 - (a ^ b),
                 cpe.OP_MUX: lambda a, b, c: b if c else a}
        for opcode, function in table.items():
            for bits in range(8):
                a, b, c = bits & 1, bits >> 1 & 1, bits >> 2 & 1
                model = cpe.CpeModel()
                load(model, [[[E(opcode, 0, 1, 2, UPPER, derived=1,
                                 clock=5)]]])
                values(model, 0, {0: a, 1: b, 2: c})
                substep(model)
                values(model, 0, {0: a, 1: b, 2: c})
                result = substep(model)
                self.assertEqual(result.edge_data, 0)
                self.assertEqual(model.current >> 5 & 1, function(a, b, c),
                                 "opcode %d inputs %d%d%d" % (opcode, a, b, c))

    def test_reserved_opcodes_do_nothing(self):
        model = cpe.CpeModel()
        load(model, [[[E(12, 0, 0, 0, 5, export=1, derived=1, clock=3),
                       E(cpe.OP_BUF, 0, 0, 0, UPPER, derived=1, clock=4)]]])
        values(model, 0, {0: 1})
        substep(model)
        self.assertEqual(model.current, 1 << 4)
        self.assertEqual(model.values[0][5], 0)

    def test_unknown_packet_ignored(self):
        model = cpe.CpeModel()
        for kind in (0, 7, 15):
            self.assertIsNone(model.apply(kind << 252 | 12345))


class LatchState(unittest.TestCase):
    def test_closed_latch_returns_committed_state(self):
        # gate on lane 0: latch data slot 0, enable slot 1
        model = cpe.CpeModel()
        load(model, [[[E(cpe.OP_LATCH, 0, 1, 7, UPPER, derived=1, clock=0)]]])
        values(model, 0, {0: 1, 1: 1})
        substep(model)
        self.assertEqual(model.latch[0][7], 1)
        values(model, 0, {0: 0, 1: 0})
        substep(model)
        self.assertEqual(model.current & 1, 1)

    def test_stale_pass_does_not_stick(self):
        # The mux select is a feedback net written late in the pass, so
        # pass 1 sees the stale select and opens the latch.
        select, mux, inverted, gated = UPPER, 10, 11, UPPER + 1
        latch_out, enable, clock_a, clock_b, source = 12, 0, 1, 2, 3
        programs = [[
            [E(cpe.OP_MUX, clock_a, clock_b, select, mux)],
            [E(cpe.OP_INV, mux, 0, 0, inverted)],
            [E(cpe.OP_LATCH, enable, inverted, 4, latch_out)],
            [E(cpe.OP_AND, mux, latch_out, 0, gated, derived=1, clock=9),
             E(cpe.OP_BUF, source, 0, 0, select, feedback=1)],
        ]]
        model = cpe.CpeModel()
        load(model, programs)
        values(model, 0, {enable: 0, clock_a: 0, clock_b: 1, source: 0})
        substep(model)
        # select goes to 1 (clock_b, which is 1), but pass 1 still uses
        # clock_a = 0 and opens the latch on enable = 1
        values(model, 0, {enable: 1, source: 1})
        result = substep(model)
        self.assertEqual(result.passes, 2)
        self.assertEqual(result.stale_latches, 1)
        self.assertEqual(model.latch[0][4], 0)
        self.assertEqual(model.current >> 9 & 1, 0)


class DividerState(unittest.TestCase):
    def run_divider(self, ratio, edges):
        model = cpe.CpeModel()
        load(model, [[[E(cpe.OP_DIV, 0, 0, 3, UPPER, derived=1, clock=2)]]],
             ratios={(0, 3): ratio})
        values(model, 0, {0: 0})
        substep(model)
        outputs = []
        for _ in range(edges):
            values(model, 0, {0: 1})
            substep(model)
            outputs.append(model.current >> 2 & 1)
            values(model, 0, {0: 0})
            substep(model)
        return outputs

    def test_ratio_one_toggles_every_edge(self):
        self.assertEqual(self.run_divider(1, 4), [1, 0, 1, 0])

    def test_ratio_three(self):
        self.assertEqual(self.run_divider(3, 7), [0, 0, 1, 1, 1, 0, 0])

    def test_ratio_zero_never_toggles(self):
        self.assertEqual(self.run_divider(0, 6), [0] * 6)

    def test_initialising_substep_takes_last_value_only(self):
        # the source idles high: no advance in the first substep, and no
        # false edge either
        model = cpe.CpeModel()
        load(model, [[[E(cpe.OP_DIV, 0, 0, 0, UPPER, derived=1, clock=0),
                       E(cpe.OP_BUF, 0, 0, 0, UPPER + 1, derived=1,
                         clock=1)]]], ratios={(0, 0): 1})
        values(model, 0, {0: 1})
        first = substep(model)
        self.assertEqual(first.edge_data, 0)
        self.assertEqual(model.divider[0][0], (0, 0, 1))
        values(model, 0, {0: 1})
        second = substep(model)
        self.assertEqual(second.edge_data, 0)
        values(model, 0, {0: 0})
        substep(model)
        values(model, 0, {0: 1})
        fourth = substep(model)
        self.assertEqual(rise(fourth, 0), 1)
        self.assertEqual(rise(fourth, 1), 1)


class Passes(unittest.TestCase):
    def chain(self, length):
        network = make_cases.Network()
        source = network.input(0, 0)
        make_cases.feedback_chain(network, source, length, 0)
        program = network.build(random.Random(1))
        model = cpe.CpeModel()
        for packet in (program.netlist_packets() + program.xtable_packets()
                       + [program.counts_packet()]):
            model.apply(packet)
        for packet in make_cases.values_packets(network.inputs(), True):
            model.apply(packet)
        substep(model)
        source.value = 1
        for packet in make_cases.values_packets(network.inputs()):
            model.apply(packet)
        return substep(model)

    def test_chain_of_seven_converges_in_eight(self):
        result = self.chain(7)
        self.assertEqual((result.passes, result.nonconv), (8, 0))

    def test_chain_of_eight_does_not_converge(self):
        result = self.chain(8)
        self.assertEqual((result.passes, result.nonconv), (8, 1))

    def test_edge_vector(self):
        model = cpe.CpeModel()
        load(model, [[[E(cpe.OP_BUF, 0, 0, 0, UPPER, derived=1, clock=127),
                       E(cpe.OP_BUF, 1, 0, 0, UPPER + 1, derived=1,
                         clock=0)]]])
        values(model, 0, {0: 0, 1: 1})
        self.assertEqual(substep(model).edge_data, 0)
        values(model, 0, {0: 1, 1: 0})
        result = substep(model)
        self.assertEqual(result.edge_data, 1 << 127 | 1 << 128)


class CrossLane(unittest.TestCase):
    def test_finished_lane_export_reaches_later_level(self):
        # lane 1 has no marks and exports; lane 0 reads it after two marks
        programs = [
            [[E(cpe.OP_BUF, 0, 0, 0, 1)],
             [E(cpe.OP_BUF, 1, 0, 0, 2, mark=1)],
             [E(cpe.OP_BUF, 5, 0, 0, UPPER, derived=1, clock=3, mark=1)]],
            [[E(cpe.OP_INV, 0, 0, 0, UPPER, export=1, export_number=4)]],
        ]
        model = cpe.CpeModel()
        load(model, programs, xtable={4: {0: 5}})
        values(model, 0, {0: 0})
        values(model, 1, {0: 0})
        substep(model)
        self.assertEqual(model.current >> 3 & 1, 1)

    def test_program_clears_state_keeps_ratio(self):
        model = cpe.CpeModel()
        load(model, [[[E(cpe.OP_BUF, 0, 0, 0, UPPER, derived=1, clock=0)]]],
             ratios={(2, 5): 9})
        values(model, 0, {0: 1})
        substep(model)
        model.apply(cpe.packet_program([1, 0, 0, 0]))
        self.assertEqual(model.values[0][UPPER], 0)
        self.assertEqual(model.current, 0)
        self.assertEqual(model.ratio[2][5], 9)
        self.assertTrue(model.initialising)
        model.reset()
        self.assertEqual(model.ratio[2][5], 0)
        self.assertEqual(model.counts, [0, 0, 0, 0])


class Rejections(unittest.TestCase):
    def check_rejects(self, programs, xtable=None, inputs=None):
        model = cpe.CpeModel()
        load(model, programs, xtable)
        for lane, settings in (inputs or {}).items():
            values(model, lane, settings)
        with self.assertRaises(ProgramError):
            substep(model)

    def test_pinned_slot_reused(self):
        # exported net at slot 300 is later overwritten by a temporary
        self.check_rejects([
            [[E(cpe.OP_BUF, 0, 0, 0, 300, export=1, export_number=2)],
             [E(cpe.OP_INV, 0, 0, 0, 300, mark=1)]],
            [[E(cpe.OP_NOP)], [E(cpe.OP_BUF, 9, 0, 0, 1, mark=1)]],
        ], xtable={2: {1: 9}}, inputs={0: {0: 1}})

    def test_values_slot_reused(self):
        self.check_rejects([[[E(cpe.OP_BUF, 0, 0, 0, 1)]]],
                           inputs={0: {0: 1, 1: 0}})

    def test_import_slot_written_by_evaluation(self):
        self.check_rejects([
            [[E(cpe.OP_BUF, 0, 0, 0, 300, export=1, export_number=2)]],
            [[E(cpe.OP_BUF, 0, 0, 0, 9)]],
        ], xtable={2: {1: 9}}, inputs={0: {0: 1}, 1: {0: 1}})

    def test_flagged_net_in_lower_half(self):
        self.check_rejects([[[E(cpe.OP_BUF, 0, 0, 0, 100, derived=1)]]],
                           inputs={0: {0: 1}})

    def test_same_level_import_race(self):
        self.check_rejects([
            [[E(cpe.OP_BUF, 0, 0, 0, 300, export=1, export_number=2)]],
            [[E(cpe.OP_BUF, 9, 0, 0, 301, derived=1)]],
        ], xtable={2: {1: 9}}, inputs={0: {0: 1}})

    def test_temporary_read_before_write(self):
        self.check_rejects([[[E(cpe.OP_BUF, 7, 0, 0, 300, derived=1)],
                             [E(cpe.OP_BUF, 0, 0, 0, 7)]]],
                           inputs={0: {0: 1}})

    def test_same_bundle_read(self):
        self.check_rejects([[[E(cpe.OP_BUF, 0, 0, 0, 7),
                              E(cpe.OP_BUF, 7, 0, 0, 300, derived=1)]]],
                           inputs={0: {0: 1}})

    def test_clean_program_accepted(self):
        model = cpe.CpeModel()
        load(model, [[[E(cpe.OP_BUF, 0, 0, 0, 7)],
                      [E(cpe.OP_BUF, 7, 0, 0, 300, derived=1)]]])
        values(model, 0, {0: 1})
        self.assertIsNotNone(substep(model))


class PassTiming(unittest.TestCase):
    def predict(self, marks, changed, targets=None):
        flags = [[len(bundle) for bundle in lane] for lane in changed]
        return cpe.predict_pass_cycles(changed, flags, marks, targets or {})

    def test_no_barrier(self):
        marks = [[0] * 10 for _ in range(4)]
        changed = [[[] for _ in range(10)] for _ in range(4)]
        self.assertEqual(self.predict(marks, changed), 9)

    def test_barrier_without_export(self):
        marks = [[0, 1] for _ in range(4)]
        changed = [[[], []] for _ in range(4)]
        self.assertEqual(self.predict(marks, changed), 8)

    def test_barrier_behind_export(self):
        marks = [[0, 1] for _ in range(4)]
        changed = [[[0], []], [[1], []], [[], []], [[], []]]
        targets = {0: [1], 1: [2]}
        self.assertEqual(self.predict(marks, changed, targets), 9)

    def test_bank_conflict_delays_release(self):
        # four exports in bank 0 take four lookups
        marks = [[0, 1] for _ in range(4)]
        changed = [[[2 * lane], []] for lane in range(4)]
        targets = {2 * lane: [(lane + 1) % 4] for lane in range(4)}
        self.assertEqual(self.predict(marks, changed, targets), 12)

    def test_empty_lane(self):
        marks = [[0, 1], [], [0], [0, 1]]
        changed = [[[], []], [], [[]], [[], []]]
        self.assertEqual(self.predict(marks, changed), 8)


# ------------------------------------------------------------------
# Generator
# ------------------------------------------------------------------

def read_stream(folder):
    entries = []
    with open(os.path.join(folder, "stim.hex")) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            word = int(line, 16)
            control = word & 0xFFFFFFFF
            payload = word >> 32
            packet = (payload & 0xFFFF) << 240 | payload >> 16
            entries.append((control, packet))
    return entries


def replay(folder):
    """Rebuild the expected vectors from the stream, as the bench sees it."""
    model = cpe.CpeModel()
    vectors = []
    entries = read_stream(folder)
    in_reset = False
    for control, packet in entries:
        kind = control & 0xF
        doomed = control >> 4 & 1
        if in_reset and not doomed:
            model.reset()
            in_reset = False
        if kind == make_cases.KIND_RESET:
            in_reset = True
        elif kind == make_cases.KIND_BEAT and not control >> 13 & 1:
            result = model.apply(packet)
            if result is not None:
                vectors.append("%02x%064x" % (min(result.passes, 15) << 4
                                              | result.initialising << 1
                                              | result.nonconv,
                                              result.edge_data))
    return entries, vectors


def placed(program):
    """(lane, bundle, position, evaluation) of every word of a program."""
    for lane, bundles in enumerate(program.bundles):
        for index, (_, evaluations) in enumerate(bundles):
            for position, evaluation in enumerate(evaluations):
                if evaluation is not None:
                    yield lane, index, position, evaluation


class Sweeps(unittest.TestCase):
    def test_latch_numbers_and_clock_ports(self):
        rng = random.Random(3)
        latches = set()
        ports = set()
        for setting in range(16):
            program = make_cases.latch_setting(rng, setting)
            for lane, _, position, evaluation in placed(program):
                latches.add((lane, evaluation.source_c & 0x3F, position))
                ports.add((evaluation.clock, lane, position))
        self.assertEqual(len(latches), cpe.LANES * cpe.LATCHES * 4)
        self.assertEqual(len(ports), cpe.DERIVED_CLOCKS * cpe.LANES * 4)

    def test_divider_numbers_and_ratios(self):
        rng = random.Random(4)
        at_ratio_one = set()
        ratios = set()
        settings = make_cases.RATIO_ONE_RUNS + len(make_cases.SWEEP_RATIOS)
        for setting in range(settings):
            program = make_cases.divider_setting(rng, setting)
            for lane, _, position, evaluation in placed(program):
                number = evaluation.source_c & 0x1F
                ratio = program.ratios[(lane, number)]
                ratios.add((lane, number, ratio))
                if ratio == 1:
                    at_ratio_one.add((lane, number, position))
        self.assertEqual(len(at_ratio_one), cpe.LANES * cpe.DIVIDERS * 4)
        self.assertEqual(len(ratios), cpe.LANES * cpe.DIVIDERS
                         * (1 + len(make_cases.SWEEP_RATIOS)))
        # every bit of the ratio is seen both ways
        for bit in range(8):
            values = {ratio >> bit & 1 for _, _, ratio in ratios}
            self.assertEqual(values, {0, 1}, "ratio bit %d" % bit)

    def test_count_sweep_numbers_and_positions(self):
        program = make_cases.count_setting()
        counted = set()
        for lane, _, position, evaluation in placed(program):
            if evaluation.opcode != cpe.OP_DIV:
                continue
            number = evaluation.source_c & 0x1F
            counted.add((number, position))
            self.assertEqual(program.ratios[(lane, number)],
                             make_cases.COUNT_RATIO)
        self.assertEqual(len(counted), cpe.DIVIDERS * 4)

    def test_slot_sweep_uses_every_slot_and_offset(self):
        rng = random.Random(5)
        used = set()
        imports = set()
        for turn in range(2):
            program = make_cases.slot_setting(rng, turn)
            for lane in range(cpe.LANES):
                used |= {(lane, slot) for slot in program.used[lane]}
            for number, slots in program.xtable.items():
                for lane, slot in slots.items():
                    imports.add((lane, number & 1, "offset", slot % 64))
                    imports.add((lane, number & 1, "group", slot // 64))
        self.assertEqual(len(used), cpe.LANES * make_cases.SLOT_LIMIT)
        groups = make_cases.SLOT_LIMIT // 64
        self.assertEqual(len(imports), cpe.LANES * 2 * (64 + groups))

    def test_old_value_sweep_covers_upper_half(self):
        written = set()
        for pairs in make_cases.old_value_pairs():
            program = make_cases.old_value_setting(pairs)
            for lane, _, position, evaluation in placed(program):
                if evaluation.export:
                    written.add((lane, evaluation.destination, position))
        upper = make_cases.SLOT_LIMIT - make_cases.UPPER_HALF
        self.assertEqual(len(written), cpe.LANES * upper * 4)

    def test_bypass_sweep_pairs(self):
        program = make_cases.bypass_setting(random.Random(6))
        real = set()
        named = set()
        for lane, bundles in enumerate(program.bundles):
            for index in range(1, len(bundles)):
                before = bundles[index - 1][1]
                for position, evaluation in enumerate(bundles[index][1]):
                    if evaluation is None or not evaluation.active():
                        continue
                    sources = (evaluation.source_a, evaluation.source_b,
                               evaluation.source_c)
                    for port in range(3):
                        if port == 2 and evaluation.opcode != cpe.OP_MUX:
                            continue
                        for writer, other in enumerate(before):
                            if other is None or \
                                    other.destination != sources[port]:
                                continue
                            found = real if other.active() else named
                            found.add((lane, writer, position, port))
        self.assertEqual(len(real), cpe.LANES * 4 * 4 * 3)
        self.assertEqual(len(named), cpe.LANES * 4 * 4 * 3)


class Cases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp(prefix="cpe_cases_")
        cls.cases = {}
        for name, make in make_cases.CASES.items():
            case = make()
            case.write(cls.folder)
            cls.cases[name] = case

    def test_replay_matches_expected(self):
        for name in self.cases:
            folder = os.path.join(self.folder, name)
            entries, vectors = replay(folder)
            with open(os.path.join(folder, "expect.hex")) as handle:
                expected = [line.strip() for line in handle
                            if not line.startswith("//")]
            self.assertEqual(vectors, expected, name)
            self.assertEqual(entries[-1][0] & 0xF, make_cases.KIND_END)

    def test_deterministic(self):
        folder = tempfile.mkdtemp(prefix="cpe_again_")
        make_cases.CASES["random_1"]().write(folder)
        for file_name in ("stim.hex", "expect.hex"):
            with open(os.path.join(folder, "random_1", file_name)) as again, \
                    open(os.path.join(self.folder, "random_1",
                                      file_name)) as first:
                self.assertEqual(again.read(), first.read())

    def test_banner(self):
        for name in self.cases:
            with open(os.path.join(self.folder, name, "stim.hex")) as handle:
                self.assertIn("make_cases.py", handle.readline())

    def test_every_lane_runs(self):
        for name, case in self.cases.items():
            busy = set()
            for _, packet in case.entries:
                if packet >> 252 == cpe.PKT_PROGRAM:
                    for lane in range(cpe.LANES):
                        if packet >> (9 * lane) & 0x1FF:
                            busy.add(lane)
            self.assertEqual(busy, {0, 1, 2, 3}, name)

    def test_total_size(self):
        total = 0
        for name in self.cases:
            for file_name in ("stim.hex", "expect.hex"):
                total += os.path.getsize(os.path.join(self.folder, name,
                                                      file_name))
        self.assertLess(total, 640 * 1024)

    def test_workload_shape(self):
        case = self.cases["workload"]
        measured = [result for result in case.results if result.passes == 1
                    and not result.initialising]
        self.assertTrue(measured)
        self.assertLessEqual(case.figure, 312)
        self.assertGreaterEqual(case.figure, 255)

    def test_checked_files_are_current(self):
        for name in self.cases:
            for file_name in ("stim.hex", "expect.hex"):
                path = os.path.join(HERE, "cases", name, file_name)
                with open(path) as committed, \
                        open(os.path.join(self.folder, name,
                                          file_name)) as fresh:
                    self.assertEqual(committed.read(), fresh.read(),
                                     "%s/%s is stale" % (name, file_name))


if __name__ == "__main__":
    unittest.main()
