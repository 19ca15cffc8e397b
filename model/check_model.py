#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csie_model as model

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASES = ["workload", "partial32", "partialfirst"] + ["small%d" % index for index in range(6)] + \
    ["satround", "ties", "lastearly", "lastlate", "b2b0", "b2b1", "badm"]


class Checker:
    def __init__(self):
        self.failures = []
        self.count = 0

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)
            if len(self.failures) <= 40:
                print("  FAIL %s" % message)
        return condition

    def section(self, name, function, *arguments):
        before = len(self.failures)
        print("%s" % name)
        try:
            function(self, *arguments)
        except Exception as error:
            self.failures.append("%s: %s: %s" % (name, type(error).__name__, error))
            print("  FAIL %s raised %s: %s" % (name, type(error).__name__, error))
        print("  %s" % ("ok" if len(self.failures) == before else "%d failures" % (len(self.failures) - before)))


# lane table

def check_lanes(check):
    for lanes in model.LEGAL_LANES:
        slots = model.lane_slots(lanes)
        held = sorted(k for row in slots for k in row)
        check.expect(len(slots) == lanes, "LANES %d: %d lanes" % (lanes, len(slots)))
        check.expect(held == list(range(model.ENTRIES)), "LANES %d: entries not held exactly once" % lanes)
        for lane, row in enumerate(slots):
            check.expect(len(row) == model.ENTRIES // lanes,
                         "LANES %d lane %d: %d slots, expected %d" % (lanes, lane, len(row), model.ENTRIES // lanes))
        table = model.lane_table(lanes)
        check.expect(all(slots[lane][slot] == k for k, (lane, slot) in enumerate(table)),
                     "LANES %d: lane_table disagrees with lane_slots" % lanes)

    # entry numbering
    for k, (i, j) in enumerate(model.ENTRY_PAIRS):
        check.expect(model.entry_index(i, j) == k, "k(%d, %d) = %d, expected %d" % (i, j, model.entry_index(i, j), k))

    # spot values of the rules for 16 and 8 lanes
    sixteen = model.lane_slots(16)
    check.expect(sixteen[0][32] == model.entry_index(31, 31), "LANES 16: lane 0 slot 32 is not R(31, 31)")
    check.expect(sixteen[15][16] == model.entry_index(15, 31), "LANES 16: lane 15 slot 16 is not R(15, 31)")
    check.expect(sixteen[15][17] == model.entry_index(16, 16), "LANES 16: lane 15 slot 17 is not R(16, 16)")
    check.expect(sixteen[15][32] == model.entry_index(16, 31), "LANES 16: lane 15 slot 32 is not R(16, 31)")
    eight = model.lane_slots(8)
    check.expect(eight[0][32] == model.entry_index(31, 31), "LANES 8: lane 0 slot 32 is not R(31, 31)")
    check.expect(eight[0][33] == model.entry_index(15, 15), "LANES 8: lane 0 slot 33 is not R(15, 15)")
    check.expect(eight[7][65] == model.entry_index(23, 31), "LANES 8: lane 7 slot 65 is not R(23, 31)")
    twelve = model.lane_slots(12)
    check.expect(twelve[5][3] == 41, "LANES 12: lane 5 slot 3 is not k 41")


# gold sequences

def reference_gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    total = length + 1600
    while len(x1) < total:
        n = len(x1) - 31
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)], x2


