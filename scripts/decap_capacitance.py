#!/usr/bin/env python3
"""Small-signal capacitance of the kit's decap cells, from its ngspice models, and their leakage from its Liberty."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
FREQUENCY = 1e6
SUPPLY = 1.2


def deck(cell, kit):
    models = f"{kit}/libs.tech/ngspice/models"
    osdi = f"{kit}/libs.tech/ngspice/osdi"
    return f"""{cell} between VDD and VSS at {SUPPLY} V, typical
.lib {models}/cornerMOSlv.lib mos_tt
.include {kit}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
.temp 25

vdd vdd 0 dc {SUPPLY} ac 1
xcell vdd 0 {cell}

.control
pre_osdi {osdi}/psp103.osdi
set filetype=ascii
op
print -i(vdd)
ac lin 1 {FREQUENCY} {FREQUENCY}
let capacitance = -imag(i(vdd)) / (2 * pi * real(frequency))
print capacitance
.endc
.end
"""


def simulate(cell, kit):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, f"{cell}.cir")
        with open(path, "w") as handle:
            handle.write(deck(cell, kit))
        result = subprocess.run(["ngspice", "-b", path], cwd=folder, capture_output=True, text=True)
    text = result.stdout + result.stderr
    capacitance = re.search(r"^capacitance\s*=\s*([^\s,]+)", text, re.M)
    current = re.search(r"^-i\(vdd\)\s*=\s*(\S+)", text, re.M)
    if result.returncode or not capacitance or not current:
        sys.exit(f"ngspice failed on {cell}:\n{text[-2000:]}")
    return float(capacitance.group(1)), float(current.group(1))


# cell leakage in watts, scaled by the library's own unit
def leakage(liberty, cell):
    with open(liberty) as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?(\w+)"?', text).group(1)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit]
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % cell, text)
    if not start:
        sys.exit(f"{cell} is not in {liberty}")
    body = text[start.end():]
    body = body[:re.search(r'\n\s*cell\s*\(', body).start()] if re.search(r'\n\s*cell\s*\(', body) else body
    value = re.search(r'cell_leakage_power\s*:\s*([0-9.eE+-]+)', body)
    return float(value.group(1)) * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    args = parser.parse_args()
    liberty = f"{args.kit}/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_%s.lib"
    corners = ("typ_1p20V_25C", "slow_1p08V_125C", "fast_1p32V_m40C")

    print("capacitance at 1.20 V and 1 MHz (fF), simulated leakage at 1.20 V (nW), Liberty leakage by corner (nW)")
    print(f"{'cell':16} {'C':>7} {'sim':>7} " + " ".join(f"{corner:>16}" for corner in corners))
    for cell in CELLS:
        capacitance, current = simulate(cell, args.kit)
        leaks = [leakage(liberty % corner, cell) for corner in corners]
        print(f"{cell:16} {capacitance * 1e15:7.2f} {current * SUPPLY * 1e9:7.3f} "
              + " ".join(f"{leak * 1e9:16.3f}" for leak in leaks))

if __name__ == "__main__":
    main()
