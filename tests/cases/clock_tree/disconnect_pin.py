#!/usr/bin/env python3
"""Copy of a DEF with one instance pin taken off its net: disconnect_pin.py IN OUT INSTANCE PIN"""
import re
import sys

source, target, instance, pin = sys.argv[1:5]

# DEF escapes the brackets of flat instance names
name = re.escape(instance).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
connection = re.compile(r"\(\s*" + name + r"\s+" + re.escape(pin) + r"\s*\)\s?")

removed = 0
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
        writer.write(line)

if removed != 1:
    sys.exit(f"{instance} {pin}: found on {removed} nets, not one")
print(f"{instance} {pin} taken off its net in {target}")
