#!/usr/bin/env python3
# Stream rates of the bench's workload against the fabric's read latency
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

CORE_MHZ = 120
STREAMS = ("port 0 OUT", "port 0 IN", "port 1 OUT", "port 1 IN")
RUN_SECONDS = 600


class RunFailed(Exception):
    pass


def file_list(root, work):
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    models = subprocess.run([os.path.join(root, "scripts", "kit_models.sh"), "rtl"], check=True,
                            capture_output=True, text=True).stdout.split()
    lines = ["+define+FUNCTIONAL"]
    lines += [f"+incdir+{os.path.join(root, folder)}" for folder in design["bench"].get("inc", [])]
    lines += models
    lines += [os.path.join(root, name) for name in design["files"] + design["bench"]["files"]]
    path = os.path.join(work, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, design["bench"]["top"]


def run(simulate, files, top, work, latency):
    log = os.path.join(work, f"workload_{latency}.log")
    command = shlex.split(simulate) + ["-f", files, "--top", top, "+test=workload", f"+read_latency={latency}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise RunFailed(f"{latency} cycles: no end after {RUN_SECONDS} s, see {log}")
    with open(log) as handle:
        text = handle.read()

    if result.returncode != 0 or not re.search(r"^BENCH PASS", text, re.M):
        raise RunFailed(f"{latency} cycles: the workload failed (exit {result.returncode}), see {log}")

    # The memory model prints the latency it took from the plusarg.
    seen = re.search(r"^fabric read latency (\d+) cycles", text, re.M)
    if not seen or int(seen.group(1)) != latency:
        raise RunFailed(f"{latency} cycles: the memory model did not take the latency, see {log}")

    rates = []
    for stream in STREAMS:
        found = re.search(rf"^stream {stream}: (\d+) MB/s", text, re.M)
        if not found:
            raise RunFailed(f"{latency} cycles: no rate of {stream}, see {log}")
        rates.append(int(found.group(1)))
    figure = re.search(r"^FIGURE min_stream_mbps (\d+)", text, re.M)
    if not figure or int(figure.group(1)) != min(rates):
        raise RunFailed(f"{latency} cycles: FIGURE line missing or not the slowest stream, see {log}")
    return rates


def row(latency, rates):
    cells = [f"{latency / CORE_MHZ:7.3f}", f"{latency:6d}"] + [f"{rate:10d}" for rate in rates]
    return "  ".join(cells + [f"{min(rates):7d}"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("latencies", nargs="+", type=int, help="fabric read latencies in core cycles")
    parser.add_argument("--floor", type=int, default=400, help="MB/s that every stream must keep")
    args = parser.parse_args()

    root = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        print("BENCH LATENCY FAIL: SIMULATE is not set")
        return 1
    os.makedirs(args.work, exist_ok=True)
    files, top = file_list(root, args.work)

    results = {}
    refined = set()
    try:
        for latency in args.latencies:
            results[latency] = run(simulate, files, top, args.work, latency)
            print(row(latency, results[latency]), flush=True)

        # Bisect to the cycle between the last latency that keeps the floor and
        # the first that does not.
        points = sorted(results)
        below = [latency for latency in points if min(results[latency]) < args.floor]
        first_below = None
        if below:
            high = below[0]
            kept = [latency for latency in points if latency < high]
            low = kept[-1] if kept else None
            while low is not None and high - low > 1:
                middle = (low + high) // 2
                results[middle] = run(simulate, files, top, args.work, middle)
                refined.add(middle)
                print(row(middle, results[middle]) + "  refinement", flush=True)
                if min(results[middle]) < args.floor:
                    high = middle
                else:
                    low = middle
            first_below = high
    except RunFailed as failure:
        print(f"BENCH LATENCY FAIL: {failure}")
        return 1

    print()
    print("Workload rates in MB/s against the fabric read latency")
    print("     us  cycles  " + "  ".join(f"{stream:>10}" for stream in STREAMS) + "  slowest")
    for latency in sorted(results):
        print(row(latency, results[latency]) + ("  refinement" if latency in refined else ""))
    if first_below is None:
        print(f"every stream keeps {args.floor} MB/s up to {max(results)} cycles")
    elif first_below == min(results):
        print(f"the slowest stream is below {args.floor} MB/s already at {first_below} cycles")
    else:
        print(f"the slowest stream falls below {args.floor} MB/s at {first_below} cycles ({first_below / CORE_MHZ:.3f} us)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
