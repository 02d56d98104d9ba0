# ------------------------------------------------------------------
# handoff_layout_bad.py   Partition GDS with one instance taken out
# ------------------------------------------------------------------

import sys

import klayout.db as db

# Usage: handoff_layout_bad.py PARTITION_GDS BAD_GDS
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.cell("dtp_quad")
first = min(cell.each_inst(), key=lambda instance: (instance.cell.name, str(instance.trans)))
print(f"taken out: {first.cell.name} at {first.trans}")
cell.erase(first)
layout.write(target)
