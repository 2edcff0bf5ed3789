import sys

import odb

# Nets of the database whose wires or vias on M1 and M2 cross a new cell.
# The router keeps the wires of untouched nets, so each such net loses its
# wires and is routed again with the new cells in place.
LAYERS = {"M1", "M2", "V1", "V2"}
GRID = 2000


def main():
    database, new_list, out = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    names = set(line.strip() for line in open(new_list) if line.strip())

    # New cells in a coarse grid of 2 um bins.
    bins = {}
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"eco overlap: no instance {name}")
        box = inst.getBBox()
        for bx in range(box.xMin() // GRID, box.xMax() // GRID + 1):
            for by in range(box.yMin() // GRID, box.yMax() // GRID + 1):
                bins.setdefault((bx, by), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), name))

    def crosses(x0, y0, x1, y1):
        for bx in range(x0 // GRID, x1 // GRID + 1):
            for by in range(y0 // GRID, y1 // GRID + 1):
                for cx0, cy0, cx1, cy1, _ in bins.get((bx, by), ()):
                    if x0 < cx1 and cx0 < x1 and y0 < cy1 and cy0 < y1:
                        return True
        return False

    found = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        hit = False
        while not hit and iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {shape.getTechLayer().getName()}
                if layers & LAYERS and crosses(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    hit = True
                    break
        if hit:
            found.append(net.getName())
    with open(out, "w") as handle:
        for name in found:
            handle.write(name + "\n")
    print(f"eco overlap: {len(found)} nets cross {len(names)} new cells")


if __name__ == "__main__":
    main()
