#!/usr/bin/env bash
# Project target checks
set -uo pipefail
cd "$(dirname "$0")/.."

variant=block
eco=
odb=
spef=
out=
placed=
self_test=0
hold_options=()
while [ $# -gt 0 ]; do
  case $1 in
    --variant) variant=$2; shift 2 ;;
    --eco) eco=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --placed) placed=$2; shift 2 ;;
    --hold-prefix) hold_options+=(--hold-prefix "$2"); shift 2 ;;
    --self-test) self_test=1; shift ;;
    -h|--help)
      echo "usage: scripts/own_checks.sh [--variant block|dense] [--eco ecoN] [--spef FILE|none] [--out DIR] [--placed ODB] [--hold-prefix PREFIX]... [--self-test] [ODB]"
      exit 0 ;;
    -*) echo "own_checks: unknown option $1"; exit 2 ;;
    *) odb=$1; shift ;;
  esac
done

# Default paths of the variant
# An ECO's database is judged against the outline of its variant's placement.
root=build
[ "$variant" = block ] || root=build/$variant
placed=${placed:-$root/flow/placed.odb}
[ -z "$eco" ] || root=$root/$eco
odb=${odb:-$root/flow_back/6_final.odb}
spef=${spef:-$root/flow_back/6_final.spef}
out=${out:-$root/own}

# Chain balance
# An ECO puts each new flop on the nearest chain, and builds on the ECOs numbered before it, so its chains
# may differ by the number of flops that it and those ECOs added.
spread=1
if [ -n "$eco" ]; then
  for step in $(seq 1 "${eco#eco}"); do
    cells=${root%/$eco}/eco$step/flow_back/reports/eco${step}_cells.txt
    if [ ! -f "$cells" ]; then
      echo "own_checks: ECO cell report $cells missing"
      exit 1
    fi
    spread=$((spread + $(grep -c '^added .* SDFH' "$cells")))
  done
  echo "own_checks: chains may differ by $spread after the new flops of ECO 1 to ${eco#eco}"
fi

# 11 two-port macros with wclk and rclk, 4 single-port macros with clk
SRAM_CLOCK_PINS=26

passed=0
failed=0

