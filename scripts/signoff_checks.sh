#!/usr/bin/env bash
# Sign-off runs and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/signoff_checks
# Threads of the block and of the dense derivative, built side by side on 15 cores
JOBS=${JOBS:-8}
DENSE_JOBS=${DENSE_JOBS:-7}
# Extra flags for the block's and the derivative's sign-off runs, and for those of their ECOs, such as --record
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
DENSE_SIGNOFF_FLAGS=${DENSE_SIGNOFF_FLAGS:-}
ECO_SIGNOFF_FLAGS=${ECO_SIGNOFF_FLAGS:-}
DENSE_ECO_SIGNOFF_FLAGS=${DENSE_ECO_SIGNOFF_FLAGS:-}
# Steps to run: all, eco for the ECO steps alone on released databases that are already signed off, or eco2 for
# those of ECO 2 alone on ECO 1 databases that are already signed off
PART=${PART:-all}
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Wall time and peak memory of each step
# GNU time writes them to NAME.time; the peak is the largest resident set of any one process of the step.
TIME=/usr/bin/time
timed() {
  local name=$1
  shift
  if [ -x "$TIME" ] && [ "$(type -t "$1")" = function ]; then
    # A function of this script runs in a child bash, which gets it exported
    "$TIME" -f "%e %M" -o "$OUT/$name.time" bash -c '"$@"' bash "$@"
  elif [ -x "$TIME" ]; then
    "$TIME" -f "%e %M" -o "$OUT/$name.time" "$@"
  else
    echo "not measured: $TIME is missing" > "$OUT/$name.time"
    "$@"
  fi
}
usage() {
  local wall rss
  if read -r wall rss < <(tail -n 1 "$OUT/$1.time" 2>/dev/null) && [ -n "$rss" ] && [ "$rss" -eq "$rss" ] 2>/dev/null; then
    awk -v wall="$wall" -v rss="$rss" 'BEGIN { printf "wall %.0f s, peak %.1f GB", wall, rss / 1048576 }'
  else
    printf 'wall time and peak memory not measured'
  fi
}

# Judge one finished step from its status
judge() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "signoff_checks: $name passed ($(usage "$name"))"
    passed=$((passed + 1))
  else
    echo "signoff_checks: $name FAILED ($(usage "$name")), last lines of $OUT/$name.log:"
    tail -n 25 "$OUT/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

run_step() {
  local name=$1
  shift
  echo "signoff_checks: step $name, log in $OUT/$name.log"
  timed "$name" "$@" > "$OUT/$name.log" 2>&1
  judge "$name" $?
}

# Run two steps side by side
# Each pair is NAME COMMAND..., separated by a lone --.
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
  echo "signoff_checks: steps ${first[0]} and ${second[0]} side by side, logs in $OUT"
  timed "${first[0]}" "${first[@]:1}" > "$OUT/${first[0]}.log" 2>&1 &
  local first_pid=$!
  timed "${second[0]}" "${second[@]:1}" > "$OUT/${second[0]}.log" 2>&1 &
  local second_pid=$!
  wait $first_pid
  local first_status=$?
  wait $second_pid
  local second_status=$?
  judge "${first[0]}" $first_status
  judge "${second[0]}" $second_status
}

# Only SIGNOFF PASS signs off
# An open item exits 0, so the verdict line decides.
signoff_step() {
  local config=$1 jobs=$2 log=$3
  shift 3
  signoff run "$config" -j "$jobs" "$@"
  local status=$?
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log" | grep -q "^SIGNOFF PASS"
}
export -f signoff_step

