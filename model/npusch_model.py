# ============================================================================
# npusch_model.py : bit-accurate transaction model of npusch_rx
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import COS, SIN, CORDIC_ANGLE  # noqa: E402

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ID_VALUE         = 0x4E505232

REG_ID           = 0x000
REG_CONTROL      = 0x004
REG_LOOP_CONTROL = 0x008
REG_ABSENT_MIN   = 0x00C
REG_STATUS       = 0x010
REG_DROP_COUNT   = 0x014
REG_BLOCK_COUNT  = 0x018
REG_REGION_FREE  = 0x01C
REG_DONE         = 0x020

DESC_BASE        = 0x100
DESC_STRIDE      = 0x20
DESC_CTRL        = 0x00
DESC_BLOCK       = 0x04
DESC_LENGTH      = 0x08
DESC_SCRAMB      = 0x0C
DESC_DMRS        = 0x10
DESC_STATUS      = 0x14
DESC_COUNT       = 0x18

RESET_CONTROL      = 0x00000018
RESET_LOOP_CONTROL = 0x00000253
RESET_ABSENT_MIN   = 0x00000100

CONTROL_MASK      = 0x0000001F
LOOP_CONTROL_MASK = 0x00000FFF
ABSENT_MIN_MASK   = 0x0000FFFF

DESC_WRITE_MASK = {
    DESC_CTRL:   0x0000FFFF,
    DESC_BLOCK:  0x07FFFFFF,
    DESC_LENGTH: 0x0003FFFF,
    DESC_SCRAMB: 0x7FFFFFFF,
    DESC_DMRS:   0x0000FFFF,
}

ALLOCATIONS = 24
ANTENNAS    = 4

OKAY   = 0
SLVERR = 2

IDLE     = "idle"
ACTIVE   = "active"
WAITING  = "waiting"

SOFT_LIMIT      = 31
EXTRINSIC_LIMIT = 127
METRIC_LIMIT    = 1024
CRC24A_POLY     = 0x864CFB


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------
def sra(value, shift):
    return value >> shift


def sat(value, limit):
    return max(-limit, min(limit, value))


