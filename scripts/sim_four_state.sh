#!/usr/bin/env bash
set -euo pipefail

work=${CHECKS_DIR:-build/checks}/four_state
time_limit=${TIME_LIMIT:-1200}
self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  work=$work/self_test
elif [[ $# -gt 0 ]]; then
  echo "usage: $0 [--self-test]" >&2
  exit 2
fi

fail() {
  echo "FAIL  four-state: $*"
  exit 1
}

mkdir -p "$work"
[[ -f designs/dcmp.json ]] || fail "run from the project's root (designs/dcmp.json not found)"

# SOURCES
# The design's own file list keeps the package ahead of the modules that import it.
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dcmp.json"))["files"]))') \
  || fail "cannot read the file list of designs/dcmp.json"
for file in "${sources[@]}" tests/four_state_tb.sv; do
  [[ -f $file ]] || fail "$file does not exist"
done

# SELF-TEST
# The self-test drops the reset of one stream-port register in a copy of the RTL, and passes only when the
# simulation then fails.
if ((self_test)); then
  planted=$work/dcmp_link_in.sv
  grep -v 'ready_q <= 1.b0;' rtl/dcmp_link_in.sv > "$planted" || true
  if [[ $(( $(wc -l < rtl/dcmp_link_in.sv) - $(wc -l < "$planted") )) -ne 1 ]]; then
    fail "self-test: cannot plant the fault, no single reset of ready_q in rtl/dcmp_link_in.sv"
  fi
  echo "self-test: ready_q in $planted has no reset"
  sources=("${sources[@]/#rtl\/dcmp_link_in.sv/$planted}")
fi

# COMPILE
# The RTL has no timescale of its own, so one is given ahead of every file.
echo '`timescale 1ns/1ps' > "$work/timescale.v"
if ! iverilog -g2012 -Wall -o "$work/four_state.vvp" -s four_state_tb -Irtl "$work/timescale.v" "${sources[@]}" \
    models/*.v tests/four_state_tb.sv > "$work/compile.log" 2>&1; then
  grep -E 'error|syntax|sorry' "$work/compile.log" | grep -v 'constant selects in always_' | sort -u | head -n 20 || true
  fail "Icarus cannot compile the RTL ($work/compile.log)"
fi

# A floating input of the design would itself be an X source, so the testbench must drive every one.
if grep -q 'dangling input port' "$work/compile.log"; then
  grep 'dangling input port' "$work/compile.log"
  fail "the testbench leaves an input of the design floating"
fi
approximated=$(grep -c 'constant selects in always_' "$work/compile.log" || true)
echo "Icarus compiled the RTL; $approximated always_* sensitivity lists widened to whole vectors (constant selects)"

# SIMULATE
status=0
timeout "$time_limit" vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || status=$?
grep '^unknown' "$work/sim.log" || true
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$work/sim.log" | tail -n 1 || true)
if ((status == 124)); then
  verdict="FOUR-STATE FAIL: vvp stopped after $time_limit s"
elif [[ -z $verdict ]]; then
  tail -n 5 "$work/sim.log"
  verdict="FOUR-STATE FAIL: the simulation ended without a verdict (exit $status, $work/sim.log)"
fi

if ((self_test)); then
  echo "${verdict/FOUR-STATE /}"
  if [[ $verdict == "FOUR-STATE FAIL"* ]]; then
    echo "SELF-TEST PASS: the missing reset was caught"
    exit 0
  fi
  echo "SELF-TEST FAIL: the missing reset was not caught"
  exit 1
fi

if [[ $verdict == "FOUR-STATE PASS"* ]]; then
  echo "PASS  four-state: ${verdict#FOUR-STATE PASS: }"
  exit 0
fi
echo "FAIL  four-state: ${verdict#FOUR-STATE FAIL: }"
exit 1
