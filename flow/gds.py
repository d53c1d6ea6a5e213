import re
import sys

import pya

lyt = f"{platform}/KLayout/asap7.lyt"
def_file = f"{build}/6_final.def"
out_file = f"{build}/6_final.gds"

# The .lyt names its LEF relative to the DEF's folder, which loses the vias of a DEF written
# elsewhere, so every LEF is given by its full path.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts.split()]
lefs += [f"{platform}/lef/{macro}.lef" for macro in macros.split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# The router ends some wires with a stub of a few nanometres and no extension, starting where
# another wire of the net ends. KLayout joins the two into one path with the stub's end, so
# where the other wire had the default extension that metal is lost (8 M2 wires of run 7,
# which signoff's lvs found missing from the GDS). Such a stub lies inside that extension and
# is left out of the copy of the DEF that is streamed. Next to a wire that ends with no
# extension the joined path is whole, so the stub stays (run 11 lost one by dropping it).
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
wiring = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) (\(.*\))\s*$")


def statement_points(line):
    match = wiring.match(line)
    if not match or "RECT" in line or "VIRTUAL" in line:
        return None, []
    points = []
    x = y = None
    for px, py, ext in point.findall(match.group(2)):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y, None if ext == "" else int(ext)))
    if point.sub("", match.group(2)).strip():
        return match.group(1), points[:1]
    return match.group(1), points


def net_stubs(lines):
    ends = []
    stubs = []
    for index, line in enumerate(lines):
        layer, points = statement_points(line)
        if len(points) < 2:
            continue
        first, second, last, before = points[0], points[1], points[-1], points[-2]
        ends.append((index, layer, first[:2], first[2], first[1] == second[1]))
        ends.append((index, layer, last[:2], last[2], last[1] == before[1]))
        horizontal = first[1] == second[1]
        length = abs(second[0] - first[0]) + abs(second[1] - first[1])
        if len(points) == 2 and first[2] is None and second[2] == 0 and length < 9:
            stubs.append((index, layer, first[:2], horizontal))
    drops = []
    for index, layer, start, horizontal in stubs:
        for other, other_layer, end, ext, other_horizontal in ends:
            if other != index and other_layer == layer and end == start and ext is None and other_horizontal == horizontal:
                drops.append(index)
                break
    return drops


with open(def_file) as stream:
    lines = stream.read().split("\n")
dropped = 0
net_start = None
in_nets = False
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    elif in_nets and line.startswith("    - "):
        net_start = number
    if in_nets and net_start is not None and line.rstrip().endswith(";"):
        block = lines[net_start : number + 1]
        for index in net_stubs(block):
            row = net_start + index
            lines[row] = lines[row][: lines[row].index(")") + 1]
            dropped += 1
        net_start = None
print(f"{dropped} wire stubs inside the end extension before them left out")
text = "\n".join(lines)
streamed = f"{build}/6_final_gds.def"
with open(streamed, "w") as stream:
    stream.write(text)

layout = pya.Layout()
layout.read(streamed, options)
top_index = layout.cell(design).cell_index()

# cell views from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts.split():
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM macros ship no GDS and stay as empty cells under their own names.
errors = 0
black_boxes = set(macros.split())
for cell in result.each_cell():
    if cell.is_empty():
        if cell.name in black_boxes:
            print(f"black box {cell.name}")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"wrote {out_file}, {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
