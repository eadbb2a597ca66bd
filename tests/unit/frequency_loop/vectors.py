#!/usr/bin/env python3
# ==============================================================================
# vectors.py : frequency-loop test vectors from the reference model
# ==============================================================================
"""Write loop vectors to OUTPUT/vectors.hex and their count to OUTPUT/count.txt.

Usage: vectors.py OUTPUT [--count N] [--seed S]
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import npusch_model as model  # noqa: E402

ESTIMATE_LIMIT = 4095


def field(value, bits):
    return value & ((1 << bits) - 1)


def expected(vector):
    estimates, previous, theta, frequency, kp_shift, ki_shift, first = vector
    if first:
        return 0, 0, 0, 0
    cr = sum(gr * pr + gi * pi for (gr, gi), (pr, pi) in zip(estimates, previous))
    ci = sum(gi * pr - gr * pi for (gr, gi), (pr, pi) in zip(estimates, previous))
    error, magnitude = model.cordic_vector(model.sra(cr, 12), model.sra(ci, 12))
    correlation = min(1023, model.sra(magnitude, 5))
    frequency_next = model.sat(frequency + model.sra(error, ki_shift), 32767)
    theta_next = model.wrap16(theta + 7 * frequency_next + model.sra(error, kp_shift))
    return theta, theta_next, frequency_next, correlation


def random_vector(rng, index):
    kind = index % 4
    if kind == 0:
        # Rotated copy of the previous estimates, as a real loop sees them
        previous = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(4)]
        theta = rng.randrange(65536)
        estimates = [model.rotate(pr, pi, theta) for pr, pi in previous]
    elif kind == 1:
        # Full-scale values at the corners
        corner = [-ESTIMATE_LIMIT - 1, ESTIMATE_LIMIT]
        estimates = [(rng.choice(corner), rng.choice(corner)) for _ in range(4)]
        previous = [(rng.choice(corner), rng.choice(corner)) for _ in range(4)]
    else:
        estimates = [(rng.randint(-4096, 4095), rng.randint(-4096, 4095)) for _ in range(4)]
        previous = [(rng.randint(-4096, 4095), rng.randint(-4096, 4095)) for _ in range(4)]
    first = index % 17 == 0
    # The estimator hands over a zero phase and frequency with the first DMRS
    theta = 0 if first else rng.randrange(65536)
    frequency = 0 if first else rng.choice([rng.randint(-32767, 32767), 32767, -32767, 0])
    return estimates, previous, theta, frequency, rng.randrange(16), rng.randrange(16), first


def pack(vector, allocation, result):
    estimates, previous, theta, frequency, kp_shift, ki_shift, first = vector
    base_theta, theta_next, frequency_next, correlation = result
    value = 0
    offset = 0
    for (gr, gi), (pr, pi) in zip(estimates, previous):
        for part in (gr, gi, pr, pi):
            value |= field(part, 16) << offset
            offset += 16
    for part, bits in ((theta, 16), (frequency, 16), (kp_shift, 4), (ki_shift, 4), (int(first), 1),
                       (allocation, 5), (base_theta, 16), (theta_next, 16), (frequency_next, 16),
                       (correlation, 10)):
        value |= field(part, bits) << offset
        offset += bits
    return f"{value:086x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    lines = []
    for index in range(arguments.count):
        vector = random_vector(rng, index)
        lines.append(pack(vector, index % 24, expected(vector)))
    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "vectors.hex").write_text("\n".join(lines) + "\n")
    (arguments.output / "count.txt").write_text(f"{arguments.count}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
