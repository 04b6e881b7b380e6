#!/usr/bin/env python3
"""Verdict of a simulation or timing run from its log and exit status: 0 pass, 1 fail, 2 could not run."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="check name for the message")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the run")
    parser.add_argument("--pass", dest="passed", required=True, help="pattern of the passing verdict line")
    parser.add_argument("--fail", dest="failed", required=True, help="pattern of a failing verdict or error line")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as log:
            lines = [line.rstrip() for line in log if line.strip()]
    except OSError as error:
        print(f"{args.name}: CANNOT RUN: {error}")
        return 2
    failures = [line for line in lines if re.search(args.failed, line)]
    verdicts = [line for line in lines if re.search(args.passed, line)]
    if failures:
        for line in failures[:10]:
            print(f"  {line}")
        print(f"{args.name}: FAIL, {len(failures)} failing lines in {args.log}")
        return 1
    if args.status == 0 and verdicts and lines[-1] == verdicts[-1]:
        print(verdicts[-1] if verdicts[-1].startswith(args.name) else f"{args.name}: PASS, {verdicts[-1]}")
        return 0
    for line in lines[-10:]:
        print(f"  {line}")
    print(f"{args.name}: CANNOT RUN: exit status {args.status} and no verdict at the end of {args.log}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
