#!/usr/bin/env python3
"""Holds the files that build releases 1.2 (1.1 GHz grade), 2.0 (1.25 GHz grade) and 2.1 (frame-counter ECO) as each release has them."""
import argparse
import collections
import hashlib
import os
import re
import shutil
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
GRADE_1250_FILES = [
    r"design_1250\.json",
    r"rtl/[^/]+\.sv",
    r"constraints/([^/]+/)?[^/]+\.sdc",
    r"flow/([^/]+/)?[^/]+\.(tcl|py)",
    r"sim/[^/]+",
    r"signoff/gyulor_pdm_1250\.toml",
    r"tools/(synth|layout|layout_1250)\.tcl",
    r"tools/eqcheck_[^/]+",
    r"scripts/check_floorplan\.py",
]
# The frame-counter ECO of both grades: its own files, the testbench that its patch changes, and the
# scripts of its build and checks that the earlier records leave out
FRAMES_FILES = [
    r"eco/[^/]+",
    r"design(_1250)?_frames\.json",
    r"signoff/gyulor_pdm(_1250)?_frames\.toml",
    r"tb/[^/]+",
    r"tests/(frame_count|scan_shift|reset_outputs)_tb\.sv",
    r"tests/cases/frame_count_bad/[^/]+",
    r"scripts/(clock_tree|export_def|measure_parasitics|sdc_readback)\.tcl",
    r"scripts/(compare_lef|compare_parasitics|design_views|flat_netlist|latency|log_verdict|scan_chains|sdc_readback|"
    r"sim_cell_models|slvt_share|utilization)\.py",
    r"scripts/measure_parasitics\.sh",
    r"tools/layout_eco\.tcl",
    r"tools/eqcheck_netlists\.py",
]
# Settings that the environment may give, held here so that the commands compare alike anywhere
SETTINGS = ["FLOW_HOME=/opt/orfs/flow", "PYTHON_EXE=python3", "THREADS=8", "CHECK_THREADS=3"]
COMMAND_TARGETS = ["ci-flow", "early-check", "function-checks", "check-floorplan-bad", "views", "signoff-layout",
                   "check-floorplan"]
FRAMES_TARGETS = ["frames", "frames-views", "frames-signoff", "frames-checks"]

# Each release: the grades that it builds, its files, the shared scripts that gained the grade
# variable, and the targets whose commands are held
Release = collections.namedtuple("Release", "grades files shared targets")
RELEASES = {
    "1.2": Release(["1100"], OWN_FILES, SHARED_FILES, COMMAND_TARGETS),
    "2.0": Release(["1250"], GRADE_1250_FILES, [], COMMAND_TARGETS),
    "2.1": Release(["1100", "1250"], FRAMES_FILES, [], FRAMES_TARGETS),
}
GRADE_RELEASES = {"1100": "1.2", "1250": "2.0"}


def digest(data):
    return hashlib.sha256(data).hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True).stdout


# Under make -n the recursive lines of the checks still run. They write their sub-make's output into
# the build folder and judge it, so the dry run takes a copy of the tree without its build folder,
# makes the folders that those lines write to, and ignores their verdicts (-i).
MISSING_FOLDER = re.compile(r"(?:cannot create (\S+): Directory nonexistent|(\S+): No such file or directory)")


def dry_run(tree, release):
    """The commands that make runs for a release's stages from nothing, one line each."""
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "GNUMAKEFLAGS")}
    commands = []
    with tempfile.TemporaryDirectory() as scratch:
        folder = os.path.join(scratch, "tree")
        source = os.path.abspath(tree)
        shutil.copytree(source, folder, symlinks=True,
                        ignore=lambda parent, names: {"build", ".git"} & set(names) if parent == source else set())
        for grade in release.grades:
            for target in release.targets:
                stdout = make_dry_run(folder, grade, target, environment)
                commands.append(f"# {target}" if len(release.grades) == 1 else f"# GRADE={grade} {target}")
                commands += [" ".join(line.split()) for line in stdout.splitlines() if line.strip()]
    return "\n".join(commands) + "\n"


