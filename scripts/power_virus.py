#!/usr/bin/env python3
"""Power-virus workload on a netlist: window register toggles, macro accesses and power by unit."""
import argparse
import json
import math
import re
import sys

# Specification, "Power-virus workload"
MIN_TOGGLE_RATE = 0.25
MIN_ACCESS_SHARE = 0.998

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|\w+_clk_balance)")
UNIT = re.compile(r"^(u_[a-z_]+)\.")
SRAM_WRAPPER = re.compile(r"^gen_bank\[")
MACRO_CELL = "fakeram_256x128"
UNIT_ORDER = ["u_window", "u_guide", "u_gradient", "u_interpolator", "u_stokes", "u_polarization",
              "u_line_buffer", "u_axis_in", "u_axis_out"]


class CannotRun(Exception):
    pass


class Miss(Exception):
    pass


# Run window

def read_trace(path):
    """Clock period, window edges and the times of macro accesses (ps) from a probe trace."""
    trace = {"period": None, "first_input": None, "first_output": None, "last_output": None, "inputs": None,
             "outputs": None, "accesses": [], "unknown": []}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "access" and len(words) == 2:
                    trace["accesses"].append(int(words[1]))
                elif words[0] == "unknown" and len(words) == 2:
                    trace["unknown"].append(int(words[1]))
                elif words[0] in ("period", "first_input", "first_output") and len(words) == 2:
                    trace[words[0]] = int(words[1])
                elif words[0] == "last_output" and len(words) == 6:
                    trace["last_output"], trace["inputs"], trace["outputs"] = int(words[1]), int(words[3]), int(words[5])
                else:
                    raise CannotRun(f"{path}:{number}: unreadable line '{line.strip()}'")
    except OSError as error:
        raise CannotRun(str(error))
    for key in ("period", "first_input", "last_output"):
        if trace[key] is None:
            raise CannotRun(f"{path} has no {key} line, so the run did not reach the end of its window")
    return trace


