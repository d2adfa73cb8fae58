#!/usr/bin/env python3
"""Copy of a DEF with one instance pin taken off its net, or moved onto NET: rewire_pin.py IN OUT INSTANCE PIN [NET]"""
import re
import sys

source, target, instance, pin = sys.argv[1:5]
net = sys.argv[5] if len(sys.argv) > 5 else None

# DEF escapes the brackets of flat instance names
name = re.escape(instance).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
connection = re.compile(r"\(\s*" + name + r"\s+" + re.escape(pin) + r"\s*\)\s?")
escaped = instance.replace("[", "\\[").replace("]", "\\]")
header = re.compile(r"^(\s*-\s+" + re.escape(net) + r")(\s|$)") if net else None

removed = 0
added = 0
in_nets = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            line, count = connection.subn("", line)
            removed += count
            if header:
                line, count = header.subn(lambda found: f"{found.group(1)} ( {escaped} {pin} ){found.group(2)}", line)
                added += count
        writer.write(line)

if net is None:
    if removed != 1:
        sys.exit(f"{instance} {pin}: found on {removed} nets, not one")
    print(f"{instance} {pin} taken off its net in {target}")
else:
    if removed != 1 or added != 1:
        sys.exit(f"{instance} {pin}: found on {removed} nets, net {net} found {added} times, not once each")
    print(f"{instance} {pin} moved onto net {net} in {target}")
