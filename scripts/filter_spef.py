#!/usr/bin/env python3
"""Keep the nets of an extraction whose connections another one repeats.

    filter_spef.py OLD.spef NEW.spef OUT.spef DROPPED.txt [ESTIMATE.spef]

OLD is the extraction that an ECO round read, NEW the extraction of the
database that the round wrote. OUT holds OLD's header, name map and every
net whose pins (by name, in *CONN) are the same in NEW; DROPPED lists the
nets of NEW that OUT leaves out, one a line: those whose pins the ECO
changed, or that it created. Read after a placement estimate of every net,
OUT times the routed ECO database as the ECO's own session timed it after
the repair: kept nets on the old extraction, changed ones on the estimate.
Given ESTIMATE (a placement estimate of the new database, written by
estimate_parasitics -spef_file), OUT also holds ESTIMATE's net of each
dropped one, its names written out in place of the name map's indices,
because reading a SPEF replaces the parasitics that a session held.

Lines that this reader does not know stop it with an error.
"""

import re
import sys

INDEX = re.compile(r"\*[0-9]+")


UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Header lines, name map and ports lines, per net (pins, lines), the
    net order, the name map, and the file's capacitance and resistance
    units (farad and ohm)."""
    header = []
    name_map = []
    names = {}
    nets = {}
    order = []
    units = {}
    mode = "header"
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                mode = "nets"
            elif stripped == "*NAME_MAP":
                mode = "map"
            elif stripped == "*PORTS":
                mode = "ports"
            if mode == "header":
                fields = stripped.split()
                if len(fields) == 3 and fields[0] in ("*C_UNIT", "*R_UNIT"):
                    if fields[2] not in UNITS:
                        raise SystemExit(f"{path}: unknown unit {stripped}")
                    units[fields[0]] = float(fields[1]) * UNITS[fields[2]]
                header.append(line)
                continue
            if mode == "map":
                fields = stripped.split()
                if stripped != "*NAME_MAP" and stripped != "":
                    if len(fields) != 2 or not INDEX.fullmatch(fields[0]):
                        raise SystemExit(f"{path}: unread line in the name map: {stripped}")
                    names[fields[0]] = fields[1]
                name_map.append(line)
                continue
            if mode == "ports":
                if stripped != "*PORTS" and stripped != "" and len(stripped.split()) < 2:
                    raise SystemExit(f"{path}: unread port line: {stripped}")
                name_map.append(line)
                continue
            if stripped == "":
                continue
            if not stripped.startswith("*D_NET"):
                raise SystemExit(f"{path}: unread line between nets: {stripped}")
            fields = stripped.split()
            net = resolve(fields[1], names, path)
            block = [line]
            pins = set()
            section = ""
            for line in lines:
                block.append(line)
                stripped = line.strip()
                if stripped == "*END":
                    break
                if stripped in ("*CONN", "*CAP", "*RES"):
                    section = stripped
                    continue
                if section == "*CONN":
                    parts = stripped.split()
                    if not parts or parts[0] not in ("*I", "*P"):
                        raise SystemExit(f"{path}: unread connection of {net}: {stripped}")
                    pins.add(resolve(parts[1], names, path))
            else:
                raise SystemExit(f"{path}: net {net} has no *END")
            nets[net] = (frozenset(pins), block)
            order.append(net)
    if mode != "nets":
        raise SystemExit(f"{path}: no nets read")
    if set(units) != {"*C_UNIT", "*R_UNIT"}:
        raise SystemExit(f"{path}: no capacitance or resistance unit")
    return header, name_map, nets, order, names, units


def plain(name):
    """A name without its escapes: writers escape '.' and brackets or not."""
    return name.replace("\\", "")


def resolve(token, names, path):
    """A name or pin token, its name map index replaced by the name, without
    escapes."""
    head, colon, pin = token.partition(":")
    if head.startswith("*"):
        if head not in names:
            raise SystemExit(f"{path}: {head} is not in the name map")
        head = names[head]
    return plain(head) + colon + pin


def spelled_out(lines, names, escaped, cap_scale, res_scale):
    """Net lines with each name map index replaced by its name, each name
    escaped as another file escapes it, and values scaled to that file's
    units."""
    out = []
    section = ""
    for line in lines:
        fields = []
        for token in line.split():
            token = INDEX.sub(lambda match: names[match.group(0)], token)
            head, colon, tail = token.partition(":")
            fields.append(escaped.get(plain(head), head) + colon + tail)
        line = " ".join(fields) + "\n"
        if fields and fields[0] == "*D_NET":
            fields[2] = f"{float(fields[2]) * cap_scale:.6g}"
            line = " ".join(fields) + "\n"
        elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif section == "*CONN" and "*L" in fields:
            at = fields.index("*L") + 1
            fields[at] = f"{float(fields[at]) * cap_scale:.6g}"
            line = " ".join(fields) + "\n"
        elif section in ("*CAP", "*RES") and len(fields) in (3, 4):
            scale = cap_scale if section == "*CAP" else res_scale
            fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            line = " ".join(fields) + "\n"
        elif section in ("*CAP", "*RES") and fields:
            raise SystemExit(f"filter_spef: unread {section} line: {line.strip()}")
        out.append(line)
    return out


def main(argv):
    if len(argv) not in (5, 6):
        raise SystemExit(__doc__)
    old_header, old_map, old_nets, old_order, old_names, old_units = read_spef(argv[1])
    _, _, new_nets, new_order, new_names, _ = read_spef(argv[2])
    escaped = {plain(name): name for name in list(new_names.values()) + list(old_names.values())}
    dropped = [net for net in new_order
               if net not in old_nets or old_nets[net][0] != new_nets[net][0]]
    estimated = 0
    kept = 0
    with open(argv[3], "w") as out:
        out.writelines(old_header)
        out.writelines(old_map)
        out.write("\n")
        for net in old_order:
            pins, block = old_nets[net]
            if net in new_nets and new_nets[net][0] == pins:
                out.writelines(block)
                out.write("\n")
                kept += 1
        if len(argv) == 6:
            _, _, estimate_nets, _, estimate_names, units = read_spef(argv[5])
            cap_scale = units["*C_UNIT"] / old_units["*C_UNIT"]
            res_scale = units["*R_UNIT"] / old_units["*R_UNIT"]
            for net in dropped:
                if net not in estimate_nets:
                    raise SystemExit(f"filter_spef: {net} is not in {argv[5]}")
                out.writelines(spelled_out(estimate_nets[net][1], estimate_names, escaped,
                                           cap_scale, res_scale))
                out.write("\n")
                estimated += 1
    with open(argv[4], "w") as out:
        for net in dropped:
            out.write(net + "\n")
    print(f"filter_spef: {len(old_nets)} nets in {argv[1]}, {len(new_nets)} in {argv[2]}; "
          f"{kept} kept, {len(dropped)} of the new ones changed or created, {estimated} of them "
          "estimated")


if __name__ == "__main__":
    main(sys.argv)
