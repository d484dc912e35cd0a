# ---------------------------------------------------------------------------
# check_floorplan.py   Floorplan, pin, macro, layer and scan targets
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_items import read_config  # noqa: E402

RATIO_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.01
FLUSH_TOLERANCE_UM = 0.1
SOUTH_CENTRE = (0.30, 0.70)
SLVT_LIMIT = 0.25

ORIENTATIONS = {
    "u_snapshot.u_bank_a_lo.u_macro": "MY",
    "u_snapshot.u_bank_b_lo.u_macro": "R0",
    "u_snapshot.u_bank_a_hi.u_macro": "MY",
    "u_snapshot.u_bank_b_hi.u_macro": "R0",
    "u_filter.u_state.u_macro": "R0",
    "u_command.u_report_queue.u_macro": "MY",
}
NORTH_MACROS = [
    "u_snapshot.u_bank_a_lo.u_macro",
    "u_snapshot.u_bank_b_lo.u_macro",
    "u_snapshot.u_bank_a_hi.u_macro",
    "u_snapshot.u_bank_b_hi.u_macro",
    "u_command.u_report_queue.u_macro",
]
SOUTH_MACROS = ["u_filter.u_state.u_macro"]
FACING_PAIRS = [
    ("u_snapshot.u_bank_a_lo.u_macro", "u_snapshot.u_bank_b_lo.u_macro"),
    ("u_snapshot.u_bank_a_hi.u_macro", "u_snapshot.u_bank_b_hi.u_macro"),
]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def netlist_area(path, db, micron):
    masters = {}
    for library in db.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master
    cells = 0.0
    macros = 0.0
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\($")
    for line in open(path):
        match = instance.match(line)
        if not match or match.group(1) not in masters:
            continue
        master = masters[match.group(1)]
        area = master.getWidth() * master.getHeight() / micron**2
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def um(value, micron):
    return value / micron


def routed_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece.layer.getName(), rect(piece.shape)


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------


def check_outline(block, settings, netlist, db, micron):
    die = block.getDieArea()
    core = block.getCoreArea()
    target = float(settings["ASPECT_RATIO"])
    ratio = die.dx() / die.dy()
    check(abs(ratio - target) <= RATIO_TOLERANCE * target,
          f"outline {um(die.dx(), micron):.3f} x {um(die.dy(), micron):.3f} um, ratio {ratio:.4f} (target {target})")

    cells, macros = netlist_area(netlist, db, micron)
    core_area = um(core.dx(), micron) * um(core.dy(), micron)
    utilization = (cells + macros) / core_area
    target = float(settings["UTILIZATION"])
    check(cells > 0 and abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"starting utilization {utilization:.4f} ({cells:.0f} + {macros:.0f} um2 over {core_area:.0f} um2, target {target})")


# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------


def check_macros(block, settings, micron):
    core = block.getCoreArea()
    halo = round(float(settings["MACRO_HALO"]) * micron)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    names = {inst.getName() for inst in macros}
    check(names == set(ORIENTATIONS), f"six SRAM macros at their paths ({len(macros)} found)")

    for name, orientation in ORIENTATIONS.items():
        inst = block.findInst(name)
        if inst is None:
            continue
        check(inst.getOrient() == orientation,
              f"{name} orientation {inst.getOrient()} (target {orientation})")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({inst.getPlacementStatus()})")
        box = rect(inst.getBBox())
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
              and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"{name} inside the core")

    for name in NORTH_MACROS:
        inst = block.findInst(name)
        if inst is not None:
            gap = um(core.yMax() - inst.getBBox().yMax(), micron)
            check(0 <= gap <= FLUSH_TOLERANCE_UM, f"{name} flush with the north core edge ({gap:.3f} um)")
    for name in SOUTH_MACROS:
        inst = block.findInst(name)
        if inst is not None:
            gap = um(inst.getBBox().yMin() - core.yMin(), micron)
            check(0 <= gap <= FLUSH_TOLERANCE_UM, f"{name} flush with the south core edge ({gap:.3f} um)")

    # The mirrored west bank has its pins on its east side, facing its partner
    for west, east in FACING_PAIRS:
        first, second = block.findInst(west), block.findInst(east)
        if first is None or second is None:
            continue
        channel = um(second.getBBox().xMin() - first.getBBox().xMax(), micron)
        target = float(settings["BANK_CHANNEL"])
        check(abs(channel - target) <= FLUSH_TOLERANCE_UM,
              f"{west} faces {east} across {channel:.3f} um (target {target})")

    clashes = [(first.getName(), second.getName())
               for index, first in enumerate(macros) for second in macros[index + 1:]
               if overlaps(rect(first.getBBox()), rect(second.getBBox()))]
    check(not clashes, f"macros clear of each other ({len(clashes)} overlaps)")

    # Keep-out: no row and no standard cell within the halo of a macro
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for macro in macros:
        box = rect(macro.getBBox())
        keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        row_hits = sum(1 for row in rows if overlaps(row, keepout))
        cell_hits = sum(1 for inst in cells if overlaps(rect(inst.getBBox()), keepout))
        check(row_hits == 0 and cell_hits == 0,
              f"{macro.getName()} keep-out of {settings['MACRO_HALO']} um ({row_hits} rows, {cell_hits} cells inside)")


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(block, micron):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    rules = [
        ("snap_", "west", lambda box: box.yMin() >= middle, "north half"),
        ("rec_", "west", lambda box: box.yMax() <= middle, "south half"),
        ("cmd_", "east", None, ""),
        ("rpt_", "east", None, ""),
        ("corr_", "east", None, ""),
        ("scan_", "south", None, "centre"),
        ("clk", "south", None, "centre"),
        ("rst_n", "south", None, "centre"),
    ]
    low = die.xMin() + SOUTH_CENTRE[0] * die.dx()
    high = die.xMin() + SOUTH_CENTRE[1] * die.dx()
    misplaced = {}
    counted = {}
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
        for prefix, side, region, _ in rules:
            if not name.startswith(prefix):
                continue
            counted[prefix] = counted.get(prefix, 0) + 1
            box = bterm.getBBox()
            good = pin_side(block, bterm) == side
            if region is not None:
                good = good and region(box)
            if side == "south":
                good = good and low <= box.xMin() and box.xMax() <= high
            if not good:
                misplaced.setdefault(prefix, []).append(name)
            break
        else:
            misplaced.setdefault("other", []).append(name)
    for prefix, side, _, where in rules:
        bad = misplaced.get(prefix, [])
        label = prefix + "*" if prefix.endswith("_") else prefix
        check(counted.get(prefix, 0) > 0 and not bad,
              f"{label} on the {side} edge{' ' + where if where else ''} "
              f"({counted.get(prefix, 0)} pins, {len(bad)} elsewhere{': ' + ' '.join(bad[:4]) if bad else ''})")
    check("other" not in misplaced, f"every signal port has a prefix ({misplaced.get('other', [])[:4]})")
    check(not layers & {"M7", "M8", "M9"}, f"signal pins on {' '.join(sorted(layers))}, none on M7 and above")


