#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

UTILIZATION_MAX = 52.0        # percent of the core, cells, taps and macros
MACRO_HALO = 1.08             # um of rows kept clear around every macro
PIN_CHANNEL = 5.0             # um free of macros on a table macro's pin side
PIN_LAYERS = {"north": {"M5"}, "south": {"M5"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
TOP_ROUTING_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
SCAN_CHAINS = 16
ASYNC_FLOPS = re.compile(r"^DFFASRHQN")   # reset synchronizers, no scan twin
PLAIN_FLOPS = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOPS = re.compile(r"^SDF")

FACTS_TCL = r"""
set platform $::env(PLATFORM_DIR)
foreach vt {L R} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CHECK_ODB)

# DATABASE FACTS
if {$::env(CHECK_MODE) eq "func"} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  proc box_um {box} {
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
      [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
  }

  puts "FACT die [box_um [$block getDieArea]]"
  puts "FACT core [box_um [$block getCoreArea]]"
  puts "FACT routing [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName] [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]"

  set scan_enable [$block findNet scan_en]
  # Port and repair buffers may stand between the port and a scan enable pin.
  proc source_net {net} {
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          puts "FACT supply_open $name [[$iterm getMTerm] getName]"
        }
      }
    }
    if {[$master isBlock]} {
      set pins_x 0.0
      set pins_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        set box [$iterm getBBox]
        set pins_x [expr {$pins_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pins_y [expr {$pins_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
      }
      puts "FACT macro $name [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box_um [$inst getBBox]] [expr {$pins_x / $count}] [expr {$pins_y / $count}]"
      continue
    }
    if {![$inst isPlaced]} {
      puts "FACT unplaced $name"
    }
    set master_name [$master getName]
    if {[regexp {^SDF} $master_name]} {
      if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
        puts "FACT scan_enable_open $name"
      }
    }
    puts "FACT cell $name $master_name [box_um [$inst getBBox]]"
  }
  puts "FACT cell_area $cell_area"

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "FACT pin [$bterm getName] [$net getSigType] [[$box getTechLayer] getName] [box_um $box]"
      }
    }
  }

  # Scan chains, from each scan_in through buffers to the SI pins and on to
  # a scan_out.
  proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found "port:[$bterm getName]"
      }
    }
    return $found
  }
  set visited [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set end none
    while {[llength $loads] == 1} {
      set load [lindex $loads 0]
      if {[string match port:* $load]} {
        set end [string range $load 5 end]
        break
      }
      set inst [$load getInst]
      if {[dict exists $visited [$inst getName]]} {
        set end loop
        break
      }
      dict set visited [$inst getName] $chain
      incr length
      set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {[llength $loads] != 1} {
      set end "fork_[llength $loads]"
    }
    puts "FACT chain $chain $length $end"
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
      incr missing
    }
  }
  puts "FACT chain_missing $missing"

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts "FACT obstruction [[$box getTechLayer] getName] [box_um $box]"
  }

  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "FACT grid_error $net [string map {\n { }} $message]"
    }
  }
}

# CONSTRAINTS
# A name that matches nothing is a warning while the file is read.
puts "FACT sdc_begin $::env(CHECK_MODE)"
read_sdc $::env(CHECK_SDC)
puts "FACT sdc_end $::env(CHECK_MODE)"
if {$::env(CHECK_MODE) eq "func"} {
  puts "FACT setup_begin"
  check_setup -verbose
  # check_setup does not count an output that has no output delay.
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -unconstrained -path_delay max] {
      if {[get_property $path endpoint_clock] eq "NULL"} {
        puts "unconstrained output [get_full_name $port]"
      }
    }
  }
  puts "FACT setup_end"
}
puts "FACT done"
"""


def run_openroad(odb, mode, sdc):
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", os.path.join(env.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    env["CHECK_ODB"] = odb
    env["CHECK_MODE"] = mode
    env["CHECK_SDC"] = sdc
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(FACTS_TCL)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", script.name],
                                env=env, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or "FACT done" not in lines:
        print("\n".join(lines[-30:]))
        return None
    return lines


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, die, tolerance=0.01):
    if box[0] <= die[0] + tolerance:
        return "west"
    if box[2] >= die[2] - tolerance:
        return "east"
    if box[1] <= die[1] + tolerance:
        return "south"
    if box[3] >= die[3] - tolerance:
        return "north"
    return "inside"


def pin_side_of_macro(box, pins_x, pins_y):
    distances = {"west": pins_x - box[0], "east": box[2] - pins_x, "south": pins_y - box[1], "north": box[3] - pins_y}
    return min(distances, key=distances.get)


def expected_pin_side(name):
    if re.match(r"(s_lane\d_|core_clk|core_rst_n|s_tone_en)", name):
        return "south"
    if re.match(r"(n_data|n_valid|n_frame)", name):
        return "north"
    if name.startswith("w_"):
        return "west"
    if re.match(r"(scan_|test_mode)", name):
        return "east"
    return None


def judge(lines):
    failures = []
    facts = [line.split()[1:] for line in lines if line.startswith("FACT ")]
    die = core = None
    macros = []
    cells = []
    pins = []
    obstructions = []
    chains = []
    chain_missing = None
    for fact in facts:
        kind, rest = fact[0], fact[1:]
        if kind == "die":
            die = [float(v) for v in rest]
        elif kind == "core":
            core = [float(v) for v in rest]
        elif kind == "routing":
            if rest[1] != TOP_ROUTING_LAYER:
                failures.append(f"top routing layer is {rest[1]}, not {TOP_ROUTING_LAYER}")
            print(f"routing layers: {rest[0]} to {rest[1]}")
        elif kind == "macro":
            macros.append({"name": rest[0], "master": rest[1], "orient": rest[2], "status": rest[3],
                           "box": [float(v) for v in rest[4:8]], "pins": (float(rest[8]), float(rest[9]))})
        elif kind == "cell":
            cells.append((rest[0], rest[1], [float(v) for v in rest[2:6]]))
        elif kind == "cell_area":
            cell_area = float(rest[0])
        elif kind == "pin":
            pins.append((rest[0], rest[1], rest[2], [float(v) for v in rest[3:7]]))
        elif kind == "obstruction":
            obstructions.append((rest[0], [float(v) for v in rest[1:5]]))
        elif kind == "supply_open":
            failures.append(f"supply pin {rest[1]} of {rest[0]} is not on its supply net")
        elif kind == "unplaced":
            failures.append(f"{rest[0]} is not placed")
        elif kind == "scan_enable_open":
            failures.append(f"scan flop {rest[0]} has its SE pin off scan_en")
        elif kind == "chain":
            chains.append((int(rest[0]), int(rest[1]), rest[2]))
        elif kind == "chain_missing":
            chain_missing = int(rest[0])
        elif kind == "grid_error":
            failures.append(f"power grid of {rest[0]}: {' '.join(rest[1:])}")
    if die is None or core is None:
        return ["the database gave no outline"]

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / core_area
    print(f"utilization: {utilization:.1f}% of {core_area:.0f} um2 (limit {UTILIZATION_MAX}%)")
    if utilization > UTILIZATION_MAX:
        failures.append(f"utilization {utilization:.1f}% is over {UTILIZATION_MAX}%")

    # MACROS
    tables = sorted([m for m in macros if m["master"] == "fakeregfile_128x64"], key=lambda m: (m["box"][0], m["box"][1]))
    records = [m for m in macros if m["master"] == "fakeram7_128x64"]
    print(f"macros: {len(tables)} table, {len(records)} record")
    if len(tables) != 8 or len(records) != 4:
        failures.append(f"expected 8 table and 4 record macros, found {len(tables)} and {len(records)}")
    for macro in macros:
        box = macro["box"]
        name = macro["name"]
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"macro {name} is {macro['status']}, not fixed")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            failures.append(f"macro {name} lies outside the core")
        for other in macros:
            if other["name"] < name and overlaps(box, other["box"]):
                failures.append(f"macros {name} and {other['name']} overlap")
        macro["pin_side"] = pin_side_of_macro(box, *macro["pins"])
        halo = [box[0] - MACRO_HALO + 0.01, box[1] - MACRO_HALO + 0.01, box[2] + MACRO_HALO - 0.01, box[3] + MACRO_HALO - 0.01]
        for cell_name, master, cell_box in cells:
            if overlaps(halo, cell_box):
                failures.append(f"cell {cell_name} sits in the keep-out of {name}")
                break
    for table in tables:
        box = table["box"]
        if box[3] - box[1] <= box[2] - box[0]:
            failures.append(f"table macro {table['name']} does not stand upright ({table['orient']})")
        wanted = "east"
        if table["pin_side"] != wanted:
            failures.append(f"table macro {table['name']} faces {table['pin_side']}, not {wanted} towards its slot logic")
        if table["pin_side"] == "east":
            channel = [box[2], box[1], box[2] + PIN_CHANNEL, box[3]]
        else:
            channel = [box[0] - PIN_CHANNEL, box[1], box[0], box[3]]
        if channel[0] < core[0] or channel[2] > core[2]:
            failures.append(f"pin channel of {table['name']} leaves the core")
        for other in macros:
            if other is not table and overlaps(channel, other["box"]):
                failures.append(f"pin channel of {table['name']} is blocked by {other['name']}")
    if records:
        for record in records:
            if record["box"][0] < max(t["box"][2] for t in tables):
                failures.append(f"record macro {record['name']} is not east of the lane columns")
            if record["pin_side"] != "west":
                failures.append(f"record macro {record['name']} faces {record['pin_side']}, not west towards the solver")

    # PINS
    sides = {}
    for name, sig_type, layer, box in pins:
        side = side_of(box, die)
        if sig_type in ("POWER", "GROUND"):
            if layer != SUPPLY_PIN_LAYER:
                failures.append(f"supply pin {name} is on {layer}, not {SUPPLY_PIN_LAYER}")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        sides.setdefault(base, set()).add(side)
        wanted = expected_pin_side(name)
        if side == "inside":
            failures.append(f"pin {name} is not on the die edge")
        elif wanted and side != wanted:
            failures.append(f"pin {name} is on the {side} edge, not {wanted}")
        if side in PIN_LAYERS and layer not in PIN_LAYERS[side]:
            failures.append(f"pin {name} on the {side} edge is on {layer}")
    supply_names = {name for name, sig_type, _, _ in pins if sig_type in ("POWER", "GROUND")}
    for net in ("VDD", "VSS"):
        if net not in supply_names:
            failures.append(f"supply net {net} has no block pin")
    if tables:
        for name, sig_type, layer, box in pins:
            match = re.match(r"s_lane(\d)_", name)
            lane = int(match.group(1)) if match else None
            nmatch = re.match(r"n_data\[(\d+)\]", name)
            if nmatch:
                lane = (int(nmatch.group(1)) // 16) % 4
            if lane is None or len(tables) != 8:
                continue
            x0 = tables[2 * lane]["box"][0] - MACRO_HALO - 0.5
            x1 = x0 + (die[2] - die[0]) / 6 + 1.0
            centre = (box[0] + box[2]) / 2
            if not x0 <= centre <= x1:
                failures.append(f"pin {name} at x={centre:.2f} is outside lane {lane}'s column ({x0:.2f} to {x1:.2f})")
    print(f"pins: {len(pins)} shapes on {len(sides)} ports")

    # M7 BANDS
    width = die[2] - die[0]
    m7 = [box for layer, box in obstructions if layer == "M7"]
    for start in (1, 4, 7):
        x0 = die[0] + start * width / 9
        x1 = die[0] + (start + 1) * width / 9
        covered = any(b[0] <= x0 + 0.01 and b[2] >= x1 - 0.01 and b[1] <= die[1] + 0.01 and b[3] >= die[3] - 0.01 for b in m7)
        if not covered:
            failures.append(f"M7 band {x0:.2f} to {x1:.2f} um is not obstructed over the die height")
    print(f"M7 obstructions: {len(m7)}")

    # SCAN
    plain = [c for c in cells if PLAIN_FLOPS.match(c[1]) and not ASYNC_FLOPS.match(c[1])]
    scan = [c for c in cells if SCAN_FLOPS.match(c[1])]
    asynchronous = [c for c in cells if ASYNC_FLOPS.match(c[1])]
    print(f"flops: {len(scan)} scan, {len(asynchronous)} reset synchronizer, {len(plain)} plain")
    for name, master, _ in plain[:20]:
        failures.append(f"flop {name} ({master}) has no scan mux")
    if len(plain) > 20:
        failures.append(f"... and {len(plain) - 20} more plain flops")
    if len(chains) != SCAN_CHAINS or chain_missing is None:
        failures.append(f"{len(chains)} scan chains traced, {SCAN_CHAINS} expected")
    for chain, length, end in chains:
        if end != f"scan_out[{chain}]":
            failures.append(f"scan chain {chain} ends at {end} after {length} flops, not at scan_out[{chain}]")
    if chain_missing:
        failures.append(f"{chain_missing} scan flops are on no chain")
    print(f"scan chains: {len(chains)}, lengths {' '.join(str(c[1]) for c in chains)}")

    # CONSTRAINTS
    section = None
    for line in lines:
        if line.startswith("FACT sdc_begin"):
            section = "sdc " + line.split()[2]
        elif line.startswith("FACT sdc_end") or line.startswith("FACT setup_end"):
            section = None
        elif line.startswith("FACT setup_begin"):
            section = "setup"
        elif section and section.startswith("sdc") and ("WARNING" in line or "Warning" in line or "ERROR" in line or "Error" in line):
            failures.append(f"{section}: {line.strip()}")
        elif section == "setup" and line.strip():
            failures.append(f"check_setup: {line.strip()}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Floorplan, scan and constraint check of a placed kcal database.")
    parser.add_argument("odb")
    parser.add_argument("--sdc-func", default="constraints/kcal_func.sdc")
    parser.add_argument("--sdc-shift", default="constraints/kcal_shift.sdc")
    args = parser.parse_args()
    for path in (args.odb, args.sdc_func, args.sdc_shift):
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1

    lines = []
    for mode, sdc in (("func", args.sdc_func), ("shift", args.sdc_shift)):
        output = run_openroad(args.odb, mode, sdc)
        if output is None:
            print(f"FAIL: OpenROAD did not finish the check in mode {mode}")
            return 1
        lines += output

    failures = judge(lines)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
