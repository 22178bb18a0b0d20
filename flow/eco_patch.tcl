# ECO patch on a final database

source flow/settings.tcl
package require json
set eco $::env(ECO_NAME)

# Read the slow corner
define_corners slow
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner slow [timing_view [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]] 0]]
  }
}
foreach macro $macro_masters {
  read_liberty -corner slow $platform_dir/lib/NLDM/$macro.lib
}

# Read the released database and the changed cones
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set input [open $::env(ECO_CONES)]
set cones [json::json2dict [read $input]]
close $input
remove_fillers

# Route as the released stage did
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$signal_top_layer 0.15
global_route -start_incremental

# Index the registers by their RTL names
# The netlist names a register after its RTL signal with a suffix for the inferred flop, and the
# database escapes the brackets of a bus bit.
proc rtl_name {name} {
  return [string map {\\[ [ \\] ]} [lindex [split $name "\$"] 0]]
}
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DLL|ICG)} [[$inst getMaster] getName]]} {
    dict set registers [rtl_name [$inst getName]] $inst
  }
}
set released_count [llength [$block getInsts]]
puts "FLOW ${::eco}: [dict size $registers] registers in the start database, [dict size [dict get $cones gates]] gates to copy"

# Connect the cone edges
set new_cells {}
set ties {}
proc edge_net {edge} {
  global block registers new_cells ties db
  switch [dict get $edge kind] {
    register {
      set inst [dict get $::registers [dict get $edge name]]
      set iterm [$inst findITerm [dict get $edge pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${::eco}_[llength [$block getNets]]_[dict get $edge pin]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      # Read an input behind its port buffer, as the released logic does
      set net [[$block findBTerm [dict get $edge name]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      error "${::eco}: input [dict get $edge name] has no port buffer"
    }
    macro {
      set inst [$block findInst [db_name [dict get $edge name]]]
      return [[$inst findITerm [dict get $edge pin]] getNet]
    }
    constant {
      set value [dict get $edge value]
      if {![dict exists $ties $value]} {
        set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set inst [odb::dbInst_create $block $master "${::eco}_tie_$value"]
        set net [odb::dbNet_create $block "${::eco}_tie_${value}_net"]
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
        lappend new_cells $inst
        dict set ties $value $net
      }
      return [dict get $ties $value]
    }
  }
  error "${::eco}: edge kind [dict get $edge kind] not handled"
}

# Add the new registers
# Each is the scan twin of the flop that synthesis chose, as the released scan stage swapped them.
set new_registers {}
set internal {}
dict for {name register} [dict get $cones registers] {
  set cell [dict get $register cell]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
    error "${::eco}: new register $name is a $cell, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name [dict get $register instance]]]
  set net [odb::dbNet_create $block "${::eco}_[string map {. _ [ _ ] _} $name]_qn"]
  [$inst findITerm QN] connect $net
  dict set internal [dict get $register pins QN] $net
  dict set registers $name $inst
  lappend new_registers $name
  lappend new_cells $inst
  puts "FLOW ${::eco}: new register [$inst getName] ([[$inst getMaster] getName])"
}

# Copy the gates
set index 0
dict for {name gate} [dict get $cones gates] {
  set master [$db findMaster [dict get $gate cell]]
  if {$master eq "NULL"} {
    error "${::eco}: no master [dict get $gate cell] for $name"
  }
  set inst [odb::dbInst_create $block $master "${::eco}_cell_$index"]
  incr index
  lappend new_cells $inst
  dict for {pin net_name} [dict get $gate pins] {
    if {[dict exists $cones edges $net_name]} {
      set net [edge_net [dict get $cones edges $net_name]]
    } elseif {[dict exists $internal $net_name]} {
      set net [dict get $internal $net_name]
    } else {
      set net [odb::dbNet_create $block "${::eco}_net_[dict size $internal]"]
      dict set internal $net_name $net
    }
    [$inst findITerm $pin] connect $net
  }
}

# Connect the register inputs
# A changed register leaves its old fan-in, which is swept below where nothing else reads it.
set old_nets {}
foreach cone [dict get $cones cones] {
  lassign [split [dict get $cone root] /] owner pin
  if {[dict exists $registers $owner]} {
    set inst [dict get $registers $owner]
  } else {
    set inst [$block findInst [db_name $owner]]
  }
  set net_name [dict get $cone net]
  if {[dict exists $cones edges $net_name]} {
    set net [edge_net [dict get $cones edges $net_name]]
  } else {
    set net [dict get $internal $net_name]
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  puts "FLOW ${::eco}: [dict get $cone kind] cone at [$inst getName]/$pin, [llength [$net getITerms]] pins on its net"
}

# Remove the gates left dead
# A gate goes when no pin or port reads any of its outputs, and its inputs are checked in turn. The
# queue holds names, because a net or gate met twice may already be gone.
set removed {}
set dirty {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } else {
      incr readers
    }
  }
  if {$readers > 0} {
    dict set dirty [$net getName] $net
    continue
  }
  foreach name $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [regexp {^(SDFH|DLL|ICG|fake)} [[$inst getMaster] getName]]} {
      continue
    }
    set outputs_read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [$net getName]} {
        set outputs_read 1
      }
    }
    if {$outputs_read} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && ![$iterm isOutputSignal] && [$input_net getSigType] ni {POWER GROUND}} {
        lappend queue [$input_net getName]
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset dirty [$net getName]
    odb::dbNet_destroy $net
  }
}
# A net queued early can lose its last reader later in the sweep, so the dirty list is read again.
set live {}
dict for {name net} $dirty {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set live $name $net
  }
}
set dirty $live
puts "FLOW ${::eco}: [llength $removed] dead cells removed"
foreach name $removed {
  puts "FLOW ${::eco}: removed $name"
}

