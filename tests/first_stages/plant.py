"""Bad input for the first stage check: one first stage also drives a scan input."""

import fnmatch
import os
import sys

import odb

database = odb.read_db(odb.dbDatabase.create(), os.environ["PLANT_SOURCE"])
block = database.getChip().getBlock()
first_stage = next(inst for inst in block.getInsts()
                   if fnmatch.fnmatchcase(inst.getName(), "*_pointer_sync.first_stage*"))
scan_flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
output = next(iterm.getNet() for iterm in first_stage.getITerms() if iterm.isOutputSignal())
scan_input = scan_flop.findITerm("SI")
scan_input.disconnect()
scan_input.connect(output)
print(f"{first_stage.getName()} now also drives {scan_flop.getName()}/SI")
odb.write_db(database, os.environ["PLANT_TARGET"])
sys.exit(0)
