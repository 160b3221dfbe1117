#!/usr/bin/env python3
# Power grid defect cases
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

STRAP_SHIFT = 460

with open(args.source) as stream:
    lines = stream.readlines()
print(f"make_defects: read {len(lines)} lines of {args.source}")


def find(pattern, start=0, end=None):
    for index in range(start, len(lines) if end is None else end):
        if re.search(pattern, lines[index]):
            return index
    sys.exit(f"make_defects: {args.source} has no line like {pattern}")


def write_case(name, changes, expected):
    path = os.path.join(args.out, f"{name}.def")
    with open(path, "w") as stream:
        for index, line in enumerate(lines):
            stream.write(changes.get(index, line))
    if expected:
        with open(os.path.join(args.out, f"{name}.expect"), "w") as stream:
            stream.write("\n".join(expected) + "\n")
    print(f"make_defects: wrote {path}")


# Find the power nets and the via definitions
special = find(r"^SPECIALNETS ")
special_end = find(r"^END SPECIALNETS", special)
power = find(r"^\s+- VPWR ", special, special_end)
power_end = find(r";\s*$", power, special_end)
ground = find(r"^\s+- VGND ", special, special_end)
ground_end = find(r";\s*$", ground, special_end)
vias = find(r"^VIAS ")
vias_end = find(r"^END VIAS", vias)

# Keep the wiring as it is but turn round the order of the lines inside VGND
inner = list(range(ground + 2, ground_end))
write_case("reordered", {index: lines[other] for index, other in zip(inner, reversed(inner))}, [])

# Move one met4 strap of VPWR by a site
strap = find(r"^\s+NEW met4 \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s*$", power, power_end)
fields = lines[strap].split()
moved = lines[strap].replace(f"( {fields[7]} {fields[8]} ) ( {fields[11]} {fields[12]} )",
                             f"( {int(fields[7]) + STRAP_SHIFT} {fields[8]} ) "
                             f"( {int(fields[11]) + STRAP_SHIFT} {fields[12]} )")
write_case("moved_strap", {strap: moved}, [r"^grid: met4 +[0-9]+ +[0-9]+ +1 +1$", r"^grid: FAIL "])

# Remove one met1 rail segment of VGND
rail = find(r"^\s+NEW met1 \d+ \+ SHAPE FOLLOWPIN .*\)\s*$", ground, ground_end)
write_case("removed_rail", {rail: ""}, [r"^grid: met1 +[0-9]+ +[0-9]+ +1 +0$", r"^grid: FAIL "])

# Swap a met1 to met2 via of VPWR for a met2 to met3 via
via_line = find(r"^\s+NEW met1 0 \+ SHAPE STRIPE \( -?\d+ -?\d+ \) via2_\S+\s*$", power + 1, power_end)
upper_via = find(r"^\s+- via3_\S+ ", vias, vias_end)
upper_name = lines[upper_via].split()[1]
swapped = re.sub(r"via2_\S+", upper_name, lines[via_line])
write_case("changed_via", {via_line: swapped},
           [r"^grid: via +[0-9]+ +[0-9]+ +1 +0$", r"^grid: via2 +[0-9]+ +[0-9]+ +0 +1$", r"^grid: FAIL "])

# Take one cut out of the rows of a via that the grid uses
rule = find(r"^\s+- via4_\S+ .*\+ ROWCOL 1 [2-9]", vias, vias_end)
rule_name = lines[rule].split()[1]
columns = int(re.search(r"\+ ROWCOL 1 (\d+)", lines[rule]).group(1))
fewer = lines[rule].replace(f"+ ROWCOL 1 {columns}", f"+ ROWCOL 1 {columns - 1}")
write_case("via_definition", {rule: fewer}, [rf"^grid:   via definition {rule_name} differs", r"^grid: FAIL "])

# Add a shield route, which the check does not read
shield = find(r"^\s+NEW met2 ", ground, ground_end)
write_case("unknown_line", {shield: "      + SHIELD clk met2 370 ( 1000 2000 ) ( 3000 2000 )\n" + lines[shield]},
           [rf"^grid: FAIL .*:{shield + 1}: cannot read line"])

# Drop VPWR from the special nets
dropped = {index: "" for index in range(power, power_end + 1)}
count = int(lines[special].split()[1])
dropped[special] = f"SPECIALNETS {count - 1} ;\n"
write_case("missing_net", dropped, [r"^grid: FAIL .* lacks the special nets VPWR$"])