# ---------------------------------------------------------------------------
# Routing layers and the M7 reservation
# ---------------------------------------------------------------------------


def check_layers(block, settings, tech):
    check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
          f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} (target M2 to M7)")
    clock_low = settings.get("MIN_CLK_ROUTING_LAYER", "")
    check(re.fullmatch(r"M[2-7]", clock_low) is not None, f"clock layers {clock_low} to M7")

    high = {"M8", "M9"}
    signal_high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        signal_high += sum(1 for layer, _ in routed_shapes(net) if layer in high)
    check(signal_high == 0, f"no signal wire on M8 or M9 ({signal_high} found)")

    power_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    power_layers.add(box.getTechLayer().getName())
    check({"M1", "M2", "M5", "M6", "M7", "M8", "M9"} <= power_layers,
          f"power grid on {' '.join(sorted(power_layers))}")


def check_m7_reservation(block, settings, tech):
    m7 = tech.findLayer("M7")
    step = int(settings["M7_RESERVE_STEP"])
    die = block.getDieArea()
    tracks = list(block.findTrackGrid(m7).getGridX())
    reserved = tracks[::step]

    obstructions = [obstruction.getBBox() for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer() is not None
                    and obstruction.getBBox().getTechLayer().getName() == "M7"]
    covered = set()
    for box in obstructions:
        if box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            for x in reserved:
                if box.xMin() < x < box.xMax():
                    covered.add(x)
    check(len(covered) == len(reserved),
          f"every third M7 track from the west edge blocked over the die height ({len(covered)} of {len(reserved)})")
    check(tracks and reserved[0] == tracks[0] and tracks[0] - die.xMin() < m7.getPitchX(),
          "the reservation starts at the first M7 track from the west edge")

    half = m7.getWidth() // 2
    users = 0
    for net in block.getNets():
        shapes = []
        for swire in net.getSWires():
            shapes += [box for box in swire.getWires() if not box.isVia() and box.getTechLayer() == m7]
        shapes += [shape for layer, shape in routed_shapes(net) if layer == "M7"]
        for shape in shapes:
            for x in reserved:
                if shape.xMin() < x + half and x - half < shape.xMax():
                    users += 1
                    break
    check(users == 0, f"no wire, via or strap of the block on a reserved M7 track ({users} found)")