def wrap16(value):
    return value & 0xFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift_round(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def shift_truncate(value, shift):
    return value >> shift


# ----------------------------------------------------------------------------
# Gold sequence of TS 36.211, section 7.2
# ----------------------------------------------------------------------------
def gold_sequence(c_init, length):
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    for _ in range(1600):
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    bits = bytearray(length)
    for i in range(length):
        bits[i] = (x1 ^ x2) & 1
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


_dmrs_cache = bytearray()


def dmrs_sequence_bit(slot):
    global _dmrs_cache
    if slot >= len(_dmrs_cache):
        _dmrs_cache = gold_sequence(35, max(2 * slot + 1, 4096))
    return _dmrs_cache[slot]


# ----------------------------------------------------------------------------
# CRC-24A and QPP interleaver
# ----------------------------------------------------------------------------
def crc24a_remainder(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24A_POLY
    return register


def crc24a_check(bits):
    return crc24a_remainder(bits) == 0


def qpp_interleaver(block_size, f1, f2):
    return [(f1 * k + f2 * k * k) % block_size for k in range(block_size)]


# ----------------------------------------------------------------------------
# Rate-matching positions
# ----------------------------------------------------------------------------
def bit_reverse5(column):
    return int(f"{column:05b}"[::-1], 2)


def circular_buffer_entry(w, block_size):
    rows = (block_size + 4 + 31) // 32
    kpi = 32 * rows
    nulls = kpi - (block_size + 4)
    if w < kpi:
        stream = 0
        y = 32 * (w % rows) + bit_reverse5(w // rows)
    else:
        m = w - kpi
        k = m // 2
        if m % 2 == 0:
            stream = 1
            y = 32 * (k % rows) + bit_reverse5(k // rows)
        else:
            stream = 2
            y = (bit_reverse5(k // rows) + 32 * (k % rows) + 1) % kpi
    if y < nulls:
        return None
    return stream, y - nulls


def codeword_positions(block_size, redundancy_version, length):
    rows = (block_size + 4 + 31) // 32
    buffer_size = 96 * rows
    start = rows * (24 * redundancy_version + 2)
    positions = []
    t = 0
    while len(positions) < length:
        entry = circular_buffer_entry((start + t) % buffer_size, block_size)
        if entry is not None:
            positions.append(entry)
        t += 1
    return positions


# ----------------------------------------------------------------------------
# Rotation and CORDIC
# ----------------------------------------------------------------------------
def rotate(real, imag, theta):
    index = (theta >> 6) & 0x3FF
    c = COS[index]
    s = SIN[index]
    return sra(real * c + imag * s, 11), sra(imag * c - real * s, 11)


def cordic_vector(x0, y0):
    if x0 < 0:
        x, y, z = -x0, -y0, 32768
    else:
        x, y, z = x0, y0, 0
    for i, angle in enumerate(CORDIC_ANGLE):
        if y >= 0:
            x, y, z = x + sra(y, i), y - sra(x, i), z + angle
        else:
            x, y, z = x - sra(y, i), y + sra(x, i), z - angle
    return signed(z, 16), x


# ----------------------------------------------------------------------------
# Trellis of the LTE constituent code
# ----------------------------------------------------------------------------
def _build_trellis():
    following = [[0, 0] for _ in range(8)]
    parity = [[0, 0] for _ in range(8)]
    for state in range(8):
        s1 = (state >> 2) & 1
        s2 = (state >> 1) & 1
        s3 = state & 1
        for u in (0, 1):
            a = u ^ s2 ^ s3
            following[state][u] = 4 * a + 2 * s1 + s2
            parity[state][u] = a ^ s1 ^ s3
    return following, parity


TRELLIS_NEXT, TRELLIS_PARITY = _build_trellis()
TRANSITIONS = [(state, u, TRELLIS_NEXT[state][u], TRELLIS_PARITY[state][u])
               for state in range(8) for u in (0, 1)]
PREDECESSORS = [[(s, u, c) for (s, u, n, c) in TRANSITIONS if n == target]
                for target in range(8)]


class MetricSpreadError(AssertionError):
    pass


class ModuloMetrics:
    # Metrics kept modulo 2^bits and compared by the sign of their difference
    def __init__(self, bits):
        self.mask = (1 << bits) - 1
        self.half = 1 << (bits - 1)

    def wrap(self, value):
        return value & self.mask

    def greater_equal(self, a, b):
        return ((a - b) & self.mask) < self.half

    def difference(self, a, b):
        return signed(a - b, self.mask.bit_length())


def siso_half(ls, lp, la, siso_count, alpha_store, beta_store, statistics, modulo=None):
    size = len(ls)
    window = size // siso_count
    zero = [0] * 8
    llr = [0] * size
    new_alpha = {}
    new_beta = {}

    # Every pair of values that the hardware compares modulo 2^11 is checked here
    def note(name, value):
        if value > statistics[name]:
            statistics[name] = value
        if modulo is None and value >= METRIC_LIMIT:
            raise MetricSpreadError(f"{name} {value} at or above {METRIC_LIMIT}")

    if modulo is None:
        def wrap(value):
            return value

        def better(a, b):
            return a >= b

        def difference(a, b):
            return a - b
    else:
        wrap = modulo.wrap
        better = modulo.greater_equal
        difference = modulo.difference

    def best_of(values):
        best = values[0]
        for value in values[1:]:
            if not better(best, value):
                best = value
        return best

    for p in range(siso_count):
        start = p * window
        end = start + window

        # forward recursion
        if start == 0:
            alpha = [0] + [-256] * 7
        else:
            alpha = list(alpha_store.get(start, zero))
        alpha = [wrap(v) for v in alpha]
        alphas = [alpha]
        for t in range(start, end):
            systematic = ls[t] + la[t]
            gamma = ((systematic + lp[t], systematic), (lp[t], 0))
            updated = [0] * 8
            for target in range(8):
                (s0, u0, c0), (s1, u1, c1) = PREDECESSORS[target]
                m0 = wrap(alpha[s0] + gamma[u0][c0])
                m1 = wrap(alpha[s1] + gamma[u1][c1])
                if modulo is None:
                    note("acs", abs(m0 - m1))
                updated[target] = m0 if better(m0, m1) else m1
            alpha = updated
            if modulo is None:
                note("spread", max(alpha) - min(alpha))
            alphas.append(alpha)
        if end < size:
            new_alpha[end] = alphas[-1]

        # backward recursion over sub-windows
        for first in range(start, end, 32):
            last = min(first + 32, end)
            if last == size:
                beta = list(zero)
            else:
                beta = [wrap(v) for v in beta_store.get(last, zero)]
            for t in range(last - 1, first - 1, -1):
                systematic = ls[t] + la[t]
                gamma = ((systematic + lp[t], systematic), (lp[t], 0))
                alpha = alphas[t - start]
                candidates = ([], [])
                previous = [0] * 8
                for state in range(8):
                    branch = []
                    for u in (0, 1):
                        after = wrap(beta[TRELLIS_NEXT[state][u]] + gamma[u][TRELLIS_PARITY[state][u]])
                        candidates[u].append(wrap(alpha[state] + after))
                        branch.append(after)
                    if modulo is None:
                        note("acs", abs(branch[0] - branch[1]))
                    previous[state] = branch[0] if better(branch[0], branch[1]) else branch[1]
                if modulo is None:
                    note("llr_candidates", max(max(c) - min(c) for c in candidates))
                llr[t] = difference(best_of(candidates[0]), best_of(candidates[1]))
                if modulo is None:
                    note("llr", abs(llr[t]))
                beta = previous
                if modulo is None:
                    note("spread", max(beta) - min(beta))
            new_beta[first] = beta

    return llr, new_alpha, new_beta


def scale_extrinsic(value):
    three_e = 3 * value
    return sat(sra(three_e, 2), EXTRINSIC_LIMIT)


def turbo_decode(systematic, parity1, parity2, f1, f2, iteration_limit, early_stop,
                 siso_count=4, metric_bits=None):
    size = len(systematic)
    if size % siso_count:
        raise ValueError(f"K = {size} is not a multiple of P = {siso_count}")
    interleaver = qpp_interleaver(size, f1, f2)
    if sorted(interleaver) != list(range(size)):
        raise ValueError(f"F1 = {f1}, F2 = {f2} give no permutation of K = {size}")
    modulo = ModuloMetrics(metric_bits) if metric_bits else None
    statistics = {"spread": 0, "acs": 0, "llr_candidates": 0, "llr": 0}
    extrinsic = [0] * size
    stores = {"natural": ({}, {}), "interleaved": ({}, {})}
    decisions = [0] * size
    crc_ok = False
    iterations = 0
    systematic_interleaved = [systematic[interleaver[k]] for k in range(size)]

    for iterations in range(1, iteration_limit + 1):

        # natural half
        llr, alpha_store, beta_store = siso_half(systematic, parity1, extrinsic, siso_count,
                                                 *stores["natural"], statistics, modulo)
        stores["natural"] = (alpha_store, beta_store)
        extrinsic = [scale_extrinsic(llr[i] - systematic[i] - extrinsic[i]) for i in range(size)]

        # interleaved half
        apriori = [extrinsic[interleaver[k]] for k in range(size)]
        llr, alpha_store, beta_store = siso_half(systematic_interleaved, parity2, apriori, siso_count,
                                                 *stores["interleaved"], statistics, modulo)
        stores["interleaved"] = (alpha_store, beta_store)
        updated = list(extrinsic)
        for k in range(size):
            i = interleaver[k]
            updated[i] = scale_extrinsic(llr[k] - systematic_interleaved[k] - apriori[k])
            decisions[i] = 1 if llr[k] < 0 else 0
        extrinsic = updated

        crc_ok = crc24a_check(decisions)
        if early_stop and crc_ok:
            break

    return {
        "bits": list(decisions),
        "iterations": iterations,
        "crc_ok": crc_ok,
        "statistics": statistics,
    }


# ----------------------------------------------------------------------------
# Allocation state
# ----------------------------------------------------------------------------
class Allocation:
    def __init__(self, index):
        self.index = index
        self.words = {offset: 0 for offset in DESC_WRITE_MASK}
        self.state = IDLE
        self.correlation = 0
        self.frequency = 0
        self.slot_count = 0
        self.stale = 0

    # descriptor fields
    @property
    def scs(self):
        return (self.words[DESC_CTRL] >> 1) & 1

    @property
    def carrier(self):
        return (self.words[DESC_CTRL] >> 2) & 3

    @property
    def tone(self):
        return (self.words[DESC_CTRL] >> 4) & 0x3F

    @property
    def input_shift(self):
        return (self.words[DESC_CTRL] >> 10) & 0xF

    @property
    def redundancy_version(self):
        return (self.words[DESC_CTRL] >> 14) & 3

    @property
    def block_size(self):
        return self.words[DESC_BLOCK] & 0x1FF

    @property
    def f1(self):
        return (self.words[DESC_BLOCK] >> 9) & 0x1FF

    @property
    def f2(self):
        return (self.words[DESC_BLOCK] >> 18) & 0x1FF

    @property
    def slots(self):
        return self.words[DESC_LENGTH] & 0xFF

    @property
    def slot_copies(self):
        return 1 << ((self.words[DESC_LENGTH] >> 8) & 3)

    @property
    def repetitions(self):
        return ((self.words[DESC_LENGTH] >> 10) & 0xFF) + 1

    @property
    def c_init(self):
        return self.words[DESC_SCRAMB] & 0x7FFFFFFF

    @property
    def cover(self):
        return self.words[DESC_DMRS] & 0xFFFF

    @property
    def dmrs_symbol(self):
        return 4 if self.scs else 3

    def activate(self):
        block_size = self.block_size
        if block_size < 40 or block_size > 448 or block_size % 8:
            raise ValueError(f"allocation {self.index}: K = {block_size} is not supported")
        if ((self.words[DESC_LENGTH] >> 8) & 3) == 3:
            raise ValueError(f"allocation {self.index}: SLOT_REPEAT = 3 is not supported")
        length = 6 * self.slots
        if length == 0 or length > 1440:
            raise ValueError(f"allocation {self.index}: E = {length} is out of range")

        self.state = ACTIVE
        self.region = [[0] * (block_size + 4) for _ in range(3)]
        self.positions = codeword_positions(block_size, self.redundancy_version, length)
        self.scrambling = gold_sequence(self.c_init, 6 * self.slots * self.slot_copies)
        self.total_slots = self.slots * self.slot_copies * self.repetitions
        self.combined = 0
        self.slot_count = 0
        self.stale = 0
        self.correlation = 0
        self.frequency = 0
        self.theta = 0
        self.average = [(0, 0)] * ANTENNAS
        self.previous = [(0, 0)] * ANTENNAS
        self.slot_parameters = None
        self.pending = {}


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------
class NpuschRx:
    def __init__(self, siso_count=4, rounding=True, symbol_phase=True, metric_bits=None):
        self.siso_count = siso_count
        self.rounding = rounding
        self.symbol_phase = symbol_phase
        self.metric_bits = metric_bits
        self.allocations = [Allocation(n) for n in range(ALLOCATIONS)]
        self.control = RESET_CONTROL
        self.loop_control = RESET_LOOP_CONTROL
        self.absent_min = RESET_ABSENT_MIN
        self.packets = []
        self.results = []
        self.core_reset()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------
    def core_reset(self):
        for allocation in self.allocations:
            allocation.state = IDLE
        self.queue = []
        self.drop_count = 0
        self.block_count = 0
        self.done = 0
        self.sequence = 0

    def register_reset(self):
        # Counters and done bits live in the core and keep their values
        for allocation in self.allocations:
            allocation.words = {offset: 0 for offset in DESC_WRITE_MASK}
            allocation.state = IDLE
        self.queue = []
        self.control = RESET_CONTROL
        self.loop_control = RESET_LOOP_CONTROL
        self.absent_min = RESET_ABSENT_MIN

    # ------------------------------------------------------------------
    # Global fields
    # ------------------------------------------------------------------
    @property
    def iteration_limit(self):
        return min(8, max(1, self.control & 0xF))

    @property
    def early_stop(self):
        return (self.control >> 4) & 1

    @property
    def kp_shift(self):
        return self.loop_control & 0xF

    @property
    def ki_shift(self):
        return (self.loop_control >> 4) & 0xF

    @property
    def avg_shift(self):
        return (self.loop_control >> 8) & 0xF

    # ------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------
    def read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_LOOP_CONTROL:
            return self.loop_control
        if address == REG_ABSENT_MIN:
            return self.absent_min
        if address == REG_STATUS:
            busy = 1 if self.queue else 0
            return (busy << 1) | (min(len(self.queue), 31) << 2)
        if address == REG_DROP_COUNT:
            return self.drop_count
        if address == REG_BLOCK_COUNT:
            return self.block_count & 0xFFFF
        if address == REG_REGION_FREE:
            return sum(1 << a.index for a in self.allocations if a.state == IDLE)
        if address == REG_DONE:
            return self.done
        if DESC_BASE <= address < DESC_BASE + ALLOCATIONS * DESC_STRIDE:
            allocation = self.allocations[(address - DESC_BASE) // DESC_STRIDE]
            offset = (address - DESC_BASE) % DESC_STRIDE
            if offset == DESC_CTRL:
                valid = 1 if allocation.state == ACTIVE else 0
                return (allocation.words[DESC_CTRL] & ~1) | valid
            if offset in DESC_WRITE_MASK:
                return allocation.words[offset]
            if offset == DESC_STATUS:
                return (allocation.correlation
                        | (int(allocation.state == IDLE) << 10)
                        | (int(allocation.state == WAITING) << 11)
                        | (int(allocation.state == ACTIVE) << 12)
                        | ((allocation.frequency & 0xFFFF) << 16))
            if offset == DESC_COUNT:
                return (allocation.slot_count & 0xFFFF) | ((allocation.stale & 0xFFFF) << 16)
        return 0

    @staticmethod
    def merge(old, data, strobe):
        mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                mask |= 0xFF << (8 * byte)
        return (old & ~mask) | (data & mask), mask

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address == REG_CONTROL:
            self.control = self.merge(self.control, data, strobe)[0] & CONTROL_MASK
        elif address == REG_LOOP_CONTROL:
            self.loop_control = self.merge(self.loop_control, data, strobe)[0] & LOOP_CONTROL_MASK
        elif address == REG_ABSENT_MIN:
            self.absent_min = self.merge(self.absent_min, data, strobe)[0] & ABSENT_MIN_MASK
        elif address == REG_DROP_COUNT:
            self.drop_count = 0
        elif address == REG_DONE:
            self.done &= ~(data & self.merge(0, 0xFFFFFFFF, strobe)[1])
        elif DESC_BASE <= address < DESC_BASE + ALLOCATIONS * DESC_STRIDE:
            return self._write_descriptor((address - DESC_BASE) // DESC_STRIDE,
                                          (address - DESC_BASE) % DESC_STRIDE, data, strobe)
        return OKAY

    def _write_descriptor(self, index, offset, data, strobe):
        allocation = self.allocations[index]
        if offset not in DESC_WRITE_MASK:
            return OKAY
        current = self.read(DESC_BASE + index * DESC_STRIDE + offset)
        value = self.merge(current, data, strobe)[0] & DESC_WRITE_MASK[offset]
        if offset == DESC_CTRL and allocation.state == ACTIVE:
            if value & 1:
                return SLVERR
            allocation.state = IDLE
            allocation.pending = {}
            return OKAY
        if allocation.state != IDLE:
            return SLVERR
        if offset == DESC_CTRL:
            allocation.words[DESC_CTRL] = value & ~1
            if value & 1:
                allocation.activate()
        else:
            allocation.words[offset] = value
        return OKAY

    # ------------------------------------------------------------------
    # Resource elements
    # ------------------------------------------------------------------
    def drop(self):
        self.drop_count = min(0xFFFF, self.drop_count + 1)

    def receive(self, samples, carrier, tone, symbol):
        # samples: ANTENNAS pairs (I, Q) of 12-bit signed values
        position = symbol & 7
        slot_number = (symbol >> 3) & 0x1F
        if position == 7:
            self.drop()
            return
        allocation = None
        for candidate in self.allocations:
            if candidate.state == ACTIVE and candidate.carrier == carrier and candidate.tone == tone:
                allocation = candidate
                break
        if allocation is None:
            self.drop()
            return

        if position == allocation.dmrs_symbol:
            self._dmrs(allocation, samples, slot_number)
            for q in sorted(allocation.pending):
                pending_samples, pending_slot = allocation.pending[q]
                self._combine(allocation, q, pending_samples, pending_slot)
            allocation.pending = {}
        else:
            q = position if position < allocation.dmrs_symbol else position - 1
            if position < allocation.dmrs_symbol or allocation.slot_parameters is None:
                allocation.pending[q] = (samples, slot_number)
            else:
                self._combine(allocation, q, samples, slot_number)

    def _dmrs(self, allocation, samples, slot_number):
        s = allocation.slot_count
        sigma = dmrs_sequence_bit(s) ^ ((allocation.cover >> (s % 16)) & 1)
        sign = 1 - 2 * sigma

        # strip and derotate
        derotated = []
        for i, q in samples:
            derotated.append(rotate(sign * (i + q), sign * (q - i), allocation.theta))

        if s == 0:
            allocation.average = list(derotated)
            allocation.previous = list(derotated)
            allocation.frequency = 0
            allocation.theta = 0
            base = 0
        else:
            # correlation and phase error
            cr = 0
            ci = 0
            for (gr, gi), (pr, pi) in zip(derotated, allocation.previous):
                cr += gr * pr + gi * pi
                ci += gi * pr - gr * pi
            error, magnitude = cordic_vector(sra(cr, 12), sra(ci, 12))
            allocation.correlation = min(1023, sra(magnitude, 5))

            # second-order loop
            allocation.frequency = sat(allocation.frequency + sra(error, self.ki_shift), 32767)
            base = allocation.theta
            allocation.theta = wrap16(base + 7 * allocation.frequency + sra(error, self.kp_shift))

            # averaging
            shift = self.avg_shift
            allocation.average = [(ar + sra(gr - ar, shift), ai + sra(gi - ai, shift))
                                  for (ar, ai), (gr, gi) in zip(allocation.average, derotated)]
            allocation.previous = list(derotated)

        copies = allocation.slots * allocation.slot_copies
        scramble_base = 6 * (s % copies)
        allocation.slot_parameters = {
            "average": list(allocation.average),
            "theta": base,
            "frequency": allocation.frequency,
            "slot_number": slot_number,
            "slot": s,
            "scrambling": allocation.scrambling[scramble_base:scramble_base + 6],
        }
        allocation.slot_count += 1

    def soft_value(self, allocation, q, samples, parameters):
        # maximum-ratio combining
        zr = 0
        zi = 0
        for (yr, yi), (ar, ai) in zip(samples, parameters["average"]):
            zr += yr * ar + yi * ai
            zi += yi * ar - yr * ai
        zr = sat(sra(zr, 12), 32767)
        zi = sat(sra(zi, 12), 32767)

        # per-symbol phase
        offset = (q if q < allocation.dmrs_symbol else q + 1) - allocation.dmrs_symbol
        if self.symbol_phase:
            phase = wrap16(parameters["theta"] + parameters["frequency"] * offset)
        else:
            phase = parameters["theta"]
        ur, ui = rotate(zr, zi, phase)

        # pi/2 removal and descrambling
        t = ur + ui if q % 2 == 0 else ui - ur
        if parameters["scrambling"][q]:
            t = -t

        if self.rounding:
            v = shift_round(t, allocation.input_shift)
        else:
            v = shift_truncate(t, allocation.input_shift)
        return sat(v, SOFT_LIMIT)

    def _combine(self, allocation, q, samples, slot_number):
        parameters = allocation.slot_parameters
        if slot_number != parameters["slot_number"]:
            allocation.stale += 1
            soft = 0
        else:
            soft = self.soft_value(allocation, q, samples, parameters)

        j = 6 * ((parameters["slot"] // allocation.slot_copies) % allocation.slots) + q
        stream, d = allocation.positions[j]
        allocation.region[stream][d] = sat(allocation.region[stream][d] + soft, SOFT_LIMIT)

        allocation.combined += 1
        if allocation.combined == 6 * allocation.total_slots:
            self._complete(allocation)

    # ------------------------------------------------------------------
    # Decoder queue
    # ------------------------------------------------------------------
    def _complete(self, allocation):
        allocation.state = WAITING
        block_size = allocation.block_size
        self.queue.append({
            "allocation": allocation.index,
            "block_size": block_size,
            "f1": allocation.f1,
            "f2": allocation.f2,
            "systematic": allocation.region[0][:block_size],
            "parity1": allocation.region[1][:block_size],
            "parity2": allocation.region[2][:block_size],
        })

    def load_next(self):
        block = self.queue.pop(0)
        self.allocations[block["allocation"]].state = IDLE

        magnitude = sum(abs(v) for stream in ("systematic", "parity1", "parity2")
                        for v in block[stream])
        absent = magnitude < self.absent_min
        result = turbo_decode(block["systematic"], block["parity1"], block["parity2"],
                              block["f1"], block["f2"], self.iteration_limit, self.early_stop,
                              self.siso_count, self.metric_bits)
        crc_ok = result["crc_ok"] and not absent
        header = (block["allocation"]
                  | (int(crc_ok) << 5)
                  | (int(absent) << 6)
                  | (result["iterations"] << 7)
                  | (block["block_size"] << 11)
                  | ((self.sequence & 0xFFF) << 20))
        payload = []
        bits = result["bits"]
        for first in range(0, block["block_size"], 32):
            word = 0
            for m, bit in enumerate(bits[first:first + 32]):
                word |= bit << m
            payload.append(word)

        self.packets.append([header] + payload)
        self.results.append(dict(result, allocation=block["allocation"], absent=absent,
                                 crc_ok=crc_ok, magnitude=magnitude, sequence=self.sequence))
        self.sequence += 1
        self.block_count += 1
        self.done |= 1 << block["allocation"]

    def wait_packets(self, count):
        while len(self.packets) < count:
            if not self.queue:
                raise RuntimeError(f"waiting for {count} packets, only {len(self.packets)} can arrive")
            self.load_next()

    def poll(self, address, value, mask):
        while (self.read(address) & mask) != value:
            if not self.queue:
                raise RuntimeError(f"poll of 0x{address:03X} can never complete")
            self.load_next()

    def flush(self):
        while self.queue:
            self.load_next()
