# ============================================================================
# test_model.py : checks of the npusch_rx reference model
# ============================================================================
import os
import sys

import numpy as np
import pytest

MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, os.path.abspath(MODEL_DIR))

import npusch_model as model  # noqa: E402
import transmitter  # noqa: E402
import gen_cases  # noqa: E402
from gen_cases import Allocation, Case, descriptor_address  # noqa: E402

FREQUENCY_TOLERANCE = 8


def mother_code_soft(code_block, magnitude):
    size = len(code_block)
    streams = transmitter.turbo_encode(code_block)
    length = 3 * (size + 4)
    codeword = transmitter.rate_match(streams, 0, length)
    region = [[0] * (size + 4) for _ in range(3)]
    for bit, (stream, d) in zip(codeword, model.codeword_positions(size, 0, length)):
        region[stream][d] = magnitude if bit == 0 else -magnitude
    return [stream[:size] for stream in region]


def random_code_block(size, seed):
    rng = np.random.default_rng(seed)
    return transmitter.attach_crc([int(b) for b in rng.integers(0, 2, size - 24)])


def run_single(allocation, **options):
    case = Case("test", **options)
    case.program(allocation)
    case.play([allocation])
    case.model.flush()
    return case


# ----------------------------------------------------------------------------
# Coding
# ----------------------------------------------------------------------------
def test_crc24a_known_vector():
    # 0xCDE703 is the published check value of CRC-24/LTE-A for "123456789"
    bits = [int(b) for byte in b"123456789" for b in f"{byte:08b}"]
    assert model.crc24a_remainder(bits) == 0xCDE703
    assert model.crc24a_check(transmitter.attach_crc(bits))


@pytest.mark.parametrize("size", sorted(transmitter.QPP_TABLE))
def test_qpp_rows_are_permutations(size):
    f1, f2 = transmitter.QPP_TABLE[size]
    assert sorted(model.qpp_interleaver(size, f1, f2)) == list(range(size))


@pytest.mark.parametrize("siso_count", [1, 2, 4])
@pytest.mark.parametrize("size", [40, 448])
def test_noiseless_loopback(size, siso_count):
    code_block = random_code_block(size, seed=size + siso_count)
    f1, f2 = transmitter.QPP_TABLE[size]
    result = model.turbo_decode(*mother_code_soft(code_block, 20), f1, f2, 8, 0, siso_count)
    assert result["crc_ok"]
    assert result["bits"] == code_block


# ----------------------------------------------------------------------------
# Metric bound on a saturated all-zero block
# ----------------------------------------------------------------------------
def test_metric_bound_on_saturated_zero_block():
    code_block = [0] * 448
    soft = mother_code_soft(code_block, model.SOFT_LIMIT)
    f1, f2 = transmitter.QPP_TABLE[448]

    exact = model.turbo_decode(*soft, f1, f2, 8, 0, 4)
    assert exact["crc_ok"] and exact["bits"] == code_block
    assert 512 <= exact["statistics"]["acs"] < model.METRIC_LIMIT

    eleven = model.turbo_decode(*soft, f1, f2, 8, 0, 4, metric_bits=11)
    assert eleven["bits"] == exact["bits"] and eleven["crc_ok"]

    # Survivors 512 or more apart wrap in a 10-bit compare
    ten = model.turbo_decode(*soft, f1, f2, 8, 0, 4, metric_bits=10)
    assert not ten["crc_ok"]


# ----------------------------------------------------------------------------
# Input shift over 128 repetitions
# ----------------------------------------------------------------------------
def accumulate_repetitions(signs, shift_function, rng, repetitions=128, shift=4):
    sums = np.zeros(len(signs), dtype=int)
    for _ in range(repetitions):
        samples = np.floor((0.1 * signs + rng.standard_normal(len(signs))) * (1 << shift) + 0.5)
        for position, t in enumerate(samples.astype(int)):
            v = model.sat(shift_function(int(t), shift), model.SOFT_LIMIT)
            sums[position] = model.sat(sums[position] + v, model.SOFT_LIMIT)
    return sums


