# ------------------------------------------------------------------
# check_handoff_layout.py   Partition layout in the top GDS
# ------------------------------------------------------------------

import collections
import sys
from pathlib import Path

import klayout.db as db

# Usage: check_handoff_layout.py TOP_GDS PARTITION_GDS PARTITION
top_gds, partition_gds, partition = sys.argv[1:4]


# Instances and shapes of the partition cell itself, as counted lines
def contents(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(partition)
    if cell is None or cell.is_empty():
        print(f"FAIL layout {partition} in {Path(path).name}: no such cell or no layout")
        sys.exit(1)
    instances = collections.Counter(f"{instance.cell.name} {instance.trans}" for instance in cell.each_inst())
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[f"{info.layer}/{info.datatype} {shape}"] += 1
    return instances, shapes


# The top must merge exactly the partition layout that goes with the
# partition's netlist, parasitics and views.
top_instances, top_shapes = contents(top_gds)
own_instances, own_shapes = contents(partition_gds)
instances = sum(((top_instances - own_instances) + (own_instances - top_instances)).values())
shapes = sum(((top_shapes - own_shapes) + (own_shapes - top_shapes)).values())
where = f"{partition} in {Path(top_gds).name} against {Path(partition_gds).name}"
if instances or shapes:
    print(f"FAIL layout {where}: {instances} of its instances and {shapes} of its shapes differ")
    sys.exit(1)
print(f"PASS layout {where}: {sum(own_instances.values())} instances, {sum(own_shapes.values())} shapes")
