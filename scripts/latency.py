#!/usr/bin/env python3
"""Latency of the workload run: the first pixel in to its result out, against three line times and 64 cycles."""
import argparse
import re
import sys

# Interface document, "Output stream": 3 * WIDTH / 2 + 64 cycles
LINE_TIMES = 3
MARGIN_CYCLES = 64


def read_width(path):
    with open(path) as config:
        words = [line.strip() for line in config if line.strip() and not line.startswith("//")]
    if not words or not re.fullmatch(r"[0-9a-fA-F]{8}", words[0]):
        raise ValueError(f"{path}: no width word")
    # The width is clamped and rounded as the engine samples it
    width = int(words[0], 16) & 0x1FFF
    return min(max(width, 16), 4096) // 4 * 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the workload run of the testbench")
    parser.add_argument("--config", required=True, help="configuration words of the workload")
    args = parser.parse_args()

    try:
        width = read_width(args.config)
        with open(args.log) as log:
            lines = [line.strip() for line in log if line.strip()]
    except (OSError, ValueError) as error:
        print(f"latency: CANNOT RUN: {error}")
        return 2
    figures = [line.split() for line in lines if line.startswith("FIGURE latency_cycles")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if len(figures) != 1 or len(figures[0]) != 3 or not figures[0][2].isdigit():
        print(f"latency: CANNOT RUN: {args.log} has {len(figures)} readable latency figures, not one")
        return 2
    if verdicts != ["BENCH PASS"]:
        print(f"latency: CANNOT RUN: the workload run in {args.log} did not pass ({verdicts or 'no verdict'})")
        return 2

    latency = int(figures[0][2])
    limit = LINE_TIMES * width // 2 + MARGIN_CYCLES
    verdict = latency <= limit
    print(f"latency: {'PASS' if verdict else 'FAIL'}, {latency} cycles from the first pixel in to its result out, "
          f"against {LINE_TIMES} x {width} / 2 + {MARGIN_CYCLES} = {limit} "
          f"({abs(limit - latency)} {'to spare' if verdict else 'over'})")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
