# Timing ECO on the routed database

source flow/settings.tcl
set back_dir build/flow_back
set sdc_file constraints/func.sdc

# Read both corners
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # Take the oldest view, as the platform does, where the fast corner has two.
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $back_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
# Time the shift paths too
# The functional SDC holds scan_en at 0, which hides the short flop-to-flop scan links from hold repair.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read the extracted wires
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $back_dir/eco/route.spef
}

proc report_slack {when} {
  foreach corner {slow fast} {
    puts [format "FLOW eco: %s, %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $when $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_slack "routed"

# Skip a clean database
set setup [tcl::mathfunc::min [worst_slack -max -corner slow] [worst_slack -max -corner fast]]
set hold [tcl::mathfunc::min [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
if {$setup >= 0.0 && $hold >= 0.0} {
  puts "FLOW eco: no violations, database passed on unchanged"
  file copy -force $back_dir/route.odb $back_dir/eco.odb
  exit
}

# Note the cells before repair
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair against the extracted wires
# Unchanged cells are locked, so legalization moves only new and resized cells.
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 2 -max_buffer_percent 2
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net at a changed cell
set changed 0
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "FLOW eco: $changed cells new, resized or moved, [dict size $dirty] nets to route again"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $back_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_placement

write_db $back_dir/eco.odb
puts "FLOW eco: repaired database written"