def check_gold(check):
    rng = random.Random(7)
    values = [0, 1, 0x7FFFFFFF, 0x40000000, 0x12345678 & 0x7FFFFFFF] + [rng.getrandbits(31) for _ in range(5)]
    for c_init in values:
        sequence, _ = reference_gold(c_init, 4 * 275)
        for start in (0, 4, 4 * 137, 4 * 274):
            got = model.gold_bits(c_init, start, 4)
            check.expect(got == sequence[start:start + 4],
                         "c_init %08x position %d: %s, expected %s" % (c_init, start, got, sequence[start:start + 4]))
        check.expect(model.gold_bits(c_init, 0, 4 * 275) == sequence, "c_init %08x: whole sequence differs" % c_init)

    # pilot word and signs of one PRB
    c_inits = values[:4]
    for prb in (0, 1, 99, 274):
        expected = 0
        for t in range(4):
            sequence, _ = reference_gold(c_inits[t], 4 * prb + 4)
            for offset in range(4):
                expected |= sequence[4 * prb + offset] << (4 * t + offset)
        check.expect(model.pilot_bits(c_inits, prb) == expected, "pilot bits of PRB %d" % prb)
        sequence, _ = reference_gold(c_inits[2], 4 * prb + 4)
        signs = model.pilot_signs(c_inits[2], prb, 1)
        check.expect(signs == (1 - 2 * sequence[4 * prb + 2], 1 - 2 * sequence[4 * prb + 3]),
                     "pilot signs of PRB %d subcarrier 1" % prb)


def check_jump(check):
    matrix = model.jump_matrix()
    check.expect(len(matrix) == 31 and all(0 <= row < (1 << 31) for row in matrix), "jump matrix shape")
    rng = random.Random(11)
    for c_init in [1 << i for i in range(31)] + [rng.getrandbits(31) for _ in range(8)]:
        state = c_init
        for _ in range(1600):
            state = model.x2_step(state)
        _, x2 = reference_gold(c_init, 31)
        listed = sum(x2[1600 + i] << i for i in range(31))
        check.expect(state == listed, "x2 stepping against the bit list, c_init %08x" % c_init)
        check.expect(model.x2_jump(c_init) == state, "jump of c_init %08x differs from 1600 steps" % c_init)


# despreading

def check_despread(check):
    rng = random.Random(13)
    cfg = model.Config(37, 3, 0, 4, 0, 1, [rng.getrandbits(31) for _ in range(4)])
    pilots = model.pilot_table(cfg)
    for r in range(cfg.n_prb):
        channel = [[(rng.randint(-511, 511), rng.randint(-511, 511)) for _ in range(32)] for _ in range(4)]
        beats = []
        for e in range(32):
            group, symbol, subcarrier = model.beat_fields(e)
            pilot_i, pilot_q = pilots[r][symbol][subcarrier]
            samples = []
            for a in range(4):
                total_i = total_q = 0
                for s in range(8):
                    h_i, h_q = channel[a][8 * group + s]
                    weight = model.cover(s, symbol, subcarrier)
                    total_i += weight * (h_i * pilot_i - h_q * pilot_q)
                    total_q += weight * (h_i * pilot_q + h_q * pilot_i)
                samples.append((total_i, total_q))
            beats.append(model.pack_beat(samples))
        sums = model.despread_prb(beats, pilots[r])
        for a in range(4):
            for p in range(32):
                h_i, h_q = channel[a][p]
                check.expect(sums[a][p] == (16 * h_i, 16 * h_q),
                             "PRB %d antenna %d port %d: D %s, expected 16 h = %s" %
                             (r, a, p, sums[a][p], (16 * h_i, 16 * h_q)))
                check.expect(model.estimate(sums[a][p], 4) == (h_i, h_q), "estimate at SCALE 4 is not h")

    # element field positions
    samples = [(-1, 2), (32767, -32768), (0, -1), (12345, -12345)]
    check.expect(model.unpack_beat(model.pack_beat(samples)) == samples, "beat packing")
    check.expect(model.pack_beat([(0, 0), (0, 0), (0, 0), (0, -1)]) == 0xFFFF << 112, "antenna 3 Q at [127:112]")


# rounding and saturation

