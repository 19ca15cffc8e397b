import math
from dataclasses import dataclass, field
from fractions import Fraction


# arithmetic

def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if x > high else low if x < low else x


def rnd(x, shift):
    if shift == 0:
        return x
    magnitude = (abs(x) + (1 << (shift - 1))) >> shift
    return -magnitude if x < 0 else magnitude


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# configuration

SB_SIZES = (4, 8, 16, 32)
PANELS = ((4, 4), (8, 2), (16, 1))
MAX_SUBBANDS = 19


@dataclass
class Config:
    prb_start: int = 0
    n_prb: int = 1
    sb_size: int = 0
    scale: int = 0
    panel: int = 0
    num_delays: int = 1
    c_init: list = field(default_factory=lambda: [0, 0, 0, 0])

    @property
    def subband_prbs(self):
        return SB_SIZES[self.sb_size]

    @property
    def n_sb(self):
        size = self.subband_prbs
        return (self.prb_start + self.n_prb - 1) // size - self.prb_start // size + 1

    def registers(self):
        return [self.prb_start, self.n_prb, self.sb_size, self.scale, self.panel,
                self.num_delays] + list(self.c_init)

    @classmethod
    def from_registers(cls, values):
        return cls(values[0], values[1], values[2], values[3], values[4], values[5], list(values[6:10]))


def config_errors(cfg):
    errors = []
    if not 0 <= cfg.prb_start <= 274:
        errors.append("PRB_START out of range")
    if not 1 <= cfg.n_prb <= 273:
        errors.append("N_PRB out of range")
    if cfg.prb_start + cfg.n_prb > 275:
        errors.append("PRB_START + N_PRB above 275")
    if not 0 <= cfg.sb_size <= 3:
        errors.append("SB_SIZE out of range")
    if not 0 <= cfg.scale <= 15:
        errors.append("SCALE out of range")
    if not 0 <= cfg.panel <= 2:
        errors.append("PANEL out of range")
    if not 1 <= cfg.num_delays <= 4:
        errors.append("NUM_DELAYS out of range")
    if len(cfg.c_init) != 4 or any(not 0 <= value < (1 << 31) for value in cfg.c_init):
        errors.append("C_INIT out of range")
    if errors:
        return errors
    if cfg.n_sb > MAX_SUBBANDS:
        errors.append("N_SB above %d" % MAX_SUBBANDS)
    if cfg.num_delays > min(4, cfg.n_sb):
        errors.append("NUM_DELAYS above min(4, N_SB)")
    return errors


def config_valid(cfg):
    return not config_errors(cfg)


# gold sequences

GOLD_OFFSET = 1600
STATE_MASK = (1 << 31) - 1


def x1_step(state):
    feedback = ((state >> 3) ^ state) & 1
    return (state >> 1) | (feedback << 30)


def x2_step(state):
    feedback = ((state >> 3) ^ (state >> 2) ^ (state >> 1) ^ state) & 1
    return (state >> 1) | (feedback << 30)


def _matrix_vector(rows, vector):
    result = 0
    for index, row in enumerate(rows):
        result |= (bin(row & vector).count("1") & 1) << index
    return result


def _matrix_product(left, right):
    # column j of right is the image of basis bit j
    columns = [_matrix_vector(right, 1 << j) for j in range(31)]
    images = [_matrix_vector(left, column) for column in columns]
    return [sum(((images[j] >> i) & 1) << j for j in range(31)) for i in range(31)]


def x2_step_matrix():
    rows = [1 << (i + 1) for i in range(30)]
    rows.append(0b1111)
    return rows


def jump_matrix(steps=GOLD_OFFSET):
    """Rows of the x2 jump: output bit i is the parity of row i AND C_INIT."""
    result = [1 << i for i in range(31)]
    power = x2_step_matrix()
    while steps:
        if steps & 1:
            result = _matrix_product(power, result)
        power = _matrix_product(power, power)
        steps >>= 1
    return result


_JUMP = None


def x2_jump(c_init):
    global _JUMP
    if _JUMP is None:
        _JUMP = jump_matrix()
    return _matrix_vector(_JUMP, c_init & STATE_MASK)


def x1_state_at_offset():
    state = 1
    for _ in range(GOLD_OFFSET):
        state = x1_step(state)
    return state


_X1_START = x1_state_at_offset()


