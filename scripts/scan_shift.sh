#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage="usage: scripts/scan_shift.sh [--self-test] [--out DIR] [--chains FILE] [--chain-spread N] [NETLIST]"
netlist=$root/build/flow_back/6_final.v
chains=$root/build/flow_back/chains.txt
spread=1
self_test=0
out=
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1 ;;
    --out) out=$2; shift ;;
    --chains) chains=$2; shift ;;
    --chain-spread) spread=$2; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; echo "SCAN SHIFT FAIL: unknown option $1"; exit 2 ;;
    *) netlist=$1 ;;
  esac
  shift
done
netlist=$(realpath -m "$netlist")
chains=$(realpath -m "$chains")
cd "$root"
if [ -z "$out" ]; then
  out=build/netsim/scan
  [ $self_test -eq 1 ] && out=build/netsim/scan_self_test
fi
sim_timeout=${SCAN_SHIFT_TIMEOUT:-900}

log() { echo "scan_shift: $*"; }

# Check the chain description against the netlist
# Prints one line per chain and writes the depth and inversion of each chain for the testbench.
check_chains() {
  python3 - "$@" <<'EOF'
import sys

sys.path.insert(0, "scripts")
import netlist_models

netlist_path, model_list, chain_path, header_path, spread = sys.argv[1:5] + [int(sys.argv[5])]
errors = []


def error(message):
    errors.append(message)
    if len(errors) <= 20:
        print(f"scan_shift: ERROR {message}", flush=True)


# Read the chain description
chains = {}
with open(chain_path) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() or fields[5] not in ("0", "1"):
            error(f"{chain_path} line {number} not understood: {line.strip()}")
            continue
        chain, position, instance, cell, output, inverting = fields
        chains.setdefault(int(chain), []).append(
            (int(position), instance.replace("\\", ""), cell, output, inverting == "1"))
print(f"scan_shift: {chain_path} lists {sum(map(len, chains.values()))} cells in {len(chains)} chains", flush=True)
if sorted(chains) != list(range(8)):
    error(f"chains {sorted(chains)} listed, 0 to 7 expected")

# Trace every link in the netlist
netlist = netlist_models.Netlist(netlist_path, model_list)
flops = {name for name, cell in netlist.cells.items() if cell.startswith("SDF")}
storage = {name for name, cell in netlist.cells.items() if netlist_models.SEQUENTIAL.match(cell)}
print(f"scan_shift: netlist has {len(flops)} scan flops and {len(storage) - len(flops)} other flops and latches",
      flush=True)
seen = {}
depths = {}
parities = {}
for chain in sorted(chains):
    entries = chains[chain]
    if [entry[0] for entry in entries] != list(range(len(entries))):
        error(f"chain {chain} positions are not 0 to {len(entries) - 1}")
    previous = (None, f"scan_in[{chain}]")
    depth = 0
    parity = False
    link_inverters = 0
    bad_links = 0
    for position, instance, cell, output, inverting in entries:
        if instance in seen:
            error(f"{instance} is in chain {seen[instance]} and chain {chain}")
        seen[instance] = chain
        if cell.startswith("SDF"):
            scan_pin = "SI"
            depth += 1
            if (output, inverting) != ("QN", True):
                error(f"chain {chain} position {position}: flop output {output} inverting {int(inverting)}")
        elif cell.startswith("DLL"):
            # A latch open while its clock is low passes the bit within the cycle, so it adds no depth.
            scan_pin = "D"
        else:
            error(f"chain {chain} position {position}: cell {cell} is neither a scan flop nor a low latch")
            continue
        parity ^= inverting
        actual = netlist.cells.get(instance)
        if actual is None:
            error(f"chain {chain} position {position}: {instance} is not in the netlist")
            bad_links += 1
            previous = (instance, output)
            continue
        if actual[:4] != cell[:4]:
            error(f"chain {chain} position {position}: {instance} is {actual} in the netlist, {cell} in the list")
        if cell.startswith("SDF"):
            enable = netlist.source(netlist.pins[instance].get("SE", ""))
            if enable[0] is not None or enable[1] != "scan_en":
                error(f"{instance} scan enable comes from {enable[0]}/{enable[1]}, not scan_en")
        net = netlist.pins[instance].get(scan_pin)
        driver, pin, flips, _ = netlist.source(net) if net else (None, None, False, [])
        if (driver, pin) != previous:
            bad_links += 1
            error(f"chain {chain} position {position}: {instance}/{scan_pin} is driven from "
                  f"{driver or 'port'}/{pin}, the list gives {previous[0] or 'port'}/{previous[1]}")
        link_inverters += flips
        parity ^= flips
        previous = (instance, output)
    driver, pin, flips, _ = netlist.source(f"scan_out[{chain}]")
    if (driver, pin) != previous:
        bad_links += 1
        error(f"chain {chain}: scan_out[{chain}] is driven from {driver or 'port'}/{pin}, "
              f"the list ends at {previous[0]}/{previous[1]}")
    parity ^= flips
    link_inverters += flips
    depths[chain] = depth
    parities[chain] = parity
    print(f"scan_shift: chain {chain}: {len(entries)} cells, {depth} flops, {link_inverters} inverting links, "
          f"parity {int(parity)}, {bad_links} broken links", flush=True)

# Check coverage and balance
missing = sorted(storage - seen.keys())
for instance in missing[:10]:
    error(f"{netlist.cells[instance]} {instance} is in no chain")
if missing:
    error(f"{len(missing)} flops or latches are in no chain")
lengths = [len(chains[chain]) for chain in sorted(chains)]
if lengths and max(lengths) - min(lengths) > spread:
    error(f"chain lengths {lengths} differ by more than {spread}")

with open(header_path, "w") as handle:
    for chain in sorted(depths):
        handle.write(f"    depth[{chain}] = {depths[chain]};\n    invert[{chain}] = {int(parities[chain])};\n")
print(f"scan_shift: chain check {'failed, ' + str(len(errors)) + ' errors' if errors else 'passed'}", flush=True)
sys.exit(3 if errors else 0)
EOF
}

