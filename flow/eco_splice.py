#!/usr/bin/env python3
"""Put the routed entries of the fix's nets into the edited DEF, leaving every other line as it is."""
import re
import sys

from def_nets import finish, net_entries

edited_path, routed_path, names_path, out_path, report_path = sys.argv[1:6]
def statements(text):
    """Wiring statements of one entry, each a layer and its points, without ROUTED or NEW."""
    body = text.split("\n", 1)[1] if "\n" in text else ""
    parts = re.split(r"\+ ROUTED|\bNEW\b", body)
    return [" ".join(part.replace(";", " ").split()) for part in parts[1:]]


edited = open(edited_path).readlines()
routed = open(routed_path).readlines()
names = [line.strip() for line in open(names_path) if line.strip()]
edited_entries = net_entries(edited)
routed_entries = net_entries(routed)

failures = []
replacements = {}
rows = []
for name in names:
    if name not in edited_entries or name not in routed_entries:
        failures.append(f"net {name} is missing from a DEF")
        continue
    first, last = edited_entries[name]
    old = "".join(edited[first:last + 1])
    first, last = routed_entries[name]
    new = "".join(routed[first:last + 1])
    old_pins, new_pins = (re.findall(r"\( \S+ \S+ \)", text.split("+ USE")[0]) for text in (old, new))
    if sorted(old_pins) != sorted(new_pins):
        failures.append(f"net {name} has other pins after routing")
    if "+ ROUTED" not in new:
        failures.append(f"net {name} was not routed")
        continue
    entry = new
    before, after = statements(old), statements(entry)
    removed = [item for item in before if item not in after]
    added = [item for item in after if item not in before]
    layers = {item.split()[0] for item in removed + added}
    for item in removed + added:
        via = re.match(r"(Via\d|TopVia\d)", item.split()[-1])
        if via:
            layers.add(via.group(1))
    layers = sorted(layers)
    rows.append(f"{name:48s} {len(before):6d} {len(removed):8d} {len(added):6d}  {' '.join(layers)}")
    replacements[edited_entries[name][0]] = (edited_entries[name][1], entry)

sys.exit(finish(report_path, f"{'net':48s} {'before':>6s} {'removed':>8s} {'added':>6s}  layers",
                rows, failures, edited, replacements, out_path))
