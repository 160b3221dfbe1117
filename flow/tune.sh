#!/bin/bash
# Timing ECO rounds on the sign-off's extraction
# Usage: flow/tune.sh BUILD CONFIG FROM [START_REPORT]
# Each round fills and writes the layout, has the sign-off extract it, and repairs what that
# extraction shows. The first layout that the extraction finds clean becomes final. When none is
# clean, the round with the fewest misses, then the best setup, becomes final, because a reroute
# can make a round worse than the one before it. PNR holds the layout command.
set -euo pipefail
build=$1
config=$2
from=$3
start_report=${4:-$build/reports/$from.rpt}
# TUNE_ROUNDS sets the number of repair rounds
rounds=${TUNE_ROUNDS:-2}
reports=$build/reports
logs=$build/logs
mkdir -p "$reports" "$logs"

# Finish, extract and judge each round's layout
clean=0
repaired=""
for round in $(seq 0 "$rounds"); do
    name=tune$round
    echo "tune: round $round from $from"
    FINISH_FROM=$from FINISH_TO=$name $PNR flow/finish.tcl > "$logs/7_$name.log" 2>&1 \
        || { tail -n 20 "$logs/7_$name.log"; exit 1; }

    echo "tune: sign-off extraction of $build/$name.def"
    signoff run "$config" -D layout="$build/$name" --only parasitics --out "$build/${name}_rc" \
        -j "$THREADS" > "$logs/${name}_rc.log" 2>&1 || { tail -n 20 "$logs/${name}_rc.log"; exit 1; }
    grep -q '^PASS  parasitics' "$logs/${name}_rc.log" \
        || { echo "tune: the sign-off extraction did not pass"; tail -n 20 "$logs/${name}_rc.log"; exit 1; }
    rm -rf "$build/${name}_rc/layout"

    # Judge, and repair unless this is the last round
    TUNE_FROM=7_$name TUNE_TO=6_${name}_eco TUNE_PARASITICS=$build/${name}_rc/parasitics \
        TUNE_REPORT=$reports/$name.rpt TUNE_REPAIR=$([ "$round" -lt "$rounds" ] && echo 1 || echo 0) \
        $PNR flow/tune.tcl > "$logs/6_${name}_eco.log" 2>&1 || { tail -n 20 "$logs/6_${name}_eco.log"; exit 1; }
    grep -E '^(wns_ns|clean|cells_added|router_violations|antenna_nets)' "$reports/$name.rpt" | sed 's/^/tune: /'
    if grep -qx 'clean 1' "$reports/$name.rpt"; then
        clean=1
        break
    fi
    read -r _ wns _ hold _ slews _ loads < <(grep '^wns_ns ' "$reports/$name.rpt")
    limit=$(sed -n 's/^limit_slew_misses //p' "$reports/$name.rpt")
    misses=$(awk -v w="$wns" -v h="$hold" -v s="$limit" -v l="$loads" \
        'BEGIN { print s + l + (w < 0.01) + (h < 0) }')
    if [ -z "${best:-}" ] || awk -v m="$misses" -v w="$wns" -v bm="$best_misses" -v bw="$best_wns" \
        'BEGIN { exit !(m < bm || (m == bm && w > bw)) }'; then
        best=$name
        best_misses=$misses
        best_wns=$wns
        best_repair=$repaired
    fi
    if [ "$round" -lt "$rounds" ]; then
        repaired=$name
        from=6_${name}_eco
    fi
done

# Keep the judged layout as the final one, with the sign-off's extraction of it
if [ "$clean" -eq 0 ]; then
    echo "tune: no round is clean, $best has the fewest misses"
    name=$best
    repaired=$best_repair
fi
cp "$build/$name.def" "$build/final.def"
cp "$build/$name.v" "$build/final.v"
cp "$build/${name}_rc/parasitics/ss_100C_1v60.spef" "$build/final_slow.spef"
cp "$build/${name}_rc/parasitics/tt_025C_1v80.spef" "$build/final.spef"
cp "$build/${name}_rc/parasitics/ff_n40C_1v95.spef" "$build/final_fast.spef"
cp "$build/7_$name.odb" "$build/7_final.odb"
cp "$reports/7_$name.rpt" "$reports/7_finish.rpt"

# Summarize the rounds for the routed-design check
# The wires of the final layout come from the last repair, or from the start when no round repaired.
wires_report=${repaired:+$reports/$repaired.rpt}
wires_report=${wires_report:-$start_report}
{
    for key in router_violations antenna_nets; do
        grep "^$key " "$wires_report" | tail -n 1 | grep . \
            || { echo "tune: no $key in $wires_report" >&2; exit 1; }
    done
    read -r _ wns _ hold _ slews _ loads < <(grep '^wns_ns ' "$reports/$name.rpt")
    echo "signoff_rc_wns_ns $wns"
    echo "signoff_rc_hold_ns $hold"
    echo "target_slew_misses $slews"
    grep '^limit_slew_misses ' "$reports/$name.rpt" | sed 's/^limit_//' | grep . \
        || { echo "tune: no limit_slew_misses in $reports/$name.rpt" >&2; exit 1; }
    echo "load_misses $loads"
    echo "tune_rounds ${name#tune}"
    echo "tune_clean $clean"
} > "$reports/6_tune.rpt"
cat "$reports/6_tune.rpt" | sed 's/^/tune: /'
