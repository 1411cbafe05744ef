#!/usr/bin/env bash
set -euo pipefail

OUT=${OUT:-build/bench_checks}
JOBS=${JOBS:-2}
PYTHON=${PYTHON:-python3}

self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  OUT=${OUT}_self_test
fi

# BENCH WITH RTL CHECKS
# The checks are bound into the RTL's hierarchy, which the netlists of the sign-off tool's gate-level runs do
# not have, so they are built here beside the bench and never listed in designs/dcmp.json. A planted fault
# in the RTL is built from a patched copy, like a mutant.
build() {
  local work=$1 patch=${2:-}
  local root=.
  local files

  rm -rf "$work"
  mkdir -p "$work"
  if [[ -n $patch ]]; then
    mkdir -p "$work/src"
    cp -r rtl "$work/src/rtl"
    patch -s -p1 -d "$work/src" < "$patch" || { echo "$patch does not apply" >&2; return 1; }
    root=$work/src
  fi
  files=$($PYTHON -c 'import json; print(" ".join(json.load(open("designs/dcmp.json"))["files"]))')
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -I$root/rtl --top-module dcmp_tb -j "$JOBS" \
    -Mdir "$work/obj" -o dcmp_tb $(sed "s|rtl/|$root/rtl/|g" <<< "$files") models/*.v tb/dcmp_tb.sv \
    tb/dcmp_rtl_checks.sv > "$work/build.log" 2>&1 || { tail -n 40 "$work/build.log" >&2; return 1; }
}

# A run passes when the bench passes, every check reports, and none fails.
run() {
  local work=$1 args=$2
  local name log

  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  "$work/obj/dcmp_tb" $args +period_ns=1.25 +verilator+quiet > "$log" 2>&1 || true
  if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|RTL CHECK FAIL\|%Error' "$log" &&
     grep -q '^rtl checks: 0 failures$' "$log" && (($(grep -c '^rtl checks:' "$log") == 5)); then
    echo "PASS"
  else
    echo "FAIL"
  fi
}

runs() {
  $PYTHON -c 'import json; print("\n".join(json.load(open("designs/dcmp.json"))["bench"]["plusargs"]))'
}

failed=0
start=$SECONDS

if ((self_test == 0)); then
  build "$OUT" || exit 1
  while read -r args; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    result=$(run "$OUT" "$args")
    [[ $result == PASS ]] || failed=1
    printf '%-5s %s\n' "$result" "$name"
    grep '^rtl checks:' "$OUT/$name.log" | grep -v ' failures$' | sed 's/^rtl checks: /        /' || true
  done < <(runs)
  echo "bench with RTL checks: $((SECONDS - start)) s"
  exit $failed
fi

# SELF-TEST
# Each check must fail once: the row FIFO and credit checks on a limit set below what the bench reaches,
# the stripe-end check on an aligner whose replay words lag the words it takes, and the crossing flags on
# a decoder that takes a code starting on a beat boundary as one in its beat.
expect_fail() {
  local work=$1 args=$2 message=$3
  local name result

  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  result=$(run "$work" "$args")
  if [[ $result == FAIL ]] && grep -q "RTL CHECK FAIL: .*$message" "$work/$name.log"; then
    printf 'PASS  %-48s failed on: %s\n' "$args" "$message"
  else
    printf 'FAIL  %-48s did not fail on: %s (%s)\n' "$args" "$message" "$work/$name.log"
    failed=1
  fi
}

build "$OUT/limits" || exit 1
expect_fail "$OUT/limits" "+test=spacing +check_fill_mark=100" "row FIFO at"
expect_fail "$OUT/limits" "+test=backpressure +seed=7 +check_credit_run=2" "at 2 credits with none returned"
build "$OUT/replay" tests/cases/mutants/lane_replay_late.patch || exit 1
expect_fail "$OUT/replay" "+test=spacing" "differs from its replay word"
build "$OUT/crossing" tests/cases/mutants/crossing_at_boundary.patch || exit 1
expect_fail "$OUT/crossing" "+test=spacing" "crossing flag of the popped code differs"
echo "bench checks self-test: $((SECONDS - start)) s"
exit $failed
