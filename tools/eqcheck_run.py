#!/usr/bin/env python3
"""Proves a layout netlist equal to the RTL with eqcheck; exits 0 only on a proof."""
import argparse
import os
import re
import shutil
import subprocess
import sys


def remove_output_ports(text, ports):
    # The scan outputs are stitched in the layout and tied low in the RTL, so both sides lose them.
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"netlist has no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text)
        if count != 1:
            sys.exit(f"netlist declares output {port} {count} times")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    for folder in ("ref", "net"):
        os.makedirs(os.path.join(work, folder))

    command = ["gatesyn", "ref", "--top", args.top, "--threads", args.threads,
               "-o", os.path.join(work, "ref", "ref.v"),
               "--findings", os.path.join(work, "ref", "findings.txt")]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in args.rtl]
    if subprocess.run(command).returncode != 0:
        sys.exit("reference not written")

    with open(args.netlist) as source:
        netlist = remove_output_ports(source.read(), args.remove_port)
    with open(os.path.join(work, "net", "net.v"), "w") as copy:
        copy.write(netlist)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(work, "hints"))

    def yaml_list(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    with open(args.template) as template:
        job = template.read()
    job = (job.replace("@TOP@", args.top)
              .replace("@LIBS@", yaml_list(os.path.realpath(lib) for lib in args.lib))
              .replace("@CLOCKS@", yaml_list(args.clock))
              .replace("@CONSTANTS@", "{" + constants + "}")
              .replace("@THREADS@", args.threads)
              .replace("@WALL@", args.wall))
    with open(os.path.join(work, "job.yaml"), "w") as job_file:
        job_file.write(job)

    with open(os.path.join(work, "eqcheck.log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "eqcheck.log")) as log:
        lines = log.read().splitlines()
    print("\n".join(lines[-5:]))
    print(f"equivalence: eqcheck exit {result.returncode} ({'pass' if result.returncode == 0 else 'FAIL'})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
