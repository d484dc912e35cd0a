# ---------------------------------------------------------------------------
# fit_layer_rc.py   Layer and via RC fitted to a routed extraction
# ---------------------------------------------------------------------------
#
# openroad -python -exit scripts/fit_layer_rc.py --odb ROUTED.odb --spef ROUTED.spef
#     --run NAME --out flow/wire_rc.tcl [--estimate ESTIMATE.spef]
#
# Each signal net's extracted total (capacitance, and the sum of its
# resistors) is fitted by least squares to its routed length on each layer
# and its via count on each cut layer. The script writes the fit as a table
# and the mean RC per routed um, vias included, as set_wire_rc commands,
# which the ECO's estimate of the nets it changes uses. With --estimate it
# also compares a SPEF written by estimate_parasitics with the extraction,
# net by net, by fanout.

import argparse
import re
import sys

import numpy
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
ESTIMATED = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"fit_layer_rc: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Routed wires
# ---------------------------------------------------------------------------

def cut_name(shape):
    via = shape.getTechVia() if shape.isVia() and shape.getTechVia() else shape.getVia()
    if via is None:
        return None
    bottom = via.getBottomLayer().getName()
    match = re.fullmatch(r"M(\d)", bottom)
    return f"V{match.group(1)}" if match else None


def wire_quantities(net, micron, walker, path, path_shape):
    """Routed centre-line length per layer (um) and vias per cut layer"""
    quantities = dict.fromkeys(LAYERS + CUTS, 0.0)
    wire = net.getWire()
    if wire is None:
        return None
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                name = cut_name(shape)
                if name in quantities:
                    quantities[name] += 1
                continue
            layer = path_shape.layer.getName()
            if layer in quantities:
                dx = shape.getDX()
                dy = shape.getDY()
                quantities[layer] += (max(dx, dy) - min(dx, dy)) / micron
    return quantities


# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

def read_spef(file_name):
    """Per net its total capacitance (fF) and the sum of its resistors (kohm)"""
    scale = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}
    c_unit = None
    r_unit = None
    names = {}
    totals = {}
    net = None
    section = None
    with open(file_name) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(fields[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3]) * r_unit
            elif net is None and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1]
    if c_unit is None or r_unit is None:
        fail(f"{file_name} gives no *C_UNIT or *R_UNIT")
    if not totals:
        fail(f"{file_name} holds no net")
    return totals


# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------