def check_rounding(check):
    examples = [
        ((3, 1), 2), ((-3, 1), -2), ((1, 1), 1), ((-1, 1), -1), ((5, 2), 1), ((6, 2), 2), ((-6, 2), -2),
        ((-5, 2), -1), ((7, 0), 7), ((-7, 0), -7), ((0, 5), 0), ((-16384, 15), -1), ((16384, 15), 1),
        ((16383, 15), 0), ((-16383, 15), 0), ((524288, 15), 16), ((-524288, 15), -16),
    ]
    for (value, shift), expected in examples:
        check.expect(model.rnd(value, shift) == expected, "rnd(%d, %d) = %d, expected %d" %
                     (value, shift, model.rnd(value, shift), expected))
    limits = [((600, 10), 511), ((-600, 10), -512), ((511, 10), 511), ((-512, 10), -512),
              ((2 ** 31, 32), 2 ** 31 - 1), ((-2 ** 31 - 5, 32), -2 ** 31), ((40000, 16), 32767)]
    for (value, bits), expected in limits:
        check.expect(model.sat(value, bits) == expected, "sat_%d(%d)" % (bits, value))

    # estimates at full scale and on exact halves
    check.expect(model.estimate((8 * 65536, -8 * 65536), 9) == (511, -512), "full-scale estimate not saturated")
    check.expect(model.estimate((511 * 512 + 256, -(511 * 512 + 256)), 9) == (511, -512), "511.5 and -511.5")
    check.expect(model.estimate((510 * 512 + 256, -(510 * 512 + 256)), 9) == (511, -511), "510.5 and -510.5")
    check.expect(model.estimate((-512 * 512 - 256, 0), 9) == (-512, 0), "-512.5 saturates to -512")

    # averages
    check.expect(model.RECIP[1] == 32768 and model.RECIP[3] == 10923 and model.RECIP[32] == 1024 and
                 model.RECIP[7] == 4681, "RECIP values")
    check.expect(model.average(-3, 2) == -2 and model.average(3, 2) == 2 and model.average(1, 2) == 1,
                 "averages on a half")
    check.expect(model.average(32 * 511, 32) == 511 and model.average(-32 * 512, 32) == -512, "full-scale averages")

    # twiddles and phase table
    check.expect(model.COS[0] == 127 and model.SIN[16] == 127 and model.COS[8] == 90 and model.SIN[8] == 90,
                 "phase table values")
    for k in range(64):
        for value in (127 * math.cos(2 * math.pi * k / 64), 127 * math.sin(2 * math.pi * k / 64)):
            check.expect(abs(abs(value) % 1 - 0.5) > 1e-6, "phase table value %.9f near a half" % value)
    check.expect(model.twiddles(6)[1] == (64, 110) and model.twiddles(6)[2] == (-64, 110) and
                 model.twiddles(6)[4] == (-64, -110), "twiddles of 6 on halves")
    check.expect(model.twiddles(12)[1] == (110, 64) and model.twiddles(12)[7] == (-110, -64), "twiddles of 12 on halves")
    for n_sb in range(1, model.MAX_SUBBANDS + 1):
        for r in range(n_sb):
            for value in (127 * math.cos(2 * math.pi * r / n_sb), 127 * math.sin(2 * math.pi * r / n_sb)):
                distance = abs(abs(value) % 1 - 0.5)
                exact = abs(abs(value) - 63.5) < 1e-9
                check.expect(exact or distance > 1e-6, "twiddle %d/%d = %.12f near a half" % (r, n_sb, value))


# beams and delays

def beam_vector(panel, m1, m2, gain):
    n1, n2, o2 = model.panel_shape(panel)
    values = []
    for port in range(16):
        phase = model.phase_index(panel, m1, m2, *model.port_position(panel, port))
        value = gain * cmath.exp(2j * math.pi * phase / 64)
        values.append((int(round(value.real)), int(round(value.imag))))
    return values


