"""Copy of a GDS with a planted change: an Activ rectangle (activ), one standard cell moved east
by one site (move-cell), or a Metal3 rectangle and a Via2 cut (metal).

usage: plant.py activ|move-cell|metal INPUT.gds OUTPUT.gds
"""

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")


def kit_layer(name):
    table = os.path.join(KIT, "libs.tech/klayout/tech/sg13g2.lyp")
    for entry in ElementTree.parse(table).getroot().iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = re.match(r"(\d+)/(\d+)", entry.findtext("source")).groups()
            return kdb.LayerInfo(int(layer), int(datatype))
    sys.exit(f"the kit's layer table has no {name}")


def site_width():
    lef = os.path.join(KIT, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    found = re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY", open(lef).read(), re.S)
    return float(found.group(1))


# The planted shape must reach past what the layout already draws there, or
# the flat layer would not change at all.
def plant(layout, top, name, box):
    layer = layout.layer(kit_layer(name))
    drawn = kdb.Region(top.begin_shapes_rec_overlapping(layer, box))
    uncovered = (kdb.Region(box) - drawn).area()
    if uncovered == 0:
        sys.exit(f"{name} already covers {box}")
    top.shapes(layer).insert(box)
    print(f"{name}: {box} added, {uncovered * layout.dbu ** 2:.3f} um2 of it new")


def main(mode, source, target):
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    micron = round(1 / layout.dbu)
    corner = top.bbox().p1

    if mode == "activ":
        plant(layout, top, "Activ.drawing", kdb.Box(corner.x + 2 * micron, corner.y + 2 * micron,
                                                     corner.x + 3 * micron, corner.y + 3 * micron))
    elif mode == "metal":
        plant(layout, top, "Metal3.drawing", kdb.Box(corner.x + 2 * micron, corner.y + 2 * micron,
                                                      corner.x + 6 * micron, corner.y + 2 * micron + 200))
        plant(layout, top, "Via2.drawing", kdb.Box(corner.x + 8 * micron, corner.y + 2 * micron,
                                                    corner.x + 8 * micron + 190, corner.y + 2 * micron + 190))
    elif mode == "move-cell":
        cells = sorted((instance for instance in top.each_inst()
                        if instance.cell.name.startswith("sg13g2_")
                        and not re.search(r"fill|decap|tap", instance.cell.name)),
                       key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
        if not cells:
            sys.exit(f"{source} places no standard cell")
        moved = cells[len(cells) // 2]
        step = round(site_width() * micron)
        before = moved.trans.disp
        moved.transform(kdb.Trans(step, 0))
        print(f"{moved.cell.name} at {before} moved east by {step} to {moved.trans.disp}")
    else:
        sys.exit(__doc__.strip())

    layout.write(target)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:4])
