#!/usr/bin/env bash
# Sign-off run and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/kirkbean_scm.toml
OUT=build/signoff_checks
JOBS=${JOBS:-8}
# Extra flags for the sign-off run, such as --record
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
mkdir -p "$OUT"
passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  echo "signoff_checks: step $name, log in $OUT/$name.log"
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "signoff_checks: $name passed"
    passed=$((passed + 1))
  else
    echo "signoff_checks: $name FAILED, last lines:"
    tail -n 25 "$OUT/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Only SIGNOFF PASS signs off
# An open item exits 0, so the verdict line decides.
signoff_step() {
  signoff run "$CONFIG" -j "$JOBS" $SIGNOFF_FLAGS
  local status=$?
  [ $status -eq 0 ] || return 1
  tail -n 1 "$OUT/signoff.log" | grep -q "^SIGNOFF PASS"
}

run_step build make synth final views final-ir
run_step signoff signoff_step
run_step own_checks bash scripts/own_checks.sh
run_step scan_shift bash scripts/scan_shift.sh --chains build/flow_back/chains.txt build/flow_back/6_final.v
run_step four_state bash scripts/four_state.sh build/flow_back/6_final.v
run_step handoff make handoff HANDOFF_RUN="make signoff at commit $(git rev-parse --short HEAD)"

echo "signoff_checks: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
