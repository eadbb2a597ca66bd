# ============================================================================
# transmitter.py : NB-IoT single-tone uplink test-signal source
# ============================================================================
import math

import numpy as np

from npusch_model import crc24a_remainder, dmrs_sequence_bit, gold_sequence

# ----------------------------------------------------------------------------
# QPP coefficients (K: F1, F2), 3GPP TS 36.212, section 5.1.3.2.3, Table 5.1.3-3
# ----------------------------------------------------------------------------
QPP_TABLE = {
    40:  (3, 10),
    104: (7, 26),
    448: (29, 168),
}



def check_qpp_rows():
    for size, (f1, f2) in QPP_TABLE.items():
        if sorted((f1 * k + f2 * k * k) % size for k in range(size)) != list(range(size)):
            raise ValueError(f"QPP row K = {size} is no permutation")


check_qpp_rows()

# Sub-block interleaver column permutation, TS 36.212, Table 5.1.4-1
COLUMN_PERMUTATION = [0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
                      1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31]

# A 3.75 kHz slot holds seven symbols in 2 ms. With 1/1750 s a 200 Hz offset
# would advance 0.8 of a turn per slot and the loop would lock to its alias.
SYMBOL_TIME = {0: 1.0 / 14000, 1: 1.0 / 3500}
DMRS_SYMBOL = {0: 3, 1: 4}
FULL_SCALE  = 2047


# ----------------------------------------------------------------------------
# CRC attachment and turbo encoding
# ----------------------------------------------------------------------------
def attach_crc(transport_block):
    parity = crc24a_remainder(transport_block)
    return list(transport_block) + [(parity >> (23 - i)) & 1 for i in range(24)]


def constituent_encode(bits):
    r1 = r2 = r3 = 0
    parity = []
    for bit in bits:
        feedback = bit ^ r2 ^ r3
        parity.append(feedback ^ r1 ^ r3)
        r1, r2, r3 = feedback, r1, r2

    # trellis termination: the input equals the feedback, so the register empties
    tail_x = []
    tail_z = []
    for _ in range(3):
        tail_x.append(r2 ^ r3)
        tail_z.append(r1 ^ r3)
        r1, r2, r3 = 0, r1, r2
    return parity, tail_x, tail_z


def turbo_encode(code_block):
    size = len(code_block)
    f1, f2 = QPP_TABLE[size]
    interleaved = [code_block[(f1 * i + f2 * i * i) % size] for i in range(size)]
    z, x_tail, z_tail = constituent_encode(code_block)
    z2, x2_tail, z2_tail = constituent_encode(interleaved)

    d0 = list(code_block) + [x_tail[0], z_tail[1], x2_tail[0], z2_tail[1]]
    d1 = z + [z_tail[0], x_tail[2], z2_tail[0], x2_tail[2]]
    d2 = z2 + [x_tail[1], z_tail[2], x2_tail[1], z2_tail[2]]
    return d0, d1, d2


# ----------------------------------------------------------------------------
# Rate matching, TS 36.212, sections 5.1.4.1.1 and 5.1.4.1.2
# ----------------------------------------------------------------------------
def subblock_interleave(stream, second_parity):
    length = len(stream)
    rows = -(-length // 32)
    nulls = 32 * rows - length
    y = [None] * nulls + list(stream)
    if not second_parity:
        matrix = [y[32 * r:32 * r + 32] for r in range(rows)]
        return [matrix[r][column] for column in COLUMN_PERMUTATION for r in range(rows)]
    size = 32 * rows
    return [y[(COLUMN_PERMUTATION[k // rows] + 32 * (k % rows) + 1) % size] for k in range(size)]


def rate_match(streams, redundancy_version, length):
    v0 = subblock_interleave(streams[0], False)
    v1 = subblock_interleave(streams[1], False)
    v2 = subblock_interleave(streams[2], True)
    kpi = len(v0)
    rows = kpi // 32
    buffer = v0 + [bit for pair in zip(v1, v2) for bit in pair]
    size = 3 * kpi
    start = rows * (2 * math.ceil(size / (8 * rows)) * redundancy_version + 2)
    codeword = []
    j = 0
    while len(codeword) < length:
        bit = buffer[(start + j) % size]
        if bit is not None:
            codeword.append(bit)
        j += 1
    return codeword


# ----------------------------------------------------------------------------
# Symbols of one allocation
# ----------------------------------------------------------------------------
def slot_symbols(codeword, c_init, cover, scs, slots, slot_copies, repetitions, dmrs_gain=1.0):
    scrambling = gold_sequence(c_init, 6 * slots * slot_copies)
    dmrs = DMRS_SYMBOL[scs]
    root = (1 + 1j) / math.sqrt(2)
    result = []
    for s in range(slots * slot_copies * repetitions):
        symbols = []
        q = 0
        for position in range(7):
            if position == dmrs:
                sigma = dmrs_sequence_bit(s) ^ ((cover >> (s % 16)) & 1)
                symbols.append(dmrs_gain * (1 - 2 * sigma) * root)
                continue
            bit = codeword[6 * ((s // slot_copies) % slots) + q]
            bit ^= scrambling[6 * (s % (slots * slot_copies)) + q]
            symbol = (1 - 2 * bit) * root
            if q % 2:
                symbol *= 1j
            symbols.append(symbol)
            q += 1
        result.append(symbols)
    return result


def channel(symbol_slots, scs, amplitude, gains, frequency, noise, rng, phase=0.0):
    # Returns, per slot, seven lists of four (I, Q) pairs quantized to 12 bits
    step = 2 * math.pi * frequency * SYMBOL_TIME[scs]
    gains = np.asarray(gains, dtype=complex)
    received = []
    for s, symbols in enumerate(symbol_slots):
        slot = []
        for position, symbol in enumerate(symbols):
            n = 7 * s + position
            clean = amplitude * gains * symbol * np.exp(1j * (step * n + phase))
            noisy = clean + noise * (rng.standard_normal(len(gains))
                                     + 1j * rng.standard_normal(len(gains)))
            i = np.clip(np.floor(noisy.real + 0.5), -FULL_SCALE - 1, FULL_SCALE).astype(int)
            q = np.clip(np.floor(noisy.imag + 0.5), -FULL_SCALE - 1, FULL_SCALE).astype(int)
            slot.append([(int(a), int(b)) for a, b in zip(i, q)])
        received.append(slot)
    return received
