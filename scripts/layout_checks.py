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


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization, reserved M7 bands and signal layers.")
    parser.add_argument("odb")
    parser.add_argument("--util-target", type=float, help="fail when utilization is off this percentage")
    parser.add_argument("--util-tolerance", type=float, default=1.0, help="points either side of the target")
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
    width = die.dx()
    bands = [(die.xMin() + start * width // 9, die.xMin() + (start + 1) * width // 9) for start in BAND_STARTS]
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