def check_beams(check):
    rng = random.Random(17)
    for panel in range(3):
        n1, n2, o2 = model.panel_shape(panel)
        picks = [0, model.beam_count(panel) - 1] + [rng.randrange(model.beam_count(panel)) for _ in range(6)]
        for beam in picks:
            m1, m2 = model.beam_pair(panel, beam)
            vectors = []
            for _ in range(6):
                first = beam_vector(panel, m1, m2, 300 * cmath.exp(2j * math.pi * rng.random()))
                second = beam_vector(panel, m1, m2, 200 * cmath.exp(2j * math.pi * rng.random()))
                vectors.append(first + second)
            cov = model.covariance(vectors)
            scores = model.beam_scores(model.lag_sums_shifted(model.lag_sums(cov, panel)), panel)
            chosen = model.choose_beams(scores, panel)
            check.expect(chosen[0] == beam, "panel %d: single beam %d, chose %d" % (panel, beam, chosen[0]))
            group = [(model.beam_pair(panel, b)[0] % model.O1, model.beam_pair(panel, b)[1] % o2) for b in chosen]
            check.expect(len(set(chosen)) == 4 and len(set(group)) == 1, "panel %d: beams %s not one group" %
                         (panel, chosen))
            check.expect(all(scores[chosen[i]] >= scores[chosen[i + 1]] for i in range(3)),
                         "panel %d: beams 1..3 not in descending order" % panel)

    # lag counts and ties
    check.expect([len(model.lags(panel)) for panel in range(3)] == [25, 23, 16], "lag counts")
    check.expect(model.choose_beams([5] * 256, 0) == [0, 4, 8, 12], "tied scores, panel 0")
    check.expect(model.choose_beams([5] * 256, 1) == [0, 4, 32, 36], "tied scores, panel 1")
    check.expect(model.choose_beams([5] * 64, 2) == [0, 4, 8, 12], "tied scores, panel 2")


def check_delays(check):
    rng = random.Random(19)
    for n_sb in (1, 2, 3, 5, 6, 9, 12, 18, 19):
        for tau in sorted({0, n_sb - 1, rng.randrange(n_sb)}):
            panel = rng.randrange(3)
            beams = [rng.randrange(model.beam_count(panel)) for _ in range(4)]
            m1, m2 = model.beam_pair(panel, beams[0])
            averages = [[[None] * n_sb for _ in range(32)] for _ in range(4)]
            for a in range(4):
                for p in range(32):
                    gain = 300 * cmath.exp(2j * math.pi * rng.random()) if p in (0, 16) else 100
                    port_phase = model.phase_index(panel, m1, m2, *model.port_position(panel, p % 16))
                    for n in range(n_sb):
                        value = gain * cmath.exp(2j * math.pi * (port_phase / 64 + tau * n / n_sb))
                        averages[a][p][n] = (int(round(value.real)), int(round(value.imag)))
            x = model.project(averages, beams, panel)
            _, coefficients = model.transform(model.shift_projection(x), n_sb)
            powers = model.delay_powers(coefficients, n_sb)
            chosen = model.choose_delays(powers, min(4, n_sb))
            check.expect(chosen[0] == tau, "N_SB %d: single delay %d, chose %s" % (n_sb, tau, chosen))
    check.expect(model.choose_delays([3, 7, 7, 1, 7], 4) == [1, 2, 4, 0], "tied delay powers")


def check_quantizer(check):
    refs, amplitudes, phases = model.quantize([[(0, 0), (100, 0), (0, 100), (-100, 0), (0, -100), (70, 70),
                                                (25, 0), (1, 0)]])
    check.expect(refs == [1], "reference is the first of equal powers")
    check.expect(amplitudes[0][:7] == [7, 0, 0, 0, 0, 0, 4], "amplitudes %s" % amplitudes[0])
    check.expect(phases[0][:6] == [0, 0, 4, 8, 12, 2], "phases %s" % phases[0][:6])
    check.expect(model.phase_sector(-10, -1) == 8 and model.phase_sector(10, -1) == 0 and
                 model.phase_sector(10, -3) == 15, "phase sectors below the axis")


# whole occasion

