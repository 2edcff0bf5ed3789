import os
import sys

import odb

SLVT_LEF = "lef/asap7sc7p5t_28_SL_1x_220121a.lef"

source, target = sys.argv[1], sys.argv[2]
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7"))
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()

# SLVT OVER THE LIMIT
# Two cells in five take their SLVT twin.
odb.read_lef(db, os.path.join(platform, SLVT_LEF))
swapped = 0
counted = 0
for inst in block.getInsts():
    master = inst.getMaster()
    # Spare gates are dont_touch, and the database refuses them a new master.
    if master.isBlock() or master.getType() != "CORE" or inst.isDoNotTouch():
        continue
    counted += 1
    name = master.getName()
    twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL") if name[-2:] in ("_L", "_R") else None
    if twin is not None and counted % 5 in (0, 2):
        inst.swapMaster(twin)
        swapped += 1
print(f"swapped {swapped} of {counted} cells to SLVT")

# WIRES WHERE NONE MAY BE
die = block.getDieArea()
middle = die.xMin() + die.dx() * 4 // 9 + die.dx() // 18
height = die.yMin() + die.dy() // 2
m7 = tech.findLayer("M7")
m8 = tech.findLayer("M8")

power = block.findNet("VDD")
strap = odb.dbSWire.create(power, "ROUTED")
odb.dbSBox.create(strap, m7, middle - 1000, die.yMin() + 5000, middle + 1000, die.yMax() - 5000, "STRIPE")
print(f"VDD strap on M7 at x {middle / block.getDbUnitsPerMicron():.2f} um")

for layer, net_name in ((m7, "layout_checks_band_net"), (m8, "layout_checks_m8_net")):
    net = odb.dbNet.create(block, net_name)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(middle - 20000, height)
    encoder.addPoint(middle + 20000, height)
    encoder.end()
    print(f"signal {net_name} routed on {layer.getName()}")

odb.write_db(db, target)
sys.stdout.flush()
os._exit(0)
