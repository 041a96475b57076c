# ============================================================================
# grid.py : supply grid description of each level
# ============================================================================
# Run inside OpenROAD: openroad -python -exit flow/handoff/grid.py ...

import argparse
import collections
import sys

import odb

SUPPLIES = ("VDD", "VSS")

# A shape shorter than four widths is a via landing, not a strap
STRAP_ASPECT = 4


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def strap_layers(block):
    """{layer: {(direction, doubled centre, net): [width, ...]}} and the landings per layer."""
    straps = collections.defaultdict(lambda: collections.defaultdict(list))
    landings = collections.Counter()
    for net in SUPPLIES:
        for wire in block.findNet(net).getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                width_x, width_y = box.xMax() - box.xMin(), box.yMax() - box.yMin()
                if max(width_x, width_y) < STRAP_ASPECT * min(width_x, width_y):
                    landings[layer] += 1
                    continue
                if width_x > width_y:
                    key = ("horizontal", box.yMin() + box.yMax(), net)
                    straps[layer][key].append(width_y)
                else:
                    key = ("vertical", box.xMin() + box.xMax(), net)
                    straps[layer][key].append(width_x)
    return straps, landings


def repeat(centres):
    """Smallest period at which nine in ten straps find one of their own net."""
    positions = dict(centres)
    last_centre = centres[-1][0]
    by_net = collections.defaultdict(list)
    for centre, net in centres:
        by_net[net].append(centre)
    candidates = set()
    for values in by_net.values():
        for index, centre in enumerate(values[:30]):
            candidates.update(other - centre for other in values[index + 1:])
    for period in sorted(candidates):
        matched = sum(1 for centre, net in centres
                      if positions.get(centre + period) == net or centre + period > last_centre)
        if matched >= 0.9 * len(centres):
            return period
    return None


