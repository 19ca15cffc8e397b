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
FULL_SCALE = 32767


def saturate16(value):
    return model.sat(int(round(value)), 16)


# stimulus

def steering(panel, m1, m2, port):
    n1, n2, o2 = model.panel_shape(panel)
    p1, p2 = model.port_position(panel, port)
    return cmath.exp(2j * math.pi * (m1 * p1 / (n1 * model.O1) + m2 * p2 / (n2 * o2)))


def random_beam(rng, panel):
    return model.beam_pair(panel, rng.randrange(model.beam_count(panel)))


def channel(rng, cfg, amplitude):
    """h[a][p][r] as complex floats: a dominant and a weaker beam, three delay taps, noise."""
    beams = [random_beam(rng, cfg.panel), random_beam(rng, cfg.panel)]
    beam_weights = [1.0, 0.35]
    taps = [(rng.uniform(0.0, 3.0), 1.0), (rng.uniform(0.0, 3.0), 0.5), (rng.uniform(0.0, 3.0), 0.25)]
    gains = {}
    for a in range(4):
        for u in range(2):
            for index in range(len(beams)):
                for tap in range(len(taps)):
                    gains[a, u, index, tap] = cmath.exp(2j * math.pi * rng.random()) * rng.uniform(0.6, 1.0)
    noise = 0.03 * amplitude
    h = [[[0j] * cfg.n_prb for _ in range(32)] for _ in range(4)]
    for r in range(cfg.n_prb):
        rotations = [cmath.exp(-2j * math.pi * cycles * r / cfg.n_prb) * power for cycles, power in taps]
        for a in range(4):
            for p in range(32):
                u, port = divmod(p, 16)
                value = 0j
                for index, (m1, m2) in enumerate(beams):
                    weight = beam_weights[index] * steering(cfg.panel, m1, m2, port)
                    for tap in range(len(taps)):
                        value += gains[a, u, index, tap] * weight * rotations[tap]
                value *= amplitude / 1.75
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
                h[a][p][r] = value
    return h


def encode(cfg, h, rng, noise):
    """Element beats for channel h: pilots and cover codes applied, noise added, 16-bit saturated."""
    pilots = model.pilot_table(cfg)
    beats = []
    for r in range(cfg.n_prb):
        for e in range(32):
            group, symbol, subcarrier = model.beat_fields(e)
            pilot_i, pilot_q = pilots[r][symbol][subcarrier]
            pilot = complex(pilot_i, pilot_q)
            samples = []
            for a in range(4):
                value = sum(h[a][8 * group + s][r] * model.cover(s, symbol, subcarrier) for s in range(8)) * pilot
                if noise:
                    value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
                samples.append((saturate16(value.real), saturate16(value.imag)))
            beats.append(model.pack_beat(samples))
    return beats


def channel_beats(cfg, seed, target):
    # the despread sum is 16 h, so h = target 2^SCALE / 16 puts the estimates near target
    rng = random.Random(seed)
    amplitude = min(target * (1 << cfg.scale) / 16.0, 1800.0)
    h = channel(rng, cfg, amplitude)
    return encode(cfg, h, rng, 0.05 * amplitude)


def satround_beats(cfg, seed):
    rng = random.Random(seed)
    h = [[[0j] * cfg.n_prb for _ in range(32)] for _ in range(4)]
    full_scale_prbs = (1, 3)
    for r in range(cfg.n_prb):
        for a in range(4):
            for p in range(32):
                # odd multiples of 2^(SCALE-5) land exactly on a half after the shift
                step = 1 << (cfg.scale - 5)
                h[a][p][r] = complex(step * (2 * rng.randrange(-16, 16) + 1), step * (2 * rng.randrange(-16, 16) + 1))
    beats = encode(cfg, h, rng, 0)
    for r in full_scale_prbs:
        for e in range(32):
            if r == 3:
                samples = [(-FULL_SCALE - 1, -FULL_SCALE - 1)] * 4
            else:
                samples = [(rng.choice((FULL_SCALE, -FULL_SCALE - 1)), rng.choice((FULL_SCALE, -FULL_SCALE - 1)))
                           for _ in range(4)]
            beats[32 * r + e] = model.pack_beat(samples)
    return beats


def ties_beats(cfg):
    # only ports 0 and 16 carry a real value that is even over the subbands, so every beam
    # scores the same and delays tau and N_SB - tau have equal power; antennas 2 and 3 are silent
    n_sb = cfg.n_sb
    levels = [40 + 30 * min(n, n_sb - n) for n in range(n_sb)]
    h = [[[0j] * cfg.n_prb for _ in range(32)] for _ in range(4)]
    for r in range(cfg.n_prb):
        n = model.subband_of(cfg, r)
        for a in (0, 1):
            sign = 1 if a == 0 else -1
            h[a][0][r] = complex(sign * levels[n] * (1 << cfg.scale) / 16.0, 0)
            h[a][16][r] = complex(sign * levels[n] * (1 << cfg.scale) / 16.0, 0)
    return encode(cfg, h, None, 0)


# case files

