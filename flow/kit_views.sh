#!/bin/bash
# Run-time SRAM views
# Usage: flow/kit_views.sh OUTDIR
# A view is written only when its content changes, and OUTDIR/views.done is touched only then, so
# that a new build folder, which runs this again, does not make the layout of another one stale.
set -euo pipefail
out=${1:-build/kit}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"
changed=0

# Replace a view by its new text when that differs
keep() {
    if cmp -s "$1.tmp" "$1"; then
        rm "$1.tmp"
    else
        mv "$1.tmp" "$1"
        changed=1
    fi
}

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    # Give every input pin a gate area, so that the router's antenna repair sees the nets into the macro
    lef=$out/$macro.lef
    awk '{ print } /DIRECTION INPUT ;/ { sub(/DIRECTION.*/, "ANTENNAGATEAREA 0.06 ;"); print }' \
        "$sram/lef/$macro.lef" > "$lef.tmp"
    inputs=$(grep -c 'DIRECTION INPUT ;' "$lef.tmp")
    areas=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$lef.tmp")
    if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$areas" ]; then
        echo "kit_views: $macro: $inputs input pins but $areas gate areas" >&2
        exit 1
    fi
    keep "$lef"
    echo "kit_views: $lef ($inputs input pins)"

    # Drop the 0.04 ns pin transition limit, which no cell can meet at the slow corner
    lib=$out/${macro}_TT_1p8V_25C.lib
    sed '/max_transition *: *0\.04 *;/d' "$sram/lib/${macro}_TT_1p8V_25C.lib" > "$lib.tmp"
    removed=$(( $(grep -c 'max_transition *: *0\.04 *;' "$sram/lib/${macro}_TT_1p8V_25C.lib") - $(grep -c 'max_transition *: *0\.04 *;' "$lib.tmp" || true) ))
    if [ "$removed" -eq 0 ]; then
        echo "kit_views: $macro: no 0.04 ns limit found in its Liberty" >&2
        exit 1
    fi
    keep "$lib"
    echo "kit_views: $lib ($removed pin limits removed)"
done

if [ "$changed" -eq 1 ] || [ ! -f "$out/views.done" ]; then
    touch "$out/views.done"
    echo "kit_views: views changed"
fi
