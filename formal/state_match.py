#!/usr/bin/env python3
"""Write the assertions that two copies of a unit hold the same state."""

import argparse
import json
import re
import sys

REGISTER_TYPES = re.compile(r"^\$(ff|dff|dffe|dffsr|dffsre|adff|adffe|aldff|aldffe|sdff|sdffe|sdffce|"
                            r"dlatch|adlatch|dlatchsr)$")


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
        if kind.startswith("$_") or (("ff" in kind or "latch" in kind) and not REGISTER_TYPES.match(kind)):
            sys.exit(f"cell {cell_name} of type {kind} is not understood")
        if not REGISTER_TYPES.match(kind):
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
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=PREFIX,...: registers checked under `ifdef SAME_NAME; "
                             "the others go to SAME_REST")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.module]
    registers = state_names(module)
    signals = [n for n in registers if n not in args.skip]
    missing = set(args.skip) - set(registers)
    if missing:
        sys.exit(f"no register named {', '.join(sorted(missing))}")
    signals += memory_words(module)

    groups = []
    for group in args.group:
        name, prefixes = group.split("=")
        groups.append((name.upper(), tuple(prefixes.split(","))))

    def group_of(signal):
        for name, prefixes in groups:
            if signal.startswith(prefixes):
                return name
        return "REST"

    pairs = [(f"{args.original}.{s}", f"{args.mutated}.{s}", group_of(s)) for s in signals]
    empty = {name for name, _ in groups} - {group for _, _, group in pairs}
    if empty:
        sys.exit(f"no register in group {', '.join(sorted(empty))}")
    same = f"{args.module}_same"

    # Both copies power up alike.
    print(f"// state of {args.module}, {args.original} against {args.mutated}")
    print("always_comb begin")
    print(f"  if ({args.first}) begin")
    for original, mutated, _ in pairs:
        print(f"    assume ({original} == {mutated});")
    print("  end")
    print("end")
    print()
    print(f"logic {same};")
    print()
    print(f"assign {same} =")
    print(" &&\n".join(f"  ({original} == {mutated})" for original, mutated, _ in pairs) + ";")

    # Without groups every register is checked in one block.
    names = [name for name, _ in groups] + ["REST"] if groups else [None]
    for name in names:
        print()
        if name:
            print(f"`ifdef SAME_{name}")
        print("always_comb begin")
        for original, mutated, group in pairs:
            if name is None or group == name:
                print(f"  assert ({original} == {mutated});")
        print("end")
        if name:
            print("`endif")


if __name__ == "__main__":
    main()
