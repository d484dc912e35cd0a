# ---------------------------------------------------------------------------
# check_abstract.py   Reserved M7 tracks, pin edges and supplies of the LEF
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_items import check, failures, listed, read_config  # noqa: E402

M7_LAYERS = {"M7", "V6", "V7"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

# ---------------------------------------------------------------------------
# Abstract LEF
# ---------------------------------------------------------------------------


class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []
        self.unparsed = []


def read_abstract(path, micron):
    abstract = Abstract()
    section = None
    pin = None
    layer = None
    statement = ""
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        statement = f"{statement} {line}".strip() if statement else line
        if not statement.endswith(";") and not re.match(r"(END|PORT|OBS|MACRO|PIN|UNITS)\b", statement):
            continue
        words = statement.rstrip(";").split()
        statement = ""
        keyword = words[0]

        if keyword in ("RECT", "POLYGON"):
            values = [float(value) for value in words[1:] if value != "MASK"]
            if words[1:2] == ["MASK"]:
                values = values[1:]
            xs, ys = values[0::2], values[1::2]
            if section not in ("port", "obs") or layer is None or len(xs) < 2 or len(xs) != len(ys):
                abstract.unparsed.append(number)
                continue
            box = tuple(round(value * micron) for value in (min(xs), min(ys), max(xs), max(ys)))
            if section == "port":
                abstract.pins[pin]["shapes"].append((layer, box))
            else:
                abstract.obstructions.append((layer, box))
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "MACRO":
            abstract.name = words[1]
            section = "macro"
        elif keyword == "SIZE" and section == "macro":
            abstract.size = (round(float(words[1]) * micron), round(float(words[3]) * micron))
        elif keyword == "ORIGIN" and section == "macro":
            abstract.origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN" and section == "macro":
            pin = words[1]
            abstract.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif keyword in ("DIRECTION", "USE") and section == "pin":
            abstract.pins[pin][keyword.lower()] = words[1]
        elif keyword == "PORT" and section == "pin":
            section = "port"
            layer = None
        elif keyword == "OBS" and section == "macro":
            section = "obs"
            layer = None
        elif keyword == "END":
            if section == "port":
                section = "pin"
            elif section == "pin" and words[1:] == [pin]:
                section = "macro"
            elif section == "obs":
                section = "macro"
            elif section == "macro" and words[1:] == [abstract.name]:
                section = "done"
        elif section in ("macro", "pin") or section is None or section == "done":
            continue
        else:
            abstract.unparsed.append(number)
    if statement:
        abstract.unparsed.append("end of file")
    return abstract


def bounding_box(shapes):
    boxes = [box for _, box in shapes]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ---------------------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------------------


def netlist_ports(path):
    header = []
    for line in open(path):
        if re.match(r"\s*wire\b", line):
            break
        header.append(line)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"\b(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                "".join(header)):
        if msb == "":
            ports[name] = direction.upper()
        else:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{index}]"] = direction.upper()
    return ports


# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------


def reserved_tracks(block, tech, settings, abstract):
    m7 = tech.findLayer("M7")
    step = int(settings["M7_RESERVE_STEP"])
    die = block.getDieArea()
    tracks = list(block.findTrackGrid(m7).getGridX())
    reserved = tracks[::step]

    # Same count from the LEF outline, the M7 pitch and the grid's first track
    offset = tracks[0] - die.xMin() if tracks else 0
    width = abstract.size[0] if abstract.size else 0
    from_lef = list(range(offset, width, m7.getPitchX()))[::step]
    check(reserved and from_lef == [x - die.xMin() for x in reserved],
          f"reserved M7 tracks: {len(reserved)} of {len(tracks)} on the database grid, {len(from_lef)} from the "
          f"LEF outline of {width / block.getDbUnitsPerMicron():.3f} um at pitch {m7.getPitchX()} and offset {offset}")

    # The routed database still holds the reservation as obstructions
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != "M7":
            continue
        if box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            covered.update(x for x in reserved if box.xMin() < x < box.xMax())
    check(len(covered) == len(reserved),
          f"the same tracks are blocked over the die height in the database ({len(covered)} of {len(reserved)})")
    return [x - die.xMin() for x in reserved], m7.getWidth() // 2


def check_reservation(abstract, reserved, half):
    def on_track(box):
        return any(box[0] < x + half and x - half < box[2] for x in reserved)

    pin_shapes = [(name, box) for name, pin in abstract.pins.items()
                  for layer, box in pin["shapes"] if layer in M7_LAYERS]
    hits = [name for name, box in pin_shapes if on_track(box)]
    check(not hits, f"no pin shape on a reserved M7 track ({len(pin_shapes)} pin shapes on M7, "
                    f"{len(hits)} on reserved tracks{listed(set(hits))})")

    obstructions = [box for layer, box in abstract.obstructions if layer in M7_LAYERS]
    hits = [box for box in obstructions if on_track(box)]
    check(obstructions and not hits,
          f"no obstruction on a reserved M7 track ({len(obstructions)} M7 shapes, {len(hits)} on reserved tracks"
          + "".join(f", {box}" for box in hits[:2]) + ")")


