import sys

import odb

# Deliberate test bug: two of every five LVT cells take their SLVT twin, which has the same outline.
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
swapped = 0
for index, inst in enumerate(db.getChip().getBlock().getInsts()):
    name = inst.getMaster().getName()
    twin = masters.get(name[:-2] + "_SL") if name.endswith("75t_L") else None
    if twin is not None and index % 5 < 2 and inst.swapMaster(twin):
        swapped += 1
if not swapped:
    sys.exit(f"{sys.argv[1]}: no cell was swapped")
odb.write_db(db, sys.argv[1])
print(f"swapped {swapped} cells")
