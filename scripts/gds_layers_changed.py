"""Layers of a changed GDS whose flat geometry differs from a reference GDS, for a metal-only ECO.

usage: gds_layers_changed.py REFERENCE.gds CHANGED.gds REPORT.txt [DECLARED]

DECLARED is a comma-separated list of the masks that the change may touch,
such as Via1,Metal2,Via2,Metal3; any other metal or via mask that differs then fails.
"""

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as kdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Pin, text and label datatypes mark the layout for LVS and extraction and
# make no mask, so a change there alone is listed apart from the masks.
MARKS = {"pin", "text", "label"}


def kit_layers():
    """(layer, datatype) to kit name, such as (30, 0) to Metal3.drawing."""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source and "." in name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def instance_key(names, instance):
    key = (names[instance.cell_index], instance.cplx_trans.to_s())
    if instance.is_regular_array():
        key += (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
    return key


def instances(layout, cell):
    names = {index: layout.cell_name(index) for index in range(layout.cells())}
    found = {}
    for instance in cell.each_inst():
        found.setdefault(instance_key(names, instance), []).append(instance)
    return found


def own_texts(cell, layer):
    return Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                   for shape in cell.shapes(layer).each(kdb.Shapes.STexts))


class Side:
    """One of the two layouts, with flattened texts cached by cell and layer."""

    def __init__(self, path):
        self.layout, self.top = read(path)
        self.texts = {}

    def layer(self, info):
        return self.layout.layer(info)

    def cell_texts(self, cell_index, layer):
        key = (cell_index, layer)
        if key not in self.texts:
            iterator = self.layout.cell(cell_index).begin_shapes_rec(layer)
            iterator.shape_flags = kdb.Shapes.STexts
            found = []
            while not iterator.at_end():
                shape = iterator.shape()
                position = iterator.trans() * (kdb.Point() + shape.text_pos)
                found.append((shape.text_string, position))
                iterator.next()
            self.texts[key] = found
        return self.texts[key]

    def instance_texts(self, instance, layer):
        found = Counter()
        for trans in instance.cell_inst.each_cplx_trans():
            for text, position in self.cell_texts(instance.cell_index, layer):
                moved = trans * position
                found[(text, moved.x, moved.y)] += 1
        return found


def compare_cells(reference, changed, layers):
    """Cells of both layouts by name: missing, added, and the layers in which a cell's own
    shapes differ. A cell also counts as changed when its instances or a child changed."""
    reference_names = {cell.name: cell for cell in reference.layout.each_cell()}
    changed_names = {cell.name: cell for cell in changed.layout.each_cell()}
    own = {}
    for name in sorted(reference_names.keys() & changed_names.keys()):
        if name == reference.top.name:
            continue
        left, right = reference_names[name], changed_names[name]
        differing = []
        for info in layers:
            left_layer, right_layer = reference.layer(info), changed.layer(info)
            if left.shapes(left_layer).is_empty() and right.shapes(right_layer).is_empty():
                continue
            shapes = kdb.Region(left.shapes(left_layer)) ^ kdb.Region(right.shapes(right_layer))
            if not shapes.is_empty() or own_texts(left, left_layer) != own_texts(right, right_layer):
                differing.append(info)
        own[name] = differing

    changed_cells = {}

    def is_changed(name):
        if name not in changed_cells:
            left, right = reference_names[name], changed_names[name]
            left_instances = {key: len(found) for key, found in instances(reference.layout, left).items()}
            right_instances = {key: len(found) for key, found in instances(changed.layout, right).items()}
            children = {key[0] for key in left_instances}
            changed_cells[name] = bool(own[name]) or left_instances != right_instances \
                or any(child not in changed_names or is_changed(child) for child in children)
        return changed_cells[name]

    for name in own:
        is_changed(name)
    missing = sorted(reference_names.keys() - changed_names.keys())
    added = sorted(changed_names.keys() - reference_names.keys())
    return own, changed_cells, missing, added