def write_case(name, cfg, beats=None, lasts=None):
    directory = os.path.join(CASE_DIR, name)
    os.makedirs(directory, exist_ok=True)
    header = "generated by model/gen_cases.py %s" % name

    def emit(file_name, values, digits):
        model.write_hex(os.path.join(directory, file_name), header, values, digits)

    emit("cfg.hex", cfg.registers(), 8)
    if not model.config_valid(cfg):
        for file_name in ("elem.hex", "last.hex", "cov.hex", "rpt.hex"):
            emit(file_name, [], 1)
        emit("meta.hex", [0, 0, 0, 1], 8)
        return None

    beat_count = 32 * cfg.n_prb
    if lasts is None:
        lasts = [0] * (beat_count - 1) + [1]
    result = model.run_occasion(cfg, beats, lasts)
    emit("elem.hex", beats, 32)
    emit("last.hex", lasts, 1)
    emit("cov.hex", [model.cov_word(entry) for entry in result["cov"]], 16)
    emit("rpt.hex", result["words"], 16)
    emit("meta.hex", [beat_count, len(result["words"]), result["len_error"], 0], 8)
    return result


def build_cases():
    cases = []

    def add(name, builder):
        cases.append((name, builder))

    def channel_case(name, cfg, seed, target=350):
        add(name, lambda: write_case(name, cfg, channel_beats(cfg, seed, target)))

    channel_case("workload", model.Config(0, 273, 2, 6, 0, 4, [0x12345, 0x2F0A51C, 0x5A5A5A5, 0x7FFFFFFF]), 101)
    channel_case("partial32", model.Config(2, 273, 3, 6, 1, 4, [0x1B3C7D9, 0x0, 0x4000001, 0x33221100]), 102)
    channel_case("partialfirst", model.Config(5, 20, 1, 6, 2, 3, [0x6E5D4C3, 0x1, 0x2AAAAAAA, 0x15555555]), 103)

    small = [
        model.Config(0, 2, 0, 5, 0, 1, [0x0, 0x0, 0x0, 0x0]),
        model.Config(7, 5, 0, 6, 1, 2, [0x3A1F00D, 0x51C4E2B, 0x6B0B0B0, 0x00F00F1]),
        model.Config(270, 5, 1, 7, 2, 2, [0x7FFFFFFF, 0x4D2, 0x3039, 0x1E240]),
        model.Config(13, 8, 0, 4, 0, 3, [0x2468ACE, 0x13579BD, 0x7654321, 0x0ABCDEF]),
        model.Config(100, 3, 3, 12, 1, 1, [0x11111111, 0x22222222, 0x33333333, 0x44444444]),
        model.Config(1, 6, 0, 0, 2, 2, [0x5F3759D, 0x3C6EF35, 0x1, 0x2]),
    ]
    targets = [250, 300, 200, 150, 250, 120]
    for index, cfg in enumerate(small):
        channel_case("small%d" % index, cfg, 200 + index, targets[index])

    satround = model.Config(2, 6, 0, 8, 0, 2, [0x0A0B0C0, 0x1020304, 0x7F7F7F7F, 0x0])
    add("satround", lambda: write_case("satround", satround, satround_beats(satround, 301)))

    ties = model.Config(0, 20, 0, 4, 0, 4, [0x3141592, 0x2718281, 0x1414213, 0x1732050])
    add("ties", lambda: write_case("ties", ties, ties_beats(ties)))

    length = model.Config(10, 3, 0, 6, 1, 2, [0x600DF00, 0x0BADCAF, 0x1234567, 0x7654321])
    early = [0] * 96
    early[37] = 1
    early[95] = 1
    add("lastearly", lambda: write_case("lastearly", length, channel_beats(length, 401, 250), early))
    add("lastlate", lambda: write_case("lastlate", length, channel_beats(length, 401, 250), [0] * 96))

    first = model.Config(20, 4, 0, 6, 0, 1, [0x0F0F0F0, 0x7A7A7A7, 0x1C1C1C1, 0x3E3E3E3])
    second = model.Config(131, 7, 1, 7, 2, 1, [0x2B2B2B2, 0x4C4C4C4, 0x6D6D6D6, 0x0E0E0E0])
    add("b2b0", lambda: write_case("b2b0", first, channel_beats(first, 501, 250)))
    add("b2b1", lambda: write_case("b2b1", second, channel_beats(second, 502, 250)))

    badm = model.Config(0, 20, 2, 6, 0, 3, [0x1, 0x2, 0x3, 0x4])
    add("badm", lambda: write_case("badm", badm))
    return cases


def main():
    parser = argparse.ArgumentParser(description="write the test cases under tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    cases = build_cases()
    known = [name for name, _ in cases]
    unknown = [name for name in arguments.names if name not in known]
    if unknown:
        parser.error("unknown case %s (known: %s)" % (", ".join(unknown), " ".join(known)))

    for name, builder in cases:
        if arguments.names and name not in arguments.names:
            continue
        result = builder()
        if result is None:
            print("%-12s cfg_error" % name)
            continue
        print("%-12s beams %s delays %s len_error %d words %d" %
              (name, result["beams"], result["delays"], result["len_error"], len(result["words"])))


if __name__ == "__main__":
    main()
