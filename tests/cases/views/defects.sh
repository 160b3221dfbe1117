#!/bin/bash
# Hand-off view defect cases

set -u
good=${1:-build/views/a0}
work=${2:-build/views/defects}
cases=tests/cases/views
top=dbd_top
python=${PYTHON_EXE:-python3}
caught=0
missed=0
rm -rf "$work"
mkdir -p "$work"

# Link a case folder to the good views, every file on its own
make_case() {
    local name=$1
    local folder=$work/$name
    local entry
    for entry in "$good"/*/ "$good"/MANIFEST; do
        entry=${entry%/}
        if [ -d "$entry" ]; then
            mkdir -p "$folder/$(basename "$entry")"
            for file in "$entry"/*; do
                ln -s "$(realpath "$file")" "$folder/$(basename "$entry")/$(basename "$file")"
            done
        elif [ -f "$entry" ]; then
            ln -s "$(realpath "$entry")" "$folder/$(basename "$entry")"
        fi
    done
}

# Replace one view of a case by an edited copy
edit_view() {
    local name=$1 view=$2 script=$3
    local target=$work/$name/$view
    rm -f "$target"
    sed -f "$script" "$good/$view" > "$target"
    if cmp -s "$good/$view" "$target"; then
        echo "  the edit by $script changed nothing in $view"
        return 1
    fi
}

# Run the check on one case and expect exactly the listed failures
expect_failure() {
    local name=$1 only=$2 expected=$3
    local log=$work/$name.log
    echo "views_defects: $name"
    if "$python" flow/checks/views.py --views "$work/$name" --top $top --only "$only" > "$log" 2>&1; then
        echo "  missed: the check passed"
        missed=$((missed + 1))
        return
    fi
    local found
    found=$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$log" | sort -u | tr '\n' ' ')
    local item absent="" extra=""
    for item in $expected; do
        grep -q "^FAIL $item:" "$log" || absent="$absent $item"
    done
    for item in $found; do
        [[ " $expected " == *" $item "* ]] || extra="$extra $item"
    done
    if [ -z "$absent" ] && [ -z "$extra" ]; then
        echo "  caught: $(grep -m1 "^FAIL ${expected%% *}:" "$log")"
        caught=$((caught + 1))
    else
        echo "  missed: expected FAIL$absent not found, other failures:${extra:- none} ($(tail -n 1 "$log"))"
        missed=$((missed + 1))
    fi
}

# Leave out the typical model
make_case missing_view
rm -f "$work/missing_view/lib/${top}_tt.lib"
expect_failure missing_view lib "lib_tt/file"

# Rename a port in the abstract
make_case renamed_port
edit_view renamed_port lef/$top.lef $cases/lef_renamed_port.sed
expect_failure renamed_port lef "lef/ports"

# Rename a port in the database's listing
make_case renamed_database_port
edit_view renamed_database_port work/odb_ports.txt $cases/odb_renamed_port.sed
expect_failure renamed_database_port odb "odb/ports"

# Drop a port from the netlist
make_case missing_port
edit_view missing_port verilog/$top.v $cases/verilog_missing_port.sed
expect_failure missing_port verilog "verilog/ports"

# Add a port to the slow SPEF
make_case extra_port
edit_view extra_port spef/${top}_ss.spef $cases/spef_extra_port.sed
expect_failure extra_port spef "spef_ss/ports"

# Leave out the fast SPEF
make_case missing_spef
rm -f "$work/missing_spef/spef/${top}_ff.spef"
expect_failure missing_spef spef "spef_ff/file"

# Give the fast corner an empty SPEF
make_case empty_spef
rm -f "$work/empty_spef/spef/${top}_ff.spef"
: > "$work/empty_spef/spef/${top}_ff.spef"
expect_failure empty_spef spef "spef_ff/file"

# Give the fast corner the nominal SPEF
make_case copied_spef
rm -f "$work/copied_spef/spef/${top}_ff.spef"
ln -s "$(realpath "$good/spef/${top}_tt.spef")" "$work/copied_spef/spef/${top}_ff.spef"
expect_failure copied_spef spef "spef/corners_differ spef/capacitance_order"

# Leave an older hand-off's single SPEF beside the corners' own
make_case stale_spef
ln -s "$(realpath "$good/spef/${top}_tt.spef")" "$work/stale_spef/spef/$top.spef"
expect_failure stale_spef spef "spef/files"

# Time the fast reports with the nominal SPEF
make_case report_nominal_spef
edit_view report_nominal_spef reports/func_ff.rpt $cases/report_nominal_spef.sed
edit_view report_nominal_spef logs/reports_func_ff.log $cases/log_nominal_spef.sed
expect_failure report_nominal_spef reports "reports_func_ff/parasitics"

# Write the fast model with the nominal SPEF
make_case lib_nominal_spef
edit_view lib_nominal_spef logs/liberty_ff.log $cases/log_nominal_spef.sed
expect_failure lib_nominal_spef lib "lib_ff/parasitics"

# Move a west pin from met3 to met4
make_case wrong_layer
edit_view wrong_layer lef/$top.lef $cases/lef_wrong_layer.sed
expect_failure wrong_layer lef "lef/pin_layers"

# Move the south clock pin to the west edge
make_case wrong_edge
edit_view wrong_edge def/$top.def $cases/def_wrong_edge.sed
expect_failure wrong_edge def "def/pin_edges"

# Put a supply pin on met4
make_case supply_layer
edit_view supply_layer lef/$top.lef $cases/lef_supply_layer.sed
expect_failure supply_layer lef "lef/supply_pins"

# Open the keep-out on met2
make_case open_keepout
edit_view open_keepout lef/$top.lef $cases/lef_open_keepout.sed
expect_failure open_keepout lef "lef/keepout"

# Source the sign-off budget script from the constraints
make_case sdc_source
edit_view sdc_source sdc/${top}_func.sdc $cases/sdc_source.sed
expect_failure sdc_source sdc "sdc_func/stand_alone sdc_func/script_names"

# Give the fast model the slow timing under a fast heading
make_case slow_as_fast
rm -f "$work/slow_as_fast/lib/${top}_ff.lib"
sed -f $cases/lib_slow_as_fast.sed "$good/lib/${top}_ss.lib" > "$work/slow_as_fast/lib/${top}_ff.lib"
expect_failure slow_as_fast lib "lib/core_clk_latency_order lib/core_clk_early_latency_order lib/ring_clk_latency_order lib/ring_clk_early_latency_order lib/output_delay_order"

# Give the supply netlist no supplies
make_case no_supplies
rm -f "$work/no_supplies/verilog/${top}_power.v"
cp "$good/verilog/$top.v" "$work/no_supplies/verilog/${top}_power.v"
expect_failure no_supplies verilog "verilog_power/ports verilog_power/supply_connections"

# Cut the abstract short
make_case truncated_view
rm -f "$work/truncated_view/lef/$top.lef"
head -c 4000 "$good/lef/$top.lef" > "$work/truncated_view/lef/$top.lef"
expect_failure truncated_view lef "lef/read"

# Drop a pin label from the layout
make_case missing_label
rm -f "$work/missing_label/gds/$top.gds"
if "$python" $cases/gds_drop_label.py "$good/gds/$top.gds" "$work/missing_label/gds/$top.gds" hdr_ready; then
    expect_failure missing_label gds "gds/ports"
else
    echo "views_defects: missing_label"
    echo "  missed: no label was dropped"
    missed=$((missed + 1))
fi

echo "views_defects: $caught passed, $missed failed"
test "$missed" -eq 0
