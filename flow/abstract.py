import os
import sys

import odb

OPEN_LAYER = "M7"              # the top routes in its reserved bands here
SUPPLY_LAYER = "M9"
SUPPLY_TYPES = {"POWER", "GROUND"}


def um(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def via_boxes(via, x, y, layer):
    return [odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes() if box.getTechLayer() and box.getTechLayer().getName() == layer]


def net_boxes(net, layer):
    """The net's own shapes on the layer, special wires and routing both."""
    boxes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                x, y = sbox.getViaXY()
                boxes += via_boxes(sbox.getTechVia() or sbox.getBlockVia(), x, y, layer)
            elif sbox.getTechLayer().getName() == layer:
                boxes.append(rect(sbox))
    wire = net.getWire()
    if wire is None:
        return boxes
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                boxes += via_boxes(shape.getTechVia() or shape.getVia(), x, y, layer)
            elif shape.getTechLayer().getName() == layer:
                boxes.append(rect(shape))
    return boxes


def instance_boxes(block, layer):
    """Pins and obstructions of placed masters on the layer."""
    by_master = {}
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in by_master:
            shapes = list(master.getObstructions())
            shapes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            by_master[master.getName()] = [rect(box) for box in shapes
                                           if box.getTechLayer() and box.getTechLayer().getName() == layer]
        transform = inst.getTransform()
        for box in by_master[master.getName()]:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            boxes.append(odb.Rect(min(xs), min(ys), max(xs), max(ys)))
    return boxes


def complement(outline, holes, clearance):
    """Rectangles covering the outline less the holes grown by the clearance."""
    grown = [odb.Rect(hole.xMin() - clearance, hole.yMin() - clearance,
                      hole.xMax() + clearance, hole.yMax() + clearance) for hole in holes]
    cuts = sorted({outline.yMin(), outline.yMax()} | {edge for hole in grown for edge in (hole.yMin(), hole.yMax())
                                                      if outline.yMin() < edge < outline.yMax()})
    pieces = []
    for y0, y1 in zip(cuts, cuts[1:]):
        spans = sorted((hole.xMin(), hole.xMax()) for hole in grown if hole.yMin() < y1 and hole.yMax() > y0)
        x = outline.xMin()
        for x0, x1 in spans:
            if x0 > x:
                pieces.append((x, x0, y0, y1))
            x = max(x, x1)
        if x < outline.xMax():
            pieces.append((x, outline.xMax(), y0, y1))
    # Slabs with the same span are joined upwards.
    merged = []
    for x0, x1, y0, y1 in sorted(pieces):
        if merged and merged[-1][:2] == (x0, x1) and merged[-1][3] == y0:
            merged[-1] = (x0, x1, merged[-1][2], y1)
        else:
            merged.append((x0, x1, y0, y1))
    return [odb.Rect(x0, y0, x1, y1) for x0, x1, y0, y1 in merged]


def main():
    source, target = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    open_level = tech.findLayer(OPEN_LAYER).getRoutingLevel()
    routing = sorted((layer for layer in tech.getLayers() if layer.getType() == "ROUTING"),
                     key=lambda layer: layer.getRoutingLevel())

    # PINS
    signal_pins = []
    supply_pins = {}
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise SystemExit(f"pin {bterm.getName()} has no shape")
        if bterm.getSigType() in SUPPLY_TYPES:
            supply_pins[bterm.getName()] = (bterm, boxes)
        else:
            signal_pins.append((bterm, boxes))
    for name, (bterm, boxes) in supply_pins.items():
        if not any(box.getTechLayer().getName() == SUPPLY_LAYER for box in boxes):
            raise SystemExit(f"supply pin {name} has no shape on {SUPPLY_LAYER}")

    # OBSTRUCTIONS
    # Every routing layer below the supply layer but the open one is
    # obstructed whole, M8 and its mesh too. The supply layer is obstructed
    # around its pins, one spacing clear of them, so that the top can join
    # them. Nothing of the block lies above it.
    obstructions = []
    supply_level = tech.findLayer(SUPPLY_LAYER).getRoutingLevel()
    for layer in routing:
        level = layer.getRoutingLevel()
        if level == supply_level:
            pins = [rect(box) for _, boxes in supply_pins.values() for box in boxes
                    if box.getTechLayer().getName() == SUPPLY_LAYER]
            obstructions += [(SUPPLY_LAYER, piece) for piece in complement(die, pins, layer.getSpacing())]
        elif level < supply_level and level != open_level:
            obstructions.append((layer.getName(), die))

    # OPEN LAYER
    # The floorplan's own band obstructions split the layer into stretches
    # that the block keeps. Each stretch is obstructed over the bounding box
    # of the block's shapes in it, so the bands and any clear margin beside
    # them stay open to the top. A shape is given to the stretch that holds
    # its centre and is never clipped, so a shape in a band shows in the LEF.
    bands = sorted((box.xMin(), box.xMax()) for box in
                   (obstruction.getBBox() for obstruction in block.getObstructions())
                   if box.getTechLayer() and box.getTechLayer().getName() == OPEN_LAYER)
    edges = [die.xMin()] + [edge for band in bands for edge in band] + [die.xMax()]
    stretches = list(zip(edges[0::2], edges[1::2]))
    shapes = [box for net in block.getNets() for box in net_boxes(net, OPEN_LAYER)]
    shapes += instance_boxes(block, OPEN_LAYER)
    shapes += [rect(box) for bterm, boxes in signal_pins for box in boxes
               if box.getTechLayer().getName() == OPEN_LAYER]
    for x0, x1 in stretches:
        inside = [box for box in shapes if x0 <= (box.xMin() + box.xMax()) // 2 < x1]
        if inside:
            obstructions.append((OPEN_LAYER, odb.Rect(min(box.xMin() for box in inside),
                                                      min(box.yMin() for box in inside),
                                                      max(box.xMax() for box in inside),
                                                      max(box.yMax() for box in inside))))
    in_bands = [box for box in shapes if any(box.xMin() < x1 and box.xMax() > x0 for x0, x1 in bands)]
    print(f"{OPEN_LAYER}: {len(shapes)} shapes of the block, {len(bands)} band obstructions in the database, "
          f"{len(in_bands)} shapes reaching into a band")

    # LEF
    def rect_text(box):
        return (f"{um(box.xMin() - die.xMin(), units)} {um(box.yMin() - die.yMin(), units)} "
                f"{um(box.xMax() - die.xMin(), units)} {um(box.yMax() - die.yMin(), units)}")

    def pin_text(bterm, boxes):
        lines = [f"  PIN {bterm.getName()}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {bterm.getSigType()} ;",
                 "    PORT"]
        layer = None
        for box in sorted(boxes, key=lambda box: (box.getTechLayer().getRoutingLevel(), box.xMin(), box.yMin())):
            if box.getTechLayer().getName() != layer:
                layer = box.getTechLayer().getName()
                lines.append(f"      LAYER {layer} ;")
            lines.append(f"        RECT {rect_text(rect(box))} ;")
        lines += ["    END", f"  END {bterm.getName()}"]
        return lines

    name = block.getName()
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", f"MACRO {name}", "  CLASS BLOCK ;",
             f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;", f"  SIZE {um(die.dx(), units)} BY {um(die.dy(), units)} ;"]
    for bterm, boxes in signal_pins:
        lines += pin_text(bterm, boxes)
    for _, (bterm, boxes) in sorted(supply_pins.items()):
        lines += pin_text(bterm, [box for box in boxes if box.getTechLayer().getName() == SUPPLY_LAYER])
    lines.append("  OBS")
    layer = None
    for layer_name, box in sorted(obstructions, key=lambda item: (tech.findLayer(item[0]).getRoutingLevel(),
                                                                    item[1].xMin(), item[1].yMin())):
        if layer_name != layer:
            layer = layer_name
            lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT {rect_text(box)} ;")
    lines += ["  END", f"END {name}", "", "END LIBRARY"]
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")

    open_area = sum(box.dx() * box.dy() for layer_name, box in obstructions if layer_name == OPEN_LAYER)
    print(f"{target}: {len(signal_pins)} signal pins, supply pins {', '.join(sorted(supply_pins))} on "
          f"{SUPPLY_LAYER}, {len(obstructions)} obstructions; {OPEN_LAYER} obstructed over "
          f"{open_area / units ** 2:.0f} um2 of {die.dx() * die.dy() / units ** 2:.0f} um2")


if __name__ == "__main__":
    # openroad -python turns every SystemExit into status 1, so the status is
    # handed to the shell directly.
    try:
        main()
        status = 0
    except SystemExit as error:
        print(f"abstract: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
