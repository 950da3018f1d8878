import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
with open(sys.argv[2], "w") as out:
    for inst in database.getChip().getBlock().getInsts():
        out.write(f"{inst.getName()}\n")
