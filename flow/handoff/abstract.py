# ============================================================================
# abstract.py : LEF abstract of the top with bump supply pins
# ============================================================================
# Run inside OpenROAD: openroad -python -exit flow/handoff/abstract.py ...

import argparse
import csv
import sys

import odb


def fail(message):
    sys.exit(f"abstract.py: {message}")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def main():
    parser = argparse.ArgumentParser(description="Write the LEF abstract of ddu_top.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--bumps", required=True, help="the hand-off bump map")
    parser.add_argument("--slice-odb", required=True, help="the hardened block's final database")
    parser.add_argument("--landing-layer", default="M9")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    tech = database.getTech()
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())

    def um(value):
        return f"{value / scale:.4f}".rstrip("0").rstrip(".")

    def rect(box):
        return "RECT " + " ".join(um(value) for value in box) + " ;"

    # ------------------------------------------------------------------------
    # Hardened block as placed against its own database
    # ------------------------------------------------------------------------

    # A top streamed with an older slice would be handed off with the new
    # slice's views, so the slice master must match the slice database
    slice_database = odb.dbDatabase.create()
    odb.read_db(slice_database, args.slice_odb)
    slice_block = slice_database.getChip().getBlock()
    master = database.findMaster(slice_block.getName())
    if master is None:
        fail(f"{args.odb} places no {slice_block.getName()}")
    slice_die = slice_block.getDieArea()
    slice_pins = sorted(terminal.getName() for terminal in slice_block.getBTerms())
    master_pins = sorted(terminal.getName() for terminal in master.getMTerms())
    if (master.getWidth(), master.getHeight()) != (slice_die.dx(), slice_die.dy()) or master_pins != slice_pins:
        fail(f"{slice_block.getName()} in {args.odb} is {um(master.getWidth())} x {um(master.getHeight())} um with "
             f"{len(master_pins)} pins, and {args.slice_odb} is {um(slice_die.dx())} x {um(slice_die.dy())} um with "
             f"{len(slice_pins)} pins: the top was built with another slice")

    # ------------------------------------------------------------------------
    # Keep-out and the layers it leaves open
    # ------------------------------------------------------------------------

    # The keep-out is the hard placement blockage. It is open on the layers
    # that carry a routing obstruction of the same box, and on the implant
    # and well layers, since it holds no cell.
    keepouts = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    if len(keepouts) != 1:
        fail(f"{len(keepouts)} hard placement blockages, one keep-out expected")
    keepout = keepouts[0]
    open_layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                   if box_of(obstruction.getBBox()) == keepout}
    if not open_layers:
        fail("no routing obstruction covers the keep-out")
    open_layers |= {layer.getName() for layer in tech.getLayers() if layer.getType() in ("MASTERSLICE", "IMPLANT")}

    # ------------------------------------------------------------------------
    # Layers in use, and nothing of the block inside the keep-out
    # ------------------------------------------------------------------------

    used = set()
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if overlaps(box_of(inst.getBBox()), keepout):
            inside.append(f"instance {inst.getName()}")
        for obstruction in master.getObstructions():
            used.add(obstruction.getTechLayer().getName())
        for terminal in master.getMTerms():
            for pin in terminal.getMPins():
                for shape in pin.getGeometry():
                    if shape.getTechLayer():
                        used.add(shape.getTechLayer().getName())

    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layers = [shape.getTechLayer()] if not shape.isVia() else []
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                for layer in layers:
                    used.add(layer.getName())
                    if layer.getName() in open_layers and overlaps(box_of(shape), keepout):
                        inside.append(f"supply wire of {net.getName()} on {layer.getName()}")
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getVia() or shape.getTechVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [shape.getTechLayer()]
                for layer in layers:
                    used.add(layer.getName())
                    if layer.getName() in open_layers and overlaps(box_of(shape), keepout):
                        inside.append(f"wire of {net.getName()} on {layer.getName()}")

    for terminal in block.getBTerms():
        for pin in terminal.getBPins():
            for shape in pin.getBoxes():
                used.add(shape.getTechLayer().getName())
                if shape.getTechLayer().getName() in open_layers and overlaps(box_of(shape), keepout):
                    inside.append(f"pin {terminal.getName()}")
    if inside:
        fail(f"{len(inside)} objects lie in the keep-out on its open layers, first {inside[:5]}")

    # ------------------------------------------------------------------------
    # Supply pins at the bumps
    # ------------------------------------------------------------------------

    with open(args.bumps) as handle:
        bumps = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))
                 if row["state"] == "placed"]
    landings = {"VDD": [], "VSS": []}
    for net in landings:
        straps = [box_of(shape) for wire in block.findNet(net).getSWires() for shape in wire.getWires()
                  if not shape.isVia() and shape.getTechLayer().getName() == args.landing_layer]
        for bump in (bump for bump in bumps if bump["net"] == net):
            x, y, half = (round(float(bump[key]) * scale) for key in ("x_um", "y_um", "pad_um"))
            half //= 2
            pad = (x - half, y - half, x + half, y + half)
            pieces = [(max(pad[0], strap[0]), max(pad[1], strap[1]), min(pad[2], strap[2]), min(pad[3], strap[3]))
                      for strap in straps if overlaps(pad, strap)]
            if not pieces:
                fail(f"bump {bump['name']} ({net}) lands on no {args.landing_layer} strap of its net")
            landings[net] += pieces

    # ------------------------------------------------------------------------
    # LEF
    # ------------------------------------------------------------------------

    lines = [f"# LEF abstract of {block.getName()}, generated by flow/handoff/abstract.py from {args.odb}",
             f"# Supply pins are the {args.landing_layer} straps under the bump pads of {args.bumps}.",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", f"  DATABASE MICRONS {scale} ;", "END UNITS", "",
             f"MACRO {block.getName()}", "  CLASS BLOCK ;", f"  FOREIGN {block.getName()} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(die[2] - die[0])} BY {um(die[3] - die[1])} ;"]

    for terminal in sorted(block.getBTerms(), key=lambda terminal: terminal.getName()):
        name = terminal.getName()
        use = terminal.getSigType()
        lines += [f"  PIN {name}", f"    DIRECTION {terminal.getIoType()} ;", f"    USE {use} ;"]
        if use in ("POWER", "GROUND"):
            if name not in landings:
                fail(f"supply pin {name} has no bumps")
            lines += ["    PORT", f"      LAYER {args.landing_layer} ;"]
            lines += [f"        {rect(piece)}" for piece in landings[name]]
            lines += ["    END"]
        else:
            for pin in terminal.getBPins():
                lines.append("    PORT")
                for shape in pin.getBoxes():
                    lines += [f"      LAYER {shape.getTechLayer().getName()} ;", f"        {rect(box_of(shape))}"]
                lines.append("    END")
        lines.append(f"  END {name}")

    # Every used layer is obstructed over the whole die, less the keep-out
    # where it is open
    west, south, east, north = die
    around = [(west, south, east, keepout[1]), (west, keepout[3], east, north),
              (west, keepout[1], keepout[0], keepout[3]), (keepout[2], keepout[1], east, keepout[3])]
    lines.append("  OBS")
    for layer in tech.getLayers():
        name = layer.getName()
        if name not in used or layer.getType() == "CUT":
            continue
        lines.append(f"    LAYER {name} ;")
        boxes = around if name in open_layers else [die]
        lines += [f"      {rect(box)}" for box in boxes if box[0] < box[2] and box[1] < box[3]]
    lines += ["  END", f"END {block.getName()}", "", "END LIBRARY"]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"abstract.py: {len(block.getBTerms())} pins, {sum(len(pieces) for pieces in landings.values())} supply "
          f"landings, keep-out open on {' '.join(sorted(open_layers & used))}; wrote {args.output}")


if __name__ == "__main__":
    main()
