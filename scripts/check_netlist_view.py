#!/usr/bin/env python3
"""Hand-off netlist against the final DEF and netlist: the same instances, masters and ports."""
import re
import sys

STATEMENT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def netlist_view(path):
    instances = {}
    ports = set()
    with open(path) as handle:
        for line in handle:
            match = STATEMENT.match(line)
            if match:
                name = match.group(3)
                if match.group(2):
                    high, low = map(int, re.findall(r"\d+", match.group(2)))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances, ports


def def_view(path):
    instances = {}
    ports = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section and words[0] == "-":
                name = re.sub(r"\\(.)", r"\1", words[1])
                if section == "COMPONENTS":
                    instances[name] = words[2]
                else:
                    ports[name] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    return instances, ports


def compare(label, expected, found, misses):
    for name in sorted(set(expected) - set(found)):
        misses.append(f"{label}: {name} ({expected[name]}) is missing")
    for name in sorted(set(found) - set(expected)):
        misses.append(f"{label}: {name} ({found[name]}) is extra")
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            misses.append(f"{label}: {name} is {found[name]}, not {expected[name]}")


def main():
    if len(sys.argv) != 4:
        print("usage: check_netlist_view.py VIEW_NETLIST FINAL_NETLIST FINAL_DEF", file=sys.stderr)
        return 2
    view_path, final_path, def_path = sys.argv[1:]
    try:
        view_instances, view_ports = netlist_view(view_path)
        final_instances, final_ports = netlist_view(final_path)
        def_instances, def_ports = def_view(def_path)
    except OSError as error:
        print(f"NETLIST FAIL: {error}")
        return 1

    # The supply pins are special nets of the DEF and no ports of the netlist.
    signal_ports = {name for name, use in def_ports.items() if use not in ("POWER", "GROUND")}
    misses = []
    if not view_instances:
        misses.append(f"no instances in {view_path}")
    compare("against the final DEF", def_instances, view_instances, misses)
    compare("against the final netlist", final_instances, view_instances, misses)
    for name in sorted(signal_ports ^ view_ports):
        where = "the DEF" if name in signal_ports else "the hand-off netlist"
        misses.append(f"port {name} only in {where}")

    for miss in misses[:20]:
        print(f"NETLIST MISS: {miss}")
    if misses:
        print(f"NETLIST FAIL: {len(misses)} misses ({view_path})")
        return 1
    print(f"NETLIST PASS: {len(view_instances)} instances and {len(view_ports)} ports as in the final DEF and netlist"
          f" ({view_path})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
