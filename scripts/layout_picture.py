#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_checks import BAND_LAYER, BAND_STARTS  # noqa: E402

# UNITS
# Colour and legend text by the top-level instance, in legend order.
UNITS = [
    ("g_lane_rx", "lane receivers", "#e8c547"),
    ("u_deskew", "deskew", "#f08a24"),
    ("g_slot", "sample slots", "#e0475b"),
    ("u_out_stage", "output stage", "#ff9ecf"),
    ("u_swap_ctrl", "swap control", "#b07cff"),
    ("u_sequencer", "sequencer, solver", "#3c8dde"),
    ("g_estimator", "estimators", "#34c4b0"),
    ("u_regfile", "register file", "#8fd14f"),
    ("u_cfg_port", "register port", "#d6f5a3"),
    ("clock", "clock, reset, scan, I/O", "#8c8c8c"),
    ("eco", "ECO gates and buffers", "#00e5ff"),
    ("spare", "spare cells", "#ffffff"),
]
# Cells that the functional ECO and the spare groups add, by their names.
ADDED_CELLS = (("eco", re.compile(r"^eco\d+_")), ("spare", re.compile(r"^spare_")))
RESET_UNITS = ("g_lane_reset", "u_cfg_reset", "u_core_reset")
CLOCK_CELLS = re.compile(r"^(clkbuf|clkload|delaybuf|core_clk_|lane\d_clk_|scan_enable_|scan_in_buffer|scan_out_|"
                         r"input\d|output\d|cfg_rst_n_|rst_n_)")
LABELLED = ("g_lane_rx", "g_slot", "g_estimator")
SHORT_NAMES = {"g_lane_rx": "lane", "g_slot": "slot", "g_estimator": "est"}
CORE_COLOUR = "#2b2b2b"
MACRO_COLOUR = "#101010"
BAND_COLOUR = "#ffffff"
UNIT_LAYER = 1
CORE_LAYER = 100
MACRO_LAYER = 101
BAND_LAYER_NUMBER = 102
PIN_LAYER = 103


def unit_of(name):
    """Top-level instance of a cell, or None for a cell that synthesis or repair named."""
    match = re.match(r"^((?:g_\w+\[\d+\])|(?:u_\w+))\.", name)
    return match.group(1) if match else None


def kind_of(unit):
    base = re.sub(r"\[\d+\]$", "", unit)
    return "clock" if base in RESET_UNITS else base


# REPAIR BUFFERS
# Hold, repair and tie cells carry no unit in their names. Each takes the unit
# that most of its loads belong to, and a chain of such cells is resolved from
# its last cell backwards.
def resolve(unresolved, unit):
    for _ in range(12):
        changed = False
        for inst in list(unresolved):
            votes = collections.Counter()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or not iterm.isOutputSignal() or net.getSigType() in ("POWER", "GROUND"):
                    continue
                for load in net.getITerms():
                    owner = unit.get(load.getInst().getName())
                    if owner and load.getInst() is not inst:
                        votes[owner] += 1
            if votes:
                unit[inst.getName()] = votes.most_common(1)[0][0]
                unresolved.discard(inst)
                changed = True
        if not changed:
            break


def colour(text):
    return int(text.lstrip("#"), 16)