def gold_bits(c_init, start, count):
    """c(n) for n = start .. start + count - 1, from the jumped generator states."""
    state1 = _X1_START
    state2 = x2_jump(c_init)
    for _ in range(start):
        state1 = x1_step(state1)
        state2 = x2_step(state2)
    bits = []
    for _ in range(count):
        bits.append((state1 ^ state2) & 1)
        state1 = x1_step(state1)
        state2 = x2_step(state2)
    return bits


def pilot_signs(c_init, prb, subcarrier):
    """(pI, pQ) of absolute PRB prb, subcarrier k', for one symbol."""
    position = 4 * prb + 2 * subcarrier
    first, second = gold_bits(c_init, position, 2)
    return 1 - 2 * first, 1 - 2 * second


def pilot_bits(c_inits, prb):
    """The generators' 16-bit output for one PRB: c_t(4N + 2k' + b) at bit 4t + 2k' + b."""
    word = 0
    for symbol in range(4):
        for offset, bit in enumerate(gold_bits(c_inits[symbol], 4 * prb, 4)):
            word |= bit << (4 * symbol + offset)
    return word


def pilot_table(cfg):
    """pilots[r][t][k'] = (pI, pQ) for every PRB of the occasion."""
    count = 4 * cfg.n_prb
    streams = [gold_bits(cfg.c_init[t], 4 * cfg.prb_start, count) for t in range(4)]
    table = []
    for r in range(cfg.n_prb):
        per_symbol = []
        for t in range(4):
            bits = streams[t][4 * r:4 * r + 4]
            per_symbol.append([(1 - 2 * bits[0], 1 - 2 * bits[1]), (1 - 2 * bits[2], 1 - 2 * bits[3])])
        table.append(per_symbol)
    return table


# element beats

def beat_fields(beat):
    """Group, symbol and subcarrier of beat e of a PRB."""
    return beat // 8, (beat % 8) // 2, beat % 2


def pack_beat(samples):
    """samples[a] = (I, Q) for the four antennas -> 128-bit elem_data."""
    word = 0
    for antenna, (value_i, value_q) in enumerate(samples):
        word |= to_unsigned(value_i, 16) << (32 * antenna)
        word |= to_unsigned(value_q, 16) << (32 * antenna + 16)
    return word


def unpack_beat(word):
    return [(to_signed(word >> (32 * a), 16), to_signed(word >> (32 * a + 16), 16)) for a in range(4)]


# cover codes

WT = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))


