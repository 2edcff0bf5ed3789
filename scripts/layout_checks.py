import argparse
import os
import sys

import odb

SLVT_SHARE_MAX = 28.0         # percent of the counted standard cells
BAND_STARTS = (1, 4, 7)       # reserved M7 bands, in ninths of the die width
BAND_LAYER = "M7"
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_TYPES = {"POWER", "GROUND"}
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                 "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "CORE_ANTENNACELL"}


def um(value, units):
    return value / units


def reserved_bands(die):
    width = die.dx()
    return [(die.xMin() + start * width // 9, die.xMin() + (start + 1) * width // 9) for start in BAND_STARTS]


def via_layers(via):
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def shape_layers(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return via_layers(via)
    return {shape.getTechLayer().getName()}


def wire_shapes(net):
    """Shapes of the net's detailed routing, each as (layers, box)."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            shapes.append((shape_layers(shape), box))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                layers = via_layers(via)
            else:
                layers = {sbox.getTechLayer().getName()}
            shapes.append((layers, odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
    return shapes


def guide_shapes(net):
    return [({guide.getLayer().getName()}, guide.getBox()) for guide in net.getGuides()]


# LEF ABSTRACT
# The top takes the block from its LEF alone, so the abstract must leave the
# bands open on M7, obstruct M1 to M6 whole, carry the supplies on M9 and the
# signal pins where the database placed them.
LEF_OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6")
LEF_SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LEF_SUPPLY_LAYER = "M9"


class LefError(Exception):
    pass


def read_lef(path, units):
    """The first macro as {size, pins {name: (use, [(layer, rect)])}, obstructions [(layer, rect)]}."""
    with open(path) as source:
        text = "\n".join(line.split("#", 1)[0] for line in source)
    tokens = text.replace(";", " ; ").split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LefError("the file ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def number(word):
        try:
            return round(float(word) * units)
        except ValueError:
            raise LefError(f"'{word}' is not a number") from None

    def shapes(closing):
        found = []
        layer = None
        while (word := take()) != "END":
            words = statement()
            if word == "LAYER":
                layer = words[0]
            elif word == "RECT":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if len(words) != 4 or layer is None:
                    raise LefError(f"RECT {' '.join(words)} in {closing} is not understood")
                x0, y0, x1, y1 = (number(word) for word in words)
                found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif word in ("POLYGON", "VIA", "PATH"):
                raise LefError(f"{word} in {closing} is not understood")
        return found

    while position < len(tokens) and tokens[position] != "MACRO":
        position += 1
    if position >= len(tokens):
        raise LefError("no MACRO")
    take()
    macro = {"name": take(), "size": None, "pins": {}, "obstructions": []}
    while (word := take()) != "END":
        if word == "PIN":
            name = take()
            use = "SIGNAL"
            rects = []
            while (word := take()) != "END":
                if word == "PORT":
                    rects += shapes(f"pin {name}")
                elif word == "USE":
                    use = statement()[0]
                else:
                    statement()
            if take() != name:
                raise LefError(f"pin {name} is not closed by its own name")
            macro["pins"][name] = (use, rects)
        elif word == "OBS":
            macro["obstructions"] += shapes("OBS")
        elif word == "SIZE":
            words = statement()
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"SIZE {' '.join(words)} is not understood")
            macro["size"] = (number(words[0]), number(words[2]))
        else:
            statement()
    if take() != macro["name"]:
        raise LefError(f"macro {macro['name']} is not closed by its own name")
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    return macro


def covered_area(rects, outline):
    """Area of the union of the rectangles inside the outline."""
    x_min, y_min, x_max, y_max = outline
    clipped = [(max(x0, x_min), max(y0, y_min), min(x1, x_max), min(y1, y_max)) for x0, y0, x1, y1 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    cuts = sorted({edge for rect in clipped for edge in (rect[1], rect[3])})
    area = 0
    for y0, y1 in zip(cuts, cuts[1:]):
        spans = sorted((rect[0], rect[2]) for rect in clipped if rect[1] < y1 and rect[3] > y0)
        reach = None
        width = 0
        for x0, x1 in spans:
            if reach is None or x0 > reach:
                width += x1 - x0
                reach = x1
            elif x1 > reach:
                width += x1 - reach
                reach = x1
        area += width * (y1 - y0)
    return area


def check_lef(path, block, tech):
    units = block.getDbUnitsPerMicron()
    if not os.path.isfile(path):
        print(f"lef: FAIL, {path} does not exist")
        return 1
    try:
        macro = read_lef(path, units)
    except LefError as error:
        print(f"lef: FAIL, {path} cannot be read: {error}")
        return 1
    failures = []

    # The LEF counts from the block's lower left corner.
    die = block.getDieArea()
    width, height = macro["size"]
    outline = (0, 0, width, height)
    if (width, height) != (die.dx(), die.dy()):
        failures.append(f"SIZE {um(width, units)} BY {um(height, units)} is not the die of the database, "
                        f"{um(die.dx(), units)} by {um(die.dy(), units)} um")
    bands = [(x0 - die.xMin(), x1 - die.xMin()) for x0, x1 in reserved_bands(die)]
    band_text = ", ".join(f"{um(x0, units):.2f} to {um(x1, units):.2f}" for x0, x1 in bands)
    print(f"{path}: macro {macro['name']}, {len(macro['pins'])} pins, {len(macro['obstructions'])} obstructions")
    print(f"reserved {BAND_LAYER} bands (um): {band_text}")

    def level(layer):
        found = tech.findLayer(layer)
        return found.getRoutingLevel() if found else None

    def in_band(rect):
        return ", ".join(f"{um(x0, units):.2f}" for x0, x1 in bands if rect[0] < x1 and rect[2] > x0)

    def rect_text(rect):
        return " ".join(f"{um(value, units):.3f}" for value in rect)

    layers = {layer for _, rects in macro["pins"].values() for layer, _ in rects}
    layers |= {layer for layer, _ in macro["obstructions"]}
    for layer in sorted(layer for layer in layers if tech.findLayer(layer) is None):
        failures.append(f"layer {layer} is not in the technology")

    # BANDS
    band_hits = []
    for layer, rect in macro["obstructions"]:
        if layer == BAND_LAYER and in_band(rect):
            band_hits.append(f"{BAND_LAYER} OBS rectangle {rect_text(rect)} lies in the bands from {in_band(rect)} um")
    for name, (use, rects) in sorted(macro["pins"].items()):
        for layer, rect in rects:
            if layer == BAND_LAYER and in_band(rect):
                band_hits.append(f"{BAND_LAYER} rectangle of pin {name} at {rect_text(rect)} lies in the bands from "
                                 f"{in_band(rect)} um")
    failures += band_hits[:20]
    if len(band_hits) > 20:
        failures.append(f"... {len(band_hits) - 20} more {BAND_LAYER} rectangles in the bands")
    band_area = sum(x1 - x0 for x0, x1 in bands) * height
    open_rects = [rect for layer, rect in macro["obstructions"] if layer == BAND_LAYER]
    open_area = covered_area(open_rects, outline)
    print(f"{BAND_LAYER} OBS: {len(open_rects)} rectangles over {open_area / units ** 2:.0f} um2 "
          f"({100.0 * open_area / (width * height):.1f}% of the block), the bands {band_area / units ** 2:.0f} um2 "
          f"({100.0 * band_area / (width * height):.1f}%), {len(band_hits)} rectangles in the bands")

    # LOWER LAYERS
    for layer in LEF_OBSTRUCTED:
        rects = [rect for name, rect in macro["obstructions"] if name == layer]
        if not rects:
            failures.append(f"no OBS on {layer}")
            continue
        area = covered_area(rects, outline)
        if area < width * height:
            failures.append(f"OBS on {layer} covers {100.0 * area / (width * height):.2f}% of the block, not all")

    # SUPPLY PINS
    for name, use in LEF_SUPPLIES.items():
        if name not in macro["pins"]:
            failures.append(f"supply pin {name} is missing")
            continue
        found_use, rects = macro["pins"][name]
        straps = [rect for layer, rect in rects if layer == LEF_SUPPLY_LAYER]
        if found_use != use:
            failures.append(f"supply pin {name} has USE {found_use}, not {use}")
        if not straps:
            failures.append(f"supply pin {name} has no shape on {LEF_SUPPLY_LAYER}")
        print(f"supply pin {name}: {len(straps)} shapes on {LEF_SUPPLY_LAYER}")

    # SIGNAL PINS
    # Each must be where the database placed it, and none above the band layer.
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_TYPES:
            continue
        placed[bterm.getName()] = sorted(
            (box.getTechLayer().getName(), (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                            box.xMax() - die.xMin(), box.yMax() - die.yMin()))
            for bpin in bterm.getBPins() for box in bpin.getBoxes())
    signals = {name: rects for name, (use, rects) in macro["pins"].items() if use not in SUPPLY_TYPES}
    band_level = level(BAND_LAYER)
    high = [(name, layer) for name, rects in sorted(signals.items()) for layer, _ in rects
            if level(layer) is not None and level(layer) > band_level]
    for name, layer in high[:20]:
        failures.append(f"signal pin {name} has a shape on {layer}, above {BAND_LAYER}")
    if len(high) > 20:
        failures.append(f"... {len(high) - 20} more signal pin shapes above {BAND_LAYER}")
    missing = sorted(set(placed) - set(signals))
    extra = sorted(set(signals) - set(placed))
    moved = sorted(name for name in set(placed) & set(signals) if sorted(signals[name]) != placed[name])
    for label, names in (("missing from the LEF", missing), ("not in the database", extra),
                         ("not where the database placed them", moved)):
        if names:
            failures.append(f"{len(names)} signal pins {label}: {', '.join(names[:10])}"
                            + (" ..." if len(names) > 10 else ""))
    print(f"signal pins: {len(signals)} in the LEF, {len(placed)} in the database, {len(high)} shapes above "
          f"{BAND_LAYER}")

    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"lef: {verdict}, {len(band_hits)} {BAND_LAYER} rectangles in the bands, {BAND_LAYER} obstructed over "
          f"{100.0 * open_area / (width * height):.1f}% of the block, {len(signals)} signal pins")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization, reserved M7 bands and signal layers.")
    parser.add_argument("odb")
    parser.add_argument("--util-target", type=float, help="fail when utilization is off this percentage")
    parser.add_argument("--util-tolerance", type=float, default=1.0, help="points either side of the target")
    parser.add_argument("--lef", help="judge only this abstract of the block, against the database's bands and pins")
    parser.add_argument("--guides", action="store_true",
                        help="judge global route guides where the database has no detailed routing (trial only)")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        print(f"layout: FAIL, {args.odb} does not exist")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"layout: FAIL, {args.odb} holds no block")
        return 1
    if args.lef:
        return check_lef(args.lef, block, db.getTech())
    units = block.getDbUnitsPerMicron()
    failures = []

    # CELLS
    # Fill, decap and tap cells are physical only and are left out of the
    # SLVT share. Tie cells are netlist cells with a Vt of their own and count.
    counted = 0
    slvt = 0
    cell_area = 0
    macro_area = 0
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
            continue
        if master.getType() == "CORE_SPACER":
            physical += 1
            continue
        cell_area += area
        if master.getType() in PHYSICAL_ONLY:
            physical += 1
            continue
        counted += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if counted == 0:
        print("layout: FAIL, the database holds no standard cell")
        return 1
    share = 100.0 * slvt / counted
    print(f"SLVT share: {slvt} of {counted} standard cells, {share:.2f}% (limit {SLVT_SHARE_MAX:.0f}%); "
          f"counted are logic, flops, buffers, clock, hold and tie cells, left out are {physical} fill, "
          "decap and tap cells and the macros")
    if share > SLVT_SHARE_MAX:
        failures.append(f"SLVT share {share:.2f}% is over {SLVT_SHARE_MAX:.0f}%")

    # UTILIZATION
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        print("layout: FAIL, the core area is empty")
        return 1
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization: {utilization:.2f}% of a {um(core.dx(), units):.2f} x {um(core.dy(), units):.2f} um core "
          f"(standard cells with taps {cell_area / units ** 2:.0f} um2, macros {macro_area / units ** 2:.0f} um2; "
          "fill and decap left out)")
    if args.util_target is not None:
        print(f"utilization target {args.util_target:.1f}% within {args.util_tolerance:.1f} points")
        if abs(utilization - args.util_target) > args.util_tolerance:
            failures.append(f"utilization {utilization:.2f}% is not within {args.util_tolerance:.1f} points "
                            f"of {args.util_target:.1f}%")
    else:
        print("utilization is reported only: no --util-target given")

    # ROUTED SHAPES
    die = block.getDieArea()
    bands = reserved_bands(die)
    band_text = ", ".join(f"{um(x0, units):.2f} to {um(x1, units):.2f}" for x0, x1 in bands)
    print(f"reserved {BAND_LAYER} bands (um): {band_text}")

    signal_wired = 0
    guided = 0
    supply_shapes = 0
    band_hits = []
    high_signals = []
    for net in block.getNets():
        supply = net.getSigType() in SUPPLY_TYPES
        shapes = special_shapes(net)
        if supply:
            supply_shapes += len(shapes)
        else:
            routed = wire_shapes(net)
            if routed:
                signal_wired += 1
            elif args.guides:
                routed = guide_shapes(net)
                if routed:
                    guided += 1
            shapes = shapes + routed
        for layers, box in shapes:
            if BAND_LAYER in layers:
                for x0, x1 in bands:
                    if box.xMin() < x1 and box.xMax() > x0:
                        band_hits.append((net.getName(), box, x0))
            if not supply and not layers <= SIGNAL_LAYERS:
                high_signals.append((net.getName(), sorted(layers - SIGNAL_LAYERS), box))

    if supply_shapes == 0:
        failures.append("the database holds no power grid shape")
    if signal_wired == 0:
        if not args.guides:
            failures.append("the database holds no detailed signal routing")
        elif guided == 0:
            failures.append("the database holds neither detailed routing nor global route guides")
        else:
            print(f"note: no detailed routing, {guided} nets judged by their global route guides")
    print(f"routed shapes read: {signal_wired} signal nets with detailed routing, {supply_shapes} power grid shapes")

    for name, box, x0 in band_hits[:20]:
        failures.append(f"{BAND_LAYER} shape of {name} at x {um(box.xMin(), units):.2f} to {um(box.xMax(), units):.2f}"
                        f" overlaps the band from {um(x0, units):.2f} um")
    if len(band_hits) > 20:
        failures.append(f"... {len(band_hits) - 20} more {BAND_LAYER} shapes in the bands")
    print(f"{BAND_LAYER} shapes in the reserved bands: {len(band_hits)}")
    for name, layers, box in high_signals[:20]:
        failures.append(f"signal {name} has a shape on {' and '.join(layers)} at "
                        f"({um(box.xMin(), units):.2f}, {um(box.yMin(), units):.2f})")
    if len(high_signals) > 20:
        failures.append(f"... {len(high_signals) - 20} more signal shapes above {BAND_LAYER}")
    print(f"signal shapes above {BAND_LAYER}: {len(high_signals)}")

    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"layout: {verdict}, SLVT {share:.2f}%, utilization {utilization:.2f}%, {len(band_hits)} shapes in the "
          f"{BAND_LAYER} bands, {len(high_signals)} signal shapes above {BAND_LAYER}"
          + (", judged on global route guides" if guided and not signal_wired else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    # openroad -python turns every SystemExit into status 1, so the status is
    # handed to the shell directly.
    status = main()
    sys.stdout.flush()
    os._exit(status)
