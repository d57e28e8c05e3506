import sys

import odb

# One INVx2 of the ECO's final database becomes the banned INVx1, in place.
path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
inverter = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "INVx2_ASAP7_75t_L")
inverter.swapMaster(database.findMaster("INVx1_ASAP7_75t_L"))
odb.write_db(database, path)
print(f"planted INVx1_ASAP7_75t_L at {inverter.getName()}")
