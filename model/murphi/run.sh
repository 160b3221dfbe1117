#!/usr/bin/env bash
# Murphi model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
threads=4
limit=300
mkdir -p "$build"

command -v rumur >/dev/null || { echo "FAIL: rumur not installed (Debian package rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL: no C compiler"; exit 1; }

# Build one verifier from a model and optional sed edits
build_model() {
  local name=$1 source=$2 edit=$3
  cp "$source" "$build/$name.m"
  if [ -n "$edit" ]; then
    sed -i "$edit" "$build/$name.m"
    if cmp -s "$source" "$build/$name.m"; then
      echo "FAIL: $name: edit matched nothing"
      return 1
    fi
  fi
  rumur --quiet --threads $threads --value-type int16_t --deadlock-detection stuck \
    --output "$build/$name.c" "$build/$name.m" || return 1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 1
}

# Run one verifier and classify its result as pass, error or undecided
check_model() {
  local name=$1 log=$build/$1.log start=$SECONDS status
  timeout $limit "$build/$name" > "$log" 2>&1
  status=$?
  result_time=$((SECONDS - start))
  result_states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)
  result_rules=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f3)
  result_error=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ $status -eq 124 ]; then
    result=undecided
  elif [ $status -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$result_states" ]; then
    result=pass
  elif grep -q 'error(s) found' "$log"; then
    result=error
  else
    result=undecided
  fi
}

failures=0

# The pipeline model is also checked with a window of 2 bytes, no shorter than the
# allowance, where a same-flow follower is not always held.
window2="s/WINDOW: 0;/WINDOW: 2;/"

if [ "${1:-}" = mutants ]; then
  # model, name, edit, expected message
  mutants=(
    "dbd_messages|unsent_not_counted|s/UNSENT_COUNTED: true/UNSENT_COUNTED: false/|host receives a gap"
    "dbd_messages|horizon_replaced|s/HORIZON_MAX: true/HORIZON_MAX: false/|host receives a gap"
    "dbd_messages|framer_idles|s/LINE_BUSY: true/LINE_BUSY: false/|host receives a gap"
    "dbd_messages|no_service_allowance|s/SERVICE_ALLOWANCE: true/SERVICE_ALLOWANCE: false/|host receives a gap"
    "dbd_messages|allowance_one_wait|s/ALLOWANCE: DEPTH \\* SERVICE_WAIT;/ALLOWANCE: SERVICE_WAIT;/|host receives a gap"
    "dbd_messages|no_horizon_channel_exemption|s/HORIZON_CHANNEL_EXEMPT: true/HORIZON_CHANNEL_EXEMPT: false/|no wait beside the horizon channel"
    "dbd_messages|exempt_backlog_end|s/c = holder)/channel[c].lag + ALLOWANCE >= horizon)/|host receives a gap"
    "dbd_messages|exempt_shallowest|s/c = holder)/forall d: chan_t do channel[d].depth >= channel[c].depth end)/|host receives a gap"
    "dbd_messages|pick_keeps_descriptor|/^rule \"pick\"/,/^end;/{/^  pending := false;/d;/^  undefine descriptor;/d}|ownership"
    "dbd_messages|credit_not_charged|s/    ch.credit := ch.credit - 1;//|depth and credit"
    "dbd_pipeline|stale_credit_and_room|s/LIVE_BITS: true/LIVE_BITS: false/|within the queue"
    "dbd_pipeline|no_sequence_bypass|s/SEQ_BYPASS: true/SEQ_BYPASS: false/|sequence number\\|undefined"
    "dbd_pipeline|no_queue_write_forward|s/FORWARD_QUEUE_WRITE: true/FORWARD_QUEUE_WRITE: false/|undefined\\|horizon below\\|outside the window"
    "dbd_pipeline|no_write_register_forward|s/FORWARD_WRITE_REGISTER: true/FORWARD_WRITE_REGISTER: false/|undefined\\|horizon below\\|outside the window"
    "dbd_pipeline|no_hold_rule|s/HOLD_RULE: true/HOLD_RULE: false/|outside the window"
    "dbd_pipeline|no_stall_refresh|s/STALL_REFRESH: true/STALL_REFRESH: false/|horizon below\\|outside the window"
    "dbd_pipeline|no_stall_refresh_window2|$window2;s/STALL_REFRESH: true/STALL_REFRESH: false/|horizon below\\|outside the window\\|differs from the exact record"
    "dbd_pipeline|no_result_refresh|s/RESULT_REFRESH: true/RESULT_REFRESH: false/|horizon below\\|outside the window"
    "dbd_pipeline|walk_drops_charge|s/WALK_RAISE: true/WALK_RAISE: false/|group bound"
    "dbd_pipeline|no_channel_exemption|s/HORIZON_CHANNEL_EXEMPT: true/HORIZON_CHANNEL_EXEMPT: false/|waits beside its horizon channel"
    "dbd_pipeline|write_register_keeps_own_channel|s/WRITE_REGISTER_CHANNEL: true/WRITE_REGISTER_CHANNEL: false/|undefined\\|outside the window\\|differs from the exact record"
  )
  for entry in "${mutants[@]}"; do
    IFS='|' read -r model name edit expect <<< "$entry"
    echo "mutant $model/$name: building"
    if ! build_model "mutant_$name" "$here/$model.m" "$edit"; then
      echo "FAIL: mutant $name does not build"
      failures=$((failures + 1))
      continue
    fi
    check_model "mutant_$name"
    if [ "$result" = error ] && echo "$result_error" | grep -q "$expect"; then
      echo "mutant $model/$name: caught after $result_states states, ${result_time} s: $result_error"
    else
      echo "FAIL: mutant $model/$name: $result ($result_error)"
      failures=$((failures + 1))
    fi
  done
  if [ $failures -ne 0 ]; then
    echo "$failures mutant(s) not caught"
    exit 1
  fi
  echo "every mutant caught"
  exit 0
fi

# run name, model, edit
models=(
  "dbd_messages|dbd_messages|"
  "dbd_pipeline|dbd_pipeline|"
  "dbd_pipeline_window2|dbd_pipeline|$window2"
)
for entry in "${models[@]}"; do
  IFS='|' read -r name model edit <<< "$entry"
  echo "model $name: building"
  if ! build_model "$name" "$here/$model.m" "$edit"; then
    echo "FAIL: $name does not build"
    failures=$((failures + 1))
    continue
  fi
  echo "model $name: checking ($threads threads, limit ${limit} s)"
  check_model "$name"
  case $result in
    pass) echo "model $name: PASS, $result_states states, $result_rules rules, ${result_time} s" ;;
    error) echo "FAIL: model $name: $result_error (see $build/$name.log)"; failures=$((failures + 1)) ;;
    *) echo "FAIL: model $name: undecided after ${result_time} s"; failures=$((failures + 1)) ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "$failures model(s) failed"
  exit 1
fi
echo "all models pass"
