#!/usr/bin/env python3
"""Hold the flow's timing lists to the Liberty that sign-off read, by content.

usage: liberty_against_signoff.py SIGNOFF_OUT KIT_DIR [CORNER=LIST ...]

Sign-off's timing scripts name the files it read for each corner. Every one
of them must have the content of a file on the flow's list for that corner,
so that a list naming the kit's newer cell Liberty, whose file names are the
same, is refused. A corner=list argument replaces that corner's list.
"""
import glob
import hashlib
import re
import sys

signoff_out, kit_dir = sys.argv[1], sys.argv[2]
replaced = dict(argument.split("=", 1) for argument in sys.argv[3:])
corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


misses = []
for corner, signoff_corner in corners.items():
    scripts = sorted(glob.glob(f"{signoff_out}/timing/func/{signoff_corner}/sta.tcl"))
    if not scripts:
        misses.append(f"no sign-off timing script for {signoff_corner} in {signoff_out}")
        continue
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", open(scripts[0]).read())
    if not match:
        misses.append(f"{scripts[0]} names no Liberty")
        continue
    read_by_signoff = re.findall(r'"([^"]+)"', match.group(1))
    listed = replaced.get(corner, f"{kit_dir}/timing_{corner}.txt")
    flow_files = [line.strip() for line in open(listed) if line.strip()]
    flow_digests = {digest(path): path for path in flow_files}
    for path in read_by_signoff:
        name = path.rsplit("/", 1)[-1]
        if digest(path) in flow_digests:
            print(f"liberty {corner}: {name} equal to {flow_digests[digest(path)]}")
        else:
            misses.append(f"{corner}: sign-off read {path}, and no file of {listed} has its content")
for miss in misses:
    print(f"LIBERTY MISS: {miss}")
if misses:
    sys.exit(1)
print("liberty: every file that sign-off read has its content on the flow's list for its corner")