def make_dry_run(folder, grade, target, environment):
    for _ in range(20):
        result = subprocess.run(["make", "-n", "-B", "-i", "--no-print-directory", f"GRADE={grade}", *SETTINGS, target],
                                cwd=folder, env=environment, capture_output=True, text=True)
        fatal = [line for line in result.stderr.splitlines() if "***" in line]
        if result.returncode != 0 or fatal:
            raise RuntimeError(f"make -n GRADE={grade} {target} failed: {(fatal or [result.stderr.strip()[-300:]])[0]}")
        missing = set()
        for match in MISSING_FOLDER.finditer(result.stderr):
            parent = os.path.dirname(os.path.normpath(match.group(1) or match.group(2)))
            if os.path.isabs(parent) or parent.startswith(".."):
                raise RuntimeError(f"make -n GRADE={grade} {target} writes outside the tree: {match.group(0)}")
            if parent and not os.path.isdir(os.path.join(folder, parent)):
                missing.add(parent)
        if not missing:
            return result.stdout
        for parent in missing:
            os.makedirs(os.path.join(folder, parent))
    raise RuntimeError(f"make -n GRADE={grade} {target} still writes to missing folders: {', '.join(sorted(missing))}")


def grades_of(release):
    return f"{' and '.join(release.grades)} MHz grade{'s' if len(release.grades) > 1 else ''}"


def record(args):
    """Manifest of the release's own files, the patch of the shared scripts and the dry run."""
    release = RELEASES[args.release]
    own_files, shared_files = release.files, release.shared
    names = [name for name in git("ls-tree", "-r", "--name-only", args.rev).decode().split()
             if any(re.fullmatch(pattern, name) for pattern in own_files) and name not in shared_files]
    os.makedirs(args.out, exist_ok=True)
    with open(f"{args.out}/files.sha256", "w") as manifest:
        manifest.write(f"# Files of the {grades_of(release)} at {args.rev} (release {args.release}), "
                       f"made by scripts/release_files.py record\n")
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
            commands = dry_run(folder, release)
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
    release = f"release {args.release}"
    try:
        own = read_manifest(f"{args.reference}/files.sha256")
        shared = read_manifest(f"{args.reference}/shared.sha256", empty_allowed=not RELEASES[args.release].shared)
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
        commands = dry_run(args.tree, RELEASES[args.release])
    except (OSError, RuntimeError) as error:
        print(f"release files: CANNOT RUN: {error}")
        return 2
    if commands != expected_commands:
        expected_lines = expected_commands.splitlines()
        lines = commands.splitlines()
        first = next((index for index, pair in enumerate(zip(expected_lines, lines)) if pair[0] != pair[1]),
                     min(len(lines), len(expected_lines)))
        grades = RELEASES[args.release].grades
        builds = f"{' and '.join(grades)} MHz " + ("builds'" if len(grades) > 1 else "build's")
        misses.append(f"the {builds} commands differ from {release}'s from line {first + 1} "
                      f"({len(lines)} lines against {len(expected_lines)})")
        # The first differing stretch of that line, since a line can hold a thousand characters
        expected_line = expected_lines[first] if first < len(expected_lines) else ""
        line = lines[first] if first < len(lines) else ""
        column = next((index for index, pair in enumerate(zip(expected_line, line)) if pair[0] != pair[1]),
                      min(len(expected_line), len(line)))
        start = max(0, column - 80)
        print(f"expected line {first + 1} from column {start + 1}: {expected_line[start:start + 240] or '(none)'}")
        print(f"found line {first + 1} from column {start + 1}: {line[start:start + 240] or '(none)'}")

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
    checking = commands.add_parser("check", help="hold a tree to the record")
    checking.add_argument("--reference", required=True)
    checking.add_argument("--tree", default=".")
    for subparser in (recording, checking):
        choice = subparser.add_mutually_exclusive_group()
        choice.add_argument("--grade", choices=sorted(GRADE_RELEASES), default="1100",
                            help="the grade's own release: 1100 for 1.2, 1250 for 2.0")
        choice.add_argument("--release", choices=sorted(RELEASES))
    args = parser.parse_args()
    args.release = args.release or GRADE_RELEASES[args.grade]
    if args.command == "record":
        record(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
