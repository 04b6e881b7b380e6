"""Stream the routed DEF to GDS with the platform's layer map and merge the cells' own layouts."""

import argparse
import collections
import re
import sys

import klayout.db as db


def read_def_components(path):
    """{(master, x, y, orientation)} counts from the DEF's COMPONENTS, in DEF units."""
    placed = collections.Counter()
    units = None
    pattern = re.compile(r"-\s+\S+\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        inside = False
        record = ""
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                record += line
                if line.rstrip().endswith(";"):
                    match = pattern.search(record.replace("\n", " "))
                    if match:
                        master, x, y, orientation = match.groups()
                        placed[master, int(x), int(y), orientation] += 1
                    record = ""
    return units, placed


def read_lef_sizes(paths):
    """{macro: (width, height)} in microns."""
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# KLayout's rotation codes (mirrored ones mirror at the x axis first) against DEF's orientations
ORIENTATIONS = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FE", 6: "FN", 7: "FW"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The LEF paths of the technology file count from the DEF's folder, so they are given in full.
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    # Cells stay empty here and take their layouts from the cells' GDS files below
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        layout.read(path, cell_options)

    # The cell libraries bring every cell they hold; only those that the design places stay
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    # Every cell the top places must have a layout now, but those that may be empty
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    empty = sorted(name for name in masters
                   if layout.cell(name).bbox().empty() and not re.fullmatch(arguments.empty or "$^", name))
    if empty:
        sys.exit(f"cells without a layout: {', '.join(empty[:10])}")

    # The GDS holds exactly the DEF's cells, in their places
    units, wanted = read_def_components(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    scale = 1.0 / (units * layout.dbu)
    wanted_masters = {key[0] for key in wanted}
    found = collections.Counter()
    vias = 0
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("VIA") or not cell.name[0].isalpha() or cell.name not in wanted_masters:
            vias += instance.size()
            continue
        for transformation in instance.cell_inst.each_trans():
            width, height = sizes[cell.name]
            box = db.DBox(0, 0, width, height).to_itype(layout.dbu).transformed(transformation)
            x = round(box.left / scale)
            y = round(box.bottom / scale)
            found[cell.name, x, y, ORIENTATIONS[transformation.rot]] += 1
    missing = wanted - found
    extra = found - wanted
    if missing or extra:
        for key, count in list(missing.items())[:10]:
            print(f"only the DEF has {key}", file=sys.stderr)
        for key, count in list(extra.items())[:10]:
            print(f"only the GDS has {key}", file=sys.stderr)
        sys.exit(f"{sum(missing.values())} cells of the DEF are not in the GDS, {sum(extra.values())} are extra")
    if vias == 0:
        sys.exit("the GDS has no vias: the technology LEF was not read")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(arguments.out, save)
    print(f"{arguments.out}: {sum(found.values())} cells in their places, {vias} vias and via arrays")


if __name__ == "__main__":
    main()
