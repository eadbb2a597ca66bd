#!/usr/bin/env python3
# ==============================================================================
# vectors.py : front-end stimulus and combine regions from the reference model
# ==============================================================================
"""Write the front-end bench files to OUTPUT.

Usage: vectors.py OUTPUT [--allocations N] [--seed S] [--aligned]

The files are config.hex (one descriptor per line, then the global shifts),
stimulus.hex (one RE per line), regions.hex (3,456 combine words),
status.hex (one line per allocation) and summary.txt.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import npusch_model as model  # noqa: E402
import transmitter  # noqa: E402

WORDS_PER_REGION = 144
SIZES            = (40, 104, 448)


# ------------------------------------------------------------------------------
# Allocations
# ------------------------------------------------------------------------------
def draw_allocation(rng, index, aligned):
    block_size = SIZES[index % len(SIZES)] if not aligned else 104
    rows = (block_size + 4 + 31) // 32
    longest = min(240, (96 * rows) // 6 + 8)
    config = {
        "index": index,
        "scs": int(rng.integers(2)) if not aligned else 0,
        "carrier": index % 4,
        "tone": (7 * index + 3) % 48,
        "input_shift": int(rng.integers(0, 5)),
        "rv": int(rng.integers(4)),
        "block_size": block_size,
        "slots": int(rng.integers(1, 5)) if not aligned else 4,
        "slot_repeat": int(rng.integers(3)) if not aligned else 0,
        "repetitions": int(rng.integers(3)) if not aligned else 3,
        "c_init": int(rng.integers(1 << 31)),
        "cover": int(rng.integers(1 << 16)),
        "frequency": float(rng.choice([0.0, 100.0, -100.0, 400.0])),
        "amplitude": float(rng.choice([300.0, 1400.0, 2000.0])),
    }
    if index == 1 and not aligned:
        config["slots"] = longest
    config["gains"] = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    config["gains"] /= np.max(np.abs(config["gains"]))
    return config


def received_slots(config, rng):
    size = config["block_size"]
    f1, f2 = transmitter.QPP_TABLE[size]
    bits = [int(b) for b in rng.integers(0, 2, size - 24)]
    code_block = transmitter.attach_crc(bits)
    streams = transmitter.turbo_encode(code_block)
    codeword = transmitter.rate_match(streams, config["rv"], 6 * config["slots"])
    copies = 1 << config["slot_repeat"]
    symbols = transmitter.slot_symbols(codeword, config["c_init"], config["cover"], config["scs"],
                                       config["slots"], copies, config["repetitions"] + 1)
    return transmitter.channel(symbols, config["scs"], config["amplitude"], config["gains"],
                               config["frequency"], 60.0, rng, phase=float(rng.uniform(0, 6.28)))


def descriptor_words(config):
    control = (1 | (config["scs"] << 1) | (config["carrier"] << 2) | (config["tone"] << 4)
               | (config["input_shift"] << 10) | (config["rv"] << 14))
    f1, f2 = transmitter.QPP_TABLE[config["block_size"]]
    block = config["block_size"] | (f1 << 9) | (f2 << 18)
    length = config["slots"] | (config["slot_repeat"] << 8) | (config["repetitions"] << 10)
    return control, block, length, config["c_init"], config["cover"]


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------
def stimulus(configs, slots_of, rng):
    """REs symbol by symbol across the allocations, with some to be dropped."""
    longest = max(len(s) for s in slots_of)
    entries = []
    for s in range(longest):
        for position in range(7):
            for config, slots in zip(configs, slots_of):
                if s < len(slots):
                    symbol = ((s % 32) << 3) | position
                    entries.append((slots[s][position], config["carrier"], config["tone"], symbol))
            if rng.random() < 0.3:
                noise = [(int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048))) for _ in range(4)]
                entries.append((noise, 3, 47, int(rng.integers(256))))
            if rng.random() < 0.2:
                config = configs[int(rng.integers(len(configs)))]
                entries.append((slots_of[0][0][0], config["carrier"], config["tone"], (s % 32) << 3 | 7))
    return entries


def pack_re(entry):
    samples, carrier, tone, symbol = entry
    data_i = 0
    data_q = 0
    for antenna, (i, q) in enumerate(samples):
        data_i |= (i & 0xFFF) << (12 * antenna)
        data_q |= (q & 0xFFF) << (12 * antenna)
    value = data_q | (data_i << 48) | (symbol << 96) | (tone << 104) | (carrier << 110)
    return f"{value:028x}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--allocations", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--aligned", action="store_true",
                        help="equal allocations at the full port rate, for throughput")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)

    configs = [draw_allocation(rng, n, arguments.aligned) for n in range(arguments.allocations)]
    slots_of = [received_slots(config, rng) for config in configs]
    entries = stimulus(configs, slots_of, rng)

    # Reference model
    receiver = model.NpuschRx()
    for config in configs:
        base = model.DESC_BASE + model.DESC_STRIDE * config["index"]
        control, block, length, c_init, cover = descriptor_words(config)
        receiver.write(base + model.DESC_BLOCK, block)
        receiver.write(base + model.DESC_LENGTH, length)
        receiver.write(base + model.DESC_SCRAMB, c_init)
        receiver.write(base + model.DESC_DMRS, cover)
        assert receiver.write(base + model.DESC_CTRL, control) == model.OKAY
    for samples, carrier, tone, symbol in entries:
        receiver.receive(samples, carrier, tone, symbol)

    regions = [0] * (24 * WORDS_PER_REGION)
    status = []
    for config in configs:
        allocation = receiver.allocations[config["index"]]
        assert allocation.state == model.WAITING, f"allocation {config['index']} did not complete"
        for stream in range(3):
            for d, value in enumerate(allocation.region[stream]):
                word = WORDS_PER_REGION * config["index"] + 48 * stream + d // 10
                regions[word] |= (value & 0x3F) << (6 * (d % 10))
        status.append((allocation.correlation & 0x3FF) | ((allocation.frequency & 0xFFFF) << 10)
                      | ((allocation.slot_count & 0xFFFF) << 26) | ((allocation.stale & 0xFFFF) << 42))

    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)
    config_lines = []
    for config in configs:
        control, block, length, c_init, cover = descriptor_words(config)
        config_lines.append(f"{cover:04x}{c_init:08x}{length:08x}{block:08x}{control:08x}")
    config_lines.append(f"{receiver.loop_control:036x}")
    (output / "config.hex").write_text("\n".join(config_lines) + "\n")
    (output / "stimulus.hex").write_text("\n".join(pack_re(e) for e in entries) + "\n")
    (output / "regions.hex").write_text("\n".join(f"{w:016x}" for w in regions) + "\n")
    (output / "status.hex").write_text("\n".join(f"{s:016x}" for s in status) + "\n")
    (output / "summary.txt").write_text(f"{len(configs)} {len(entries)} {receiver.drop_count}\n")
    print(f"{len(configs)} allocations, {len(entries)} REs, {receiver.drop_count} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