label="make signoff at commit $(git rev-parse --short HEAD)"
if [ "$PART" = all ]; then
  # Build the shared netlist, then both layouts
  run_step front make front python-env
  run_pair build make final views final-ir -- \
    build_dense make VARIANT=dense final views final-ir

  # Sign off both
  run_pair signoff signoff_step signoff/kirkbean_scm.toml "$JOBS" "$OUT/signoff.log" $SIGNOFF_FLAGS -- \
    signoff_dense signoff_step signoff/kirkbean_scm_dense.toml "$DENSE_JOBS" "$OUT/signoff_dense.log" $DENSE_SIGNOFF_FLAGS

  # Own checks on both
  run_step own_checks bash scripts/own_checks.sh
  run_step own_checks_dense bash scripts/own_checks.sh --variant dense
  run_pair scan_shift bash scripts/scan_shift.sh --chains build/flow_back/chains.txt build/flow_back/6_final.v -- \
    scan_shift_dense bash scripts/scan_shift.sh --out build/dense/netsim/scan \
    --chains build/dense/flow_back/chains.txt build/dense/flow_back/6_final.v
  run_pair four_state bash scripts/four_state.sh build/flow_back/6_final.v -- \
    four_state_dense bash scripts/four_state.sh --out build/dense/netsim/four_state build/dense/flow_back/6_final.v

  # Hand off both
  run_pair handoff make handoff HANDOFF_RUN="$label" -- \
    handoff_dense make VARIANT=dense handoff HANDOFF_RUN="$label"
fi

# Build, sign off and hand off one ECO on both layouts
# The patched sources, their synthesis and the changed cones are shared by both layouts, so they are
# built once ahead of the pair, as the front is for the released builds: two makes side by side would
# both synthesize into build/ECO/orfs.
eco_steps() {
  local eco=$1 step spread
  run_step ${eco}_front make ${eco}-cones
  run_pair build_$eco make ECO=$eco final views final-ir -- \
    build_dense_$eco make VARIANT=dense ECO=$eco final views final-ir

  # Check that the ECO configurations list what each ECO stage removed and added
  run_step ${eco}_except python3 scripts/eco_except.py --check build/$eco/flow_back/reports/${eco}_cells.txt \
    signoff/kirkbean_scm_$eco.toml
  run_step ${eco}_except_dense python3 scripts/eco_except.py --check build/dense/$eco/flow_back/reports/${eco}_cells.txt \
    signoff/kirkbean_scm_dense_$eco.toml

  # Sign off both
  run_pair signoff_$eco signoff_step signoff/kirkbean_scm_$eco.toml "$JOBS" "$OUT/signoff_$eco.log" $ECO_SIGNOFF_FLAGS -- \
    signoff_dense_$eco signoff_step signoff/kirkbean_scm_dense_$eco.toml "$DENSE_JOBS" "$OUT/signoff_dense_$eco.log" \
    $DENSE_ECO_SIGNOFF_FLAGS

  # Own checks on both
  # The scan shift follows the chain lists that the ECO stage rewrote, and the four-state run takes the
  # patched four-state testbench. The chains may differ by the flops of this ECO and of those before it.
  run_step own_checks_$eco bash scripts/own_checks.sh --eco $eco
  run_step own_checks_dense_$eco bash scripts/own_checks.sh --variant dense --eco $eco
  spread=1
  for step in $(seq 1 "${eco#eco}"); do
    spread=$((spread + $(grep -c '^added .* SDFH' build/eco$step/flow_back/reports/eco${step}_cells.txt)))
  done
  run_pair scan_shift_$eco bash scripts/scan_shift.sh --out build/$eco/netsim/scan --chain-spread "$spread" \
    --chains build/$eco/flow_back/chains.txt build/$eco/flow_back/6_final.v -- \
    scan_shift_dense_$eco bash scripts/scan_shift.sh --out build/dense/$eco/netsim/scan --chain-spread "$spread" \
    --chains build/dense/$eco/flow_back/chains.txt build/dense/$eco/flow_back/6_final.v
  run_pair four_state_$eco bash scripts/four_state.sh --out build/$eco/netsim/four_state \
    --bench build/$eco/src/tb/fourstate/four_state_tb.sv build/$eco/flow_back/6_final.v -- \
    four_state_dense_$eco bash scripts/four_state.sh --out build/dense/$eco/netsim/four_state \
    --bench build/$eco/src/tb/fourstate/four_state_tb.sv build/dense/$eco/flow_back/6_final.v

  # Hand off both
  run_pair handoff_$eco make ECO=$eco handoff HANDOFF_RUN="$label" -- \
    handoff_dense_$eco make VARIANT=dense ECO=$eco handoff HANDOFF_RUN="$label"
}

# ECO 1 builds on the released databases and ECO 2 on those of ECO 1
[ "$PART" = eco2 ] || eco_steps eco1
eco_steps eco2

echo "signoff_checks: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
