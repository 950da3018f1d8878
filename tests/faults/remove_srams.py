import sys

import odb

# Deliberate test bug: both staging register files and one bank leave the start database.
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
macros = [inst for inst in db.getChip().getBlock().getInsts() if inst.getMaster().isBlock()]
removed = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
removed += [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"][:1]
if len(removed) != 3:
    sys.exit(f"{sys.argv[1]}: {len(removed)} SRAMs found to remove, expected 3")
for inst in removed:
    odb.dbInst.destroy(inst)
odb.write_db(db, sys.argv[1])
print(f"removed {len(removed)} SRAMs")
