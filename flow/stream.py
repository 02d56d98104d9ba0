# ------------------------------------------------------------------
# stream.py   GDS from the final DEF with cell and SRAM layouts
# ------------------------------------------------------------------

import collections
import os
import sys

import klayout.db as db

top = os.environ["TOP"]
out = os.environ["OUT"]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
sram = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# LEF and DEF reading
# The LEF files are named by absolute path, since paths in the kit's
# layer properties count from the DEF's folder and a miss only warns.
# The map puts pin shapes on datatype 2 and their labels on 25, which the
# decks read as pins.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/sg13g2.map"
config.macro_resolution_mode = 1
config.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/" + sram + ".lef",
] + [os.path.abspath(lef) for lef in os.environ.get("BLOCK_LEFS", "").split()]
layout = db.Layout()
layout.read(out + "/final.def", options)
top_cell = layout.cell(top)

# Cell layouts
# The LEF abstracts are emptied and the kit's GDS fills them, and that of
# each hardened partition at the top. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
layout.read(kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout.read(kit + "/sg13g2_sram/gds/" + sram + ".gds")
for block in os.environ.get("BLOCK_GDS", "").split():
    layout.read(block)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

# Checks
# No placed cell may stay empty (the SRAM's own bit-cell kit holds empty
# cells by design), the top must hold every component of the DEF, and every
# pin of the DEF needs its label.
failed = 0
for index in stream.top_cell().each_child_cell():
    cell = stream.cell(index)
    if cell.is_empty():
        print("stream: cell %s has no layout" % cell.name)
        failed += 1

placed = collections.Counter()
pins = set()
with open(out + "/final.def") as lines:
    section = None
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            placed[words[2]] += 1
        elif section == "PINS" and words[:1] == ["-"]:
            pins.add(words[1])
streamed = collections.Counter()
for instance in stream.top_cell().each_inst():
    if not instance.cell.name.startswith("VIA"):
        streamed[instance.cell.name] += instance.size()
for name in sorted(set(placed) | set(streamed)):
    if placed[name] != streamed[name]:
        print("stream: %s placed %d times, streamed %d" % (name, placed[name], streamed[name]))
        failed += 1

labels = set()
for index in stream.layer_indexes():
    if stream.get_info(index).datatype == 25:
        for shape in stream.top_cell().shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
for name in sorted(pins - labels):
    print("stream: pin %s has no label" % name)
    failed += 1
print("stream: %d cells, %d instances, %d of %d pins labelled" % (len(streamed), sum(streamed.values()), len(pins & labels), len(pins)))
if failed:
    sys.exit("stream: %d faults" % failed)

stream.write(out + "/" + top + ".gds")