def test_rounding_shift_keeps_weak_block_unbiased():
    signs = np.tile([1, -1], 2000)
    rounded = accumulate_repetitions(signs, model.shift_round, np.random.default_rng(1))
    truncated = accumulate_repetitions(signs, model.shift_truncate, np.random.default_rng(1))

    # 128 x 0.1 LSB = 12.8 expected, with a standard error near 0.25
    assert 11 < rounded[signs > 0].mean() < 14.5
    assert abs(rounded[signs > 0].mean() + rounded[signs < 0].mean()) < 1.5
    assert truncated[signs > 0].mean() < -20
    assert (truncated == -model.SOFT_LIMIT).mean() > 0.5


def test_rounding_shift_decodes_weak_block():
    code_block = random_code_block(40, seed=7)
    signs = np.array(sum(mother_code_soft(code_block, 1), []))
    f1, f2 = transmitter.QPP_TABLE[40]

    def decode(shift_function):
        sums = accumulate_repetitions(signs, shift_function, np.random.default_rng(3))
        streams = [list(map(int, sums[40 * i:40 * i + 40])) for i in range(3)]
        return model.turbo_decode(*streams, f1, f2, 8, 1)

    assert decode(model.shift_round)["crc_ok"]
    assert not decode(model.shift_truncate)["crc_ok"]


# ----------------------------------------------------------------------------
# Receiver chain
# ----------------------------------------------------------------------------
def test_symbol_phase_at_3750_hz_with_200_hz_offset():
    allocation = Allocation(0, 40, 8, seed=4, scs=1, carrier=2, tone=37, repetitions=7,
                            frequency=200.0, amplitude=1400.0, noise=1200.0)
    assert run_single(allocation).model.results[0]["crc_ok"]
    assert not run_single(allocation, symbol_phase=False).model.results[0]["crc_ok"]


def test_absent_rule_flags_zero_region():
    muted = run_single(Allocation(0, 40, 12, seed=600, amplitude=0.0, input_shift=0)).model
    header = muted.packets[0][0]
    assert muted.results[0]["magnitude"] == 0
    assert (header >> 6) & 1 == 1
    assert (header >> 5) & 1 == 0

    present = run_single(Allocation(0, 40, 12, seed=602, noise=100.0)).model
    assert (present.packets[0][0] >> 5) & 3 == 1


@pytest.mark.parametrize("frequency, scs", [(0.0, 0), (100.0, 0), (-100.0, 0), (500.0, 0), (100.0, 1)])
def test_loop_settles_in_64_slots(frequency, scs):
    case = Case("loop")
    allocation = Allocation(0, 104, 64, seed=11, scs=scs, frequency=frequency)
    case.program(allocation)
    words = []
    for r in range(64):
        for position in range(7):
            case.resource_element(allocation.received[r][position], allocation.carrier,
                                  allocation.tone, ((r % 32) << 3) | position)
        words.append(model.signed(case.model.read(descriptor_address(0, model.DESC_STATUS)) >> 16, 16))
    target = 65536 * frequency * transmitter.SYMBOL_TIME[scs]
    assert max(abs(word - target) for word in words[-8:]) <= FREQUENCY_TOLERANCE


# ----------------------------------------------------------------------------
# Descriptor rules
# ----------------------------------------------------------------------------
def test_descriptor_writes_follow_allocation_state():
    case = Case("rules")
    allocation = Allocation(3, 40, 12, seed=5)
    case.program(allocation)
    receiver = case.model
    assert receiver.write(descriptor_address(3, model.DESC_LENGTH), 0) == model.SLVERR
    case.play([allocation])
    assert receiver.read(descriptor_address(3, model.DESC_STATUS)) & 0x1C00 == 0x0800
    assert receiver.write(descriptor_address(3, model.DESC_CTRL), 0) == model.SLVERR
    receiver.flush()
    assert receiver.write(descriptor_address(3, model.DESC_CTRL), allocation.control()) == model.OKAY
    assert receiver.write(descriptor_address(3, model.DESC_CTRL), 0) == model.OKAY
    assert receiver.read(model.REG_REGION_FREE) & (1 << 3)


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------
CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_is_current(name):
    for file_name, text in gen_cases.CASES[name]().files().items():
        with open(os.path.join(CASE_ROOT, name, file_name)) as handle:
            assert handle.read() == text, f"{name}/{file_name} differs from the generator"
