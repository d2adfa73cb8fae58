"""Draw the wires that a metal-only fix added and removed, over the macros and
the cells that it took, from the base DEF and the fixed DEF."""

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from def_nets import net_entries, parse  # noqa: E402

base_path, fixed_path, lef_list, nets_path, taken_path, png_path = sys.argv[1:7]

# layer, colour and fill of each kind of shape
STYLE = {
    "die": (1, 0x808080, False),
    "macro": (2, 0x4060a0, True),
    "removed": (3, 0xe04040, True),
    "added": (4, 0x20c020, True),
    "cell": (5, 0xffc000, True),
}
WIDTH = 400


def sizes():
    """Macro and cell sizes from the LEFs, in database units."""
    result = {}
    for lef in open(lef_list).read().split():
        name = None
        for line in open(lef):
            if line.startswith("MACRO "):
                name = line.split()[1]
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if name and match:
                result[name] = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
    return result


def statements(lines, entries, name):
    first, last = entries[name]
    entry = "".join(lines[first:last + 1])
    body = entry.partition("+ ROUTED")[2]
    return {" ".join(part.replace(";", " ").split()) for part in re.split(r"\bNEW\b", body)} if body else set()


base = open(base_path).readlines()
fixed = open(fixed_path).readlines()
base_entries, fixed_entries = net_entries(base), net_entries(fixed)
names = [line.split()[0] for line in open(nets_path) if line.strip()]
taken = {line.strip() for line in open(taken_path) if line.strip()}
size = sizes()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("fix")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLE.items()}

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "".join(fixed[:200]), re.M)
top.shapes(layers["die"]).insert(kdb.Box(*(int(value) for value in die.groups())))

# macros and the taken spare cells, from the components
for line in fixed:
    match = re.match(r"^    - (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
    if not match:
        continue
    instance, master, x, y, orientation = match.groups()
    plain = instance.replace("\\", "")
    spare = re.match(r"spare_group\[(\d+)\]\.u_spare\.g_\w+\.u_(\w+)$", plain)
    if master.startswith("RM_IHPSG13"):
        kind = "macro"
    elif spare and f"{spare.group(1)} {spare.group(2)}" in taken:
        kind = "cell"
    else:
        continue
    width, height = size[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(layers[kind]).insert(kdb.Box(int(x), int(y), int(x) + width, int(y) + height))

# wires and vias that differ, drawn wider than they are so that they show
bounds = kdb.Box()
for name in names:
    before = statements(base, base_entries, name) if name in base_entries else set()
    after = statements(fixed, fixed_entries, name)
    for kind, texts in (("removed", before - after), ("added", after - before)):
        for number, text in enumerate(sorted(texts)):
            for piece in parse(number, text):
                x1, y1, x2, y2 = piece.geometry
                box = kdb.Box(x1 - WIDTH, y1 - WIDTH, x2 + WIDTH, y2 + WIDTH)
                top.shapes(layers[kind]).insert(box)
                bounds += box
if bounds.empty():
    sys.exit("no wire of the fix differs from the base")

layout_file = png_path.rsplit(".", 1)[0] + ".gds"
layout.write(layout_file)
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, False)
view.max_hier()
view.clear_layers()
for kind, (number, colour, filled) in STYLE.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
margin = 60000
area = bounds.enlarged(margin, margin)
view.zoom_box(kdb.DBox(area.left / 1000, area.bottom / 1000, area.right / 1000, area.top / 1000))
view.save_image(png_path, 1000, round(1000 * area.height() / area.width()))
print(f"{png_path}: {len(names)} nets, fix area {bounds.width() / 1000:.0f} x {bounds.height() / 1000:.0f} um")
