import os
import sys

import odb

# A copy of the routed database with one spare gate removed and another
# spare gate's dont_touch cleared.
source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
removed = block.findInst("spare_u_regfile_0_2")
cleared = block.findInst("spare_u_regfile_0_3")
if removed is None or cleared is None:
    print("spares_bad: the spare group spare_u_regfile_0 is not in the database")
    sys.stdout.flush()
    os._exit(1)
removed.setDoNotTouch(False)
odb.dbInst.destroy(removed)
cleared.setDoNotTouch(False)
odb.write_db(db, target)
print("removed spare_u_regfile_0_2, cleared dont_touch on spare_u_regfile_0_3")
sys.stdout.flush()
os._exit(0)
