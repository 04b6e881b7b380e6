#!/usr/bin/env python3
"""Holds the files that a grade reads to its release: the 1.1 GHz grade to release 1.2, the 1.25 GHz grade to release 2.0."""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

# Files that build, constrain and sign off the 1.1 GHz grade. The shared scripts that gained the
# grade variable are held by their patch, and the Makefile by the commands that it runs.
OWN_FILES = [
    r"design\.json",
    r"rtl/[^/]+\.sv",
    r"constraints/[^/]+\.sdc",
    r"flow/[^/]+\.(tcl|py)",
    r"eco/[^/]+",
    r"sim/[^/]+",
    r"signoff/gyulor_pdm(\.setup|_eco)?\.toml",
    r"tools/(synth|layout)\.tcl",
    r"tools/eqcheck_[^/]+",
]
SHARED_FILES = ["flow/floorplan.tcl", "flow/setup.tcl", "flow/cts.tcl", "flow/route.tcl", "flow/eco.tcl",
                "flow/finish_steps.tcl", "scripts/check_floorplan.py"]
# The 1.25 GHz grade came after the grade variable, so every file that it reads is held byte for byte
GRADE_FILES = {
    "1100": (OWN_FILES, SHARED_FILES, "release 1.2"),
    "1250": ([
        r"design_1250\.json",
        r"rtl/[^/]+\.sv",
        r"constraints/([^/]+/)?[^/]+\.sdc",
        r"flow/([^/]+/)?[^/]+\.(tcl|py)",
        r"sim/[^/]+",
        r"signoff/gyulor_pdm_1250\.toml",
        r"tools/(synth|layout|layout_1250)\.tcl",
        r"tools/eqcheck_[^/]+",
        r"scripts/check_floorplan\.py",
    ], [], "release 2.0"),
}
# Settings that the environment may give, held here so that the commands compare alike anywhere
SETTINGS = ["FLOW_HOME=/opt/orfs/flow", "PYTHON_EXE=python3", "THREADS=8"]
COMMAND_TARGETS = ["ci-flow", "early-check", "function-checks", "check-floorplan-bad", "views", "signoff-layout",
                   "check-floorplan"]


def digest(data):
    return hashlib.sha256(data).hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True).stdout


def dry_run(folder, grade):
    """The commands that make runs for a grade's stages from nothing, one line each."""
    commands = []
    for target in COMMAND_TARGETS:
        result = subprocess.run(["make", "-n", "-B", "--no-print-directory", f"GRADE={grade}", *SETTINGS, target],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"make -n {target} failed in {folder}: {result.stderr.strip()[-300:]}")
        commands.append(f"# {target}")
        commands += [" ".join(line.split()) for line in result.stdout.splitlines() if line.strip()]
    return "\n".join(commands) + "\n"


def record(args):
    """Manifest of the release's own files, the patch of the shared scripts and the dry run."""
    own_files, shared_files, release = GRADE_FILES[args.grade]
    names = [name for name in git("ls-tree", "-r", "--name-only", args.rev).decode().split()
             if any(re.fullmatch(pattern, name) for pattern in own_files) and name not in shared_files]
    os.makedirs(args.out, exist_ok=True)
    with open(f"{args.out}/files.sha256", "w") as manifest:
        manifest.write(f"# Files of the {args.grade} MHz grade at {args.rev} ({release}), made by scripts/release_files.py record\n")
        for name in names:
            manifest.write(f"{digest(git('show', f'{args.rev}:{name}'))}  {name}\n")
    with open(f"{args.out}/shared.sha256", "w") as manifest:
        manifest.write(f"# Shared scripts at {args.rev}, made by scripts/release_files.py record\n")
        for name in shared_files:
            manifest.write(f"{digest(git('show', f'{args.rev}:{name}'))}  {name}\n")
    with open(f"{args.out}/grade_variables.patch", "wb") as patch:
        if shared_files:
            patch.write(git("diff", args.rev, "--", *shared_files))
    with tempfile.TemporaryDirectory() as folder:
        git("worktree", "add", "--detach", folder, args.rev)
        try:
            commands = dry_run(folder, args.grade)
        finally:
            git("worktree", "remove", "--force", folder)
    with open(f"{args.out}/commands.txt", "w") as reference:
        reference.write(commands)
    print(f"release files: {len(names)} files, {len(shared_files)} shared scripts and "
          f"{commands.count(chr(10))} command lines of {args.rev} recorded in {args.out}")


def read_manifest(path, empty_allowed=False):
    entries = {}
    with open(path) as manifest:
        for line in manifest:
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not match:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            entries[match.group(2)] = match.group(1)
    if not entries and not empty_allowed:
        raise ValueError(f"{path}: no files")
    return entries


def check(args):
    misses = []
    release = GRADE_FILES[args.grade][2]
    try:
        own = read_manifest(f"{args.reference}/files.sha256")
        shared = read_manifest(f"{args.reference}/shared.sha256", empty_allowed=not GRADE_FILES[args.grade][1])
        with open(f"{args.reference}/commands.txt") as reference:
            expected_commands = reference.read()
    except (OSError, ValueError) as error:
        print(f"release files: CANNOT RUN: {error}")
        return 2

    for name, expected in own.items():
        path = os.path.join(args.tree, name)
        if not os.path.exists(path):
            misses.append(f"{name} is missing")
        else:
            with open(path, "rb") as file:
                if digest(file.read()) != expected:
                    misses.append(f"{name} differs from {release}")

    # Each shared script, with the grade variable's patch taken back, must be the release's
    if shared:
        with tempfile.TemporaryDirectory() as folder:
            for name in shared:
                os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
                with open(os.path.join(args.tree, name), "rb") as source, open(os.path.join(folder, name), "wb") as copy:
                    copy.write(source.read())
            result = subprocess.run(["patch", "-R", "-s", "-p1", "-d", folder, "-i",
                                     os.path.abspath(f"{args.reference}/grade_variables.patch")],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                misses.append(f"the grade variable's patch does not come off the shared scripts: {result.stdout.strip()}")
            else:
                for name, expected in shared.items():
                    with open(os.path.join(folder, name), "rb") as file:
                        if digest(file.read()) != expected:
                            misses.append(f"{name} differs from {release} beyond the grade variable")

    try:
        commands = dry_run(args.tree, args.grade)
    except RuntimeError as error:
        print(f"release files: CANNOT RUN: {error}")
        return 2
    if commands != expected_commands:
        expected_lines = expected_commands.splitlines()
        lines = commands.splitlines()
        first = next((index for index, pair in enumerate(zip(expected_lines, lines)) if pair[0] != pair[1]),
                     min(len(lines), len(expected_lines)))
        misses.append(f"the {args.grade} MHz build's commands differ from {release}'s from line {first + 1} "
                      f"({len(lines)} lines against {len(expected_lines)})")

    for miss in misses:
        print("MISS", miss)
    print(f"release files: {'FAIL' if misses else 'PASS'}, {len(own)} files, {len(shared)} shared scripts "
          f"and {expected_commands.count(chr(10))} command lines held to {release}, {len(misses)} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    recording = commands.add_parser("record", help="record the release's files and commands")
    recording.add_argument("--rev", required=True)
    recording.add_argument("--out", required=True)
    recording.add_argument("--grade", choices=sorted(GRADE_FILES), default="1100")
    checking = commands.add_parser("check", help="hold a tree to the record")
    checking.add_argument("--reference", required=True)
    checking.add_argument("--tree", default=".")
    checking.add_argument("--grade", choices=sorted(GRADE_FILES), default="1100")
    args = parser.parse_args()
    if args.command == "record":
        record(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