verdict() {
  if [ "$1" -eq 0 ]; then
    echo "ok   $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# Run one check script, counting its items
# A script that stops without its verdict line counts as failed, whatever its items said.
run_check() {
  local name=$1 log=$2
  shift 2
  echo "own_checks: $name"
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local ok_items fail_items
  ok_items=$(grep -c '^ok ' "$log")
  fail_items=$(grep -c '^FAIL' "$log")
  passed=$((passed + ok_items))
  failed=$((failed + fail_items))
  if ! grep -Eq "^check_$name: (PASS|FAIL) " "$log"; then
    verdict 1 "$name finished with its verdict (exit status $status)"
  elif [ "$status" -ne 0 ] && [ "$fail_items" -eq 0 ]; then
    verdict 1 "$name exit status $status without a failed item"
  fi
}

# Look for a report section
has_section() {
  local file=$1 pattern=$2 count=${3:-1}
  [ -f "$file" ] && [ "$(grep -Ec "$pattern" "$file")" -eq "$count" ]
}

run_all() {
  local odb=$1 spef=$2 out=$3
  mkdir -p "$out"

  # Inputs
  verdict "$([ -f "$odb" ]; echo $?)" "database $odb exists"
  if [ "$spef" != none ]; then
    verdict "$([ -f "$spef" ]; echo $?)" "parasitics $spef exist"
  fi
  verdict "$([ -f "$placed" ]; echo $?)" "placed database $placed exists"
  [ -f "$odb" ] || return

  # Checks
  rm -f "$out/clock_report.txt" "$out/cell_report.txt"
  run_check clocks "$out/clocks.log" python3 scripts/check_clocks.py "$odb" --spef "$spef" --out "$out"
  run_check cells "$out/cells.log" python3 scripts/check_cells.py "$odb" "${hold_options[@]}" --out "$out"
  run_check floorplan "$out/floorplan.log" python3 scripts/check_floorplan.py --variant "$variant" "$odb" --placed "$placed" --chain-spread "$spread"

  # Report sections
  echo "own_checks: report sections"
  local report=$out/clock_report.txt
  verdict "$(has_section "$report" '^Insertion and skew by domain$'; echo $?)" "clock report insertion and skew section"
  verdict "$(has_section "$report" '^SRAM clock pins$'; echo $?)" "clock report SRAM section"
  for corner in SS FF; do
    for clock in core_clk reg_clk; do
      verdict "$(has_section "$report" "^$corner +$clock "; echo $?)" "clock report row for $clock at $corner"
    done
    verdict "$(has_section "$report" "^$corner +u_[^ ]+/[a-z]*clk " $SRAM_CLOCK_PINS; echo $?)" \
      "clock report rows for the $SRAM_CLOCK_PINS SRAM clock pins at $corner"
  done
  report=$out/cell_report.txt
  verdict "$(has_section "$report" '^Cells by threshold voltage$'; echo $?)" "cell report threshold voltage section"
  for vt in SLVT LVT RVT total; do
    verdict "$(has_section "$report" "^$vt +[0-9]+ "; echo $?)" "cell report row for $vt"
  done
  verdict "$(has_section "$report" '^share +[0-9.]+%$'; echo $?)" "cell report hold buffer share"
  verdict "$(has_section "$out/floorplan.log" '^(ok  |FAIL) chain [0-9] from scan_in' 8; echo $?)" "floorplan log traces 8 chains"
  verdict "$(has_section "$out/floorplan.log" '^(ok  |FAIL) die .* as placed'; echo $?)" "floorplan log compares the outline"
}

if [ "$self_test" -eq 0 ]; then
  echo "own_checks: $odb with parasitics $spef, reports in $out"
  run_all "$odb" "$spef" "$out"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# Self-test
# Every bad copy must make its own item fail. The copies have new nets that no SPEF holds, so every
# run here uses the placement estimate.
test_dir=$out/self_test
mkdir -p "$test_dir"
echo "own_checks: self-test on $odb in $test_dir"
if [ ! -f "$odb" ]; then
  verdict 1 "database $odb exists"
  echo "$passed passed, $failed failed"
  exit 1
fi

cat > "$test_dir/faults.tcl" <<'EOF'
# Self-test faults

read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put delay cells ahead of some sinks of a net
proc add_delay {net sinks count location} {
  global block db
  set master [$db findMaster HB4xp67_ASAP7_75t_R]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master self_test_delay_$index]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    set input [odb::dbNet_create $block self_test_delay_net_$index]
    [$cell findITerm Y] connect $input
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
}

switch $::env(FAULT) {
  slvt {
    # Swap every second LVT or RVT logic cell to SLVT
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem] && [incr index] % 2 == 0} {
        set slvt [$db findMaster ${stem}SL]
        if {$slvt ne "NULL"} {
          $inst swapMaster $slvt
        }
      }
    }
    puts "FAULT $index cells seen, every second one swapped to SLVT"
  }
  hold {
    # Rename logic cells as hold buffers up to 15% of the area
    set total 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        set total [expr {$total + [$master getWidth] * [$master getHeight]}]
      }
    }
    set renamed 0
    set area 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || $area > 0.15 * $total} {
        continue
      }
      $inst rename hold_self_test_$renamed
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      incr renamed
    }
    puts "FAULT $renamed cells renamed hold_self_test_*"
  }
  macro_late {
    # Hang an SRAM clock pin behind a delay cell
    set inst [$block findInst u_staging.u_data0.u_macro]
    set pin [$inst findITerm rclk]
    add_delay [$pin getNet] [list $pin] 1 [$inst getLocation]
    puts "FAULT u_staging.u_data0.u_macro/rclk behind a delay cell"
  }
  clock_delay {
    # Put a delay cell into the leaf clock net of the east-most flop
    set east ""
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && ($east eq "" || [lindex [$inst getLocation] 0] > [lindex [$east getLocation] 0])} {
        set east $inst
      }
    }
    set net [[$east findITerm CLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    add_delay $net $sinks 1 [$east getLocation]
    puts "FAULT [llength $sinks] sinks of [$net getName] behind a delay cell"
  }
  chain_broken {
    # Cut the scan input of one flop in the middle of the design
    set index 0
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL" && [incr index] == 4000} {
        [$inst findITerm SI] disconnect
        puts "FAULT scan input of [$inst getName] cut"
      }
    }
  }
  lockup_bypass {
    # Join the register segment straight to the core flops
    foreach inst [$block getInsts] {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm D] getNet]
        set output [[$inst findITerm Q] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        puts "FAULT lockup latch [$inst getName] removed"
        odb::dbInst_destroy $inst
      }
    }
  }
  outline {
    # Widen the die by one micron
    set die [$block getDieArea]
    set box [odb::Rect]
    $box init [$die xMin] [$die yMin] [expr {[$die xMax] + $dbu}] [$die yMax]
    $block setDieArea $box
    puts "FAULT die widened by 1 um"
  }
}
write_db $::env(FAULT_OUT)
EOF

