#!/usr/bin/env python3
"""Write the assertions that two copies of a unit hold the same state."""

import argparse
import json
import sys


def visible_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items()):
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    return names


def state_names(module):
    names = visible_names(module)
    ports = set(module["ports"])
    found = set()
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if not (kind.endswith("ff") or kind.endswith("dff") or "latch" in kind):
            continue
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int):
                continue
            if bit not in names:
                sys.exit(f"register {cell_name} has no named output")
            # Name a register by itself rather than by a port or a shorter alias.
            found.add(min(names[bit], key=lambda n: (n in ports, len(n), n)))
    return sorted(found)


def memory_words(module):
    words = []
    for name, memory in sorted(module.get("memories", {}).items()):
        first = memory.get("start_offset", 0)
        for index in range(first, first + memory["size"]):
            words.append(f"{name}[{index}]")
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the flattened unit")
    parser.add_argument("module")
    parser.add_argument("original", help="instance of the original copy")
    parser.add_argument("mutated", help="instance of the mutated copy")
    parser.add_argument("--skip", action="append", default=[],
                        help="a register left out, the mutated one")
    parser.add_argument("--first", default="first",
                        help="signal that is high only in the initial state")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.module]
    signals = [n for n in state_names(module) if n not in args.skip]
    missing = set(args.skip) - set(state_names(module))
    if missing:
        sys.exit(f"no register named {', '.join(sorted(missing))}")
    signals += memory_words(module)

    # Both copies power up alike. The bounded check needs only that, and the
    # induction also needs the state to stay alike.
    print(f"// state of {args.module}, {args.original} against {args.mutated}")
    print("always_comb begin")
    print(f"  if ({args.first}) begin")
    for signal in signals:
        print(f"    assume ({args.original}.{signal} == {args.mutated}.{signal});")
    print("  end")
    print("end")
    print()
    print("`ifndef BOUNDED")
    print("always_comb begin")
    print(f"  if (!{args.first}) begin")
    for signal in signals:
        print(f"    assert ({args.original}.{signal} == {args.mutated}.{signal});")
    print("  end")
    print("end")
    print("`endif")


if __name__ == "__main__":
    main()
