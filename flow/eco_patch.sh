#!/usr/bin/env bash
# ECO patch stage: copy the changed cones into a final database and route them
set -uo pipefail
eco=$1
back=$2
openroad_command=$3
start=$4
chains=$5
cones=$6

export BACK_DIR=$back
mkdir -p "$back/logs" "$back/reports"
output=$back/patch.odb
rm -f "$output.unrouted" "$back/route.odb"

# Patch, place and route globally
log=$back/logs/${eco}_patch.log
echo "$eco: patching $start, log in $log"
ECO_NAME=$eco ECO_START=$start ECO_CHAINS=$chains ECO_CONES=$cones ECO_OUT=$output.unrouted \
  $openroad_command flow/eco_patch.tcl > "$log" 2>&1 || { tail -40 "$log"; exit 1; }
grep -E "^(FLOW|\[ERROR)" "$log" | grep -v -E "FLOW $eco: (removed|${eco}_cell)" || true

# Route in detail, freeing each pin that the router finds without an access point
pins=$output.pins
: > "$pins"
for attempt in 1 2 3 4 5; do
  log=$back/logs/${eco}_route_$attempt.log
  if ECO_ROUTE_IN=$output.unrouted ECO_ROUTE_OUT=$output ECO_ROUTE_PINS=$pins \
      $openroad_command flow/eco_route.tcl > "$log" 2>&1; then
    grep -E "^(FLOW|\[ERROR)" "$log" || true
    break
  fi
  pin=$(grep -o 'Pin .* does not have access point' "$log" | tail -1 | sed -e 's/^Pin //' -e 's/ does not have access point$//')
  if [ -z "$pin" ] || grep -qxF -- "$pin" "$pins" || [ $attempt = 5 ]; then
    echo "$eco: detailed route failed in attempt $attempt"
    tail -40 "$log"
    exit 1
  fi
  echo "$eco: attempt $attempt stopped on DRT-1231 at $pin, routing again with its nets freed"
  echo "$pin" >> "$pins"
done
rm -f "$output.unrouted"

# Hand the routed patch to the repair passes
# The released repair stage starts from route.odb in its folder. The copy is renamed once complete, so
# that a stop leaves no partial route.odb for make to take as finished.
cp "$output" "$back/route.odb.partial" && mv "$back/route.odb.partial" "$back/route.odb" || exit 1
echo "$eco: $output written as $back/route.odb"
