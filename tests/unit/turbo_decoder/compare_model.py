#!/usr/bin/env python3
# ==============================================================================
# compare_model.py : decoder bench record against the reference model
# ==============================================================================
"""Usage: compare_model.py RECORD SISO_COUNT"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from npusch_model import turbo_decode  # noqa: E402


def main(record_path, siso_count):
    lines = Path(record_path).read_text().splitlines()
    prepared = {}
    passed = 0
    failed = 0
    index = 0

    # A result is decoded again from the latest block of its allocation
    while index < len(lines):
        words = lines[index].split()

        if not words:
            index += 1
            continue

        if words[0] == "block":
            allocation, k, f1, f2, limit, early_stop, absent_min = map(int, words[1:8])
            soft = []
            for stream in range(3):
                soft_words = lines[index + 1 + stream].split()
                if soft_words[0] != "soft" or len(soft_words) != k + 1:
                    raise ValueError(f"line {index + 2 + stream}: soft values of {allocation}")
                soft.append([int(value) for value in soft_words[1:]])
            limit = min(8, max(1, limit))
            prepared[allocation] = (f1, f2, limit, bool(early_stop), absent_min, soft)
            index += 4
            continue

        if words[0] != "result" or len(words) != 6:
            raise ValueError(f"line {index + 1}: {lines[index]!r}")

        allocation, crc_ok, absent, iterations = map(int, words[1:5])
        bits = [int(bit) for bit in words[5]]
        f1, f2, limit, early_stop, absent_min, soft = prepared[allocation]
        result = turbo_decode(soft[0], soft[1], soft[2], f1, f2, limit, early_stop, siso_count)
        model_absent = sum(abs(value) for stream in soft for value in stream) < absent_min
        expected = (int(result["crc_ok"] and not model_absent), int(model_absent),
                    result["iterations"], result["bits"])

        if (crc_ok, absent, iterations, bits) == expected:
            passed += 1
        else:
            failed += 1
            errors = sum(got != want for got, want in zip(bits, result["bits"]))
            print(f"allocation {allocation}: rtl {crc_ok} {absent} {iterations}, "
                  f"model {expected[0]} {expected[1]} {expected[2]}, {errors} bits differ")
        index += 1

    if passed + failed == 0:
        raise ValueError("the record holds no result")
    print(f"model: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], int(sys.argv[2])))
