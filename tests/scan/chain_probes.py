#!/usr/bin/env python3
# Chain lengths and register probes of a netlist with scan chains, for scan_shift_tb
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist_cells  # noqa: E402

CHAINS = 8
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "settings.tcl")


def spare_pattern():
    """The layout's pattern of spare cell names, which is also a Python regular expression."""
    with open(SETTINGS) as handle:
        match = re.search(r"^set spare_pattern \{(.*)\}$", handle.read(), re.M)
    if not match:
        raise ValueError(f"{SETTINGS} sets no spare_pattern")
    return re.compile(match.group(1))


def read_chains(path):
    chains = []
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    position = 0
    while position < len(lines):
        words = lines[position].split()
        if len(words) != 4 or words[0] != "chain":
            raise ValueError(f"{path}: line {position + 1} is no chain header: {lines[position]}")
        index, clock, length = int(words[1]), words[2], int(words[3])
        if index != len(chains):
            raise ValueError(f"{path}: chain {index} out of order")
        members = lines[position + 1:position + 1 + length]
        if len(members) != length or any(name.startswith("chain ") for name in members):
            raise ValueError(f"{path}: chain {index} lists fewer than {length} registers")
        chains.append((clock, members))
        position += 1 + length
    if len(chains) != CHAINS:
        raise ValueError(f"{path}: {len(chains)} chains, not {CHAINS}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    cells = netlist_cells.instances(netlist_cells.read(args.netlist))

    # every scan flop in exactly one chain
    errors = []
    listed = {}
    for index, (clock, members) in enumerate(chains):
        for name in members:
            if name in listed:
                errors.append(f"{name} is in chains {listed[name]} and {index}")
            listed[name] = index
    # Spare flops are scan flops too, kept off the chains until a fix takes one.
    spare = spare_pattern()
    scan_flops = {name for name, cell in cells.items() if "SCD" in cell.pins and not spare.search(name)}
    for name in sorted(set(listed) - scan_flops):
        errors.append(f"{name} of chain {listed[name]} is no scan register of the netlist")
    for name in sorted(scan_flops - set(listed)):
        errors.append(f"scan register {name} is in no chain")

    longest = max(len(members) for _, members in chains)
    lines = [
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(m)) for _, m in chains) + "};",
        "wire [LONGEST-1:0] position [CHAINS];",
    ]
    for index, (clock, members) in enumerate(chains):
        for place, name in enumerate(members):
            if name not in cells or "Q" not in cells[name].pins:
                continue
            try:
                probe = netlist_cells.reference(cells[name].pins["Q"])
            except ValueError as error:
                errors.append(f"{name}: {error}")
                continue
            lines.append(f"assign position[{index}][{place}] = {probe};")

    if errors:
        for error in errors[:20]:
            print(f"error: {error}")
        print(f"{len(errors)} errors in the chain list")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
