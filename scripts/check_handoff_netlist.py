# ---------------------------------------------------------------------------
# check_handoff_netlist.py   Hand-off netlist against the final database
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim  # noqa: E402
from check_items import check, failures, listed  # noqa: E402

REPEATER = re.compile(r"^(INV|BUF|HB)")


# The database escapes brackets in flat names, the netlist escapes the
# whole name, so both are compared without backslashes
def plain(name):
    return name.replace("\\", "")


def bit_name(bit):
    name, index = bit
    return plain(name) if index is None else f"{plain(name)}[{index}]"


# ---------------------------------------------------------------------------
# Instances and nets
# ---------------------------------------------------------------------------


def compare_instances(block, netlist):
    in_db = {plain(inst.getName()): inst.getMaster().getName() for inst in block.getInsts()}
    in_netlist = {}
    repeated = set()
    for cell_type, name, _ in netlist.instances:
        if plain(name) in in_netlist:
            repeated.add(plain(name))
        in_netlist[plain(name)] = cell_type
    missing = set(in_db) - set(in_netlist)
    extra = set(in_netlist) - set(in_db)
    check(in_db and not missing and not extra and not repeated,
          f"instances: {len(in_netlist)} in the netlist, {len(in_db)} in the database "
          f"({len(missing)} missing{listed(missing)}, {len(extra)} extra{listed(extra)}, "
          f"{len(repeated)} repeated{listed(repeated)})")
    changed = {name for name in set(in_db) & set(in_netlist) if in_db[name] != in_netlist[name]}
    check(not changed, f"masters: {len(changed)} instances differ"
          + "".join(f", {name} {in_netlist[name]} (database {in_db[name]})" for name in sorted(changed)[:3]))


def compare_nets(block, netlist):
    db_nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getITerms() or net.getBTerms():
            db_nets[plain(net.getName())] = net
    db_pins = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                db_pins[(name, iterm.getMTerm().getName())] = plain(net.getName())

    netlist_nets = set()
    netlist_pins = {}
    constants = 0
    for _, name, pins in netlist.instances:
        for pin, bits in pins.items():
            # Bus pins of the SRAMs come most significant bit first
            for position, bit in enumerate(bits):
                key = (plain(name), pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]")
                if bit is None:
                    constants += 1
                    continue
                netlist_pins[key] = bit_name(bit)
                netlist_nets.add(bit_name(bit))
    for port, (_, select) in netlist.ports.items():
        if select is None:
            netlist_nets.add(port)
        else:
            netlist_nets.update(f"{port}[{index}]" for index in range(min(select), max(select) + 1))
    netlist_nets.update(bit_name(bit) for pair in netlist.assigns for bit in pair if bit is not None)

    missing = set(db_nets) - netlist_nets
    extra = netlist_nets - set(db_nets)
    check(db_nets and not missing and not extra,
          f"nets: {len(netlist_nets)} connected in the netlist, {len(db_nets)} in the database "
          f"({len(missing)} missing{listed(missing)}, {len(extra)} extra{listed(extra)})")
    check(not netlist.assigns and constants == 0,
          f"no assign and no constant connection ({len(netlist.assigns)} assigns, {constants} constant pins)")

    differ = {key for key in set(db_pins) | set(netlist_pins) if db_pins.get(key) != netlist_pins.get(key)}
    check(db_pins and not differ,
          f"connections: {len(netlist_pins)} instance pins in the netlist, {len(db_pins)} in the database, "
          f"{len(differ)} differ" + "".join(f", {inst}/{pin} {netlist_pins.get((inst, pin))} "
                                            f"(database {db_pins.get((inst, pin))})"
                                            for inst, pin in sorted(differ)[:3]))


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------


def next_flop(net, end):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if current.getName() == end:
            found.append(None)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                pending += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
            elif iterm.getMTerm().getName() == "SI":
                found.append(inst)
    return found


def database_chains(block, count):
    chains = []
    limit = len(block.getInsts())
    for index in range(count):
        port_in = block.findBTerm(f"scan_in[{index}]")
        port_out = block.findBTerm(f"scan_out[{index}]")
        if port_in is None or port_out is None or port_out.getNet() is None:
            chains.append(None)
            continue
        end = port_out.getNet().getName()
        members = []
        net = port_in.getNet()
        while net is not None and len(members) <= limit:
            found = next_flop(net, end)
            if len(found) != 1:
                members = None
                break
            if found[0] is None:
                break
            members.append(plain(found[0].getName()))
            net = found[0].findITerm("QN").getNet()
        chains.append(members)
    return chains


def compare_chains(block, netlist):
    used = {cell_type for cell_type, _, _ in netlist.instances}
    cells = scan_shift_sim.read_liberty(used)
    chains, problems, flop_count = scan_shift_sim.trace_chains(netlist, cells)
    lengths = [len(chain["members"]) for chain in chains]
    check(len(chains) == scan_shift_sim.CHAINS and not problems and flop_count > 0
          and sum(lengths) == flop_count,
          f"scan chains as scan_shift_sim.py traces them: {len(chains)} chains of {' '.join(map(str, lengths))} "
          f"flops, {sum(lengths)} of {flop_count} scan flops" + "".join(f", {problem}" for problem in problems[:3]))

    expected = database_chains(block, scan_shift_sim.CHAINS)
    for index, chain in enumerate(chains):
        members = [plain(name) for name in chain["members"]]
        found = expected[index]
        check(found is not None and members == found,
              f"chain {index}: {len(members)} flops in the netlist, "
              f"{'no chain' if found is None else len(found)} in the database"
              + ("" if found is None or members == found else ", order or members differ"))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--odb", default="build/flow/final.odb")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.odb):
        check(os.path.isfile(path), f"{path} readable")
    if failures:
        print("HANDOFF NETLIST CHECK FAILED")
        sys.exit(1)

    started = time.time()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    try:
        netlist = scan_shift_sim.read_netlist(arguments.netlist)
    except (SystemExit, ValueError, IndexError) as error:
        check(False, f"{arguments.netlist} parsed ({error})")
        print("HANDOFF NETLIST CHECK FAILED")
        sys.exit(1)
    print(f"read {arguments.odb} and {arguments.netlist} in {time.time() - started:.0f} s")

    check(netlist.name == block.getName(), f"module {netlist.name}, database block {block.getName()}")
    compare_instances(block, netlist)
    compare_nets(block, netlist)
    compare_chains(block, netlist)

    if failures:
        print(f"HANDOFF NETLIST CHECK FAILED: {len(failures)} of the checks above")
        sys.exit(1)
    print("HANDOFF NETLIST CHECK PASSED")


main()
