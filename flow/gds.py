import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the kit's cell layouts.")
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--counts", required=True, help="instances by master and vias, from the database")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# reader options
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
# relative LEF paths would be taken from the DEF's folder, and a via whose LEF is not found is dropped with a warning
config.lef_files = [os.path.abspath(path) for path in args.lef]
# by default the reader also takes every LEF beside the DEF, the block's own abstract among them
config.read_lef_with_def = False
via_prefix = config.via_cellname_prefix
options.lefdef_config = config

# the router ends some wires with a stub of a few nm and no extension, which the reader drops while
# joining the path, so such a stub is folded into the point before it, or given the default extension
# where a via stands on its end
def fold_stubs(text):
    point = r"\( (\S+) (\S+)(?: (\S+))? \)"
    stub = re.compile(point + r"\s+\( (\S+) (\S+) 0 \)(?=(\s+(VIA\S*|NEW|;)))")
    wire_start = re.compile(r"(ROUTED|NEW|FIXED|COVER)\s+\S+\s+$")
    folded = []
    def fold(match):
        x0, y0, extension, x1, y1, _, following = match.groups()
        moves = [abs(int(b) - int(a)) for a, b in ((x0, x1), (y0, y1)) if "*" not in (a, b)]
        # a wire that is nothing but the stub stays as it is
        start = wire_start.search(match.string, max(0, match.start() - 20), match.start())
        if start or extension is not None or len(moves) != 1 or moves[0] > 10:
            return match.group(0)
        folded.append(match.start())
        if following.startswith("VIA"):
            return f"( {x0} {y0} ) ( {x1} {y1} )"
        return f"( {x0} {y0} )"
    return stub.sub(fold, text), len(folded)

with open(args.def_file) as source:
    folded, count = fold_stubs(source.read())
folded_def = args.out + ".def"
with open(folded_def, "w") as target:
    target.write(folded)
layout = db.Layout()
layout.read(folded_def, options)
os.remove(folded_def)
print(f"gds: {count} wire stubs folded")
top = layout.cell(args.design)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.design}")

# cell layouts replace the LEF views
library = db.Layout()
for path in args.gds:
    library.read(path)
drawn = {cell.name for cell in library.each_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in args.gds:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
# no write time in the library header, so that the file's hash names the layout
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)

# the written file against the database
expected = collections.Counter()
blocks = set()
vias = 0
with open(args.counts) as counts:
    for line in counts:
        kind, *fields = line.split()
        if kind == "vias":
            vias = int(fields[0])
        else:
            expected[fields[0]] = int(fields[1])
            if kind == "block":
                blocks.add(fields[0])

result = db.Layout()
result.read(args.out)
top = result.cell(args.design)
placed = collections.Counter()
streamed_vias = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(via_prefix):
        streamed_vias += instance.size()
    else:
        placed[name] += instance.size()

findings = []
for name in sorted(set(expected) | set(placed)):
    if placed[name] != expected[name]:
        findings.append(f"{name}: {placed[name]} instances, the database has {expected[name]}")
if streamed_vias != vias:
    findings.append(f"{streamed_vias} vias, the database has {vias}")
# the SRAMs have no layout in the kit, so their cells stay empty, and signoff reads them as black boxes
# with the LEF's pins: pins drawn into these cells would be checked as metal, and at 24 nm they break the M4 rules
black_boxes = sorted(name for name in placed if name in blocks and name not in drawn)
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        findings.append(f"cell {cell.name} is empty")
for name in placed:
    if name not in drawn and name not in blocks:
        findings.append(f"cell {name} has no layout in the kit")

for finding in findings:
    print(f"gds: {finding}")
print(f"gds: {sum(placed.values())} instances of {len(placed)} cells, {streamed_vias} vias; "
      f"black boxes {', '.join(black_boxes) or 'none'}")
sys.exit(1 if findings else 0)
