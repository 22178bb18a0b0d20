# Timing ECO on the routed database in one mode

source flow/settings.tcl
set mode $::env(ECO_MODE)

# Read one corner
# The SDC takes each port budget from the register nearest the mean clock arrival over the corners
# loaded, so the ECO loads one corner a session, as sign-off times them.
set corner $::env(ECO_CORNER)
set lib_corner [dict get {slow SS fast FF} $corner]
define_corners $corner
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # Take the oldest view, as the platform does, where the fast corner has two.
    read_liberty -corner $corner [timing_view [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*]] 0]]
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# Time the scan links in func too
# The functional SDC holds scan_en at 0, which hides the short flop-to-flop scan links from hold repair.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the extracted wires
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
read_spef -corner $corner $::env(ECO_SPEF)

proc report_slack {when} {
  puts [format "FLOW eco: %s %s, %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $::mode $::corner $when [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
}
report_slack routed

# Pass a clean database on
# The test modes run at 10 ns, so only their hold is judged here.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$mode ne "func"} {
  set setup 0.0
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "FLOW eco: $mode $corner, $electrical slew and capacitance violations"
if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0} {
  puts "FLOW eco: $mode $corner, no violations, database passed on unchanged"
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
}

# Note the cells before repair
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair against the extracted wires
# Unchanged cells are locked, so legalization moves only new and resized cells.
global_route -start_incremental
if {$electrical > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$mode eq "func" && $setup < 0.0} {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin 2 -max_buffer_percent 2

# Split the loads that still miss the slew limit
# repair_design reads no extracted wires here (EST-0027), so it leaves routed nets whose far loads
# are over the limit, such as a 104-load net of the interleaver's selection in the dense derivative.
# Those loads get a buffer of their own at their centre, and the next pass times it extracted.
if {$electrical > 0} {
  report_check_types -max_slew -violators > $::env(ECO_OUT).slew
  set input [open $::env(ECO_OUT).slew]
  set section ""
  set loads {}
  foreach line [split [read $input] \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {$section eq "slew" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        puts "FLOW eco: $mode $corner, slew report pin $name not found"
      } elseif {[get_property $pin direction] eq "input"} {
        dict lappend loads [get_nets -of_objects $pin] $pin
      }
    }
  }
  close $input
  set split_index 0
  dict for {net pins} $loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set x [expr {$x + double([[$inst getBBox] xMin]) / $dbu}]
      set y [expr {$y + double([[$inst getBBox] yMin]) / $dbu}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins $pins \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] \
      -buffer_name eco_split_${mode}_${corner}_$split_index -net_name eco_split_${mode}_${corner}_net_$split_index
    puts "FLOW eco: $mode $corner, $count loads of [get_full_name $net] over the slew limit moved behind a buffer"
    incr split_index
  }
}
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

# Find the changed cells and their row neighbours
# A cell legalized beside a routed pin can take that pin's only access point (DRT-1231), so the
# nets of every cell within a micron of a changed one are routed again as well.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
}
set reach $dbu
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set touched $changed
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $changed_names [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend touched $inst
      break
    }
  }
}

# Pass the database on when the repairs changed nothing
if {[llength $changed] == 0} {
  puts "FLOW eco: $mode $corner, the repairs changed no cell, database passed on unchanged"
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
}

# Drop the wires of every net at those cells
set dirty {}
foreach inst $touched {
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
puts "FLOW eco: $mode $corner, [llength $changed] cells new, resized or moved, [llength $touched] with neighbours,\
 [dict size $dirty] nets to route again"
global_route -end_incremental

# Leave the detailed route to its own session
# A detailed route that stops on DRT-1231 is started again there from this database, with the
# wires of the named pins' nets destroyed too.
write_db_complete $::env(ECO_OUT).unrouted
set marker [open $::env(ECO_OUT).changed w]
puts $marker "[llength $changed] cells changed in $mode at $corner"
close $marker
puts "FLOW eco: $mode $corner, repaired database written for routing"
