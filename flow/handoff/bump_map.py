# ============================================================================
# bump_map.py : hand-off bump map, checked against the top database
# ============================================================================
# Run inside OpenROAD: openroad -python -exit flow/handoff/bump_map.py ...

import argparse
import csv
import re
import sys

import odb

LANDING_LAYER = "M9"


def fail(message):
    sys.exit(f"bump_map.py: {message}")


def read_map(path):
    """Header figures and rows of the flow's bump map."""
    with open(path) as handle:
        lines = handle.readlines()
    header = "".join(line for line in lines if line.startswith("#"))
    patterns = {
        "die": r"# die ([\d.]+) x ([\d.]+) um",
        "array": r"pitch ([\d.]+) um, pad ([\d.]+) x ([\d.]+) um, (\d+) columns from x ([\d.]+), (\d+) rows from y ([\d.]+)",
        "omitted": r"omitted: (.*)",
    }
    found = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, header)
        if not match:
            fail(f"{path} has no '{key}' line in its header")
        found[key] = match.groups()
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    omitted = dict(re.findall(r"(\w+) \((\w+)\)", found["omitted"][0]))
    return found, rows, omitted


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off bump map of ddu_top.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # ------------------------------------------------------------------------
    # Bump map against the database
    # ------------------------------------------------------------------------

    header, rows, omitted_nets = read_map(args.bumps)
    width, height = (float(value) for value in header["die"])
    if abs(width - die.dx() / scale) > 1e-3 or abs(height - die.dy() / scale) > 1e-3:
        fail(f"{args.bumps} is for a die of {width:g} x {height:g} um, and {args.odb} has "
             f"{die.dx() / scale:g} x {die.dy() / scale:g} um: the bump map and the database differ")
    pitch, pad_x, pad_y, columns, first_x, rows_count, first_y = header["array"]
    pitch, pad_x, pad_y, first_x, first_y = (float(value) for value in (pitch, pad_x, pad_y, first_x, first_y))
    columns, rows_count = int(columns), int(rows_count)

    keepouts = []
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            keepouts.append(tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not keepouts:
        fail(f"{args.odb} has no hard placement blockage, so no keep-out to check the omitted bumps against")

    straps = {}
    for net in ("VDD", "VSS"):
        straps[net] = []
        for wire in block.findNet(net).getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == LANDING_LAYER:
                    straps[net].append(tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

    # ------------------------------------------------------------------------
    # Every site of the array
    # ------------------------------------------------------------------------

    placed = {row["name"]: row for row in rows}
    output = []
    for row_index in range(rows_count):
        for column in range(columns):
            name = f"{chr(ord('A') + row_index)}{column + 1}"
            x = first_x + column * pitch
            y = first_y + row_index * pitch
            pad = (x - pad_x / 2, y - pad_y / 2, x + pad_x / 2, y + pad_y / 2)
            blocked = [keepout for keepout in keepouts if overlaps(pad, keepout)]
            if name in placed:
                bump = placed.pop(name)
                if abs(float(bump["x_um"]) - x) > 1e-3 or abs(float(bump["y_um"]) - y) > 1e-3:
                    fail(f"bump {name} at ({bump['x_um']}, {bump['y_um']}) is off its array site ({x:.3f}, {y:.3f})")
                if blocked:
                    fail(f"bump {name} has its pad over the keep-out {blocked[0]}")
                landings = sum(1 for strap in straps[bump["net"]] if overlaps(pad, strap))
                if not landings:
                    fail(f"bump {name} ({bump['net']}) covers no {LANDING_LAYER} strap of its net")
                output.append([name, bump["net"], f"{x:.3f}", f"{y:.3f}", f"{pad_x:g}", "placed", str(landings), ""])
            else:
                if not blocked:
                    fail(f"bump site {name} is empty, and its pad overlaps no keep-out")
                if name not in omitted_nets:
                    fail(f"bump site {name} is empty, and the map's header does not list it as omitted")
                box = " ".join(f"{value:.3f}" for value in blocked[0])
                output.append([name, omitted_nets[name], f"{x:.3f}", f"{y:.3f}", f"{pad_x:g}", "omitted", "0",
                               f"pad overlaps the monitor keep-out ({box})"])
    if placed:
        fail(f"bumps off the array: {' '.join(sorted(placed))}")

    # ------------------------------------------------------------------------
    # Hand-off map
    # ------------------------------------------------------------------------

    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Supply bumps of ddu_top, generated by flow/handoff/bump_map.py from {args.bumps}\n")
        handle.write(f"# and checked against {args.odb}. Centres and pad sides in um from the block's\n")
        handle.write(f"# lower-left corner; m9_straps counts the {LANDING_LAYER} straps of the bump's net under its pad.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "net", "x_um", "y_um", "pad_um", "state", "m9_straps", "reason"])
        writer.writerows(output)
    counts = {state: sum(1 for row in output if row[5] == state) for state in ("placed", "omitted")}
    print(f"bump_map.py: {counts['placed']} bumps placed, {counts['omitted']} omitted, written to {args.output}")


if __name__ == "__main__":
    main()
