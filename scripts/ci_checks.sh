#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/kirkbean_scm.toml
DENSE_CONFIG=signoff/kirkbean_scm_dense.toml
OUT=build/ci
JOBS=${JOBS:-8}
DENSE_JOBS=${DENSE_JOBS:-7}
mkdir -p "$OUT"
passed=0
failed=0
failures=()

judge() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, last lines of $OUT/$name.log:"
    tail -n 30 "$OUT/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

run_step() {
  local name=$1
  shift
  echo "ci: step $name"
  "$@" > "$OUT/$name.log" 2>&1
  judge "$name" $?
}

# Run two steps side by side
# The two steps are NAME COMMAND..., separated by a lone --.
run_pair() {
  local first=() second=() seen=0 word
  for word in "$@"; do
    if [ "$word" = "--" ] && [ $seen -eq 0 ]; then
      seen=1
    elif [ $seen -eq 0 ]; then
      first+=("$word")
    else
      second+=("$word")
    fi
  done
  echo "ci: steps ${first[0]} and ${second[0]} side by side"
  "${first[@]:1}" > "$OUT/${first[0]}.log" 2>&1 &
  local first_pid=$!
  "${second[@]:1}" > "$OUT/${second[0]}.log" 2>&1 &
  local second_pid=$!
  wait $first_pid
  judge "${first[0]}" $?
  wait $second_pid
  judge "${second[0]}" $?
}

# the verdict line decides, since an open item exits 0
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq "SIGNOFF (PASS|PARTIAL)"
}

# Function beside synthesis, then the block and the dense derivative side by side
run_step lock signoff lock
run_pair function signoff_step "$OUT/function.txt" run "$CONFIG" --only lock,design,bench,coverage,mutants -j "$JOBS" --out build/signoff/ci_function -- \
  front make front
run_step model_tests python3 -m pytest -q tests/test_model.py

# ECO 1 and ECO 2 on their patched copies of the RTL and testbench
run_step eco1_source make eco1-source
run_step eco1_function signoff_step "$OUT/eco1_function.txt" run signoff/kirkbean_scm_eco1.toml --only lock,design,bench \
  -j "$JOBS" --out build/signoff/ci_eco1_function
run_step eco2_source make eco2-source
run_step eco2_function signoff_step "$OUT/eco2_function.txt" run signoff/kirkbean_scm_eco2.toml --only lock,design,bench \
  -j "$JOBS" --out build/signoff/ci_eco2_function
run_pair place make place -- \
  place_dense make VARIANT=dense place
run_pair early signoff_step "$OUT/early.txt" run "$CONFIG" --early build/flow/placed.odb -j "$JOBS" --out build/signoff/ci_early -- \
  early_dense signoff_step "$OUT/early_dense.txt" run "$DENSE_CONFIG" --early build/dense/flow/placed.odb -j "$DENSE_JOBS" --out build/signoff/ci_early_dense
run_step floorplan python3 scripts/check_floorplan.py build/flow/placed.odb
run_step floorplan_dense python3 scripts/check_floorplan.py --variant dense build/dense/flow/placed.odb

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
