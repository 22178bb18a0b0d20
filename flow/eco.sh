#!/usr/bin/env bash
# Timing ECO passes on the routed database
set -uo pipefail
back=$1
openroad_command=$2
shift 2

export BACK_DIR=$back
mkdir -p "$back/eco" "$back/logs"
rm -f "$back/eco/"*
input=$back/route.odb
extract=1
step=0
for pass in "$@"; do
  IFS=: read -r mode corner <<< "$pass"
  step=$((step + 1))

  # Extract the database that this pass reads
  spef=$back/eco/$(basename "$input" .odb).spef
  if [ $extract = 1 ]; then
    log=$back/logs/eco_extract_$step.log
    EXTRACT_ODB=$input EXTRACT_SPEF=$spef $openroad_command flow/extract.tcl > "$log" 2>&1 \
      || { tail -40 "$log"; exit 1; }
  fi

  # Repair in this mode at this corner
  output=$back/eco/eco_${step}_${mode}_$corner.odb
  log=$back/logs/eco_${step}_${mode}_$corner.log
  ECO_MODE=$mode ECO_CORNER=$corner ECO_IN=$input ECO_SPEF=$spef ECO_OUT=$output \
    $openroad_command flow/eco.tcl > "$log" 2>&1 || { tail -40 "$log"; exit 1; }
  grep -E "^(FLOW|\[ERROR)" "$log" || true
  if [ ! -e "$output.changed" ]; then
    echo "eco: $mode $corner passed the database on unchanged"
    rm -f "$output"
    extract=0
    continue
  fi

  # Route, freeing each pin that the router finds without an access point
  pins=$output.pins
  : > "$pins"
  for attempt in 1 2 3 4 5; do
    log=$back/logs/eco_${step}_route_$attempt.log
    if ECO_ROUTE_IN=$output.unrouted ECO_ROUTE_OUT=$output ECO_ROUTE_PINS=$pins \
        $openroad_command flow/eco_route.tcl > "$log" 2>&1; then
      grep -E "^(FLOW|\[ERROR)" "$log" || true
      break
    fi
    pin=$(grep -o 'Pin .* does not have access point' "$log" | tail -1 | sed -e 's/^Pin //' -e 's/ does not have access point$//')
    if [ -z "$pin" ] || grep -qxF -- "$pin" "$pins" || [ $attempt = 5 ]; then
      echo "eco: detailed route failed in attempt $attempt"
      tail -40 "$log"
      exit 1
    fi
    echo "eco: attempt $attempt stopped on DRT-1231 at $pin, routing again with its nets freed"
    echo "$pin" >> "$pins"
  done
  rm -f "$output.unrouted"
  input=$output
  extract=1
done
# Copied under a temporary name, so that a stop leaves no partial eco.odb for make to take as finished
cp "$input" "$back/eco.odb.partial" && mv "$back/eco.odb.partial" "$back/eco.odb" || exit 1
echo "eco: $input written as $back/eco.odb"