def main():
    parser = argparse.ArgumentParser(description="Routed design by unit, for the README (openroad -python).")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--run", default="", help="run name written under the legend")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        print(f"picture: FAIL, {args.odb} does not exist")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"picture: FAIL, {args.odb} holds no block")
        return 1
    units = block.getDbUnitsPerMicron()

    # CELLS BY UNIT
    unit = {}
    unresolved = set()
    macros = []
    clock = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            macros.append(inst)
        elif master.getType() != "CORE":
            continue
        elif CLOCK_CELLS.match(name):
            clock.append(inst)
        elif any(pattern.match(name) for _, pattern in ADDED_CELLS):
            unit[name] = next(kind for kind, pattern in ADDED_CELLS if pattern.match(name))
        elif unit_of(name.replace("\\", "")):
            unit[name] = unit_of(name.replace("\\", ""))
        else:
            unresolved.add(inst)
    named = len(unit)
    unknown = sorted({kind_of(owner) for owner in unit.values()} - {kind for kind, _, _ in UNITS})
    if unknown:
        print(f"picture: FAIL, units without a colour: {' '.join(unknown)}")
        return 1
    resolve(unresolved, unit)
    clock += list(unresolved)
    print(f"cells: {named} named by unit, {len(unit) - named} repair and tie cells given the unit of their loads, "
          f"{len(clock)} clock, scan and I/O cells, {len(macros)} macros")

    # LAYOUT
    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("kcal")
    kinds = [kind for kind, _, _ in UNITS]
    layers = {kind: layout.layer(UNIT_LAYER + index, 0) for index, kind in enumerate(kinds)}
    core_layer = layout.layer(CORE_LAYER, 0)
    macro_layer = layout.layer(MACRO_LAYER, 0)
    band_layer = layout.layer(BAND_LAYER_NUMBER, 0)
    pin_layer = layout.layer(PIN_LAYER, 0)

    def box(rect):
        return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    die = block.getDieArea()
    core = block.getCoreArea()
    top.shapes(core_layer).insert(box(core))
    centres = collections.defaultdict(list)
    for inst in block.getInsts():
        owner = unit.get(inst.getName())
        if owner:
            rect = inst.getBBox()
            top.shapes(layers[kind_of(owner)]).insert(box(rect))
            centres[owner].append(((rect.xMin() + rect.xMax()) / 2, (rect.yMin() + rect.yMax()) / 2))
    for inst in clock:
        top.shapes(layers["clock"]).insert(box(inst.getBBox()))

    # MACROS
    text_size = die.dx() / 120
    for inst in macros:
        rect = inst.getBBox()
        top.shapes(macro_layer).insert(box(rect))
        name = inst.getName().replace("\\", "")
        index = re.findall(r"\[(\d+)\]", name)
        label = ("table " if inst.getMaster().getName().startswith("fakeregfile") else "record ") + index[-1]
        text = kdb.Text(label, kdb.Trans((rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2))
        text.halign = kdb.HAlign.HAlignCenter
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(macro_layer).insert(text)

    # RESERVED BANDS
    width = die.dx()
    for start in BAND_STARTS:
        x0 = die.xMin() + start * width // 9
        x1 = die.xMin() + (start + 1) * width // 9
        top.shapes(band_layer).insert(kdb.Box(x0, die.yMin(), x1, die.yMax()))
        top.shapes(band_layer).insert(kdb.Text(f"{BAND_LAYER} reserved", kdb.Trans(x0 + width // 200,
                                                                                    die.yMax() - width // 60)))

    # PINS
    # Drawn larger than they are, as marks on the die edge.
    mark = int(0.6 * units)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                x = (pin_box.xMin() + pin_box.xMax()) // 2
                y = (pin_box.yMin() + pin_box.yMax()) // 2
                top.shapes(pin_layer).insert(kdb.Box(x - mark, y - mark, x + mark, y + mark))

    # UNIT LABELS
    for owner, points in centres.items():
        base = re.sub(r"\[\d+\]$", "", owner)
        if base not in LABELLED or len(points) < 50:
            continue
        x = sorted(point[0] for point in points)[len(points) // 2]
        y = sorted(point[1] for point in points)[len(points) // 2]
        index = re.search(r"\[(\d+)\]", owner).group(1)
        text = kdb.Text(f"{SHORT_NAMES[base]} {index}", kdb.Trans(int(x), int(y)))
        text.halign = kdb.HAlign.HAlignCenter
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(macro_layer).insert(text)

    # LEGEND
    # Rows under the die, one swatch and name per unit.
    swatch = int(die.dy() / 40)
    columns = 4
    step = die.dx() // columns
    legend_top = die.yMin() - swatch
    # The ECO and spare rows appear only where the database has such cells.
    present = {kind_of(owner) for owner in unit.values()} | {"clock"}
    entries = [(layers[kind], text) for kind, text, _ in UNITS if kind in present] + [(core_layer, "fill and tap cells"),
                                                                  (macro_layer, "SRAM macros"),
                                                                  (pin_layer, "pins, drawn larger")]
    for number, (layer, text) in enumerate(entries):
        x = die.xMin() + (number % columns) * step
        y = legend_top - (number // columns) * 2 * swatch - swatch
        top.shapes(layer).insert(kdb.Box(x, y, x + swatch, y + swatch))
        top.shapes(macro_layer).insert(kdb.Text(text, kdb.Trans(x + int(1.4 * swatch), y + swatch // 4)))
    if args.run:
        text = kdb.Text(args.run, kdb.Trans(die.xMax(), legend_top - 7 * swatch))
        text.halign = kdb.HAlign.HAlignRight
        top.shapes(macro_layer).insert(text)
    frame = kdb.Box(die.xMin() - swatch, legend_top - 8 * swatch, die.xMax() + swatch, die.yMax() + swatch)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", f"{text_size / units:.3f}")
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = [(CORE_LAYER, CORE_COLOUR, "#606060")] \
        + [(UNIT_LAYER + number, fill, fill) for number, (_, _, fill) in enumerate(UNITS)] \
        + [(MACRO_LAYER, MACRO_COLOUR, "#ffffff"), (PIN_LAYER, "#ffffff", "#ffffff"),
           (BAND_LAYER_NUMBER, None, BAND_COLOUR)]
    # The last layer in the list is drawn on top.
    for number, fill, frame_colour in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = colour(frame_colour)
        node.width = 1
        if fill is None:
            node.dither_pattern = 1
            node.line_style = 2
        else:
            node.fill_color = colour(fill)
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = int(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
    print(f"picture: {args.png}, {args.width} x {height} px, {os.path.getsize(args.png) // 1024} kB")
    return 0


if __name__ == "__main__":
    # openroad -python turns every SystemExit into status 1, so the status is
    # handed to the shell directly.
    status = main()
    sys.stdout.flush()
    os._exit(status)