# Run the checks on the unchanged database
echo "own_checks: self-test reference run"
run_all "$odb" none "$test_dir/original" > "$test_dir/original.log" 2>&1
grep -E '^(ok  |FAIL)' "$test_dir/original.log" > "$test_dir/original.items"
passed=0
failed=0
echo "own_checks: reference run $(grep -c '^ok ' "$test_dir/original.items") passed, $(grep -c '^FAIL' "$test_dir/original.items") failed, log in $test_dir/original.log"

# Build each bad copy and run the check that must catch it
check_fault() {
  local fault=$1 check=$2 pattern=$3
  shift 3
  local copy=$test_dir/$fault.odb
  local log=$test_dir/$fault.log
  echo "own_checks: fault $fault"
  rm -f "$copy"
  FAULT=$fault FAULT_IN=$odb FAULT_OUT=$copy openroad -exit -no_init -no_splash -threads 1 "$test_dir/faults.tcl" > "$test_dir/$fault.build.log" 2>&1
  grep '^FAULT' "$test_dir/$fault.build.log"
  if [ ! -f "$copy" ] || ! grep -q '^FAULT' "$test_dir/$fault.build.log"; then
    verdict 1 "fault $fault built (see $test_dir/$fault.build.log)"
    return
  fi
  case $check in
    clocks) python3 scripts/check_clocks.py "$copy" --spef none --corners SS --out "$test_dir/$fault" > "$log" 2>&1 ;;
    cells) python3 scripts/check_cells.py "$copy" "${hold_options[@]}" --out "$test_dir/$fault" > "$log" 2>&1 ;;
    floorplan) python3 scripts/check_floorplan.py --variant "$variant" "$copy" --placed "$placed" --chain-spread "$spread" > "$log" 2>&1 ;;
  esac
  local status=$?
  local caught
  caught=$(grep -E "^FAIL $pattern" "$log" | head -n 1)
  if grep -Eq "^FAIL $pattern" "$test_dir/original.items"; then
    echo "note $fault: the item already fails on the unchanged database"
  fi
  verdict "$([ -n "$caught" ] && [ "$status" -ne 0 ]; echo $?)" "fault $fault caught: ${caught:-nothing failed on '$pattern'}"
}

check_fault slvt cells 'cells SLVT share'
check_fault hold cells 'cells hold buffer area'
check_fault macro_late clocks 'clock SS u_staging\.u_data0\.u_macro/rclk span'
check_fault clock_delay clocks 'clock SS core_clk skew'
check_fault chain_broken floorplan 'chain [0-9] from scan_in\[[0-9]\] to broken'
check_fault lockup_bypass floorplan 'domain crossings on chains'
check_fault outline floorplan 'die .* as placed'

# A missing database must fail too
echo "own_checks: missing database"
python3 scripts/check_cells.py "$test_dir/missing.odb" --out "$test_dir/missing" > "$test_dir/missing.log" 2>&1
status=$?
verdict "$([ "$status" -ne 0 ] && grep -q '^FAIL' "$test_dir/missing.log"; echo $?)" "missing database fails (exit status $status)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
