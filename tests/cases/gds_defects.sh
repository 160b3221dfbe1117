#!/bin/bash
# GDS merge defect cases

set -u
def=${1:-build/dbd/3_place.def}
work=${2:-build/dbd/gds_defects}
kit_ref=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$work"
caught=0
missed=0

# Run the merge on one bad input and expect one failed check
expect_failure() {
    local name=$1 check=$2
    shift 2
    echo "gds_defects: $name"
    if "$PYTHON_EXE" flow/gds.py --out "$work/$name.gds" "$@" > "$work/$name.log" 2>&1; then
        echo "  missed: the merge passed"
        missed=$((missed + 1))
    elif grep -q "^FAIL $check:" "$work/$name.log"; then
        echo "  caught: $(grep -m1 "^FAIL $check:" "$work/$name.log")"
        caught=$((caught + 1))
    else
        echo "  missed: the merge failed without FAIL $check ($(tail -n 1 "$work/$name.log"))"
        missed=$((missed + 1))
    fi
}

# Leave the 1 kbyte SRAM's layout out
expect_failure missing_sram empty_cells --def "$def" \
    --gds "$kit_ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds" \
    "$kit_ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

# Drop the grid's top vias
sed -f tests/cases/gds_lost_vias.sed "$def" > "$work/lost_vias.def"
expect_failure lost_vias vias --def "$work/lost_vias.def"

echo "gds_defects: $caught passed, $missed failed"
test "$missed" -eq 0
