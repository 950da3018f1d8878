import sys

import odb

# Deliberate test bug: one east stream pin moves one M4 track north of its west partner.
path, name = sys.argv[1], sys.argv[2]
db = odb.read_db(odb.dbDatabase.create(), path)
block = db.getChip().getBlock()
bterm = block.findBTerm(name)
if bterm is None:
    sys.exit(f"{path} has no port {name}")
pitch = block.getTech().findLayer("M4").getPitch()
for bpin in bterm.getBPins():
    for box in bpin.getBoxes():
        layer = box.getTechLayer()
        shape = (box.xMin(), box.yMin() + pitch, box.xMax(), box.yMax() + pitch)
        odb.dbBox.destroy(box)
        odb.dbBox_create(bpin, layer, *shape)
odb.write_db(db, path)
print(f"moved {name} by {pitch} database units")
