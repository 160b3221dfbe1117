#!/usr/bin/env python3
# B0 check defect cases
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

BASE_CELLS = 2000
ROW = 2720


def write_def(path, components):
    with open(path, "w") as stream:
        stream.write("VERSION 5.8 ;\nDESIGN case_top ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        stream.write("DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;\n")
        stream.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, status, x, y in components:
            stream.write(f"    - {name} {master} + {status} ( {x} {y} ) N ;\n")
        stream.write("END COMPONENTS\nEND DESIGN\n")
    print(f"make_defects: wrote {path} with {len(components)} components")


# Build a start of plain cells, taps and fill
start = []
for index in range(BASE_CELLS):
    start.append((f"cell_{index}", "case_buf", "PLACED", 1380 * (index % 1000), ROW * (index // 1000)))
for index in range(100):
    start.append((f"TAP_{index}", "case_tap", "FIXED", 14000 * index, ROW * 10))
for index in range(500):
    start.append((f"FILLER_{index}", "case_fill", "PLACED", 460 * index, ROW * 11))
write_def(os.path.join(args.out, "start.def"), start)

# Build a sound ECO: a few buffers, resizes, hold cells and diodes, and fill placed anew
sound = [entry for entry in start if not entry[0].startswith("FILLER_")]
sound = [(name, "case_buf_wide" if name in ("cell_3", "cell_4") else master, status, x, y)
         for name, master, status, x, y in sound]
sound += [(f"load_slew{index}", "case_buf", "PLACED", 1380 * index, ROW * 20) for index in range(10)]
sound += [(f"hold{index}", "case_delay", "PLACED", 3680 * index, ROW * 21) for index in range(2)]
sound += [(f"ANTENNA_{index}", "case_diode", "PLACED", 920 * index, ROW * 22) for index in range(3)]
sound += [(f"FILLER_new_{index}", "case_fill", "PLACED", 460 * index, ROW * 11) for index in range(400)]
write_def(os.path.join(args.out, "sound.def"), sound)

# Build an otherwise sound ECO whose resized cell moved in legalization
resized_moved = [(name, master, status, x + (460 if name == "cell_3" else 0), y)
                 for name, master, status, x, y in sound]
write_def(os.path.join(args.out, "resized_moved.def"), resized_moved)

# Build an ECO over every target: too many new cells, a moved and a removed cell, too much hold area
over = [entry for entry in start if not entry[0].startswith("FILLER_") and entry[0] != "cell_7"]
over = [(name, master, status, x + (460 if name == "cell_5" else 0), y) for name, master, status, x, y in over]
over += [(f"load_slew{index}", "case_buf", "PLACED", 1380 * (index % 1000), ROW * (30 + index // 1000))
         for index in range(2300)]
over += [(f"hold{index}", "case_delay", "PLACED", 3680 * (index % 500), ROW * (40 + index // 500))
         for index in range(201)]
write_def(os.path.join(args.out, "over.def"), over)

# Write a start report with more to repair than the budget
with open(os.path.join(args.out, "b0_start_func.rpt"), "w") as stream:
    stream.write("layout case\nsdc case\nslew_pins_ss 2301\nhold_endpoints_margin_ff 150\n"
                 "hold_endpoints_margin_ss 60\nworst_slew_ss_ns 1.600 case/A limit 1.000\n")
print("make_defects: wrote the start report over the budget")
