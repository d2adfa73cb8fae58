#!/usr/bin/env python3
"""Writes place/3_place.def, the bad case of the spare report, with one fault of each kind."""
import os

CELLS = [
    ("inv_0", "sg13g2_inv_2", ["A"]), ("inv_1", "sg13g2_inv_2", ["A"]),
    ("nand_0", "sg13g2_nand2_1", ["A", "B"]), ("nand_1", "sg13g2_nand2_1", ["A", "B"]),
    ("nor_0", "sg13g2_nor2_1", ["A", "B"]), ("nor_1", "sg13g2_nor2_1", ["A", "B"]),
    ("and", "sg13g2_and2_1", ["A", "B"]), ("or", "sg13g2_or2_1", ["A", "B"]),
    ("xor", "sg13g2_xor2_1", ["A", "B"]),
    ("aoi", "sg13g2_a21oi_1", ["A1", "A2", "B1"]), ("oai", "sg13g2_o21ai_1", ["A1", "A2", "B1"]),
    ("mux_0", "sg13g2_mux2_1", ["A0", "A1", "S"]), ("mux_1", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("flop_0", "sg13g2_sdfrbp_1", ["CLK", "D", "RESET_B", "SCD", "SCE"]),
    ("flop_1", "sg13g2_sdfrbp_1", ["CLK", "D", "RESET_B", "SCD", "SCE"]),
    ("buf", "sg13g2_buf_4", ["A"]), ("delay", "sg13g2_dlygate4sd3_1", ["A"]),
    ("antenna", "sg13g2_antennanp", ["A"]),
]
SITE = 480
ROW = 3780
ROWS = 100
SITES = 4375

components = []
nets = []
# Groups 0 and 2 stand at the west end and group 1 far east of them.
starts = {0: 20000, 1: 1200000, 2: 200000}
for group in range(3):
    prefix = f"spare_group\\[{group}\\].u_spare"
    x = starts[group]
    for name, master, inputs in CELLS:
        # faults of group 1: a plain flop, a clock off the tie, a cell left unplaced, one cell missing
        if group == 1 and name == "buf":
            continue
        if group == 1 and name == "flop_0":
            master = "sg13g2_dfrbp_1"
            inputs = ["CLK", "D", "RESET_B"]
        place = "+ UNPLACED" if group == 1 and name == "mux_1" else f"+ PLACED ( {x} {2 * ROW} ) N"
        components.append(f"    - {prefix}.g_{name}.u_{name}_tie sg13g2_tielo + PLACED ( {x} {4 * ROW} ) N ;")
        components.append(f"    - {prefix}.g_{name}.u_{name} {master} {place} ;")
        x += 20 * SITE
        tied = [pin for pin in inputs if not (group == 1 and name == "flop_1" and pin == "CLK")]
        pins = " ".join(f"( {prefix}.g_{name}.u_{name} {pin} )" for pin in tied)
        # fault of group 2: the buffer's tie also drives eight other cells
        if group == 2 and name == "buf":
            pins += "".join(f" ( u_load_{index} A )" for index in range(8))
        nets.append(f"    - {prefix}.g_{name}.tie ( {prefix}.g_{name}.u_{name}_tie L_LO ) {pins} + USE SIGNAL ;")
for index in range(8):
    components.append(f"    - u_load_{index} sg13g2_inv_1 + PLACED ( {x + index * 4 * SITE} {2 * ROW} ) N ;")

# A cell beside group 1, which has no buffer: within reach of every other
# kind, beyond the reach of the buffers of groups 0 and 2.
components.append(f"    - u_beside_group_1 sg13g2_inv_1 + PLACED ( 1300000 {8 * ROW} ) N ;")

# A macro north of group 0, and a cell north of the macro: near group 0 in x
# and y, far from every group round the macro's east end.
components.append(f"    - u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 {16 * ROW} ) N ;")
components.append(f"    - u_behind_macro sg13g2_inv_1 + PLACED ( {40 * SITE} {52 * ROW} ) N ;")
# a cell far beyond reach
components.append(f"    - u_far sg13g2_inv_1 + PLACED ( 2000000 {8 * ROW} ) N ;")
nets.append("    - core_clk ( PIN core_clk ) ( spare_group\\[1\\].u_spare.g_flop_1.u_flop_1 CLK ) + USE CLOCK ;")

rows = [f"ROW ROW_{row} CoreSite 0 {row * ROW} {'N' if row % 2 == 0 else 'FS'} DO {SITES} BY 1 STEP {SITE} 0 ;"
        for row in range(ROWS)]
lines = [
    "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN xhc_engine ;",
    "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {SITES * SITE} {ROWS * ROW} ) ;", *rows,
    f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
    "PINS 1 ;", "    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;", "END PINS",
    f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN",
]
folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "place")
os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, "3_place.def"), "w") as handle:
    handle.write("# Written by make_def.py in the folder above; edit that script, not this file.\n")
    handle.write("\n".join(lines) + "\n")