# ---------------------------------------------------------------------------
# Pin edges
# ---------------------------------------------------------------------------


def check_edges(abstract, ports, settings, micron):
    width, height = abstract.size
    middle = height / 2
    south_start, south_end = (float(value) * width for value in settings["SOUTH_PINS"].split())
    rules = [
        ("snap_", "west", lambda box: box[1] >= middle, "north half"),
        ("rec_", "west", lambda box: box[3] <= middle, "south half"),
        ("cmd_", "east", lambda box: box[1] >= middle, "north half"),
        ("rpt_", "east", lambda box: box[1] >= middle, "north half"),
        ("corr_", "east", lambda box: box[3] <= middle, "south half"),
        ("clk", "south", lambda box: south_start <= box[0] and box[2] <= south_end, "SOUTH_PINS span"),
        ("rst_n", "south", lambda box: south_start <= box[0] and box[2] <= south_end, "SOUTH_PINS span"),
        ("scan_", "south", lambda box: south_start <= box[0] and box[2] <= south_end, "SOUTH_PINS span"),
    ]

    signals = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    turned = {name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name]}
    shapeless = {name for name, pin in signals.items() if not pin["shapes"]}
    check(ports and not missing and not extra and not turned and not shapeless,
          f"signal pins: {len(signals)} in the LEF, {len(ports)} netlist port bits ({len(missing)} missing"
          f"{listed(missing)}, {len(extra)} extra{listed(extra)}, {len(turned)} of another direction"
          f"{listed(turned)}, {len(shapeless)} without a shape{listed(shapeless)})")

    def side(box):
        if box[0] <= 0:
            return "west"
        if box[2] >= width:
            return "east"
        if box[1] <= 0:
            return "south"
        if box[3] >= height:
            return "north"
        return "inside"

    counted = {}
    misplaced = {}
    for name, pin in signals.items():
        if not pin["shapes"]:
            continue
        box = bounding_box(pin["shapes"])
        rule = next((rule for rule in rules if name == rule[0]
                     or name.startswith(rule[0] if rule[0].endswith("_") else rule[0] + "[")), None)
        if rule is None:
            misplaced.setdefault("other", []).append(name)
            continue
        prefix, edge, region, _ = rule
        counted[prefix] = counted.get(prefix, 0) + 1
        if side(box) != edge or not region(box):
            misplaced.setdefault(prefix, []).append(name)
    for prefix, edge, _, where in rules:
        bad = misplaced.get(prefix, [])
        label = prefix + "*" if prefix.endswith("_") else prefix
        check(counted.get(prefix, 0) > 0 and not bad,
              f"{label} on the {edge} edge, {where} ({counted.get(prefix, 0)} pins, {len(bad)} elsewhere{listed(bad)})")
    check("other" not in misplaced, f"every signal pin has a planned edge{listed(misplaced.get('other', []))}")


# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------


def check_supplies(abstract):
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            check(False, f"{name} is a {use} pin on {SUPPLY_LAYER} only (no pin)")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        check(pin["use"] == use and layers == [SUPPLY_LAYER],
              f"{name} is a {use} pin on {SUPPLY_LAYER} only (USE {pin['use']}, {len(pin['shapes'])} shapes on "
              f"{' '.join(layers) or 'no layer'})")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/flow/weiser_cte.lef")
    parser.add_argument("--odb", default="build/flow/final.odb")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--config", default="flow/config.mk")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.odb, arguments.netlist, arguments.config):
        check(os.path.isfile(path), f"{path} readable")
    if failures:
        print("ABSTRACT CHECK FAILED")
        sys.exit(1)

    settings = read_config(arguments.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    micron = block.getDbUnitsPerMicron()

    abstract = read_abstract(arguments.lef, micron)
    die = block.getDieArea()
    check(abstract.name == block.getName() and abstract.size == (die.dx(), die.dy())
          and abstract.origin == (0.0, 0.0) and not abstract.unparsed,
          f"macro {abstract.name}, size {abstract.size} against the die {die.dx(), die.dy()}, "
          f"{len(abstract.pins)} pins, {len(abstract.obstructions)} obstruction shapes, "
          f"{len(abstract.unparsed)} unparsed lines{listed(map(str, abstract.unparsed))}")
    if abstract.size is None:
        print("ABSTRACT CHECK FAILED")
        sys.exit(1)

    reserved, half = reserved_tracks(block, tech, settings, abstract)
    check_reservation(abstract, reserved, half)
    check_edges(abstract, netlist_ports(arguments.netlist), settings, micron)
    check_supplies(abstract)

    if failures:
        print(f"ABSTRACT CHECK FAILED: {len(failures)} of the checks above")
        sys.exit(1)
    print("ABSTRACT CHECK PASSED")


main()