# Break one chain in a copy of the netlist
# The scan input of a flop mid-chain is moved to the flop two places up, so the chain skips one flop.
break_chain() {
  python3 - "$@" <<'EOF'
import sys

sys.path.insert(0, "scripts")
import netlist_models

netlist_path, chain_path, broken_path = sys.argv[1:4]
entries = [line.split() for line in open(chain_path) if line.strip() and not line.startswith("#")]
chain = [entry for entry in entries if entry[0] == "2" and entry[3].startswith("SDF")]
victim = chain[len(chain) // 2][2].replace("\\", "")
skipped = chain[len(chain) // 2 - 1][2].replace("\\", "")
upstream = chain[len(chain) // 2 - 2][2].replace("\\", "")
net = netlist_models.connection_text(netlist_path, upstream, "QN")
netlist_models.reconnect(netlist_path, broken_path, victim, "SI", net)
print(f"scan_shift: broken copy {broken_path}: {victim}/SI moved to {net.strip()} ({upstream}/QN), "
      f"so chain 2 skips {skipped}", flush=True)
EOF
}

# Simulate the shift
run_shift() {
  local netlist=$1
  local folder=$2
  mkdir -p "$folder"
  chain_status=1
  sim_status=1

  log "building cell models for $netlist"
  if ! python3 scripts/netlist_models.py "$netlist" "$folder/models"; then
    log "ERROR cell models could not be built"
    return
  fi

  log "checking $chains against the netlist"
  check_chains "$netlist" "$folder/models/models.f" "$chains" "$folder/chains.svh" "$spread"
  chain_status=$?

  local contexts
  contexts=$(sed -n 's/^ *input \[\([0-9]*\):0\] stall;.*/\1/p' "$netlist" | head -1)
  if [ -z "$contexts" ]; then
    log "ERROR no stall port width in $netlist"
    return
  fi
  contexts=$((contexts + 1))

  log "compiling with Icarus ($contexts contexts)"
  if ! iverilog -g2012 -o "$folder/shift.vvp" -I "$folder" -s scan_shift_tb -P scan_shift_tb.CONTEXTS=$contexts \
        -c "$folder/models/models.f" "$netlist" tb/scan/scan_shift_tb.sv > "$folder/compile.log" 2>&1; then
    tail -n 20 "$folder/compile.log"
    log "ERROR compile failed, log in $folder/compile.log"
    return
  fi

  log "shifting, log in $folder/shift.log"
  local start=$SECONDS
  timeout "$sim_timeout" vvp -n "$folder/shift.vvp" 2>&1 | tee "$folder/shift.log"
  local status=${PIPESTATUS[0]}
  log "simulation took $((SECONDS - start)) s"
  if [ "$status" -eq 124 ]; then
    log "ERROR simulation timed out after $sim_timeout s"
  elif [ "$status" -ne 0 ]; then
    log "ERROR simulator exited with status $status"
  elif grep -qx "SCAN SHIFT PASS" "$folder/shift.log"; then
    sim_status=0
  elif grep -qx "SCAN SHIFT FAIL" "$folder/shift.log"; then
    sim_status=2
  else
    log "ERROR testbench gave no verdict"
  fi
}

for file in "$netlist" "$chains" tb/scan/scan_shift_tb.sv; do
  if [ ! -f "$file" ]; then
    log "ERROR $file not found"
    echo "SCAN SHIFT FAIL"
    exit 1
  fi
done

if [ $self_test -eq 0 ]; then
  run_shift "$netlist" "$out"
  if [ $chain_status -eq 0 ] && [ $sim_status -eq 0 ]; then
    echo "SCAN SHIFT PASS: $netlist"
    exit 0
  fi
  echo "SCAN SHIFT FAIL: $netlist (chain check status $chain_status, simulation status $sim_status)"
  exit 1
fi

# Self-test on a broken chain
# Both the chain check and the simulation must report the break, and the simulation only on chain 2.
mkdir -p "$out"
if ! break_chain "$netlist" "$chains" "$out/broken.v"; then
  echo "SCAN SHIFT SELF-TEST FAIL: no broken copy"
  exit 1
fi
run_shift "$out/broken.v" "$out"
failing=$(grep -E "^scan_shift_tb: chain [0-9]+ depth" "$out/shift.log" | grep -v " 0 mismatches, 0 unknown" \
  | awk '{print $3}' | tr '\n' ' ')
log "chains failing in simulation: ${failing:-none}"
if [ $chain_status -eq 3 ] && [ $sim_status -eq 2 ] && [ "$failing" = "2 " ]; then
  echo "SCAN SHIFT SELF-TEST PASS: the broken chain was caught by the chain check and the simulation"
  exit 0
fi
echo "SCAN SHIFT SELF-TEST FAIL: chain check status $chain_status, simulation status $sim_status, failing chains ${failing:-none}"
exit 1