def least_squares(rows, targets, columns):
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    used = [index for index in range(len(columns)) if matrix[:, index].sum() > 0]
    solution, _, rank, _ = numpy.linalg.lstsq(matrix[:, used], vector, rcond=None)
    if rank < len(used):
        fail(f"fit over {[columns[index] for index in used]} is rank deficient ({rank})")
    coefficients = dict.fromkeys(columns, None)
    for index, value in zip(used, solution):
        coefficients[columns[index]] = float(value)
    predicted = matrix[:, used] @ solution
    error = float(numpy.abs(predicted - vector).sum() / vector.sum())
    return coefficients, error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--estimate")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    totals = read_spef(args.spef)

    walker = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()

    samples = {"SIGNAL": [], "CLOCK": []}
    loads = {}
    unmatched = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in samples:
            continue
        quantities = wire_quantities(net, micron, walker, path, path_shape)
        if quantities is None:
            continue
        length = sum(quantities[layer] for layer in LAYERS)
        if length <= 0.0:
            continue
        name = net.getName().replace("\\", "")
        if name not in totals:
            unmatched += 1
            continue
        samples[net.getSigType()].append((quantities, *totals[name]))
        loads[name] = len(net.getITerms()) + len(net.getBTerms()) - 1

    signal = samples["SIGNAL"]
    clock = samples["CLOCK"]
    print(f"fit_layer_rc: {len(signal)} signal and {len(clock)} clock nets, {unmatched} routed nets not in the SPEF")
    if len(signal) < 1000 or not clock:
        fail("too few routed nets for a fit")
    if unmatched > 0.01 * (len(signal) + len(clock)):
        fail("the SPEF does not belong to this database")

    r_columns = LAYERS + CUTS
    resistance, r_error = least_squares([[sample[0][column] for column in r_columns] for sample in signal],
                                        [sample[2] for sample in signal], r_columns)
    capacitance, c_error = least_squares([[sample[0][column] for column in LAYERS] for sample in signal],
                                         [sample[1] for sample in signal], LAYERS)
    for layer in ESTIMATED:
        if not resistance[layer] or resistance[layer] <= 0 or not capacitance[layer] or capacitance[layer] <= 0:
            fail(f"{layer} fitted to R {resistance[layer]} and C {capacitance[layer]}")
    cuts = [cut for cut in CUTS if resistance[cut] is not None]
    for cut in cuts:
        if resistance[cut] <= 0:
            fail(f"{cut} fitted to R {resistance[cut]}")

    # Routed-length means, vias included, for the estimates without layers
    def mean_rc(group):
        length = sum(sum(sample[0][layer] for layer in LAYERS) for sample in group)
        return sum(sample[2] for sample in group) / length, sum(sample[1] for sample in group) / length, length

    signal_r, signal_c, signal_length = mean_rc(signal)
    clock_r, clock_c, clock_length = mean_rc(clock)

    lines = [
        "# " + "-" * 75,
        "# wire_rc.tcl   Wire RC of this block's extraction, per routed um",
        "# " + "-" * 75,
        "",
        f"# Generated by scripts/fit_layer_rc.py from the routed database and",
        f"# extraction of run {args.run}, so it is not edited by hand.",
        "",
        f"# Least-squares fit over {len(signal):,} signal nets ({signal_length:,.0f} um routed), mean",
        f"# absolute error {100 * r_error:.1f}% of the total resistance and {100 * c_error:.1f}% of the",
        "# total capacitance:",
        "#",
        "#   layer   R ohm/um   C fF/um      cut   R ohm",
    ]
    for index, layer in enumerate(ESTIMATED):
        cut = cuts[index] if index < len(cuts) else None
        cut_text = f"      {cut:<5} {1e3 * resistance[cut]:5.1f}" if cut else ""
        lines.append(f"#   {layer:<7} {1e3 * resistance[layer]:8.1f}   {capacitance[layer]:7.4f}{cut_text}")
    lines += [
        "",
        "# Means per routed um, vias included: signal nets as above, clock nets",
        f"# over {len(clock):,} nets ({clock_length:,.0f} um). Resistance in kohm/um, capacitance in fF/um.",
        f"set_wire_rc -signal -resistance {signal_r:.5e} -capacitance {signal_c:.5e}",
        f"set_wire_rc -clock  -resistance {clock_r:.5e} -capacitance {clock_c:.5e}",
    ]
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.estimate:
        compare(read_spef(args.estimate), totals, loads)


def compare(estimate, extraction, loads):
    """Extracted against estimated totals of the routed nets, by fanout"""
    classes = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 10**6)]
    print("fit_layer_rc: extraction against estimate, routed nets by loads")
    print(f"{'loads':>10} {'nets':>7} {'R est kohm':>11} {'R rcx kohm':>11} {'ratio':>6} "
          f"{'C est pF':>9} {'C rcx pF':>9} {'ratio':>6}")
    missing = 0
    for low, high in classes:
        sums = [0, 0.0, 0.0, 0.0, 0.0]
        for name, count in loads.items():
            if not low <= count <= high:
                continue
            if name not in estimate:
                missing += 1
                continue
            sums[0] += 1
            sums[1] += estimate[name][1]
            sums[2] += extraction[name][1]
            sums[3] += estimate[name][0] / 1e3
            sums[4] += extraction[name][0] / 1e3
        if sums[0]:
            label = f"{low}+" if high > 10**5 else f"{low}-{high}"
            print(f"{label:>10} {sums[0]:>7} {sums[1]:>11.1f} {sums[2]:>11.1f} {sums[2] / max(sums[1], 1e-9):>6.2f} "
                  f"{sums[3]:>9.2f} {sums[4]:>9.2f} {sums[4] / max(sums[3], 1e-9):>6.2f}")
    print(f"fit_layer_rc: {missing} routed nets not in the estimate")


main()
