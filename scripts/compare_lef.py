#!/usr/bin/env python3
"""LEF abstract of a block against a reference: class, size, pins with their shapes, and obstructions must be equal."""
import argparse
import re
import sys


class LefError(Exception):
    pass


def read_abstract(path, macro):
    """Every statement of the macro's abstract that a user of the block sees, keyed by where it stands."""
    with open(path) as lef:
        lines = [line.split("#", 1)[0].strip() for line in lef]
    statements = set()
    inside = False
    context = []
    found = False
    for line in lines:
        if not line:
            continue
        words = line.replace(";", " ").split()
        if words[0] == "MACRO":
            inside = words[1] == macro
            found = found or inside
            context = []
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
            continue
        if words[0] in ("PIN", "OBS"):
            context = [" ".join(words)]
            continue
        if words[0] == "END":
            if len(words) == 1 and context and context[-1].startswith("PORT"):
                context = context[:1]
            elif len(words) == 1 and context and context[0] == "OBS":
                context = []
            elif len(words) > 1 and context and context[0] == f"PIN {words[1]}":
                context = []
            continue
        if words[0] == "PORT":
            context = context[:1] + [f"PORT {sum(1 for s in statements if s[0] == context[0] and s[1].startswith('PORT'))}"]
            continue
        if words[0] == "LAYER":
            context = [c for c in context if not c.startswith("LAYER")] + [" ".join(words)]
            continue
        if words[0] in ("RECT", "POLYGON"):
            numbers = [f"{float(value):.3f}" for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
            words = [words[0]] + numbers
        statements.add((" / ".join(context), " ".join(words)))
    if not found:
        raise LefError(f"{path}: no MACRO {macro}")
    return statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference, args.macro)
        candidate = read_abstract(args.lef, args.macro)
    except (LefError, OSError, ValueError) as error:
        print(f"lef abstract: CANNOT RUN: {error}")
        return 2
    pins = sum(1 for where, what in reference if where.startswith("PIN") and what.startswith("DIRECTION"))
    if pins == 0:
        print(f"lef abstract: CANNOT RUN: {args.reference} holds no pin of {args.macro}")
        return 2
    missing = sorted(reference - candidate)
    extra = sorted(candidate - reference)
    for where, what in missing[:10]:
        print(f"MISS {where}: {what} is in the reference only")
    for where, what in extra[:10]:
        print(f"MISS {where}: {what} is in {args.lef} only")
    if missing or extra:
        print(f"lef abstract: FAIL, {len(missing)} statements lost and {len(extra)} added against {args.reference}")
        return 1
    print(f"lef abstract: PASS, {len(reference)} statements of {pins} pins, the outline and the obstructions "
          f"equal {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