def check_occasion(check):
    rng = random.Random(23)
    cfg = model.Config(3, 16, 0, 6, 1, 3, [rng.getrandbits(31) for _ in range(4)])
    m1, m2 = model.beam_pair(cfg.panel, 77)
    tau = 2
    pilots = model.pilot_table(cfg)
    beats = []
    for r in range(cfg.n_prb):
        n = model.subband_of(cfg, r)
        channel = []
        for a in range(4):
            row = []
            for p in range(32):
                phase = model.phase_index(cfg.panel, m1, m2, *model.port_position(cfg.panel, p % 16))
                value = 12 * cmath.exp(2j * math.pi * (phase / 64 + tau * n / cfg.n_sb + a / 4))
                row.append((int(round(value.real)), int(round(value.imag))))
            channel.append(row)
        for e in range(32):
            group, symbol, subcarrier = model.beat_fields(e)
            pilot_i, pilot_q = pilots[r][symbol][subcarrier]
            samples = []
            for a in range(4):
                total_i = total_q = 0
                for s in range(8):
                    h_i, h_q = channel[a][8 * group + s]
                    weight = model.cover(s, symbol, subcarrier)
                    total_i += weight * (h_i * pilot_i - h_q * pilot_q)
                    total_q += weight * (h_i * pilot_q + h_q * pilot_i)
                samples.append((total_i, total_q))
            beats.append(model.pack_beat(samples))
    result = model.run_occasion(cfg, beats)
    check.expect(result["beams"][0] == 77, "occasion: beam %d, expected 77" % result["beams"][0])
    check.expect(result["delays"][0] == tau, "occasion: delay %d, expected %d" % (result["delays"][0], tau))
    check.expect(len(result["words"]) == 2 + 4 * cfg.num_delays, "occasion: report length")
    header = result["words"][0]
    check.expect((header >> 52) & 7 == 3 and (header >> 55) & 31 == cfg.n_sb and (header >> 60) & 3 == 1,
                 "occasion: header fields M, N_SB, PANEL")

    # configuration limits
    valid = model.Config(0, 273, 2, 0, 0, 4, [0] * 4)
    check.expect(model.config_valid(valid), "273 PRBs at 16 is legal")
    bad = [
        model.Config(0, 0, 2, 0, 0, 1, [0] * 4), model.Config(0, 274, 3, 0, 0, 1, [0] * 4),
        model.Config(3, 273, 3, 0, 0, 1, [0] * 4), model.Config(0, 10, 0, 0, 3, 1, [0] * 4),
        model.Config(0, 10, 0, 0, 0, 0, [0] * 4), model.Config(0, 10, 0, 0, 0, 4, [0] * 4),
        model.Config(0, 273, 1, 0, 0, 4, [0] * 4), model.Config(0, 10, 0, 16, 0, 1, [0] * 4),
        model.Config(0, 10, 0, 0, 0, 1, [0, 0, 0, 1 << 31]),
    ]
    for cfg in bad:
        check.expect(not model.config_valid(cfg), "configuration %s accepted" % cfg.registers()[:6])
    check.expect(model.Config(5, 20, 1, 0, 0, 4, [0] * 4).n_sb == 4, "N_SB with partial first and last")
    check.expect(model.length_error([0] * 31 + [1], 32) == 0 and model.length_error([0] * 32, 32) == 1 and
                 model.length_error([1] + [0] * 30 + [1], 32) == 1, "len_error rules")


# case files

