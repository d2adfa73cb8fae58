#!/usr/bin/env python3
"""Compare two abstracts pin by pin, in any order, and the rest line by line.

With --pins, only the pins and the macro's size are compared, and comment
lines and obstructions are left out. A pin's antenna figures follow the
block's own wiring behind the pin, so they are counted, not compared."""
import re
import sys

pins_only = "--pins" in sys.argv
if pins_only:
    sys.argv.remove("--pins")

PIN = re.compile(r"\n  PIN (\S+)\n(.*?)\n  END \1", re.S)
SIZE = re.compile(r"^  SIZE .*$", re.M)
OBS = re.compile(r"\n  OBS\n.*?\n  END(?=\n)", re.S)
ANTENNA = re.compile(r"^\s*ANTENNA.*\n", re.M)


def read(path):
    text = open(path).read()
    if pins_only:
        text = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
        rest = "\n".join(SIZE.findall(OBS.sub("", text)))
        return dict(PIN.findall(text)), rest
    return dict(PIN.findall(text)), PIN.sub("", text)


(reference_pins, reference_rest), (changed_pins, changed_rest) = read(sys.argv[1]), read(sys.argv[2])
misses = []
antenna_changes = 0
if not reference_pins:
    misses.append(f"{sys.argv[1]} has no pin")
for name in sorted(set(reference_pins) | set(changed_pins)):
    if name not in changed_pins:
        misses.append(f"pin {name} is missing from {sys.argv[2]}")
    elif name not in reference_pins:
        misses.append(f"pin {name} is new in {sys.argv[2]}")
    elif pins_only and ANTENNA.sub("", reference_pins[name]) == ANTENNA.sub("", changed_pins[name]):
        if reference_pins[name] != changed_pins[name]:
            antenna_changes += 1
    elif reference_pins[name] != changed_pins[name]:
        misses.append(f"pin {name} differs")
if reference_rest != changed_rest:
    misses.append("the macro's size differs" if pins_only else "the abstract outside its pins differs")
for miss in misses[:20]:
    print(f"LEF MISS: {miss}")
if misses:
    print(f"abstracts differ: {len(misses)} misses")
    sys.exit(1)
if antenna_changes:
    print(f"note: antenna figures differ on {antenna_changes} pins")
print(f"abstracts equal: {len(reference_pins)} pins and the {'size' if pins_only else 'rest'}")
