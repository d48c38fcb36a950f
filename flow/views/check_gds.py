import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--masters", required=True, help="master, instance count and kind, one a line")
parser.add_argument("--allow-empty", default="", help="pattern of masters that have no layout")
parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block that must be merged")
args = parser.parse_args()

failures = []
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    failures.append(f"top cells {tops}, not {args.design}")
top = layout.cell(args.design)


def has_shapes(cell):
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        if any(not child.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            return True
    return False


# instances of each master, as the database and the layout count them
masters = {}
with open(args.masters) as lines:
    for line in lines:
        name, count, kind = line.split()
        masters[name] = int(count)
placed = {}
if top is not None:
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()

empty = []
for name, count in sorted(masters.items()):
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"{name} ({count} instances) has no cell")
        continue
    if placed.get(name, 0) != count:
        failures.append(f"{name}: {placed.get(name, 0)} instances in the layout, {count} in the database")
    if not has_shapes(cell):
        empty.append(name)
        if not fnmatch.fnmatch(name, args.allow_empty or "\0"):
            failures.append(f"{name} has no shapes")
others = sorted(name for name in placed if name not in masters)
print(f"  {args.design}: {layout.cells()} cells, {len(masters)} masters in the database, "
      f"{sum(masters.values())} instances, {len(others)} other cells placed at the top (vias)")
if empty:
    print(f"  {args.design}: empty cells, as the flow allows: {' '.join(empty)}")

# a hardened block's cell must hold that block's own layout
for item in args.block:
    name, path = item.split("=", 1)
    block = db.Layout()
    block.read(path)
    own = block.cell(name)
    merged = layout.cell(name)
    if own is None or merged is None:
        failures.append(f"{name} missing from {path if own is None else args.gds}")
        continue
    own_shapes = sum(own.shapes(layer).size() for layer in block.layer_indexes())
    merged_shapes = sum(merged.shapes(layer).size() for layer in layout.layer_indexes())
    own_children = sorted(block.cell(index).name for index in own.each_child_cell())
    merged_children = sorted(layout.cell(index).name for index in merged.each_child_cell())
    own_box = own.dbbox()
    merged_box = merged.dbbox()
    print(f"  {name}: {merged_shapes} shapes, {len(merged_children)} child cells and {merged.child_instances()} "
          f"instances in {args.design}; {own_shapes}, {len(own_children)} and {own.child_instances()} in its own GDS; "
          f"box {merged_box}")
    if (own_shapes, own_children, own.child_instances(), str(own_box)) != \
            (merged_shapes, merged_children, merged.child_instances(), str(merged_box)):
        failures.append(f"{name} in {args.design} differs from {path}")

for failure in failures[:20]:
    print(f"FAIL gds {args.design}: {failure}")
if len(failures) > 20:
    print(f"FAIL gds {args.design}: {len(failures) - 20} more differences")
if not failures:
    merged_note = f", {' '.join(item.split('=')[0] for item in args.block)} merged" if args.block else ""
    print(f"PASS gds {args.design}: a cell for every master, with the database's instance counts{merged_note}")
sys.exit(1 if failures else 0)
