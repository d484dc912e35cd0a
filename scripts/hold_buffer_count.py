# ---------------------------------------------------------------------------
# hold_buffer_count.py   Hold buffers by the stage that inserted them
# ---------------------------------------------------------------------------
#
# openroad -python -exit scripts/hold_buffer_count.py STAGE=DB.odb ...
#
# The hold repair names its buffers hold<n>. Given the stage databases in
# flow order, a buffer belongs to the first stage whose database holds its
# name; the script prints, per stage, the buffers it added and removed, their
# masters and area (um2), and the totals of the last database. A name that
# a later stage lacks counts as removed there. 'cells um2' is the area of
# the standard cells, fill and SRAMs left out.

import re
import sys

import odb

HOLD = re.compile(r"hold\d+")


def hold_cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        if HOLD.fullmatch(inst.getName()):
            master = inst.getMaster()
            cells[inst.getName()] = (master.getName(), master.getWidth() * master.getHeight() / micron ** 2)
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isFiller() and not master.isBlock():
            total += master.getWidth() * master.getHeight() / micron ** 2
    odb.dbDatabase.destroy(database)
    return cells, total


def main(arguments):
    stages = []
    for argument in arguments:
        name, equals, path = argument.partition("=")
        if not equals or not path:
            print(f"hold_buffer_count: argument {argument} is not STAGE=DB.odb")
            sys.exit(1)
        stages.append((name, path))
    if not stages:
        print("hold_buffer_count: no database given")
        sys.exit(1)
    seen = {}
    print(f"{'stage':<8} {'added':>7} {'removed':>8} {'held':>7} {'area um2':>9} {'cells um2':>10}  masters added")
    for name, path in stages:
        cells, total = hold_cells(path)
        added = {key: value for key, value in cells.items() if key not in seen}
        removed = [key for key in seen if key not in cells]
        masters = {}
        for master, _ in added.values():
            masters[master] = masters.get(master, 0) + 1
        area = sum(value[1] for value in cells.values())
        print(f"{name:<8} {len(added):>7} {len(removed):>8} {len(cells):>7} {area:>9.1f} {total:>10.1f}  "
              + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
        seen = cells


main(sys.argv[1:])
