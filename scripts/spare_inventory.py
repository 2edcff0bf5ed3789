import argparse
import os
import re
import sys

import odb

# Every spare cell of the routed database, with the unit whose cells stand
# nearest to it. A spare group that has lost a cell, or a spare gate whose
# dont_touch is off, fails the inventory.
GROUP_KINDS = ["TIELOx1", "INVx2", "INVx2", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "BUFx2", "SDFHx1"]


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # UNIT CELLS
    # A grid of 5 um bins keeps the nearest-cell search short.
    bins = {}
    for inst in block.getInsts():
        match = re.match(r"((u|g)_[^.]*)\.", inst.getName())
        if not match or inst.getMaster().getType() != "CORE":
            continue
        x, y = center(inst)
        key = (int(x / (5 * units)), int(y / (5 * units)))
        bins.setdefault(key, []).append((x, y, match.group(1).replace("\\", "")))

    def nearest_unit(x, y):
        cx, cy = int(x / (5 * units)), int(y / (5 * units))
        for radius in range(0, 60):
            found = []
            for bx in range(cx - radius, cx + radius + 1):
                for by in range(cy - radius, cy + radius + 1):
                    found += bins.get((bx, by), [])
            if found:
                return min(found, key=lambda cell: abs(cell[0] - x) + abs(cell[1] - y))[2]
        return "none"

    # SPARES
    groups = {}
    failures = []
    rows = []
    for inst in block.getInsts():
        match = re.match(r"spare_(.*)_(\d+)_(tie|\d+)$", inst.getName())
        if not match:
            continue
        master = inst.getMaster().getName()
        groups.setdefault(match.group(1) + "_" + match.group(2), []).append(master.split("_ASAP7")[0])
        if not inst.isPlaced():
            failures.append(f"{inst.getName()} is not placed")
        if not master.startswith("SDF") and not inst.isDoNotTouch():
            failures.append(f"{inst.getName()} is not dont_touch")
        x, y = center(inst)
        rows.append((inst.getName(), master, x / units, y / units, nearest_unit(x, y)))
    for group, kinds in sorted(groups.items()):
        if sorted(kinds) != sorted(GROUP_KINDS):
            failures.append(f"spare group {group} holds {sorted(kinds)}")
    if not rows:
        failures.append("no spare cell in the database")

    with open(args.out, "w") as handle:
        handle.write("# Spare cells of the routed database, written by scripts/spare_inventory.py.\n")
        handle.write("instance\tcell\tx_um\ty_um\tnearest_unit\n")
        for name, master, x, y, unit in sorted(rows):
            handle.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{unit}\n")
    per_unit = {}
    for row in rows:
        per_unit[row[4]] = per_unit.get(row[4], 0) + 1
    print(f"spares: {len(rows)} cells in {len(groups)} groups")
    for unit, count in sorted(per_unit.items()):
        print(f"  {unit}: {count}")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    # openroad -python turns every SystemExit into status 1, as in the layout
    # checks, so the status is handed to the shell directly.
    status = main()
    sys.stdout.flush()
    os._exit(status)
