#!/usr/bin/env python3
"""Scan shift check of a netlist: traces the chains, writes the shift stimulus and judges the simulated outputs."""
import argparse
import csv
import json
import random
import re
import sys

from design_views import Netlist, ViewError, drivers_of, read_lefs

CHAINS = 16
# Bits shifted through every chain beyond its own length
PATTERN_BITS = 256
# A fixed start that every chain sees, ahead of its own pseudo-random bits
PATTERN_HEAD = [0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 1, 0, 0, 0, 0, 1]


def read_chain_file(path):
    chains = {}
    with open(path) as chain_file:
        for row in csv.DictReader(chain_file, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"]))
    if sorted(chains) != list(range(CHAINS)):
        raise ViewError(f"{path}: chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    ordered = {}
    for chain, members in chains.items():
        members.sort()
        if [position for position, _ in members] != list(range(len(members))):
            raise ViewError(f"{path}: chain {chain} has gaps or repeats in its positions")
        ordered[chain] = [name for _, name in members]
    return ordered


def trace_back(net, drivers, instances):
    """Follows a net back through buffers and inverters to a flop output, a port or a constant.

    Returns (source, inversions), where source is ('cell', instance, pin), ('port', name) or ('const', value)."""
    inversions = 0
    seen = set()
    while True:
        if net is None:
            return ("open", None), inversions
        if net.startswith("1'b"):
            return ("const", net), inversions
        if net in seen:
            return ("loop", net), inversions
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return ("undriven", net), inversions
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] != "cell":
            return driver, inversions
        master = instances[driver[1]]["master"]
        if re.match(r"(BUF|HB)", master):
            net = instances[driver[1]]["pins"].get("A")
        elif re.match(r"(INV|CKINV)", master):
            net = instances[driver[1]]["pins"].get("A")
            inversions += 1
        else:
            return driver, inversions


def prepare(args):
    masters = read_lefs(args.lef)
    netlist = Netlist(args.netlist)
    top = netlist.top()
    instances = top["instances"]
    drivers = drivers_of(top, masters)
    chains = read_chain_file(args.chains)

    faults = []
    summary = []
    for chain in range(CHAINS):
        members = chains[chain]
        inversions = 0
        previous = ("port", f"test_scan_in[{chain}]")
        for position, name in enumerate(members):
            instance = instances.get(name)
            if instance is None or not instance["master"].startswith("SDFH"):
                faults.append(f"chain {chain} position {position}: {name} is not a scan flop of the netlist")
                previous = None
                continue
            if instance["pins"].get("SE") is None:
                faults.append(f"chain {chain} position {position}: {name} has no scan enable")
            source, path_inversions = trace_back(instance["pins"].get("SI"), drivers, instances)
            expected = previous if previous is None or previous[0] == "port" else ("cell", previous[1], "QN")
            if expected is not None and source != expected:
                faults.append(f"chain {chain} position {position}: SI of {name} comes from {source}, not {expected}")
            # Each scan flop has only an inverted output
            inversions += path_inversions + 1
            previous = ("cell", name, "QN")
        source, path_inversions = trace_back(f"test_scan_out[{chain}]", drivers, instances)
        if previous is not None and source != previous:
            faults.append(f"chain {chain}: test_scan_out[{chain}] comes from {source}, not {previous}")
        inversions += path_inversions
        summary.append({"chain": chain, "length": len(members), "inversions": inversions,
                        "last": members[-1] if members else ""})

    chained = {name for members in chains.values() for name in members}
    loose = sorted(name for name, instance in instances.items()
                   if instance["master"].startswith("SDFH") and name not in chained)
    if loose:
        faults.append(f"{len(loose)} scan flops are in no chain, such as {loose[0]}")

    # Stimulus: the fixed head, then bits of a pseudo-random sequence of each chain's own
    longest = max(entry["length"] for entry in summary)
    cycles = longest + PATTERN_BITS + len(PATTERN_HEAD)
    generator = random.Random(args.seed)
    bits = []
    for chain in range(CHAINS):
        sequence = list(PATTERN_HEAD) + [generator.getrandbits(1) for _ in range(cycles - len(PATTERN_HEAD))]
        bits.append(sequence)
    with open(f"{args.out}/stimulus.hex", "w") as stimulus:
        for cycle in range(cycles):
            word = sum(bits[chain][cycle] << chain for chain in range(CHAINS))
            stimulus.write(f"{word:04x}\n")
    with open(f"{args.out}/cycles", "w") as cycles_file:
        cycles_file.write(f"{cycles}\n")
    with open(f"{args.out}/chains.json", "w") as record:
        json.dump({"netlist": args.netlist, "cycles": cycles, "chains": summary, "faults": faults, "bits": bits},
                  record)
    for entry in summary:
        print(f"chain {entry['chain']:2d}: {entry['length']:4d} flops, {entry['inversions']:4d} inversions, "
              f"output {'inverted' if entry['inversions'] % 2 else 'true'}")
    print(f"stimulus of {cycles} cycles, {len(faults)} structural faults")


def compare(args):
    with open(args.record) as record_file:
        record = json.load(record_file)
    cycles = record["cycles"]
    outputs = {}
    ended = False
    with open(args.log) as log:
        for line in log:
            words = line.split()
            if words[:1] == ["SCAN_OUT"]:
                if len(words) != 3 or not re.fullmatch(r"[01xXzZ]{16}", words[2]):
                    raise ViewError(f"{args.log}: unparsed line {line.strip()}")
                outputs[int(words[1])] = words[2].lower()
            elif words[:1] == ["SCAN_END"]:
                ended = int(words[1]) == cycles
            elif words[:1] == ["SCAN_ERROR"]:
                raise ViewError(f"{args.log}: {line.strip()}")
    if not ended or sorted(outputs) != list(range(cycles)):
        raise ViewError(f"{args.log}: the simulation did not print all {cycles} cycles")

    misses = list(record["faults"])
    for entry in record["chains"]:
        chain = entry["chain"]
        length = entry["length"]
        invert = entry["inversions"] % 2
        sent = record["bits"][chain]
        wrong = []
        for cycle in range(length, cycles):
            digit = outputs[cycle][CHAINS - 1 - chain]
            if digit in "xz":
                wrong.append((cycle, digit))
                continue
            seen = int(digit)
            if seen != sent[cycle - length] ^ invert:
                wrong.append((cycle, seen))
        compared = cycles - length
        if wrong:
            first = wrong[0][0]
            misses.append(f"chain {chain}: {len(wrong)} of {compared} shifted bits wrong, first at cycle {first}")
        print(f"chain {chain:2d}: {length:4d} flops, {compared:4d} bits compared, "
              f"{'inverted' if invert else 'true'} output, {len(wrong)} wrong")
    for miss in misses[:40]:
        print("MISS", miss)
    if misses:
        print(f"scan shift: FAIL, {len(misses)} misses in {args.log}")
        return 1
    print(f"scan shift: PASS, {CHAINS} chains shifted {cycles} cycles on {record['netlist']}")
    return 0


def break_chain(args):
    """Writes a copy of a netlist whose chain is cut: the scan input of one flop is tied low."""
    chains = read_chain_file(args.chains)
    with open(args.cut) as cut_file:
        words = cut_file.read().split()
    if len(words) != 4 or words[0] != "chain" or words[2] != "position":
        raise ViewError(f"{args.cut}: not 'chain N position M'")
    chain, position = int(words[1]), int(words[3])
    name = chains[chain][position]
    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
    escaped = "\\" + name + " "
    start = text.find(escaped if re.search(r"[^A-Za-z0-9_]", name) else f" {name} (")
    if start < 0:
        raise ViewError(f"{args.netlist}: no instance {name}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise ViewError(f"{args.netlist}: {name} has {count} SI connections")
    with open(args.out, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print(f"chain {chain} cut at position {position}: SI of {name} tied low in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=7)
    step.add_argument("lef", nargs="+")
    step = commands.add_parser("compare")
    step.add_argument("--record", required=True)
    step.add_argument("--log", required=True)
    step = commands.add_parser("break")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--cut", required=True, help="file naming the chain and position: chain N position M")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        elif args.command == "compare":
            return compare(args)
        else:
            break_chain(args)
    except (ViewError, OSError, KeyError, ValueError) as error:
        print(f"scan shift: CANNOT RUN: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
