#!/usr/bin/env bash
set -euo pipefail

LIST=${LIST:-tests/formal/mutants.list}
OUT=${OUT:-build/formal}
TIMEOUT=${TIMEOUT:-1200}
PYTHON=${PYTHON:-python3}

self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  shift
fi

# ENTRIES
# A survivor's proof must pass. A visible mutant, one that the bench catches, is the self-test: its
# proof must end in a counterexample, and an error or time-out fails the self-test too.
wanted=("$@")
names=()
while read -r name design module role constraints engine options; do
  [[ -z $name || $name == \#* ]] && continue
  if ((${#wanted[@]})); then
    [[ " ${wanted[*]} " == *" $name "* ]] || continue
  elif ((self_test)); then
    [[ $role == visible ]] || continue
  else
    [[ $role == survivor ]] || continue
  fi
  names+=("$name")
  declare "design_$name=$design" "module_$name=$module" "constraints_$name=$constraints" "engine_$name=${engine//,/ }" \
    "options_$name=${options:--}"
done < "$LIST"

if ((${#names[@]} == 0)); then
  echo "FAIL  mutant proofs: no entry selected from $LIST"
  exit 1
fi

design_files() {
  $PYTHON -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json"
}

prove() {
  local name=$1
  local design_var=design_$name module_var=module_$name constraints_var=constraints_$name engine_var=engine_$name
  local options_var=options_$name
  local design=${!design_var} module=${!module_var} engine=${!engine_var} options=,${!options_var},
  local work=$OUT/$name
  local patch=tests/cases/mutants/$name.patch
  local constraints=
  local files

  rm -rf "$work"
  mkdir -p "$work/gate"
  [[ -f $patch ]] || { echo "missing $patch" >&2; return 1; }
  if [[ ${!constraints_var} != - ]]; then
    constraints=tests/formal/${!constraints_var}.sv
    [[ -f $constraints ]] || { echo "missing $constraints" >&2; return 1; }
  fi

  # MUTATED COPY
  cp -r rtl "$work/gate/rtl"
  patch -s -p1 -d "$work/gate" < "$patch" || { echo "$patch does not apply" >&2; return 1; }

  # BOTH COPIES, FLATTENED
  # The mutants are drawn from the RTL without its assertions, so both copies are read without them.
  # A module of tests/formal wires RTL modules together as the design does, and is read unchanged
  # into both copies.
  files=$(design_files "$design")
  local harness=
  [[ -f tests/formal/$module.sv ]] && harness=tests/formal/$module.sv
  for copy in gold gate; do
    local root=.
    [[ $copy == gate ]] && root=$work/gate
    yosys -q -l "$work/$copy.log" -p "
      read_slang --top $module --ignore-assertions --ignore-timing -I$root/rtl $(sed "s|rtl/|$root/rtl/|g" <<< "$files") $harness models/*.v
      hierarchy -top $module
      proc
      flatten
      opt_clean
      rename $module $copy
      write_rtlil $work/$copy.il" > /dev/null || { echo "yosys failed on the $copy copy ($work/$copy.log)" >&2; return 1; }
  done

  # The clock gates' latches are folded into clock enables, so every flop is on the one clock. With
  # zero-undef, a value the RTL leaves undefined (an index past an array's end) is 0 in both copies
  # alike, rather than free in each.
  yosys -q -l "$work/miter.log" -p "
    read_rtlil $work/gold.il
    read_rtlil $work/gate.il
    $([[ $options == *,zero-undef,* ]] && echo 'setundef -zero')
    miter -equiv -flatten $([[ $options == *,own-asserts,* ]] || echo -make_assert) gold gate miter
    hierarchy -top miter
    formalff -declockgate
    opt_clean
    pmuxtree
    bwmuxmap
    write_verilog -noattr $work/miter_flat.v" > /dev/null || { echo "yosys failed on the miter ($work/miter.log)" >&2; return 1; }

  local pairs=
  [[ $options =~ ,hold-pairs=([^,]*), ]] && pairs=${BASH_REMATCH[1]}
  $PYTHON scripts/mutant_miter.py --miter "$work/miter_flat.v" --out "$work/miter.sv" \
    ${constraints:+--constraints "$constraints"} ${pairs:+--hold-pairs-except "$pairs"} || return 1

  # PROOF
  local depth=20
  [[ $options =~ ,depth=([0-9]+), ]] && depth=${BASH_REMATCH[1]}
  cat > "$work/proof.sby" <<EOF
[options]
mode prove
depth $depth
timeout $TIMEOUT

[engines]
$engine

[script]
read_verilog -sv -formal miter.sv
prep -top miter

[files]
$work/miter.sv
EOF
  sby -f "$work/proof.sby" > "$work/sby.log" 2>&1 || true
  local status
  status=$(cat "$work/proof/status" 2>/dev/null | cut -d ' ' -f 1 || true)
  echo "${status:-ERROR}"
}

failed=0
for name in "${names[@]}"; do
  start=$SECONDS
  result=$(prove "$name" | tail -n 1) || true
  [[ -n $result ]] || result=ERROR
  seconds=$((SECONDS - start))
  if ((self_test)); then
    [[ $result == FAIL ]] && verdict="PASS  (counterexample found)" || verdict="FAIL  (expected a counterexample)"
  else
    [[ $result == PASS ]] && verdict="PASS" || verdict="FAIL"
  fi
  [[ $verdict == PASS* ]] || failed=1
  printf '%-6s %-10s proof %-8s %5d s  %s\n' "${verdict%% *}" "$name" "$result" "$seconds" "$OUT/$name/sby.log"
done

# BENCH WITH RTL CHECKS
# Slice 94 and top 14 rest on checks bound inside the RTL in every bench run, and slice 22 and top 4 also
# on the stripe-end check there, so the whole list runs them too.
if ((${#wanted[@]} == 0)); then
  start=$SECONDS
  checks=(bash scripts/bench_checks.sh)
  log=$OUT/bench_checks.log
  if ((self_test)); then
    checks+=(--self-test)
    log=$OUT/bench_checks_self_test.log
  fi
  mkdir -p "$OUT"
  if OUT=$OUT/bench_checks "${checks[@]}" > "$log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-6s %-10s bench          %5d s  %s\n' "$verdict" "rtl_checks" "$((SECONDS - start))" "$log"
fi
exit $failed