def differing_instances(top_instances, changed_cells):
    """Instances of the top cell found in one layout only, or of a cell that changed,
    by cell index in each layout."""
    left_instances, right_instances = top_instances
    extra_left, extra_right = {}, {}
    for key in left_instances.keys() | right_instances.keys():
        left_found = left_instances.get(key, [])
        right_found = right_instances.get(key, [])
        if not changed_cells.get(key[0], True):
            common = min(len(left_found), len(right_found))
            left_found, right_found = left_found[common:], right_found[common:]
        for extra, found in ((extra_left, left_found), (extra_right, right_found)):
            for instance in found:
                extra.setdefault(instance.cell_index, []).append(instance)
    return extra_left, extra_right


def compare_layer(reference, changed, info, extra):
    """Flat XOR of one layer on the top cell, with its area in um2, its number of
    pieces and the number of texts that differ."""
    left_layer, right_layer = reference.layer(info), changed.layer(info)
    left_top, right_top = reference.top, changed.top

    # Only the top cell's own shapes and the instances that differ can change
    # the flat layer, so both layouts are flattened inside their footprint only.
    footprint = kdb.Region(left_top.shapes(left_layer)) ^ kdb.Region(right_top.shapes(right_layer))
    left_texts = own_texts(left_top, left_layer)
    right_texts = own_texts(right_top, right_layer)
    for side, found, texts, layer in ((reference, extra[0], left_texts, left_layer),
                                      (changed, extra[1], right_texts, right_layer)):
        for cell_index, group in found.items():
            if side.layout.cell(cell_index).bbox(layer).empty():
                continue
            for instance in group:
                footprint.insert(instance.bbox(layer))
            if side.cell_texts(cell_index, layer):
                for instance in group:
                    texts.update(side.instance_texts(instance, layer))
    footprint.merge()

    difference = kdb.Region()
    if not footprint.is_empty():
        left_flat = kdb.Region(kdb.RecursiveShapeIterator(reference.layout, left_top, left_layer, footprint, False))
        right_flat = kdb.Region(kdb.RecursiveShapeIterator(changed.layout, right_top, right_layer, footprint, False))
        difference = (left_flat & footprint) ^ (right_flat & footprint)
        difference.merge()
    text_count = sum(((left_texts - right_texts) + (right_texts - left_texts)).values())
    area = difference.area() * reference.layout.dbu ** 2
    return area, difference.count(), text_count