def command_start(args):
    trace = read_trace(args.trace)
    if trace[args.edge] is None:
        raise CannotRun(f"{args.trace} has no {args.edge} line")
    print(trace[args.edge] - trace["period"] // 4)
    return 0


# Activity file

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
SAIF_COUNTS = {"T0", "T1", "TX", "TZ", "TC", "IG", "TB"}
TIMESCALE_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0, "1fs": 0.001, "10fs": 0.01, "100fs": 0.1}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, wanted_scopes):
    """DURATION (ps) and the counts of every net in the scopes that wanted_scopes(path) accepts."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(str(error))
    duration = None
    scale = None
    nets = {}
    stack = []
    scope = []
    for found in SAIF_TOKEN.finditer(text):
        token = found.group(0)
        if token == "(":
            stack.append([])
            continue
        if token != ")":
            if not stack:
                raise CannotRun(f"{path}: text outside the SAIFILE list")
            frame = stack[-1]
            frame.append(token)
            if len(frame) == 2 and frame[0] == "INSTANCE":
                scope.append(unescape(token.strip('"')))
            elif len(frame) == 3 and frame[0] == "INSTANCE" and frame[1].startswith('"'):
                scope[-1] = unescape(token)
            continue
        if not stack:
            raise CannotRun(f"{path}: unbalanced parentheses")
        frame = stack.pop()
        if not frame:
            raise CannotRun(f"{path}: empty list")
        key = frame[0]
        if key == "INSTANCE":
            scope.pop()
        elif key == "DURATION":
            duration = float(frame[1])
        elif key == "TIMESCALE":
            scale = TIMESCALE_PS.get("".join(frame[1:]))
        elif key in SAIF_COUNTS and len(frame) == 2:
            stack[-1].append((key, int(frame[1])))
        elif stack and stack[-1] and stack[-1][0] == "NET":
            counts = dict(item for item in frame[1:] if isinstance(item, tuple))
            if "TC" not in counts:
                raise CannotRun(f"{path}: net {key} in {'/'.join(scope)} has no toggle count")
            scope_path = "/".join(scope)
            if wanted_scopes(scope_path):
                nets[(scope_path, unescape(key))] = counts
        if stack and key not in SAIF_COUNTS:
            stack[-1].append(None)
    if stack:
        raise CannotRun(f"{path}: the file ends inside a list")
    if duration is None or scale is None:
        raise CannotRun(f"{path}: no DURATION or no TIMESCALE in ps, ns or fs")
    return duration * scale, nets


def window_registers(netlist):
    """Instance name of every window register bit of the netlist, by bit index."""
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(str(error))
    registers = {}
    for match in re.finditer(r"^\s*\w+\s+\\(u_window\.window_q\[(\d+)\]\S*)\s*\(", text, re.MULTILINE):
        registers[int(match.group(2))] = match.group(1)
    if not registers:
        raise CannotRun(f"{netlist} has no u_window.window_q registers")
    return registers


def measure_toggles(args, report):
    registers = window_registers(args.netlist)
    design = args.scope.replace(".", "/")
    names = {f"{design}/{name}" for name in registers.values()}
    duration, nets = read_saif(args.saif, lambda path: path == design or path in names)

    clock = nets.get((design, "core_clk"))
    if clock is None:
        raise CannotRun(f"{args.saif} has no core_clk in {design}")
    cycles = clock["TC"] / 2
    report["activity_duration_ps"] = duration
    report["activity_cycles"] = cycles

    rates = {}
    unknown = {}
    for bit, name in sorted(registers.items()):
        counts = nets.get((f"{design}/{name}", "QN")) or nets.get((f"{design}/{name}", "Q"))
        if counts is None:
            raise CannotRun(f"{args.saif} has no output of {name}")
        rates[bit] = counts["TC"] / cycles
        unknown[bit] = counts.get("TX", 0) / duration
    still = [registers[bit] for bit, rate in rates.items() if rate == 0]
    slow = [registers[bit] for bit, rate in rates.items() if 0 < rate < MIN_TOGGLE_RATE]
    lowest = min(rates, key=rates.get)
    report["window_bits"] = len(rates)
    report["toggle_rate_min"] = rates[lowest]
    report["toggle_rate_min_bit"] = registers[lowest]
    report["toggle_rate_mean"] = sum(rates.values()) / len(rates)
    report["toggle_rate_max"] = max(rates.values())
    report["bits_never_toggling"] = still
    report["bits_below_rate"] = slow
    report["unknown_share_max"] = max(unknown.values())

    print(f"window registers: {len(rates)} bits, toggles per cycle min {rates[lowest]:.3f} ({registers[lowest]}), "
          f"mean {report['toggle_rate_mean']:.3f}, max {report['toggle_rate_max']:.3f}, "
          f"over {cycles:.0f} cycles ({duration / 1000:.3f} ns of activity)")
    # Lines above the frame's first rows are read from macros that hold no data yet, so the window
    # registers are unknown and still for the first lines of a run that starts from reset.
    print(f"window registers unknown for at most {100 * report['unknown_share_max']:.1f}% of the activity "
          f"({report['unknown_share_max'] * cycles:.0f} cycles)")
    misses = []
    if still:
        misses.append(f"MISS {len(still)} window register bits never toggle: {', '.join(still[:12])}")
    if slow:
        misses.append(f"MISS {len(slow)} window register bits toggle in fewer than {MIN_TOGGLE_RATE:.2f} "
                      f"of the cycles: {', '.join(slow[:12])}{' ...' if len(slow) > 12 else ''}")
    return misses


def measure_accesses(args, report):
    trace = read_trace(args.trace)
    reference = read_trace(args.rtl_trace)
    period = trace["period"]
    first, last = trace["first_input"], trace["last_output"]
    misses = []
    for key in ("period", "first_input", "first_output", "last_output", "inputs", "outputs"):
        if trace[key] != reference[key]:
            misses.append(f"MISS the netlist's {key} is {trace[key]}, the RTL run's {reference[key]}")
    if (last - first) % period:
        raise CannotRun(f"{args.trace}: the window edges are not a whole number of periods apart")
    cycles = (last - first) // period + 1
    if trace[args.edge] is None:
        raise CannotRun(f"{args.trace} has no {args.edge} line")
    report["activity_from"] = args.edge
    report["activity_expected_cycles"] = (last - trace[args.edge]) // period + 1

    accessed = sorted({time for time in trace["accesses"] if first <= time <= last})
    unknown = [time for time in trace["unknown"] if first <= time <= last]
    edges = [(time - first) // period for time in accessed]
    if any((time - first) % period for time in accessed):
        raise CannotRun(f"{args.trace}: a macro access lies between clock edges")
    gaps = []
    for before, after in zip(edges, edges[1:]):
        if after - before > 1:
            gaps.append((before + 1, after - 1))
    lead = edges[0] if edges else cycles
    tail = cycles - 1 - edges[-1] if edges else 0
    per_cycle = len([time for time in trace["accesses"] if first <= time <= last]) / max(1, len(accessed))
    share = len(accessed) / cycles
    report.update({"window_cycles": cycles, "access_cycles": len(accessed), "access_share": share,
                   "cycles_before_first_access": lead, "cycles_after_last_access": tail,
                   "access_gaps": gaps, "macros_per_access_cycle": per_cycle,
                   "inputs": trace["inputs"], "outputs": trace["outputs"]})

    print(f"run window: {cycles} cycles from the edge of the first input beat ({first / 1000:.3f} ns) to that of "
          f"the last output beat ({last / 1000:.3f} ns), {trace['inputs']} input and {trace['outputs']} output beats")
    print(f"macro accesses: {len(accessed)} of {cycles} cycles ({100 * share:.2f}%), {per_cycle:.2f} macros each; "
          f"none in the first {lead} and the last {tail} cycles, {len(gaps)} gaps between")
    if gaps:
        misses.append(f"MISS {len(gaps)} runs of cycles without a macro access between the first and the last "
                      f"access, first at cycles {gaps[0][0]} to {gaps[0][1]} of the window")
    if share < MIN_ACCESS_SHARE:
        misses.append(f"MISS macro accesses in {100 * share:.2f}% of the cycles, below {100 * MIN_ACCESS_SHARE:.1f}%")
    if unknown:
        misses.append(f"MISS {len(unknown)} macro enables are unknown at a clock edge in the window")
    return misses


def check_run_log(args):
    """The netlist run must end by the probe's stop, with every output beat checked and no error."""
    try:
        with open(args.log, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    except OSError as error:
        raise CannotRun(str(error))
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    if errors:
        raise Miss(f"MISS the netlist run reports {len(errors)} errors, first: {errors[0]}")
    try:
        with open(args.config) as handle:
            words = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
        expected = int(words[7], 16)
    except (OSError, IndexError, ValueError) as error:
        raise CannotRun(f"{args.config}: no output beat count ({error})")
    return expected


# Power

def read_instance_power(path):
    """Internal, switching, leakage and total power (W) of every instance of a report_power -instances table."""
    instances = {}
    row = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    started = False
    for number, line in enumerate(lines, 1):
        if not started:
            started = line.startswith("---")
            continue
        if not line.strip() or line.startswith("---"):
            continue
        match = row.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: unreadable line '{line.strip()}'")
        values = [float(value) for value in match.groups()[:4]]
        instances[match.group(5).replace("\\", "")] = values
    if not instances:
        raise CannotRun(f"{path}: no instance rows")
    return instances


def read_cells(netlist):
    cells = {}
    with open(netlist) as handle:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", handle.read(), re.MULTILINE):
            if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def group_of(name, cell):
    if cell == MACRO_CELL:
        return "macros"
    if SRAM_WRAPPER.match(name):
        return "SRAM wrappers"
    if CLOCK_TREE.match(name):
        return "clock tree buffers"
    unit = UNIT.match(name)
    if unit:
        return unit.group(1)
    return "top"


def check_annotation(path):
    """Every pin of the netlist must take its activity from the file."""
    try:
        with open(path) as handle:
            counts = dict(line.split()[:2] for line in handle if len(line.split()) == 2)
        annotated, left = int(counts["saif"]), int(counts["unannotated"])
    except (OSError, KeyError, ValueError) as error:
        raise CannotRun(f"{path}: no annotation counts ({error})")
    if left:
        raise CannotRun(f"{path}: {left} pins took no activity from the file, {annotated} did")
    return annotated


def measure_power(args, report):
    annotated = check_annotation(args.annotation)
    instances = read_instance_power(args.power)
    cells = read_cells(args.netlist)
    missing = [name for name in cells if name not in instances]
    if missing:
        raise CannotRun(f"{args.power} lacks {len(missing)} netlist instances, such as {missing[0]}")
    groups = {}
    for name, values in instances.items():
        group = group_of(name, cells.get(name, ""))
        entry = groups.setdefault(group, {"instances": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                          "total": 0.0})
        entry["instances"] += 1
        for key, value in zip(("internal", "switching", "leakage", "total"), values):
            entry[key] += value
    macros = groups.get("macros")
    if not macros or macros["instances"] != 12:
        raise CannotRun(f"{args.power}: {macros['instances'] if macros else 0} macros, not 12")
    macros["reported"] = macros["total"]
    macros["total"] = macros["instances"] * args.macro_mw * 1e-3

    order = UNIT_ORDER + sorted(group for group in groups if group.startswith("u_") and group not in UNIT_ORDER)
    order += ["SRAM wrappers", "clock tree buffers", "top", "macros"]
    total = sum(entry["total"] for entry in groups.values())
    report["power_by_unit_mw"] = {group: groups[group]["total"] * 1e3 for group in order if group in groups}
    report["power_total_mw"] = total * 1e3
    print(f"power at the typical corner, own estimate with the activity of all {annotated} pins from the run "
          f"({args.power}):")
    print(f"  {'unit':22s} {'instances':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for group in order:
        if group not in groups:
            continue
        entry = groups[group]
        if group == "macros":
            label = f"macros ({args.macro_mw:g} mW each)"
            print(f"  {label:22s} {entry['instances']:9d} {'':9s} {'':9s} {'':9s} {entry['total'] * 1e3:9.3f}")
        else:
            print(f"  {group:22s} {entry['instances']:9d} {entry['internal'] * 1e3:9.3f} {entry['switching'] * 1e3:9.3f} "
                  f"{entry['leakage'] * 1e3:9.3f} {entry['total'] * 1e3:9.3f}")
    print(f"  {'total':22s} {sum(entry['instances'] for entry in groups.values()):9d} {'':29s} {total * 1e3:9.3f}")
    print(f"  (the macros' own Liberty gives {macros['reported'] * 1e3:.3f} mW for the twelve, replaced by the "
          f"specification's estimate)")


def command_measure(args):
    report = {"case": args.name}
    misses = []
    try:
        expected = check_run_log(args)
        misses += measure_accesses(args, report)
        if report["outputs"] != expected:
            raise CannotRun(f"the netlist run took {report['outputs']} output beats, the case has {expected}")
        misses += measure_toggles(args, report)
        if report["activity_cycles"] != report["activity_expected_cycles"]:
            misses.append(f"MISS the activity file covers {report['activity_cycles']:.1f} cycles, not the "
                          f"{report['activity_expected_cycles']} from the {args.edge} edge to the last output edge")
        measure_power(args, report)
    except CannotRun as error:
        print(f"power virus {args.name}: CANNOT RUN: {error}")
        return 2
    except Miss as miss:
        misses.append(str(miss))
    with open(args.figures, "w") as handle:
        json.dump(report, handle, indent=1)
    for miss in misses:
        print(miss)
    if misses:
        print(f"power virus {args.name}: FAIL")
        return 1
    print(f"power virus {args.name}: PASS, every window register bit toggles in at least "
          f"{MIN_TOGGLE_RATE:.2f} of the cycles and the macros are accessed in {100 * report['access_share']:.2f}% "
          f"of them")
    return 0


def command_compare(args):
    try:
        with open(args.virus) as handle:
            virus = json.load(handle)
        with open(args.other) as handle:
            other = json.load(handle)
        virus_total, other_total = virus["power_total_mw"], other["power_total_mw"]
    except (OSError, KeyError, ValueError) as error:
        print(f"power virus comparison: CANNOT RUN: {error}")
        return 2
    print(f"  {'unit':22s} {virus['case']:>10s} {other['case']:>10s}")
    for group, value in virus["power_by_unit_mw"].items():
        print(f"  {group:22s} {value:10.3f} {other['power_by_unit_mw'].get(group, math.nan):10.3f}")
    print(f"  {'total':22s} {virus_total:10.3f} {other_total:10.3f}")
    for key in ("toggle_rate_min", "toggle_rate_mean", "access_share"):
        print(f"  {key:22s} {virus[key]:10.3f} {other[key]:10.3f}")
    if virus_total <= other_total:
        print(f"power virus comparison: FAIL, {virus['case']} draws {virus_total:.3f} mW, not more than "
              f"{other['case']} with {other_total:.3f} mW")
        return 1
    print(f"power virus comparison: PASS, {virus['case']} draws {virus_total:.3f} mW, "
          f"{virus_total / other_total:.2f} times {other['case']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    start = commands.add_parser("start", help="activity start (ps), a quarter period before an edge of the trace")
    start.add_argument("--trace", required=True)
    start.add_argument("--edge", choices=("first_input", "first_output"), default="first_input")
    start.set_defaults(run=command_start)

    measure = commands.add_parser("measure", help="toggles, accesses and power of one run")
    measure.add_argument("--name", required=True)
    measure.add_argument("--saif", required=True)
    measure.add_argument("--scope", required=True, help="design instance in the testbench, as tb.dut")
    measure.add_argument("--trace", required=True, help="probe trace of the netlist run")
    measure.add_argument("--rtl-trace", required=True, help="probe trace of the RTL run")
    measure.add_argument("--edge", choices=("first_input", "first_output"), default="first_input",
                         help="edge a quarter period after the start of the activity")
    measure.add_argument("--log", required=True, help="log of the netlist run")
    measure.add_argument("--config", required=True, help="cfg.hex of the case")
    measure.add_argument("--netlist", required=True)
    measure.add_argument("--power", required=True, help="report_power -instances table")
    measure.add_argument("--annotation", required=True, help="report_activity_annotation of the same session")
    measure.add_argument("--figures", required=True, help="JSON of the figures, written")
    measure.add_argument("--macro-mw", type=float, default=1.5,
                         help="estimated power of one macro at full access, in mW")
    measure.set_defaults(run=command_measure)

    compare = commands.add_parser("compare", help="the virus must draw more than another workload")
    compare.add_argument("--virus", required=True)
    compare.add_argument("--other", required=True)
    compare.set_defaults(run=command_compare)

    args = parser.parse_args()
    try:
        return args.run(args)
    except CannotRun as error:
        print(f"power virus: CANNOT RUN: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
