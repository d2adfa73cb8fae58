#!/usr/bin/env python3
"""Cut units out of both copies of a miter, so that they share free outputs."""

import argparse
import json
import sys


def check_cell(source, kind, bit):
    return {
        "hide_name": 0,
        "type": "$check",
        "parameters": {
            "ARGS_WIDTH": f"{0:032b}",
            "FLAVOR": kind,
            "FORMAT": " ",
            "PRIORITY": f"{(1 << 32) - 1:032b}",
            "TRG_ENABLE": f"{0:032b}",
            "TRG_POLARITY": "",
            "TRG_WIDTH": f"{0:032b}",
        },
        "attributes": {"src": source},
        "port_directions": {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
        "connections": {"A": [bit], "ARGS": [], "EN": ["1"], "TRG": []},
    }


def width_parameter(width):
    return f"{width:032b}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the flattened miter, the units to cut kept as cells")
    parser.add_argument("top")
    parser.add_argument("original", help="instance of the original copy")
    parser.add_argument("mutated", help="instance of the mutated copy")
    parser.add_argument("output")
    parser.add_argument("--unit", action="append", default=[], help="module whose instances are cut")
    parser.add_argument("--loose", action="append", default=[],
                        help="INSTANCE.PORT: an input that the miter checks itself")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    top = design["modules"][args.top]
    cells = top["cells"]

    def is_unit(cell):
        return any(cell["type"] == unit or cell["type"].startswith(unit + "$") for unit in args.unit)

    prefix = args.original + "."
    pairs = []
    for name, cell in sorted(cells.items()):
        if not is_unit(cell) or not name.startswith(prefix):
            continue
        partner = args.mutated + "." + name[len(prefix):]
        if partner not in cells or not is_unit(cells[partner]):
            sys.exit(f"{name} has no partner {partner}")
        # The argument needs the same unit in both copies.
        if cells[partner].get("parameters", {}) != cell.get("parameters", {}):
            sys.exit(f"{name} and {partner} differ in their parameters")
        pairs.append((name, partner))
    kept = [n for n, c in cells.items() if is_unit(c) and n not in {x for pair in pairs for x in pair}]
    if kept:
        sys.exit(f"unit instances outside both copies: {', '.join(kept)}")
    if not pairs:
        sys.exit("no unit instance to cut")

    def direction(cell, port):
        if "port_directions" in cell and port in cell["port_directions"]:
            return cell["port_directions"][port]
        return design["modules"][cell["type"]]["ports"][port]["direction"]

    # Outputs: the original's become free, the mutated copy's are joined to them.
    rename = {}
    used = [b for net in top["netnames"].values() for b in net["bits"]]
    used += [b for cell in cells.values() for bits in cell["connections"].values() for b in bits]
    next_bit = 1 + max(b for b in used if isinstance(b, int))
    new_cells = {}
    for original, mutated in pairs:
        for port, bits in cells[original]["connections"].items():
            if direction(cells[original], port) != "output":
                continue
            partner_bits = cells[mutated]["connections"][port]
            for bit, partner_bit in zip(bits, partner_bits):
                if not isinstance(bit, int) or not isinstance(partner_bit, int):
                    sys.exit(f"{original}.{port} drives a constant")
                rename[partner_bit] = bit
            new_cells[f"cut_free:{original[len(prefix):]}.{port}"] = {
                "hide_name": 0,
                "type": "$anyseq",
                "parameters": {"WIDTH": width_parameter(len(bits))},
                "attributes": {},
                "port_directions": {"Y": "output"},
                "connections": {"Y": bits},
            }

    def renamed(bits):
        return [rename.get(b, b) if isinstance(b, int) else b for b in bits]

    # Inputs: both copies must drive every unit alike, but for the loose ones.
    used_loose = set()
    for original, mutated in pairs:
        instance = original[len(prefix):]
        for port, bits in cells[original]["connections"].items():
            if direction(cells[original], port) == "output":
                continue
            if f"{instance}.{port}" in args.loose:
                used_loose.add(f"{instance}.{port}")
                continue
            partner_bits = renamed(cells[mutated]["connections"][port])
            bits = renamed(bits)
            if bits == partner_bits:
                continue
            same = next_bit
            next_bit += 1
            new_cells[f"cut_compare:{instance}.{port}"] = {
                "hide_name": 0,
                "type": "$eq",
                "parameters": {
                    "A_SIGNED": width_parameter(0),
                    "A_WIDTH": width_parameter(len(bits)),
                    "B_SIGNED": width_parameter(0),
                    "B_WIDTH": width_parameter(len(bits)),
                    "Y_WIDTH": width_parameter(1),
                },
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": bits, "B": partner_bits, "Y": [same]},
            }
            new_cells[f"cut_check:{instance}.{port}"] = check_cell(f"unit input {instance}.{port}", "assert", same)
            top["netnames"][f"cut_same:{instance}.{port}"] = {"hide_name": 0, "bits": [same], "attributes": {}}
    unused = set(args.loose) - used_loose
    if unused:
        sys.exit(f"no unit input {', '.join(sorted(unused))}")

    for original, mutated in pairs:
        del cells[original]
        del cells[mutated]
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = renamed(bits)
    cells.update(new_cells)
    for net in top["netnames"].values():
        net["bits"] = renamed(net["bits"])
    for port in top["ports"].values():
        port["bits"] = renamed(port["bits"])

    for name in list(design["modules"]):
        if any(name == unit or name.startswith(unit + "$") for unit in args.unit):
            del design["modules"][name]
    json.dump(design, open(args.output, "w"))
    print(f"cut {len(pairs)} unit pairs, {sum(1 for n in new_cells if n.startswith('cut_check:'))} inputs checked")


if __name__ == "__main__":
    main()
