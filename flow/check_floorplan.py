#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of both levels
# ============================================================================
# Run in OpenROAD's Python: openroad -python -exit flow/check_floorplan.py ...

import argparse
import re
import sys
from collections import Counter

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
P7                 = 11.52
SLICE_UTILIZATION  = 54.0
UTILIZATION_MARGIN = 1.0
ROW_HEIGHT         = 0.27
SITE_WIDTH         = 0.054

# The 54% target holds for the routed slice, within a point. From placement
# to the routed database the slice grows by the tree, its balance stages and
# hold repair. A placed slice is held to the routed band less that growth,
# with a point more either side for its spread.
PLACED_GROWTH      = 1.8
UTILIZATION_BANDS  = {
    "routed": (SLICE_UTILIZATION - UTILIZATION_MARGIN, SLICE_UTILIZATION + UTILIZATION_MARGIN,
               "routed database, the specification's target"),
    "placed": (SLICE_UTILIZATION - UTILIZATION_MARGIN - 1.0 - PLACED_GROWTH,
               SLICE_UTILIZATION + UTILIZATION_MARGIN + 1.0 - PLACED_GROWTH,
               f"placed database, 54 +- 2% less {PLACED_GROWTH} points of growth to the routed slice"),
}
PLAIN_CHANNEL_MAX  = 12.0
KEEPOUT_SIZE       = 40.0
KEEPOUT_LAYERS     = ("M1", "M2", "M3")
TOP_LAYER          = {"ddu_top": "M7", "ddu_slice": "M6"}
SLICE_CELL         = "ddu_slice"
SRAM_CELL          = "fakeram_256x128"
EPSILON            = 1e-3

PIN_SIDES = (
    ("west",  re.compile(r"^(core_clk|core_rst_n|s_axis_\w+)(\[\d+\])?$")),
    ("east",  re.compile(r"^m_axis_\w+(\[\d+\])?$")),
    ("south", re.compile(r"^(cfg_\w+|scan_\w+|test_mode)(\[\d+\])?$")),
)

CHAIN_CLOCKS = {"ddu_top": 3, "ddu_slice": 3}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, level, name, faults, detail=""):
        if faults:
            self.failures += 1
            print(f"FAIL  {level:9s} {name}: {len(faults)} fault(s)")
            for fault in faults[:12]:
                print(f"        {fault}")
            if len(faults) > 12:
                print(f"        ... and {len(faults) - 12} more")
        else:
            print(f"pass  {level:9s} {name}" + (f": {detail}" if detail else ""))


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: no design in {path}")
    return chip.getBlock()


def stage(block):
    """Routed, placed (global or legal) or floorplan, from the database itself."""
    for net in block.getNets():
        if net.getSigType() == "SIGNAL" and net.getWire() is not None:
            return "routed"
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE" and inst.isPlaced():
            return "placed"
    return "floorplan"


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def covers(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON)