def main(reference_path, changed_path, report_path, declared=None):
    start = time.time()
    lines = []
    failures = []

    def say(line=""):
        lines.append(line)

    def write_report():
        say()
        lines.extend("FAIL: " + line for line in failures)
        say("FAIL" if failures else "PASS")
        say(f"run time {time.time() - start:.1f} s")
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1 if failures else 0

    def fail(line):
        failures.append(line)

    say("Mask changes")
    say(f"reference {reference_path}")
    say(f"changed   {changed_path}")

    # kit layer table
    try:
        names = kit_layers()
    except Exception as error:
        fail(f"cannot read the kit's layer table: {error}")
        return write_report()
    kit_bases = {name.split(".")[0] for name in names.values()}
    absent = [name for name in METALS + VIAS if name not in kit_bases]
    if absent:
        fail(f"the kit's layer table has no {', '.join(absent)}")
        return write_report()
    routing = set(METALS + VIAS)

    # both layouts
    sides = []
    for path in (reference_path, changed_path):
        try:
            sides.append(Side(path))
        except Exception as error:
            fail(f"cannot read {path}: {error}")
    if failures:
        return write_report()
    reference, changed = sides
    if reference.layout.dbu != changed.layout.dbu:
        fail(f"database units differ: {reference.layout.dbu} and {changed.layout.dbu} um")
    if reference.top.name != changed.top.name:
        fail(f"top cells differ: {reference.top.name} and {changed.top.name}")
    if failures:
        return write_report()
    say(f"top cell  {reference.top.name}")

    infos = {}
    for side in sides:
        for index in side.layout.layer_indexes():
            info = side.layout.get_info(index)
            infos[(info.layer, info.datatype)] = kdb.LayerInfo(info.layer, info.datatype)
    layers = [infos[key] for key in sorted(infos)]

    def name_of(info):
        return names.get((info.layer, info.datatype), "(not in the kit's table)")

    def is_routing(info):
        return name_of(info).split(".")[0] in routing

    # cells
    own, changed_cells, missing, added = compare_cells(reference, changed, layers)
    for side in sides:
        for cell in side.layout.each_cell():
            if cell.is_ghost_cell():
                fail(f"cell {cell.name} is placed in {side.layout.top_cell().name} but has no layout")
    say()
    say("Cells")
    say(f"  {reference.layout.cells()} in the reference, {changed.layout.cells()} in the changed layout")
    for name in missing:
        cell = reference.layout.cell(name)
        base = [info for info in layers
                if not is_routing(info) and not cell.bbox(reference.layer(info)).empty()]
        if base:
            fail(f"cell {name} is missing from the changed layout and holds {name_of(base[0])}")
        else:
            say(f"  {name} is gone from the changed layout and held metal and vias only")
    for name in added:
        say(f"  {name} is new in the changed layout")
    for name, differing in own.items():
        if differing:
            listed = ", ".join(name_of(info) for info in differing)
            say(f"  {name} differs in its own shapes on {listed}")
            for info in differing:
                if not is_routing(info):
                    fail(f"cell {name} differs on {name_of(info)} ({info.layer}/{info.datatype})")
    changed_count = sum(1 for value in changed_cells.values() if value)
    say(f"  {changed_count} cells below the top with other contents or instances")

    # layers
    top_instances = (instances(reference.layout, reference.top), instances(changed.layout, changed.top))
    extra = differing_instances(top_instances, changed_cells)
    counts = [sum(len(group) for group in side.values()) for side in extra]
    say(f"  {counts[0]} instances of the top cell differ in the reference, {counts[1]} in the changed layout")
    say()
    say("Layers, flat on the top cell")
    say(f"  {'layer':<8} {'kit name':<20} {'kind':<7} {'result':<8} {'XOR um2':>12} {'pieces':>8} {'texts':>6}")
    masks, marks, below = {}, {}, {}
    for info in layers:
        name = name_of(info)
        try:
            area, pieces, texts = compare_layer(reference, changed, info, extra)
        except Exception as error:
            fail(f"{name} ({info.layer}/{info.datatype}) cannot be compared: {error}")
            continue
        base, purpose = (name.split(".") + [""])[:2]
        kind = "metal" if base in METALS else "via" if base in VIAS else "base"
        result = "differs" if pieces or texts else "same"
        say(f"  {f'{info.layer}/{info.datatype}':<8} {name:<20} {kind:<7} {result:<8} "
            f"{area:>12.3f} {pieces:>8} {texts:>6}")
        if result == "same":
            continue
        if kind == "base":
            below.setdefault(base or f"{info.layer}/{info.datatype}", []).append(purpose)
            fail(f"{name} ({info.layer}/{info.datatype}) differs below Metal1: "
                 f"{area:.3f} um2 in {pieces} pieces" + (f" and {texts} texts" if texts else ""))
        elif purpose in MARKS:
            marks.setdefault(base, []).append(purpose)
        else:
            masks.setdefault(base, []).append(purpose)

    # summary
    order = {name: index for index, name in enumerate(METALS + VIAS)}
    say()
    listed = [f"{base} ({', '.join(purposes)})" for base, purposes in sorted(masks.items(), key=lambda item: order.get(item[0], 99))]
    say("Masks that differ: " + (", ".join(listed) if listed else "none"))
    listed = [f"{base} ({', '.join(purposes)})" for base, purposes in sorted(marks.items(), key=lambda item: order.get(item[0], 99))
              if base not in masks]
    if listed:
        say("Pin and text marks only: " + ", ".join(listed))
    if below:
        say("Layers below Metal1 that differ: " + ", ".join(sorted(below)))

    # masks that the fix declares it changes
    if declared is not None:
        say("Masks declared: " + (", ".join(declared) if declared else "none"))
        for base in sorted(set(masks) - set(declared), key=lambda name: order.get(name, 99)):
            fail(f"{base} differs but is not a declared mask")
    return write_report()


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    declared = [name for name in sys.argv[4].split(",") if name] if len(sys.argv) == 5 else None
    sys.exit(main(*sys.argv[1:4], declared))