def check_abstract(path, block, settings, tech):
    m7 = tech.findLayer("M7")
    micron = block.getDbUnitsPerMicron()
    reserved = list(block.findTrackGrid(m7).getGridX())[::int(settings["M7_RESERVE_STEP"])]
    half = m7.getWidth() // 2
    layer = None
    shapes = 0
    users = 0
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7":
            low, high = (round(float(value) * micron) for value in (words[1], words[3]))
            shapes += 1
            if any(low < x + half and x - half < high for x in reserved):
                users += 1
        elif words[:1] == ["END"]:
            layer = None
    check(users == 0, f"abstract LEF leaves the reserved M7 tracks free ({users} of {shapes} M7 shapes on them)")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------


def is_repeater(inst):
    return re.match(r"(INV|BUF|HB)", inst.getMaster().getName()) is not None


def scan_inputs_reached(net):
    found = []
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                nets += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
            elif iterm.getMTerm().getName() == "SI":
                found.append(inst)
    return found, seen


def check_scan(block, settings):
    count = int(settings["SCAN_CHAINS"])
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    check(len(scan_flops) > 0, f"flops replaced by scan flops ({len(scan_flops)})")
    visited = set()
    lengths = []
    for chain in range(count):
        port_in = block.findBTerm(f"scan_in[{chain}]")
        port_out = block.findBTerm(f"scan_out[{chain}]")
        if port_in is None or port_out is None:
            check(False, f"chain {chain} has scan_in and scan_out ports")
            continue
        flops = []
        net = port_in.getNet()
        ended = False
        while net is not None and len(flops) <= len(scan_flops):
            reached, nets = scan_inputs_reached(net)
            if port_out.getNet() is not None and port_out.getNet().getName() in nets:
                ended = True
                break
            if len(reached) != 1:
                break
            flop = reached[0]
            flops.append(flop.getName())
            net = flop.findITerm("QN").getNet()
        lengths.append(len(flops))
        check(ended and flops, f"chain {chain}: scan_in[{chain}] through {len(flops)} flops to scan_out[{chain}]")
        visited.update(flops)
    check(visited == scan_flops, f"every scan flop on exactly one chain ({len(visited)} of {len(scan_flops)})")
    if lengths and min(lengths) > 0:
        check(max(lengths) - min(lengths) <= max(lengths) // 10 + 1, f"chains balanced ({min(lengths)} to {max(lengths)} flops)")


# ---------------------------------------------------------------------------
# Threshold mix
# ---------------------------------------------------------------------------


def check_threshold_mix(block):
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE"):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if match and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    share = counts.get("SL", 0) / total if total else 1.0
    check(share <= SLVT_LIMIT,
          f"SLVT {100 * share:.1f}% of {total} cells (LVT {counts.get('L', 0)}, RVT {counts.get('R', 0)}, "
          f"SLVT {counts.get('SL', 0)}; limit {100 * SLVT_LIMIT:.0f}%)")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", help="abstract LEF of the block, once written")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    micron = block.getDbUnitsPerMicron()

    check_outline(block, settings, arguments.netlist, db, micron)
    check_macros(block, settings, micron)
    check_pins(block, micron)
    check_layers(block, settings, tech)
    check_m7_reservation(block, settings, tech)
    if arguments.lef:
        check_abstract(arguments.lef, block, settings, tech)
    check_scan(block, settings)
    check_threshold_mix(block)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the checks above")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