def check_cases(check, corrupt=False):
    for name in CASES:
        directory = os.path.join(CASE_DIR, name)
        header = "// generated by model/gen_cases.py %s" % name
        files = {}
        for file_name in ("cfg.hex", "elem.hex", "last.hex", "cov.hex", "rpt.hex", "meta.hex"):
            path = os.path.join(directory, file_name)
            if not check.expect(os.path.isfile(path), "%s: %s missing" % (name, file_name)):
                continue
            with open(path) as handle:
                first = handle.readline().rstrip("\n")
            check.expect(first == header, "%s/%s: first line %r" % (name, file_name, first))
            files[file_name] = model.read_hex(path)
        if len(files) != 6:
            continue
        if corrupt and name == "small0":
            files["cov.hex"][5] ^= 1
        cfg = model.Config.from_registers(files["cfg.hex"])
        meta = files["meta.hex"]
        check.expect(len(files["cfg.hex"]) == 10 and len(meta) == 4, "%s: cfg or meta length" % name)
        result = model.run_occasion(cfg, files["elem.hex"], files["last.hex"] or None) \
            if model.config_valid(cfg) else model.run_occasion(cfg, [])
        if result["cfg_error"]:
            check.expect(meta == [0, 0, 0, 1], "%s: meta %s for a configuration error" % (name, meta))
            check.expect(not files["elem.hex"] and not files["cov.hex"] and not files["rpt.hex"],
                         "%s: data in a configuration-error case" % name)
            continue
        beats = 32 * cfg.n_prb
        check.expect(meta == [beats, len(result["words"]), result["len_error"], 0],
                     "%s: meta %s" % (name, meta))
        check.expect(len(files["last.hex"]) == beats, "%s: last.hex length" % name)
        cov = [model.cov_word(entry) for entry in result["cov"]]
        mismatches = [k for k in range(model.ENTRIES) if k >= len(files["cov.hex"]) or files["cov.hex"][k] != cov[k]]
        check.expect(len(files["cov.hex"]) == model.ENTRIES and not mismatches,
                     "%s: covariance differs at %d entries, first k %s" %
                     (name, len(mismatches), mismatches[:1]))
        check.expect(files["rpt.hex"] == result["words"], "%s: report words differ" % name)


MUTATIONS = {}


def mutation(name):
    def register(function):
        MUTATIONS[name] = function
        return function
    return register


@mutation("lanes")
def _bad_lanes():
    original = model.lane_slots

    def broken(lanes):
        slots = original(lanes)
        if lanes == 16:
            slots[3][7] = slots[3][6]
        return slots
    model.lane_slots = broken


@mutation("gold")
def _bad_gold():
    model._X1_START ^= 1 << 5


@mutation("jump")
def _bad_jump():
    model._JUMP = model.jump_matrix()
    model._JUMP[17] ^= 1 << 2


@mutation("cover")
def _bad_cover():
    model.WT = (model.WT[0], model.WT[1], model.WT[2], (1, -1, 1, -1))


@mutation("round")
def _bad_round():
    model.rnd = lambda x, s: x if s == 0 else (x + (1 << (s - 1))) >> s


@mutation("phase")
def _bad_phase():
    model.SIN = [-value for value in model.SIN]


@mutation("case")
def _bad_case():
    pass


def main():
    parser = argparse.ArgumentParser(description="checks of the model and of the committed test cases")
    parser.add_argument("--selftest-bad", nargs="?", const="lanes", choices=sorted(MUTATIONS),
                        help="break one table or value on purpose; the checks must then fail")
    arguments = parser.parse_args()

    if arguments.selftest_bad:
        print("selftest: breaking '%s' on purpose, a failing run is expected" % arguments.selftest_bad)
        MUTATIONS[arguments.selftest_bad]()

    check = Checker()
    check.section("lane table", check_lanes)
    check.section("gold sequences", check_gold)
    check.section("x2 jump of 1600", check_jump)
    check.section("despreading", check_despread)
    check.section("rounding and saturation", check_rounding)
    check.section("beam choice", check_beams)
    check.section("delay choice", check_delays)
    check.section("quantizer", check_quantizer)
    check.section("whole occasion", check_occasion)
    check.section("test cases", check_cases, arguments.selftest_bad == "case")

    print("%d checks, %d failures" % (check.count, len(check.failures)))
    if check.failures:
        print("FAILED")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
