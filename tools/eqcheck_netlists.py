#!/usr/bin/env python3
"""Proves one netlist equal to another with eqcheck, register by register; exits 0 only on a proof."""
import argparse
import os
import shutil
import subprocess
import sys

from eqcheck_run import remove_output_ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    for source, name in ((args.golden, "golden.v"), (args.candidate, "candidate.v")):
        with open(source) as netlist:
            text = netlist.read()
        with open(os.path.join(work, "in", name), "w") as copy:
            copy.write(remove_output_ports(text, args.remove_port))

    def yaml_list(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    # Both sides are netlists of the same register names, so the job names no mode and the proof
    # pairs the registers one to one
    job = "\n".join([
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(os.path.realpath(lib) for lib in args.lib)}",
        f"clock: {yaml_list(args.clock)}",
        "control_rule: off",
        "constants: {" + constants + "}",
        "report_json: 'report.json'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]) + "\n"
    with open(os.path.join(work, "job.yaml"), "w") as job_file:
        job_file.write(job)

    with open(os.path.join(work, "eqcheck.log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "eqcheck.log")) as log:
        lines = log.read().splitlines()
    print("\n".join(lines[-3:]))
    # Exit 1 is a difference and exit 2 no answer, and neither passes. Exits 3 to 5 mean that a
    # design, a library or the tool was refused, so the check could not run.
    if result.returncode in (0, 1, 2):
        print(f"equivalence: eqcheck exit {result.returncode} ({'pass' if result.returncode == 0 else 'FAIL'})")
        sys.exit(min(result.returncode, 1))
    print(f"equivalence: CANNOT RUN: eqcheck exit {result.returncode}")
    sys.exit(2)


if __name__ == "__main__":
    main()
