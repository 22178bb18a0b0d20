#!/usr/bin/env bash
# Four-state reset simulation of the netlist
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage="usage: scripts/four_state.sh [--self-test] [--out DIR] [--bench FILE] [NETLIST]"
netlist=$root/build/flow_back/6_final.v
self_test=0
out=
bench=tb/fourstate/four_state_tb.sv
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1 ;;
    --out) out=$2; shift ;;
    --bench) bench=$2; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; echo "FOUR STATE FAIL: unknown option $1"; exit 2 ;;
    *) netlist=$1 ;;
  esac
  shift
done
netlist=$(realpath -m "$netlist")
cd "$root"
if [ -z "$out" ]; then
  out=build/netsim/four_state
  [ $self_test -eq 1 ] && out=build/netsim/four_state_self_test
fi
sim_timeout=${FOUR_STATE_TIMEOUT:-900}

log() { echo "four_state: $*"; }

# Leave one control output's flop without reset in a copy of the netlist
# The flop's D pin goes to a new undriven net, so the flop holds X whatever the reset does.
break_reset() {
  python3 - "$@" <<'EOF'
import sys

sys.path.insert(0, "scripts")
import netlist_models

netlist_path, model_list, broken_path = sys.argv[1:4]
netlist = netlist_models.Netlist(netlist_path, model_list)
controls = ["desc_ready", "pld_ready", "flit_valid", "reg_phase", "axi_awready", "axi_wready", "axi_bvalid",
            "axi_arready", "axi_rvalid"]
for port in controls:
    driver, pin, _, _ = netlist.source(port)
    if driver is not None and netlist.cells[driver].startswith("SDF"):
        netlist_models.reconnect(netlist_path, broken_path, driver, "D", "self_test_floating")
        print(f"four_state: broken copy {broken_path}: {driver}/D, which drives {port}, left floating", flush=True)
        print(f"FOUR STATE BROKEN PORT {port}", flush=True)
        break
else:
    print("four_state: ERROR no control output is driven straight from a flop", flush=True)
    sys.exit(1)
EOF
}

# Simulate reset and a little traffic
run_sim() {
  local netlist=$1
  local folder=$2
  mkdir -p "$folder"
  sim_status=1

  log "building cell models for $netlist"
  if ! python3 scripts/netlist_models.py "$netlist" "$folder/models"; then
    log "ERROR cell models could not be built"
    return
  fi

  local contexts
  contexts=$(sed -n 's/^ *input \[\([0-9]*\):0\] stall;.*/\1/p' "$netlist" | head -1)
  if [ -z "$contexts" ]; then
    log "ERROR no stall port width in $netlist"
    return
  fi
  contexts=$((contexts + 1))

  log "compiling with Icarus ($contexts contexts)"
  if ! iverilog -g2012 -o "$folder/four_state.vvp" -s four_state_tb -P four_state_tb.CONTEXTS=$contexts \
        -c "$folder/models/models.f" "$netlist" "$bench" > "$folder/compile.log" 2>&1; then
    tail -n 20 "$folder/compile.log"
    log "ERROR compile failed, log in $folder/compile.log"
    return
  fi

  log "simulating, log in $folder/four_state.log"
  local start=$SECONDS
  timeout "$sim_timeout" vvp -n "$folder/four_state.vvp" 2>&1 | tee "$folder/four_state.log"
  local status=${PIPESTATUS[0]}
  log "simulation took $((SECONDS - start)) s"
  if [ "$status" -eq 124 ]; then
    log "ERROR simulation timed out after $sim_timeout s"
  elif [ "$status" -ne 0 ]; then
    log "ERROR simulator exited with status $status"
  elif grep -qx "FOUR STATE PASS" "$folder/four_state.log"; then
    sim_status=0
  elif grep -qx "FOUR STATE FAIL" "$folder/four_state.log"; then
    sim_status=2
  else
    log "ERROR testbench gave no verdict"
  fi
}

for file in "$netlist" "$bench"; do
  if [ ! -f "$file" ]; then
    log "ERROR $file not found"
    echo "FOUR STATE FAIL"
    exit 1
  fi
done

if [ $self_test -eq 0 ]; then
  run_sim "$netlist" "$out"
  if [ $sim_status -eq 0 ]; then
    echo "FOUR STATE PASS: $netlist"
    exit 0
  fi
  echo "FOUR STATE FAIL: $netlist (simulation status $sim_status)"
  exit 1
fi

# Self-test on a flop without reset
# The simulation must fail, and on the control output that the broken flop drives.
mkdir -p "$out/models"
log "building cell models for $netlist"
if ! python3 scripts/netlist_models.py "$netlist" "$out/models" > "$out/models.log" 2>&1; then
  cat "$out/models.log"
  echo "FOUR STATE SELF-TEST FAIL: no cell models"
  exit 1
fi
port=$(break_reset "$netlist" "$out/models/models.f" "$out/broken.v" | tee /dev/stderr \
  | sed -n 's/^FOUR STATE BROKEN PORT //p')
if [ -z "$port" ]; then
  echo "FOUR STATE SELF-TEST FAIL: no broken copy"
  exit 1
fi
run_sim "$out/broken.v" "$out"
if [ $sim_status -eq 2 ] && grep -q "^four_state_tb: control $port UNKNOWN" "$out/four_state.log"; then
  echo "FOUR STATE SELF-TEST PASS: the unreset flop on $port was caught"
  exit 0
fi
echo "FOUR STATE SELF-TEST FAIL: simulation status $sim_status, $port not reported unknown"
exit 1