def multiple_of(value, step):
    ratio = value / step
    return abs(ratio - round(ratio)) < 1e-6


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Routing layers in the flow settings and the database
# ----------------------------------------------------------------------------
def check_layers(report, level, settings, block):
    limit = layer_number(TOP_LAYER[level])
    faults, found = [], []
    for path in settings:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0]
                for match in re.finditer(r"\bMAX_(?:CLK_)?ROUTING_LAYER\s*[:?]?=\s*(\S+)", text):
                    found.append((path, number, match.group(1)))
                for match in re.finditer(r"set_routing_layers\b.*?-(?:signal|clock)\s+(M\d+)-(M\d+)", text):
                    found.append((path, number, match.group(2)))
    for path, number, layer in found:
        if layer_number(layer) is None or layer_number(layer) > limit:
            faults.append(f"{path}:{number} routes up to {layer}, above {TOP_LAYER[level]}")
    if not found:
        faults.append("no routing layer setting in " + (", ".join(settings) or "no file") +
                      ", so the kit's default applies")

    # Signal wires already in the database
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer.getName()) and layer_number(layer.getName()) > limit:
                faults.append(f"net {net.getName()} has wire on {layer.getName()}")
                break
    report.result(level, "routing layers", faults,
                  f"{len(found)} setting(s), none above {TOP_LAYER[level]}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def downstream(net, seen):
    """Scan inputs, ports and macro pins fed by a net, through buffers and inverters."""
    found, queue = [], [net]
    while queue:
        current = queue.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for port in current.getBTerms():
            if port.getIoType() == "OUTPUT":
                found.append(("port", port.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst, master = iterm.getInst(), iterm.getInst().getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                found.append(("macro", f"{inst.getName()}/{pin}"))
            elif pin == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master.getName()):
                outputs = [out for out in inst.getITerms() if out.isOutputSignal()]
                queue.extend(out.getNet() for out in outputs)
    return found


def check_chains(report, level, block):
    faults, lengths = [], []
    ports = sorted((port for port in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", port.getName())),
                   key=lambda port: int(re.search(r"\d+", port.getName()).group()))
    own = 0
    for port in ports:
        seen, flops, clocks = set(), 0, Counter()
        net = port.getNet()
        end = None
        for _ in range(100000):
            targets = downstream(net, seen)
            flop_targets = [target for kind, target in targets if kind == "flop"]
            ends = [(kind, target) for kind, target in targets if kind != "flop"]
            if len(flop_targets) > 1:
                faults.append(f"{port.getName()}: chain branches after {flops} flops")
                break
            if flop_targets:
                flop = flop_targets[0]
                flops += 1
                clocks[clock_root(flop.findITerm("CLK"))] += 1
                net = flop.findITerm("QN").getNet() if flop.findITerm("QN") else flop.findITerm("Q").getNet()
                continue
            end = ends
            break
        if end and any(kind == "macro" for kind, _ in end) and flops == 0:
            continue
        own += 1
        if flops == 0:
            faults.append(f"{port.getName()}: not stitched, no scan flop follows it")
            continue
        if not end or not any(kind == "port" and re.fullmatch(r"scan_out\[\d+\]", name) for kind, name in end):
            faults.append(f"{port.getName()}: chain of {flops} flops reaches no scan_out port")
        if len(clocks) != 1 or None in clocks:
            faults.append(f"{port.getName()}: chain mixes clocks {dict(clocks)}")
        lengths.append(f"{port.getName()} {flops} on {'/'.join(str(clock) for clock in clocks)}")
    if own != CHAIN_CLOCKS[level]:
        faults.append(f"{own} chains of its own, planned {CHAIN_CLOCKS[level]}")
    report.result(level, "scan chains", faults, "; ".join(lengths))


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
def check_slice(report, block, settings, scan):
    level = "ddu_slice"
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    side, height = die[2] - die[0], die[3] - die[1]

    faults = []
    if abs(side - height) > EPSILON:
        faults.append(f"outline {side:.3f} x {height:.3f} um is not square")
    for step, name in ((ROW_HEIGHT, "rows"), (SITE_WIDTH, "sites")):
        if not multiple_of(side, step):
            faults.append(f"side {side:.3f} um is not a whole number of {name} ({step} um)")

    # The M6 supply straps are the slice's pins: each net's set must map
    # onto itself under MX, so R0 and MX slices meet the top's straps alike
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        centres = sorted({round((shape.yMin() + shape.yMax()) / 2 / block.getDbUnitsPerMicron(), 3)
                          for wire in (net.getSWires() if net else [])
                          for shape in wire.getWires()
                          if not shape.isVia() and shape.getTechLayer().getName() == "M6"})
        if not centres:
            faults.append(f"no {name} straps on M6")
        elif centres != sorted(round(side - centre, 3) for centre in centres):
            faults.append(f"{name} M6 straps do not map onto themselves under MX")
    report.result(level, "outline", faults,
                  f"{side:.3f} um = {side / ROW_HEIGHT:.0f} rows, M6 supply straps symmetric under MX")

    # Utilization as sign-off counts it: cells, taps and macros over the core
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area
    found = stage(block)
    faults = []
    if found not in UTILIZATION_BANDS:
        faults.append(f"utilization {utilization:.1f}% not judged: {found} database, no cells placed")
        band = ""
    else:
        low, high, reason = UTILIZATION_BANDS[found]
        band = f"band {low:.1f} to {high:.1f}% ({reason})"
        if not low <= utilization <= high:
            faults.append(f"utilization {utilization:.1f}%, outside the {band}")
    report.result(level, "utilization", faults, f"{utilization:.1f}% of {core_area:.0f} um2, {band}")

    # Signal pins on the north edge, the spine side in R0
    faults = []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(port.getBPins())
        if not pins:
            faults.append(f"{port.getName()} is not placed")
            continue
        for pin in pins:
            box = box_um(block, pin.getBBox())
            if abs(box[3] - die[3]) > EPSILON:
                faults.append(f"{port.getName()} at y {box[1]:.3f}..{box[3]:.3f}, not on the north edge")
    report.result(level, "pin side", faults, "every signal pin on the north edge")

    # Bank SRAMs: two back-to-back pairs, R0 and MY, on the south edge
    faults = []
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_CELL]
    orientations = Counter(inst.getOrient() for inst in banks)
    if len(banks) != 4:
        faults.append(f"{len(banks)} bank SRAMs, planned 4")
    if orientations != Counter({"R0": 2, "MY": 2}):
        faults.append(f"orientations {dict(orientations)}, planned two R0 and two MY")
    for inst in banks:
        box = box_um(block, inst.getBBox())
        if box[1] - core[1] > 2 * P7:
            faults.append(f"{inst.getName()} starts {box[1] - core[1]:.2f} um above the core's south edge")
    report.result(level, "bank SRAMs", faults, ", ".join(sorted(f"{i.getName()} {i.getOrient()}" for i in banks)))

    check_layers(report, level, settings, block)
    if scan:
        check_chains(report, level, block)
    else:
        print(f"skip  {level:9s} scan chains: not checked, chains not yet stitched at this stage")


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def via_counts(block, box):
    """M6 to M7 supply cuts inside a box."""
    count = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    continue
                via = shape.getTechVia() or shape.getBlockVia()
                if via is None:
                    continue
                bottom = via.getBottomLayer().getName() if shape.getTechVia() else via.getBottomLayer().getName()
                if bottom != "M6":
                    continue
                if covers(box, box_um(block, shape)):
                    count += 1
    return count


def check_top(report, block, settings, scan, bumps):
    level = "ddu_top"
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]

    # Slices: south row R0, north row MX, each west to east
    faults = []
    slices = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == SLICE_CELL:
            slices[inst.getName()] = inst
    expected = [f"u_slice_{index}" for index in range(8)]
    if sorted(slices) != sorted(expected):
        faults.append(f"slice instances {sorted(slices)}, planned {expected}")
        report.result(level, "slices", faults)
        return
    boxes = {name: box_um(block, slices[name].getBBox()) for name in expected}
    side = boxes["u_slice_0"][2] - boxes["u_slice_0"][0]
    rows = (expected[:4], expected[4:])
    for row, orientation in zip(rows, ("R0", "MX")):
        for name in row:
            if slices[name].getOrient() != orientation:
                faults.append(f"{name} is {slices[name].getOrient()}, planned {orientation}")
            if slices[name].getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                faults.append(f"{name} is {slices[name].getPlacementStatus()}, not fixed")
        if len({round(boxes[name][1], 3) for name in row}) != 1:
            faults.append(f"row {row[0]}..{row[-1]} is not level")
        xs = [boxes[name][0] for name in row]
        if xs != sorted(xs):
            faults.append(f"row {row[0]}..{row[-1]} is not in order west to east")
    if boxes["u_slice_0"][1] >= boxes["u_slice_4"][1]:
        faults.append("u_slice_0..3 are not the south row")
    if abs(width - 2 * height) > EPSILON:
        faults.append(f"die {width:.3f} x {height:.3f} um is not 2:1")
    report.result(level, "slices", faults,
                  f"die {width:.3f} x {height:.3f} um, u_slice_0..3 R0 south, u_slice_4..7 MX north")

    # Offsets on the P7 grid, from the margin of P7/2
    faults = []
    for name in expected:
        x, y = boxes[name][0], boxes[name][1]
        if not multiple_of(x - P7 / 2, P7):
            faults.append(f"{name} at x {x:.3f} um, not P7/2 plus a multiple of P7")
    report.result(level, "offsets", faults, "x origins at P7/2 + n P7")

    # Plain channels; the gap between the second and third columns is the
    # keep-out gap in the north row and top logic in the south row
    faults = []
    for row in rows:
        for west, east in zip(row, row[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if (west, east) in (("u_slice_1", "u_slice_2"), ("u_slice_5", "u_slice_6")):
                continue
            if gap > PLAIN_CHANNEL_MAX + EPSILON:
                faults.append(f"{west} to {east}: {gap:.3f} um, limit {PLAIN_CHANNEL_MAX}")
    report.result(level, "plain channels", faults, f"every plain gap at most {PLAIN_CHANNEL_MAX} um")

    # Keep-out: centred in the north wide gap, with no cells and no M1 to
    # M3 wires
    faults = []
    centre_x = (boxes["u_slice_5"][2] + boxes["u_slice_6"][0]) / 2
    centre_y = (boxes["u_slice_5"][1] + boxes["u_slice_5"][3]) / 2
    keepout = (centre_x - KEEPOUT_SIZE / 2, centre_y - KEEPOUT_SIZE / 2,
               centre_x + KEEPOUT_SIZE / 2, centre_y + KEEPOUT_SIZE / 2)
    if boxes["u_slice_6"][0] - boxes["u_slice_5"][2] < KEEPOUT_SIZE:
        faults.append("the north wide gap is narrower than the keep-out")
    if not any(not blockage.isSoft() and covers(box_um(block, blockage.getBBox()), keepout)
               for blockage in block.getBlockages()):
        faults.append("no hard placement blockage covers the keep-out")
    for layer in KEEPOUT_LAYERS:
        if not any(obstruction.getBBox().getTechLayer() is not None
                   and obstruction.getBBox().getTechLayer().getName() == layer
                   and covers(box_um(block, obstruction.getBBox()), keepout)
                   for obstruction in block.getObstructions()):
            faults.append(f"no {layer} routing blockage covers the keep-out")
    for inst in block.getInsts():
        if overlaps(box_um(block, inst.getBBox()), keepout):
            faults.append(f"cell {inst.getName()} lies in the keep-out")
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and overlaps(box_um(block, shape), keepout):
                    faults.append(f"supply wire of {net.getName()} on {layer.getName()} in the keep-out")
                    break
        if net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            points = []
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and layer is not None:
                    x, y = decoder.getPoint()[:2]
                    points.append((layer.getName(), microns(block, x), microns(block, y)))
            for (layer_a, xa, ya), (layer_b, xb, yb) in zip(points, points[1:]):
                if layer_a == layer_b and layer_a in KEEPOUT_LAYERS:
                    segment = (min(xa, xb), min(ya, yb), max(xa, xb) + EPSILON * 2, max(ya, yb) + EPSILON * 2)
                    if overlaps(segment, keepout):
                        faults.append(f"net {net.getName()} has {layer_a} wire in the keep-out")
                        break
    report.result(level, "keep-out", faults,
                  "({:.2f} {:.2f}) to ({:.2f} {:.2f}) um, blocked, empty".format(*keepout))

    # Pins on their planned edges
    faults = []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        side_name = next((name for name, pattern in PIN_SIDES if pattern.match(port.getName())), None)
        if side_name is None:
            faults.append(f"{port.getName()} has no planned edge")
            continue
        pins = list(port.getBPins())
        if not pins:
            faults.append(f"{port.getName()} is not placed")
            continue
        for pin in pins:
            box = box_um(block, pin.getBBox())
            edge = {"west": abs(box[0] - die[0]) < EPSILON, "east": abs(box[2] - die[2]) < EPSILON,
                    "south": abs(box[1] - die[1]) < EPSILON}[side_name]
            if not edge:
                faults.append(f"{port.getName()} at ({box[0]:.2f}, {box[1]:.2f}), not on the {side_name} edge")
    report.result(level, "pin sides", faults, "stream west and east, ring and test south")

    # M6 to M7 supply cuts: every slice connects alike
    counts = {name: via_counts(block, boxes[name]) for name in expected}
    faults = []
    if len(set(counts.values())) != 1 or not any(counts.values()):
        faults.append("M6 to M7 cuts per slice: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    report.result(level, "slice supply cuts", faults, f"{counts['u_slice_0']} M6 to M7 cuts on every slice")

    # Bump map drawn for this die
    if bumps:
        faults = []
        with open(bumps) as handle:
            text = handle.read()
        match = re.search(r"^# die ([\d.]+) x ([\d.]+) um", text, re.M)
        if not match:
            faults.append(f"{bumps} has no die line")
        elif abs(float(match.group(1)) - width) > EPSILON or abs(float(match.group(2)) - height) > EPSILON:
            faults.append(f"{bumps} is drawn for {match.group(1)} x {match.group(2)} um, the die is {width:.3f} x {height:.3f}")
        report.result(level, "bump map", faults, f"{bumps} matches the die")

    check_layers(report, level, settings, block)
    if scan:
        check_chains(report, level, block)
    else:
        print(f"skip  {level:9s} scan chains: not checked, chains not yet stitched at this stage")


def main():
    parser = argparse.ArgumentParser(description="Hold both levels to the floorplan and scan targets.")
    parser.add_argument("--top", required=True, help="placed top database (.odb, or .def with --lef)")
    parser.add_argument("--slice", required=True, help="placed slice database (.odb, or .def with --lef)")
    parser.add_argument("--top-settings", nargs="+", default=[], help="top flow files that set routing layers")
    parser.add_argument("--slice-settings", nargs="+", default=[], help="slice flow files that set routing layers")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for a .def input, technology first")
    parser.add_argument("--bumps", help="bump map to hold to the top's die")
    parser.add_argument("--no-scan", action="store_true", help="leave the chains out, before stitching")
    parser.add_argument("--top-floorplan", action="store_true",
                        help="the top database is a floorplan, whose chains are stitched later")
    args = parser.parse_args()

    report = Report()
    check_slice(report, load(args.slice, args.lef), args.slice_settings, not args.no_scan)
    check_top(report, load(args.top, args.lef), args.top_settings,
              not (args.no_scan or args.top_floorplan), args.bumps)

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} check(s) failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
