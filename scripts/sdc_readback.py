#!/usr/bin/env python3
"""Verdict of one read-back session of a hand-off SDC against the sign-off's slack figures."""
import argparse
import json
import math
import re
import sys

TOLERANCE_PS = 1.0
START = re.compile(r"^views of (\S+) (\S+) read from here$")
END = re.compile(r"^views of (\S+) (\S+) timed$")
WORST = re.compile(r"^worst slack (max|min) (\S+)$")
PORT = re.compile(r"^port without delay: (input|output) (\S+)$")
WARNING = re.compile(r"^\[?WARNING\b|^Warning:", re.IGNORECASE)
PROBLEM = re.compile(r"^\[?ERROR\b|^Error:|^unparsed ", re.IGNORECASE)


def cannot_run(name, reason, lines=()):
    for line in lines[-10:]:
        print(f"  {line}")
    print(f"{name}: CANNOT RUN: {reason}")
    return 2


def sign_off_figures(path, mode, corner):
    with open(path) as report:
        figures = json.load(report)["figures"]
    slacks = {}
    for side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{corner}_ns"
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            raise KeyError(f"no figure {key} in {path}")
        slacks[side] = value * 1000.0
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--log", required=True, help="log of the timer session")
    parser.add_argument("--status", type=int, required=True, help="exit status of the timer session")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    args = parser.parse_args()
    name = f"sdc readback {args.corner} {args.mode}"

    try:
        expected = sign_off_figures(args.report, args.mode, args.corner)
    except (OSError, ValueError, KeyError, TypeError) as error:
        return cannot_run(name, f"sign-off figures: {error}")
    try:
        with open(args.log, errors="replace") as log:
            lines = [line.rstrip() for line in log if line.strip()]
    except OSError as error:
        return cannot_run(name, str(error))
    if args.status != 0:
        return cannot_run(name, f"the timer session exited with {args.status}, see {args.log}", lines)

    starts = [index for index, line in enumerate(lines) if START.match(line)]
    ends = [index for index, line in enumerate(lines) if END.match(line)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        return cannot_run(name, f"the session log {args.log} has no complete run", lines)
    session = lines[starts[0] + 1:ends[0]]

    warnings = [line for line in session if WARNING.search(line)]
    problems = [line for line in session if PROBLEM.search(line)]
    ports = [PORT.match(line).groups() for line in session if PORT.match(line)]
    measured = {}
    for line in session:
        found = WORST.match(line)
        if not found:
            continue
        side = "setup" if found.group(1) == "max" else "hold"
        try:
            value = float(found.group(2))
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            problems.append(line)
            continue
        if side in measured:
            problems.append(f"second worst {side} slack: {line}")
        measured[side] = value
    if problems:
        return cannot_run(name, f"{len(problems)} lines that the check cannot read, such as '{problems[0]}'")
    missing = [side for side in ("setup", "hold") if side not in measured]
    if missing:
        return cannot_run(name, f"no worst {' or '.join(missing)} slack in {args.log}")

    misses = []
    for line in warnings[:10]:
        misses.append(f"warning on reading the views: {line}")
    if len(warnings) > 10:
        misses.append(f"{len(warnings) - 10} more warnings on reading the views")
    for direction, port in ports:
        misses.append(f"{direction} port {port} has no {direction} delay")
    figures = []
    for side in ("setup", "hold"):
        difference = round(measured[side] - expected[side], 3) + 0.0
        figures.append(f"{side} {measured[side]:.3f} ps (sign-off {expected[side]:.3f}, difference {difference:+.3f})")
        if abs(difference) > TOLERANCE_PS:
            misses.append(f"worst {side} slack {measured[side]:.3f} ps, the sign-off's is {expected[side]:.3f} ps, "
                          f"more than {TOLERANCE_PS:g} ps apart")

    for miss in misses:
        print(f"MISS {args.corner} {args.mode}: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"{name}: {verdict}, {', '.join(figures)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