# Place each new cell among the cells it connects to
# Three sweeps take the mean of the placed neighbours, so a gate deep in a cone follows its leaves.
set located {}
set new_set {}
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}
for {set sweep 0} {$sweep < 3} {incr sweep} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $new_set [$neighbour getName]]} {
          if {![dict exists $located [$neighbour getName]]} {
            continue
          }
        } elseif {[$neighbour getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $located [$inst getName]]} {
    error "${::eco}: [$inst getName] connects to no placed cell"
  }
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "FLOW ${::eco}: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Clock each new register from the nearest leaf of its neighbours' tree
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach name $new_registers {
  set inst [dict get $registers $name]
  set best ""
  foreach neighbour [dict get $cones registers $name neighbours] {
    set leaf [[[dict get $registers $neighbour] findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance $inst [$iterm getInst]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $leaf [$iterm getInst]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "${::eco}: no clock leaf found for $name"
  }
  lassign $best gap leaf driver
  [$inst findITerm CLK] connect $leaf
  dict set dirty [$leaf getName] $leaf
  puts [format "FLOW ${::eco}: %s clocked from %s, driver %s %.1f um away" [$inst getName] [$leaf getName] \
    [$driver getName] [expr {double($gap) / $dbu}]]
}

# Take the scan enable of the nearest released scan flop
set scan_flops {}
foreach other [$block getInsts] {
  if {[string match SDFH* [[$other getMaster] getName]] && ![dict exists $new_set [$other getName]]} {
    lappend scan_flops $other
  }
}
foreach name $new_registers {
  set inst [dict get $registers $name]
  set best ""
  foreach other $scan_flops {
    set gap [distance $inst $other]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  set enable [[[lindex $best 1] findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set dirty [$enable getName] $enable
  puts "FLOW ${::eco}: [$inst getName] scan enable from [$enable getName]"
}

# Stitch each new register into the nearest chain
# It goes in ahead of the nearest chain flop of its own clock domain, taking that flop's scan input.
# The register domain is the segment ahead of the lockup latch.
set input [open $::env(ECO_CHAINS)]
set chain_lines [split [string trim [read $input]] \n]
close $input
set entries {}
set chain_of_lockup ""
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    continue
  }
  # The instance names keep the database's escapes, so each line is split as text, not read as a list.
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields chain position name cell output inverting
  lappend entries [list $chain $position $name $cell $output $inverting]
  if {[string match DLL* $cell]} {
    set lockup_chain $chain
    set lockup_position $position
  }
}
proc domain_of {chain position} {
  expr {$chain == $::lockup_chain && $position < $::lockup_position ? "register" : "core"}
}
foreach name $new_registers {
  set inst [dict get $registers $name]
  set domain ""
  foreach entry $entries {
    lassign $entry chain position cell_name
    if {[rtl_name $cell_name] in [dict get $cones registers $name neighbours]} {
      set domain [domain_of $chain $position]
      break
    }
  }
  if {$domain eq ""} {
    error "${::eco}: no neighbour of $name is on a chain"
  }
  set best ""
  foreach entry $entries {
    lassign $entry chain position cell_name cell
    if {![string match SDFH* $cell] || [domain_of $chain $position] ne $domain} {
      continue
    }
    set other [$block findInst $cell_name]
    if {$other eq "NULL"} {
      error "${::eco}: chain cell $cell_name not in the database"
    }
    set gap [distance $inst $other]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other $chain $position]
    }
  }
  lassign $best gap successor chain position
  set scan_net [[$successor findITerm SI] getNet]
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_net
  dict set dirty [$scan_net getName] $scan_net
  set updated {}
  foreach entry $entries {
    lassign $entry entry_chain entry_position
    if {$entry_chain == $chain && $entry_position >= $position} {
      if {$entry_position == $position} {
        lappend updated [list $chain $position [$inst getName] [[$inst getMaster] getName] QN 1]
      }
      lset entry 1 [expr {$entry_position + 1}]
    }
    lappend updated $entry
  }
  set entries $updated
  if {$chain == $lockup_chain && $position <= $lockup_position} {
    incr lockup_position
  }
  puts [format "FLOW ${::eco}: %s stitched into chain %d at position %d, ahead of %s %.1f um away (%s domain)" \
    [$inst getName] $chain $position [$successor getName] [expr {double($gap) / $dbu}] $domain]
}
set output [open $back_dir/chains.txt w]
puts $output "# chain position instance cell output inverting"
foreach entry $entries {
  puts $output [join $entry " "]
}
close $output

# Drop the wires of every net at the new cells and their row neighbours
# A cell legalized beside a routed pin can take that pin's only access point (DRT-1231). The
# neighbours' clock and scan enable nets keep their wires, so the released clock arrivals stand; a
# pin that the router then finds without access has its nets freed by the routing loop.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
# Search the neighbours in bins of 10 um, since a pass over every pair would take hours in Tcl.
set bin [expr {10 * $dbu}]
set bins {}
foreach inst $new_cells {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  lassign $area x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins $bx,$by $area
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $new_set [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set areas {}
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      if {[dict exists $bins $bx,$by]} {
        lappend areas {*}[dict get $bins $bx,$by]
      }
    }
  }
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "SE"} {
          continue
        }
        dict set dirty [$net getName] $net
      }
      break
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "FLOW ${::eco}: [llength $new_cells] cells added, [llength $removed] removed, $neighbours row neighbours,\
 [dict size $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $back_dir/reports/${::eco}_congestion.rpt

# Judge the patch at global route
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
puts [format "FLOW ${::eco}: global route, slow setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
set new_pins {}
foreach name $new_registers {
  lappend new_pins [get_pins [[dict get $registers $name] getName]/D]
}
set changed_pins {}
foreach cone [dict get $cones cones] {
  if {[dict get $cone kind] eq "changed"} {
    lassign [split [dict get $cone root] /] owner pin
    lappend changed_pins [get_pins [[dict get $registers $owner] getName]/$pin]
  }
}
foreach {label pins} [list "new registers" $new_pins "changed registers" $changed_pins] {
  foreach delay {max min} {
    puts "FLOW ${::eco}: worst $delay paths into the $label"
    report_checks -to $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -digits 1
  }
}

# Record the change
set output [open $back_dir/reports/${::eco}_cells.txt w]
puts $output "# kind instance master"
foreach inst $new_cells {
  puts $output "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $output "removed $name"
}
close $output
write_db_complete $::env(ECO_OUT)
puts "FLOW ${::eco}: patched database written for detailed routing"
