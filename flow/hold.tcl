# Hold repair in one mode after the clock tree

source flow/settings.tcl
set mode $::env(HOLD_MODE)

# Read both corners
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [timing_view [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*]] 0]]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $::env(HOLD_IN)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# Time the scan links in func too
# The functional SDC holds scan_en at 0, which hides the short flop-to-flop scan links from hold repair.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_slack {when} {
  foreach corner {slow fast} {
    puts [format "FLOW hold: %s %s, %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $::mode $when $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_slack before

# Repair setup in func without undoing hold
# Hold buffers from the test modes sit on paths that func may find critical, so no buffer is removed.
if {$mode eq "func"} {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
}

# Repair hold
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement
estimate_parasitics -placement
report_slack after

# Report hold buffers
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "FLOW hold: %s, %d hold buffers, %.1f um2, %.2f%% of %.1f um2 cell area" \
  $mode $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

write_db_complete $::env(HOLD_OUT)