def describe(straps, scale):
    rows = []
    order = sorted(straps, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    for layer in order:
        shapes = straps[layer]
        directions = {direction for direction, _, _ in shapes}
        if len(directions) != 1:
            sys.exit(f"grid.py: {layer} holds straps in both directions")
        direction = directions.pop()
        centres = sorted((centre, net) for _, centre, net in shapes)
        widths = sorted({width for values in shapes.values() for width in values})
        segments = sum(len(values) for values in shapes.values())
        period = repeat(centres)

        # Straps that start no repeat and end none lie outside the pattern
        positions = dict(centres)
        if period:
            in_pattern = [(centre, net) for centre, net in centres
                          if positions.get(centre + period) == net or positions.get(centre - period) == net]
        else:
            in_pattern = centres
        outside = [(centre, net) for centre, net in centres if (centre, net) not in set(in_pattern)]
        first = in_pattern[0][0]
        within = [(centre - first, net) for centre, net in in_pattern if not period or centre < first + period]

        def um(value):
            return f"{value / 2 / scale:g}"

        rows.append({
            "layer": layer,
            "direction": direction,
            "width": "/".join(f"{width / scale:g}" for width in widths),
            "pitch": um(period) if period else "none",
            "offset": um(first),
            "last": um(in_pattern[-1][0]),
            "straps": str(len(centres)),
            "segments": str(segments),
            "nets": " ".join(f"{net}+{um(offset)}" for offset, net in within),
            "outside": " ".join(f"{net}@{um(centre)}" for centre, net in outside) or "none",
        })
    return rows


def via_rows(block, tech):
    """Each via array of the grid, with its cut pitch against the layer's least spacing."""
    least = {}
    for layer in tech.getLayers():
        if layer.getType() != "CUT":
            continue
        spacings = [layer.getSpacing()] + [rule.getDefault() for rule in layer.getTechLayerCutSpacingTableDefRules()
                                           if rule.isDefaultValid()]
        least[layer.getName()] = max(spacings)

    counts = collections.Counter()
    vias = {}
    for net in SUPPLIES:
        for wire in block.findNet(net).getSWires():
            for box in wire.getWires():
                via = box.getBlockVia() if box.isVia() else None
                if via is None or not via.hasParams():
                    continue
                counts[via.getName()] += 1
                vias[via.getName()] = via

    # Arrays of one cut size and pitch form one row, whatever their length
    scale = block.getDbUnitsPerMicron()
    groups = {}
    for name, via in vias.items():
        params = via.getViaParams()
        cut = params.getCutLayer().getName()
        pitch_x = params.getXCutSize() + params.getXCutSpacing()
        pitch_y = params.getYCutSize() + params.getYCutSpacing()
        widened = max(params.getXCutSpacing(), params.getYCutSpacing()) > least[cut]
        key = (cut, params.getXCutSize(), params.getYCutSize(), pitch_x, pitch_y)
        row = groups.setdefault(key, {
            "cut": cut,
            "layers": f"{params.getBottomLayer().getName()}-{params.getTopLayer().getName()}",
            "size": f"{params.getXCutSize() / scale:g}x{params.getYCutSize() / scale:g}",
            "pitch": f"{pitch_x / scale:g}x{pitch_y / scale:g}",
            "arrays": set(),
            "least": f"{least[cut] / scale:g}",
            "spacing": "widened" if widened else "least",
            "count": 0,
        })
        row["arrays"].add((params.getNumCutRows(), params.getNumCutCols()))
        row["count"] += counts[name]

    rows = []
    for key in sorted(groups):
        row = groups[key]
        arrays = sorted(row.pop("arrays"), key=lambda shape: shape[0] * shape[1])
        row["array"] = f"{arrays[0][0]}x{arrays[0][1]}"
        if len(arrays) > 1:
            row["array"] += f" to {arrays[-1][0]}x{arrays[-1][1]}"
        row["count"] = str(row["count"])
        rows.append(row)
    return rows


def table(columns, rows):
    widths = [max(len(title), *(len(row[key]) for row in rows)) for key, title in columns]
    lines = ["  ".join(title.ljust(width) for (_, title), width in zip(columns, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(row[key].ljust(width) for (key, _), width in zip(columns, widths)).rstrip())
    return lines


STRAP_COLUMNS = [("layer", "layer"), ("direction", "direction"), ("width", "width_um"), ("pitch", "pitch_um"),
                 ("offset", "first_um"), ("last", "last_um"), ("straps", "straps"), ("segments", "segments"),
                 ("nets", "nets_in_pitch"), ("outside", "outside_pattern")]
VIA_COLUMNS = [("cut", "cut"), ("layers", "layers"), ("size", "cut_um"), ("pitch", "cut_pitch_um"),
               ("array", "rows_x_cols"), ("least", "least_spacing_um"), ("spacing", "spacing"), ("count", "count")]


def main():
    parser = argparse.ArgumentParser(description="Describe the supply grid of each level from its database.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=ODB")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = ["# Supply grid by level and layer, generated by flow/handoff/grid.py from the final databases",
             "# Positions are strap centres in um from the level's lower-left corner. first_um and last_um",
             "# give the first and last centre of the repeating pattern, nets_in_pitch each net's place",
             "# within one pitch from the first strap, and outside_pattern the straps that do not repeat.",
             "# A strap cut into several segments counts once. A layer whose supply shapes are all shorter",
             "# than four widths holds only via landings and is listed with their count. Via arrays give",
             "# the cut pitch, and 'widened' where the cut spacing exceeds the technology's least."]
    for level in args.level:
        name, path = level.split("=", 1)
        database, block = read_block(path)
        if block.getName() != name:
            sys.exit(f"grid.py: {path} holds {block.getName()}, not {name}")
        scale = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        straps, landings = strap_layers(block)

        lines += ["", f"# {name} from {path}, die {die.dx() / scale:g} x {die.dy() / scale:g} um", ""]
        lines += table(STRAP_COLUMNS, describe(straps, scale))
        for layer in sorted(set(landings) - set(straps)):
            lines.append(f"{layer}  via landings only ({landings[layer]} shapes)")
        lines += [""]
        lines += table(VIA_COLUMNS, via_rows(block, database.getTech()))
        odb.dbDatabase.destroy(database)

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"grid.py: wrote {args.output}")


if __name__ == "__main__":
    main()
