# Clock tree and post-tree repair

source flow/settings.tcl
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
read_db $back_dir/stitch.odb
read_sdc $sdc_file
# Time the shift paths too
# The functional SDC holds scan_en at 0, which hides the short flop-to-flop scan links from hold repair.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Estimate clock wires on M5
# The platform's clock wire figure is a lumped 51 ohm/um, against 19 ohm/um on M5, where the trunk runs.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock pins off the tree
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend macro_clock_pins $iterm
    }
  }
}
puts "FLOW cts: [llength $macro_clock_pins] SRAM clock pins held out of the tree"

# Place the trunk and arms
# The root drives one wire to the middle of the strip, which feeds two equal arms. Each arm
# ends in two taps, at one and three eighths of the strip from its own end.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set left [$core xMin]
set width [$core dx]
set middle_y [expr {[$core yMin] + [$core dy] / 2}]
set pin_box [[$block findBTerm clk] getBBox]
set row_height 270
proc snap_row {y} {
  global core row_height
  return [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
}
proc add_buffer {name x y input_net} {
  global block trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {int($x)}] [snap_row [expr {int($y)}]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

# Move the sinks off the port net
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set root_net [add_buffer clock_root [expr {$left + 540}] [$pin_box yMin] $clock_net]
set centre_net [add_buffer clock_centre [expr {$left + $width / 2}] $middle_y $root_net]
set arm_west [add_buffer clock_arm_west [expr {$left + $width / 4}] $middle_y $centre_net]
set arm_east [add_buffer clock_arm_east [expr {$left + 3 * $width / 4}] $middle_y $centre_net]
set taps {}
foreach {index arm} [list 0 $arm_west 1 $arm_west 2 $arm_east 3 $arm_east] {
  lappend taps [add_buffer clock_tap_$index [expr {$left + (2 * $index + 1) * $width / 8}] $middle_y $arm]
}

# Hang each sink on the tap of its quarter
foreach iterm $sinks {
  set x [lindex [[$iterm getInst] getLocation] 0]
  set quarter [expr {max(0, min(3, 4 * ($x - $left) / $width))}]
  $iterm connect [lindex $taps $quarter]
}

# Space the arms
# The first routing trial stopped at 48 Rect Only violations on M5, where the arms were the only
# wide wires, so they keep the default width.
create_ndr -name clock_arm -spacing {M5 *2 M6 *2}
foreach net [list $root_net $centre_net $arm_west $arm_east] {
  assign_ndr -ndr clock_arm -net [$net getName]
}

# Swap the clock gates to SLVT
# In LVT the tree reached 378 ps at SS against the 350 ps limit, so every clock buffer and gate is SLVT.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_R $master]} {
    $inst swapMaster [$db findMaster [string map {_75t_R _75t_SL} $master]]
  }
}

# Build the leaf trees
# Every gated net is listed, because a net left out of -clk_nets gets no tree below its gate.
set leaf_nets [lmap net $taps {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "FLOW cts: [llength $leaf_nets] leaf nets"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $leaf_nets] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none
detailed_placement
estimate_parasitics -placement

# Read arrivals
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Collect free clock nets
# Only nets of buffers on the ungated core tree can clock an SRAM.
proc buffer_tree {root_nets} {
  set nets {}
  set sinks {}
  set pending $root_nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDFH* $master]} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return [list $nets $sinks]
}
lassign [buffer_tree $taps] free_nets free_sinks

# Pick the free net nearest a target arrival
# The wire from the net's driver to the pin adds about 10 ps per 40 um.
proc nearest_net {x y target offset radius} {
  global free_nets dbu
  set best ""
  set best_error 1e9
  foreach net $free_nets {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $radius} {
      continue
    }
    set arrival [expr {[net_arrival $net] + 10.0 * $distance / $dbu / 40.0 + $offset}]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# Hang the SRAM clock pins on the tree
# Each pin gets its own buffer, because a macro clock pin loads a leaf net like a dozen flops.
# The buffer joins the free net that brings the pin about 40 ps ahead of the flops that
# launch into the macro and capture from it.
set macro_lead 40.0
set macro_buffer_master [$db findMaster BUFx8_ASAP7_75t_SL]
set macro_buffers {}
set index 0
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set flops {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    set flop [get_full_name [get_cells -of_objects $pin]]
    if {[string match SDFH* [get_property [get_cells $flop] ref_name]]} {
      dict set flops $flop 1
    }
  }
  set target [expr {[mean [lmap flop [dict keys $flops] {pin_arrival $flop/CLK}]] - $macro_lead}]

  # Place the buffer beside the pin, outside the halo
  set box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - int(($macro_halo + 1.5) * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + int(($macro_halo + 0.5) * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_$index]
  $buffer setLocation $x [snap_row $pin_y]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block macro_clock_${index}_out]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  $iterm connect $output_net
  set net [nearest_net $x $pin_y $target 20.0 [expr {40 * $dbu}]]
  if {$net eq ""} {
    error "cts: no clock net within reach of $name/[[$iterm getMTerm] getName]"
  }
  [$buffer findITerm A] connect $net
  lappend macro_buffers [list $buffer $iterm $target [dict size $flops]]
  incr index
}
estimate_parasitics -placement

# Correct each pick once with the measured buffer and wire delay
foreach entry $macro_buffers {
  lassign $entry buffer iterm target
  set input [$buffer findITerm A]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set driver [[$input getNet] getFirstOutput]
  lassign [$buffer getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set wire [expr {10.0 * (abs($driver_x - $x) + abs($driver_y - $y)) / $dbu / 40.0}]
  set offset [expr {[pin_arrival $pin] - [net_arrival [$input getNet]] - $wire}]
  set net [nearest_net $x $y $target $offset [expr {40 * $dbu}]]
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer iterm target flops
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "FLOW cts: %-40s arrival %6.1f ps, target %6.1f ps from %d flops" $pin [pin_arrival $pin] $target $flops]
}

# Time against the built tree
# Port budgets count from the mean register arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
# Time the shift paths too
# The functional SDC holds scan_en at 0, which hides the short flop-to-flop scan links from hold repair.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "FLOW cts: after tree, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair setup, then hold
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

write_db_complete $back_dir/cts_tree.odb

# Report slack by corner
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set setup_total [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set hold_total [total_negative_slack -min -corner $corner]
  puts [format "FLOW cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner $setup $setup_total $hold $hold_total]
}

# Report insertion and skew by domain
# The latency of each register is taken midway between early and late, as the port budgets take it.
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend arrivals $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $arrivals {
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "FLOW cts: %s %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $corner $clock $lowest $highest $mean [expr {$highest - $lowest}]]
  }
}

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
puts [format "FLOW cts: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