def cover(port_in_group, symbol, subcarrier):
    frequency = -1 if (port_in_group % 2 == 1 and subcarrier == 1) else 1
    return frequency * WT[port_in_group // 2][symbol]


# despreading

def remove_pilot(sample, signs):
    (value_i, value_q), (sign_i, sign_q) = sample, signs
    return value_i * sign_i + value_q * sign_q, value_q * sign_i - value_i * sign_q


def despread_prb(prb_beats, prb_pilots):
    """Exact despread sums D[a][p] = (I, Q) of one PRB."""
    sums = [[[0, 0] for _ in range(32)] for _ in range(4)]
    for beat, word in enumerate(prb_beats):
        group, symbol, subcarrier = beat_fields(beat)
        samples = unpack_beat(word)
        for antenna in range(4):
            value_i, value_q = remove_pilot(samples[antenna], prb_pilots[symbol][subcarrier])
            for port_in_group in range(8):
                weight = cover(port_in_group, symbol, subcarrier)
                entry = sums[antenna][8 * group + port_in_group]
                entry[0] += weight * value_i
                entry[1] += weight * value_q
    return [[tuple(entry) for entry in row] for row in sums]


def estimate(despread_sum, scale):
    return sat(rnd(despread_sum[0], scale), 10), sat(rnd(despread_sum[1], scale), 10)


def despread(cfg, beats):
    """Despread sums and estimates of the occasion, indexed [r][a][p]."""
    pilots = pilot_table(cfg)
    raw = []
    estimates = []
    for r in range(cfg.n_prb):
        sums = despread_prb(beats[32 * r:32 * r + 32], pilots[r])
        raw.append(sums)
        estimates.append([[estimate(sums[a][p], cfg.scale) for p in range(32)] for a in range(4)])
    return raw, estimates


def vectors(estimates):
    """Vectors in covariance order: PRB 0 antenna 0..3, PRB 1 antenna 0..3, ..."""
    return [estimates[r][a] for r in range(len(estimates)) for a in range(4)]


def group_word(prb_estimates, group):
    """640-bit group of the despreader: antenna a, port s at [20(8a+s)+19 : 20(8a+s)]."""
    word = 0
    for antenna in range(4):
        for port_in_group in range(8):
            value_i, value_q = prb_estimates[antenna][8 * group + port_in_group]
            position = 20 * (8 * antenna + port_in_group)
            word |= to_unsigned(value_i, 10) << position
            word |= to_unsigned(value_q, 10) << (position + 10)
    return word


def broadcast_word(vector):
    """640-bit broadcast register of one vector: port p at [20p+19 : 20p]."""
    word = 0
    for port, (value_i, value_q) in enumerate(vector):
        word |= to_unsigned(value_i, 10) << (20 * port)
        word |= to_unsigned(value_q, 10) << (20 * port + 10)
    return word


# covariance

ENTRIES = 528


def entry_index(i, j):
    return 32 * i - i * (i - 1) // 2 + (j - i)


ENTRY_PAIRS = [(i, j) for i in range(32) for j in range(i, 32)]


def product(vector, i, j):
    (ai, aq), (bi, bq) = vector[i], vector[j]
    return ai * bi + aq * bq, aq * bi - ai * bq


def accumulate(cov, vector):
    """One vector into the 528 entries, each addition saturated on its own."""
    for k, (i, j) in enumerate(ENTRY_PAIRS):
        add_i, add_q = product(vector, i, j)
        old_i, old_q = cov[k]
        cov[k] = (sat(old_i + add_i, 32), sat(old_q + add_q, 32))


def covariance(vector_list):
    cov = [(0, 0)] * ENTRIES
    for vector in vector_list:
        accumulate(cov, vector)
    return cov


def cov_word(entry):
    return (to_unsigned(entry[1], 32) << 32) | to_unsigned(entry[0], 32)


# lane table

LEGAL_LANES = (8, 11, 12, 16)


def lane_slots(lanes):
    """slots[l][c] = entry k held by lane l at slot c."""
    if lanes not in LEGAL_LANES:
        raise ValueError("LANES must be one of %s" % (LEGAL_LANES,))
    if lanes == 16:
        slots = []
        for lane in range(16):
            row = [entry_index(lane, lane + c) for c in range(32 - lane)]
            row += [entry_index(31 - lane, c - 1) for c in range(32 - lane, 33)]
            slots.append(row)
        return slots
    if lanes == 8:
        slots = []
        for lane in range(8):
            row = []
            for i in (lane, 31 - lane, 15 - lane, 16 + lane):
                row += [entry_index(i, j) for j in range(i, 32)]
            slots.append(row)
        return slots
    slot_count = ENTRIES // lanes
    return [[c * lanes + lane for c in range(slot_count)] for lane in range(lanes)]


def lane_table(lanes):
    """table[k] = (lane, slot)."""
    table = [None] * ENTRIES
    for lane, row in enumerate(lane_slots(lanes)):
        for slot, k in enumerate(row):
            table[k] = (lane, slot)
    return table


# subband sums

RECIP = [0] + [(65536 + c) // (2 * c) for c in range(1, 33)]


def subband_of(cfg, r):
    size = cfg.subband_prbs
    return (cfg.prb_start + r) // size - cfg.prb_start // size


def subband_counts(cfg):
    counts = [0] * cfg.n_sb
    for r in range(cfg.n_prb):
        counts[subband_of(cfg, r)] += 1
    return counts


def subband_sums(cfg, estimates):
    """sums[a][p][n] = (I, Q), exact."""
    sums = [[[[0, 0] for _ in range(cfg.n_sb)] for _ in range(32)] for _ in range(4)]
    for r in range(cfg.n_prb):
        n = subband_of(cfg, r)
        for a in range(4):
            for p in range(32):
                sums[a][p][n][0] += estimates[r][a][p][0]
                sums[a][p][n][1] += estimates[r][a][p][1]
    return [[[tuple(entry) for entry in port] for port in antenna] for antenna in sums]


def average(total, count):
    return sat(rnd(total * RECIP[count], 15), 10)


def subband_averages(sums, counts):
    return [[[(average(entry[0], counts[n]), average(entry[1], counts[n])) for n, entry in enumerate(port)]
             for port in antenna] for antenna in sums]


def subband_sram_words(sums, antenna):
    """Words 0 .. 8 N_SB - 1 of subband SRAM a: sum of port p, subband n at word 8n + p div 4, slot p mod 4."""
    n_sb = len(sums[antenna][0])
    words = [0] * (8 * n_sb)
    for p in range(32):
        for n in range(n_sb):
            value_i, value_q = sums[antenna][p][n]
            slot = p % 4
            words[8 * n + p // 4] |= (to_unsigned(value_i, 16) << (32 * slot)) | \
                (to_unsigned(value_q, 16) << (32 * slot + 16))
    return words


# beams

COS = [round_half_away(127 * math.cos(2 * math.pi * k / 64)) for k in range(64)]
SIN = [round_half_away(127 * math.sin(2 * math.pi * k / 64)) for k in range(64)]
O1 = 4


def panel_shape(panel):
    n1, n2 = PANELS[panel]
    o2 = 4 if n2 > 1 else 1
    return n1, n2, o2


def beam_count(panel):
    n1, n2, o2 = panel_shape(panel)
    return n1 * O1 * n2 * o2


def beam_index(panel, m1, m2):
    n1, n2, o2 = panel_shape(panel)
    return m1 * n2 * o2 + m2


def beam_pair(panel, index):
    n1, n2, o2 = panel_shape(panel)
    return index // (n2 * o2), index % (n2 * o2)


def phase_index(panel, m1, m2, d1, d2):
    n1, n2, o2 = panel_shape(panel)
    return (m1 * d1 * (64 // (n1 * O1)) + m2 * d2 * (64 // (n2 * o2))) % 64


def port_position(panel, port):
    n1, n2, o2 = panel_shape(panel)
    return port // n2, port % n2


def lags(panel):
    """Lags in order of first appearance over p <= q, row-major."""
    seen = []
    for p in range(16):
        for q in range(p, 16):
            (p1, p2), (q1, q2) = port_position(panel, p), port_position(panel, q)
            lag = (q1 - p1, q2 - p2)
            if lag not in seen:
                seen.append(lag)
    return seen


def lag_sums(cov, panel):
    """C(d) = exact sum of A(p, q) = R(p, q) + R(16+p, 16+q) over p <= q with lag d."""
    totals = {lag: [0, 0] for lag in lags(panel)}
    for p in range(16):
        for q in range(p, 16):
            (p1, p2), (q1, q2) = port_position(panel, p), port_position(panel, q)
            first = cov[entry_index(p, q)]
            second = cov[entry_index(16 + p, 16 + q)]
            entry = totals[(q1 - p1, q2 - p2)]
            entry[0] += first[0] + second[0]
            entry[1] += first[1] + second[1]
    return {lag: tuple(value) for lag, value in totals.items()}


def lag_sums_shifted(sums):
    return {lag: (value[0] >> 8, value[1] >> 8) for lag, value in sums.items()}


def beam_scores(shifted, panel):
    scores = []
    for index in range(beam_count(panel)):
        m1, m2 = beam_pair(panel, index)
        score = 0
        for (d1, d2), (value_i, value_q) in shifted.items():
            phase = phase_index(panel, m1, m2, d1, d2)
            weight = 1 if (d1, d2) == (0, 0) else 2
            score += weight * (value_i * COS[phase] - value_q * SIN[phase])
        scores.append(score)
    return scores


def choose_beams(scores, panel):
    n1, n2, o2 = panel_shape(panel)
    first = max(range(len(scores)), key=lambda b: (scores[b], -b))
    m1, m2 = beam_pair(panel, first)
    q1, q2 = m1 % O1, m2 % o2
    group = [b for b in range(len(scores))
             if beam_pair(panel, b)[0] % O1 == q1 and beam_pair(panel, b)[1] % o2 == q2 and b != first]
    rest = sorted(group, key=lambda b: (-scores[b], b))[:3]
    return [first] + rest


# delay compression

def project(averages, beams, panel):
    """x[a][u][i][n] = (I, Q), exact."""
    n_sb = len(averages[0][0])
    result = []
    for a in range(4):
        per_polarization = []
        for u in range(2):
            per_beam = []
            for beam in beams:
                m1, m2 = beam_pair(panel, beam)
                phases = [phase_index(panel, m1, m2, *port_position(panel, p)) for p in range(16)]
                per_subband = []
                for n in range(n_sb):
                    total_i = total_q = 0
                    for p in range(16):
                        value_i, value_q = averages[a][16 * u + p][n]
                        cosine, sine = COS[phases[p]], SIN[phases[p]]
                        total_i += cosine * value_i + sine * value_q
                        total_q += cosine * value_q - sine * value_i
                    per_subband.append((total_i, total_q))
                per_beam.append(per_subband)
            per_polarization.append(per_beam)
        result.append(per_polarization)
    return result


def shift_projection(x):
    return [[[[(value[0] >> 7, value[1] >> 7) for value in beam] for beam in polarization]
             for polarization in antenna] for antenna in x]


_HALF_COS = {Fraction(1, 6), Fraction(1, 3), Fraction(2, 3), Fraction(5, 6)}
_HALF_SIN = {Fraction(1, 12), Fraction(5, 12), Fraction(7, 12), Fraction(11, 12)}


def _twiddle_value(value, exact_half):
    # cos and sin are 1/2 in magnitude only at these fractions of a turn, where the float
    # may land on either side of the half; round those away from zero explicitly
    if exact_half:
        return int(math.copysign(64, value))
    return round_half_away(value)


def twiddles(n_sb):
    """(TC[r], TS[r]) for r = 0 .. N_SB - 1."""
    table = []
    for r in range(n_sb):
        turn = Fraction(r, n_sb)
        angle = 2 * math.pi * r / n_sb
        cosine = _twiddle_value(127 * math.cos(angle), turn in _HALF_COS)
        sine = _twiddle_value(127 * math.sin(angle), turn in _HALF_SIN)
        table.append((cosine, sine))
    return table


def transform(x_shifted, n_sb):
    """Y[a][u][i][tau] (exact) and YT[a][u][i][tau] = sat_16(Y >> 10)."""
    table = twiddles(n_sb)
    full = []
    reduced = []
    for antenna in x_shifted:
        full_a, reduced_a = [], []
        for polarization in antenna:
            full_u, reduced_u = [], []
            for beam in polarization:
                full_i, reduced_i = [], []
                for tau in range(n_sb):
                    total_i = total_q = 0
                    for n in range(n_sb):
                        cosine, sine = table[(tau * n) % n_sb]
                        value_i, value_q = beam[n]
                        total_i += value_i * cosine + value_q * sine
                        total_q += value_q * cosine - value_i * sine
                    full_i.append((total_i, total_q))
                    reduced_i.append((sat(total_i >> 10, 16), sat(total_q >> 10, 16)))
                full_u.append(full_i)
                reduced_u.append(reduced_i)
            full_a.append(full_u)
            reduced_a.append(reduced_u)
        full.append(full_a)
        reduced.append(reduced_a)
    return full, reduced


def delay_powers(coefficients_yt, n_sb):
    powers = [0] * n_sb
    for antenna in coefficients_yt:
        for polarization in antenna:
            for beam in polarization:
                for tau, (value_i, value_q) in enumerate(beam):
                    powers[tau] += value_i * value_i + value_q * value_q
    return powers


def choose_delays(powers, count):
    return sorted(range(len(powers)), key=lambda tau: (-powers[tau], tau))[:count]


def kept_coefficients(coefficients_yt, delays):
    """c[a][k] with k = (4u + i) M + j."""
    count = len(delays)
    result = []
    for a in range(4):
        row = [None] * (8 * count)
        for u in range(2):
            for i in range(4):
                for j, tau in enumerate(delays):
                    row[(4 * u + i) * count + j] = coefficients_yt[a][u][i][tau]
        result.append(row)
    return result


# quantization

def amplitude(power, reference_power):
    if power == 0:
        return 7
    for step in range(7):
        if power * (1 << (step + 1)) > reference_power:
            return step
    return 7


def phase_sector(x, y):
    if x == 0 and y == 0:
        return 0
    ax, ay = abs(x), abs(y)
    if ay <= ax:
        sector = 0 if 256 * ay < 51 * ax else 1 if 256 * ay < 171 * ax else 2
    else:
        sector = 4 if 256 * ax < 51 * ay else 3 if 256 * ax < 171 * ay else 2
    if x >= 0 and y >= 0:
        return sector
    if x < 0 and y >= 0:
        return 8 - sector
    if x < 0 and y < 0:
        return 8 + sector
    return (16 - sector) % 16


def quantize(coefficients):
    """refs[a], amplitudes[a][k], phases[a][k]."""
    refs, amplitudes, phases = [], [], []
    for row in coefficients:
        powers = [c[0] * c[0] + c[1] * c[1] for c in row]
        reference = max(range(len(row)), key=lambda k: (powers[k], -k))
        ref_i, ref_q = row[reference]
        row_amplitudes, row_phases = [], []
        for k, (value_i, value_q) in enumerate(row):
            if k == reference:
                row_amplitudes.append(0)
                row_phases.append(0)
                continue
            row_amplitudes.append(amplitude(powers[k], powers[reference]))
            row_phases.append(phase_sector(value_i * ref_i + value_q * ref_q, value_q * ref_i - value_i * ref_q))
        refs.append(reference)
        amplitudes.append(row_amplitudes)
        phases.append(row_phases)
    return refs, amplitudes, phases


# report

def report_words(cfg, beams, delays, refs, amplitudes, phases):
    count = cfg.num_delays
    header = 0
    for i, beam in enumerate(beams):
        header |= beam << (8 * i)
    for j, tau in enumerate(delays):
        header |= tau << (32 + 5 * j)
    header |= count << 52
    header |= cfg.n_sb << 55
    header |= cfg.panel << 60
    reference_word = 0
    for a, reference in enumerate(refs):
        reference_word |= reference << (5 * a)
    words = [header, reference_word]
    for a in range(4):
        for w in range(count):
            word = 0
            for s in range(8):
                k = 8 * w + s
                word |= (amplitudes[a][k] | (phases[a][k] << 3)) << (8 * s)
            words.append(word)
    return words


# occasion

def length_error(lasts, beat_count):
    if lasts is None:
        return 0
    flags = [1 if value else 0 for value in lasts]
    if len(flags) != beat_count:
        raise ValueError("%d elem_last flags for %d beats" % (len(flags), beat_count))
    early = any(flags[:-1])
    return 1 if early or not flags[-1] else 0


def run_occasion(cfg, beats, lasts=None):
    """Every intermediate of one occasion; beats are the 128-bit elem_data words."""
    errors = config_errors(cfg)
    if errors:
        return {"cfg_error": 1, "errors": errors, "len_error": 0, "words": [], "cov": None}
    beat_count = 32 * cfg.n_prb
    if len(beats) != beat_count:
        raise ValueError("%d beats for %d PRBs" % (len(beats), cfg.n_prb))
    result = {"cfg_error": 0, "errors": [], "len_error": length_error(lasts, beat_count), "n_sb": cfg.n_sb}

    raw, estimates = despread(cfg, beats)
    result["despread"] = raw
    result["estimates"] = estimates

    result["cov"] = covariance(vectors(estimates))

    counts = subband_counts(cfg)
    sums = subband_sums(cfg, estimates)
    result["counts"] = counts
    result["sums"] = sums
    result["averages"] = subband_averages(sums, counts)

    result["lag_sums"] = lag_sums(result["cov"], cfg.panel)
    result["ct"] = lag_sums_shifted(result["lag_sums"])
    result["scores"] = beam_scores(result["ct"], cfg.panel)
    result["beams"] = choose_beams(result["scores"], cfg.panel)

    result["x"] = project(result["averages"], result["beams"], cfg.panel)
    result["xt"] = shift_projection(result["x"])
    result["y"], result["yt"] = transform(result["xt"], cfg.n_sb)
    result["powers"] = delay_powers(result["yt"], cfg.n_sb)
    result["delays"] = choose_delays(result["powers"], cfg.num_delays)
    result["coefficients"] = kept_coefficients(result["yt"], result["delays"])

    refs, amplitudes, phases = quantize(result["coefficients"])
    result["refs"] = refs
    result["amplitudes"] = amplitudes
    result["phases"] = phases
    result["words"] = report_words(cfg, result["beams"], result["delays"], refs, amplitudes, phases)
    return result


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError("%s:%d: not a hex value: %r" % (path, number, text))
    return values


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def load_case(directory):
    """(cfg, beats, lasts) of a case directory."""
    def read(name):
        return read_hex("%s/%s" % (directory, name))
    return Config.from_registers(read("cfg.hex")), read("elem.hex"), read("last.hex")
