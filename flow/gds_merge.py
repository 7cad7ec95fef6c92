# ============================================================================
#  gds_merge.py                    Final DEF and cell layouts into one GDS
# ============================================================================

# Run with klayout -zz -r, which sets the names below from its -rd options:
# def_file, out_file, tech_file, lef_files, gds_files and allow_empty.

import re
import sys

import pya

lef_list = lef_files.split()
gds_list = gds_files.split()
empty_pattern = re.compile(allow_empty)

macros = set()
for path in lef_list:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])

# The technology's own LEF list counts from the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning. The LEF files are
# therefore given by their full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells = pya.Layout()
for path in gds_list:
    cells.read(path)

# Each cell of the design that the GDS files hold replaces its LEF view.
# A cell without one keeps its abstract only if the pattern allows it.
replaced = 0
kept = []
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    source = cells.cell(cell.name)
    if source is None:
        (kept if empty_pattern.fullmatch(cell.name) else missing).append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

print(f"gds_merge: {replaced} cells from GDS, abstracts kept for {sorted(kept)}")
if missing:
    print(f"gds_merge: no layout for {sorted(missing)}")
    sys.exit(1)

layout.write(out_file)
print(f"gds_merge: wrote {out_file}")
