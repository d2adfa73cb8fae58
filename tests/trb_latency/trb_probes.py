#!/usr/bin/env python3
# Probes of every walker's read request and input registers and of the TRB
# cache's fill register for trb_latency_tb: hierarchical names in the RTL,
# register outputs in a flat netlist
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist_cells  # noqa: E402

MAX_WALKERS = 6
CACHE = "u_trb_cache"


def walker(index):
    return f"g_walker[{index}].u_ring_walker"


def rtl_walkers(source):
    with open(source) as handle:
        found = re.search(r"parameter\s+int\s+WALKERS\s*=\s*(\d+)", handle.read())
    if not found:
        raise ValueError(f"no WALKERS parameter in {source}")
    return int(found.group(1))


def rtl_lines(walkers):
    lines = []
    for index in range(walkers):
        scope = f"dut.{walker(index)}"
        lines += [
            f"assign walker_request[{index}] = {scope}.read_valid_q;",
            f"assign walker_bank[{index}] = {scope}.read_index_q[2];",
            f"assign walker_loaded[{index}] = {scope}.have_trb_q;",
            f"assign walker_trb[{index}] = {scope}.trb_q;",
        ]
    lines += [
        f"assign fill_valid = dut.{CACHE}.fill_q_valid;",
        f"assign fill_bank = dut.{CACHE}.fill_q_index[2];",
    ]
    return lines, ["'1"] * walkers


def netlist_lines(netlist):
    # Registers keep their RTL names up to a '$' suffix of the mapping.
    outputs = {}
    for name, cell in netlist_cells.instances(netlist_cells.read(netlist)).items():
        if "Q" in cell.pins:
            outputs[name.split("$")[0]] = netlist_cells.reference(cell.pins["Q"])

    walkers = 0
    while f"{walker(walkers)}.read_valid_q" in outputs:
        walkers += 1
    needed = [f"{CACHE}.fill_q_valid", f"{CACHE}.fill_q_index[2]"]
    for index in range(walkers):
        needed += [f"{walker(index)}.{name}" for name in ("read_valid_q", "read_index_q[2]", "have_trb_q")]
    missing = [name for name in needed if name not in outputs]
    if walkers == 0 or missing:
        raise ValueError(f"no register {', '.join(missing) or walker(0) + '.read_valid_q'} in {netlist}")

    lines = []
    probed = []
    for index in range(walkers):
        scope = walker(index)
        lines += [
            f"assign walker_request[{index}] = {outputs[f'{scope}.read_valid_q']};",
            f"assign walker_bank[{index}] = {outputs[f'{scope}.read_index_q[2]']};",
            f"assign walker_loaded[{index}] = {outputs[f'{scope}.have_trb_q']};",
        ]
        bits = 0
        for bit in range(128):
            net = outputs.get(f"{scope}.trb_q[{bit}]", "1'b0")
            if net != "1'b0":
                bits |= 1 << bit
            lines.append(f"assign walker_trb[{index}][{bit}] = {net};")
        probed.append(f"128'h{bits:032x}")
        print(f"walker {index}: {bin(bits).count('1')} of 128 bits of trb_q kept in {netlist}")
    lines += [
        f"assign fill_valid = {outputs[f'{CACHE}.fill_q_valid']};",
        f"assign fill_bank = {outputs[f'{CACHE}.fill_q_index[2]']};",
    ]
    return lines, probed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", help="'rtl' or a netlist")
    parser.add_argument("output")
    parser.add_argument("--source", help="the RTL file of xhc_engine, for its walker count")
    args = parser.parse_args()

    try:
        if args.target == "rtl":
            if not args.source:
                raise ValueError("the RTL target needs --source")
            lines, probed = rtl_lines(rtl_walkers(args.source))
        else:
            lines, probed = netlist_lines(args.target)
    except ValueError as problem:
        print(problem)
        return 1
    walkers = len(probed)
    if walkers > MAX_WALKERS:
        print(f"{walkers} walkers, more than the bench's {MAX_WALKERS}")
        return 1

    # walkers beyond the design's count read as idle
    for index in range(walkers, MAX_WALKERS):
        lines += [
            f"assign walker_request[{index}] = 1'b0;",
            f"assign walker_bank[{index}] = 1'b0;",
            f"assign walker_loaded[{index}] = 1'b0;",
            f"assign walker_trb[{index}] = '0;",
        ]
    probed += ["'0"] * (MAX_WALKERS - walkers)
    lines.insert(0, f"localparam int WALKERS_PROBED = {walkers};")
    lines.insert(1, f"localparam logic [127:0] TRB_PROBED [MAX_WALKERS] = '{{{', '.join(probed)}}};")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
