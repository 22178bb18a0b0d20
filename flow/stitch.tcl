# Scan chain stitching

source flow/settings.tcl
set placed_odb $flow_dir/placed.odb
if {[info exists ::env(BACK_PLACED)]} {
  set placed_odb $::env(BACK_PLACED)
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_db $placed_odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Sort flops by clock
set reg_gate [$block findInst u_clock_reset.u_reg_clock_gate.u_icg]
set reg_clock_net [[$reg_gate findITerm GCLK] getNet]
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  if {[[$inst findITerm CLK] getNet] eq $reg_clock_net} {
    lappend reg_flops $entry
  } else {
    lappend core_flops $entry
  }
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
puts "FLOW stitch: [llength $core_flops] core flops, [llength $reg_flops] register-domain flops"

# Pick the chain for the register segment
# The register file sits in the west zone, so its segment opens the chain whose band holds its centroid.
set core_box [$block getCoreArea]
set core_top [$core_box yMax]
set core_height [$core_box dy]
set reg_y 0.0
foreach entry $reg_flops {
  set reg_y [expr {$reg_y + [lindex $entry 2]}]
}
set reg_y [expr {$reg_y / max(1, [llength $reg_flops])}]
set reg_chain [expr {min($chain_count - 1, int(($core_top - $reg_y) * $chain_count / $core_height))}]

# Order the register segment
# Walk the west zone in rows of four placement rows, alternating direction.
set row_band [expr {4 * 270}]
set reg_order {}
foreach entry $reg_flops {
  lassign $entry inst x y
  set band [expr {($core_top - $y) / $row_band}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend reg_order [list $inst $band $key]
}
set reg_order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $reg_order]] {lindex $entry 0}]

# Share core flops out by band
# Every chain ends with the same length, the register chain counting its latch, and each
# chain runs east along the upper half of its band and back west along the lower half.
set core_flops [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $core_flops]]
set base [expr {($total + 1) / $chain_count}]
set extra [expr {($total + 1) % $chain_count}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  if {$chain == $reg_chain} {
    set length [expr {$length - [llength $reg_flops] - 1}]
  }
  set band [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [lmap entry [concat $east $west] {lindex $entry 0}]
  if {$chain == $reg_chain} {
    set order [concat $reg_order [list LOCKUP] $order]
  }

  # Keep a synchronizer first stage off the chain end
  # The two core synchronizers sit side by side, so move the nearest other flop to the end.
  set index [expr {[llength $order] - 1}]
  while {[string match *_sync.first_stage* [[lindex $order $index] getName]]} {
    incr index -1
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  dict set chains $chain $order
}
if {$start != [llength $core_flops]} {
  error "stitch: $start of [llength $core_flops] core flops placed in chains"
}

# Find the port drivers
# The RTL ties scan_out low, and the port buffer's input is moved to the chain end.
proc port_net {block name} {
  return [[$block findBTerm $name] getNet]
}
set out_buffer_master ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] has no port buffer"
  }
  dict set out_buffers $chain $driver
  set out_buffer_master [$driver getMaster]
}

# Stitch
set chain_file [open $back_dir/chains.txt w]
puts $chain_file "# chain position instance cell output inverting"
set removed_ties 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chains $chain]

  # Buffer scan_in at the port
  set in_net [port_net $block "scan_in\[$chain\]"]
  set in_pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set in_buffer [odb::dbInst_create $block $out_buffer_master "scan_in_buffer_$chain"]
  $in_buffer setLocation [expr {[$core_box xMin]}] [expr {min([$in_pin yMin], $core_top - 270)}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous

  set position 0
  set reg_end ""
  foreach cell $order {
    if {$cell eq "LOCKUP"} {
      # Add the lockup latch
      # The latch is open while reg_clk is low, so a core flop sampling late still sees the old bit.
      set cell [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set location [$reg_end getLocation]
      $cell setLocation {*}$location
      $cell setPlacementStatus PLACED
      [$cell findITerm CLK] connect $reg_clock_net
      [$cell findITerm D] connect $previous
      set output Q
      set inverting 0
    } else {
      [$cell findITerm SI] connect $previous
      set output QN
      set inverting 1
      set reg_end $cell
    }
    set next [[$cell findITerm $output] getNet]
    if {$next eq "NULL"} {
      set next [odb::dbNet_create $block "[$cell getName]_scan"]
      [$cell findITerm $output] connect $next
    }
    puts $chain_file "$chain $position [$cell getName] [[$cell getMaster] getName] $output $inverting"
    incr position
    set previous $next
  }

  # Move the port buffer off its tie cell
  set out_buffer [dict get $out_buffers $chain]
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr removed_ties
    }
  }
  set last [[lindex $order end] getName]
  if {[string match *_sync.first_stage* $last]} {
    error "stitch: chain $chain ends on synchronizer first stage $last"
  }
  puts "FLOW stitch: chain $chain, [llength $order] cells, last $last"
}
close $chain_file
puts "FLOW stitch: register segment on chain $reg_chain, $removed_ties tie cells removed"

# Check every flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "stitch: [$inst getName] has no scan input"
  }
}

# Build the scan enable tree
# scan_en reaches every SE pin and every leaf clock gate's test enable, so it gets its own
# buffer tree: one branch per chain region, four segments along each region and a leaf
# buffer for every 24 sinks, each driver placed at the centre of what it serves.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_sinks {}
foreach iterm [$enable_net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend enable_sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set segment_master [$db findMaster BUFx8_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_size 24
set segment_count 4

proc centre {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  set count [llength $entries]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc add_driver {block master name location loads} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$inst findITerm A] {*}$location]
}

# Split the sinks into chain regions by height, as the chains are
set enable_sinks [lsort -integer -decreasing -index 2 $enable_sinks]
set region_size [expr {([llength $enable_sinks] + $chain_count - 1) / $chain_count}]
set branches {}
set leaf_count 0
for {set region 0} {$region < $chain_count} {incr region} {
  set members [lrange $enable_sinks [expr {$region * $region_size}] [expr {($region + 1) * $region_size - 1}]]
  set members [lsort -integer -index 1 $members]
  set segment_size [expr {([llength $members] + $segment_count - 1) / $segment_count}]
  set segments {}
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    set part [lrange $members [expr {$segment * $segment_size}] [expr {($segment + 1) * $segment_size - 1}]]

    # Cut each segment into leaves along the strip
    set leaves {}
    for {set first 0} {$first < [llength $part]} {incr first $leaf_size} {
      set group [lrange $part $first [expr {$first + $leaf_size - 1}]]
      lappend leaves [add_driver $block $leaf_master scan_enable_leaf_$leaf_count [centre $group] $group]
      incr leaf_count
    }
    lappend segments [add_driver $block $segment_master scan_enable_segment_${region}_$segment [centre $leaves] $leaves]
  }
  lappend branches [add_driver $block $branch_master scan_enable_branch_$region [centre $segments] $segments]
}

# Drive the branches from the port
# The root sits on the core edge beside the scan_en pin, on the west.
set enable_pin [[$block findBTerm $scan_enable_port] getBBox]
set root_location [list [$core_box xMin] [expr {min([$enable_pin yMin], $core_top - 270)}]]
set root [add_driver $block $root_master scan_enable_root $root_location $branches]
[lindex $root 0] connect $enable_net
puts "FLOW stitch: scan enable tree, [llength $enable_sinks] sinks, 1 root, $chain_count branches,\
 [expr {$chain_count * $segment_count}] segments, $leaf_count leaves"

# Legalize new cells
detailed_placement
check_placement
puts "FLOW stitch: legal"

write_db_complete $back_dir/stitch.odb

# Report the scan enable tree at SS
# Shift holds scan_en by case analysis, so the port is freed here and given a zero input delay
# to measure how late the slowest enable pin is reached.
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports $scan_enable_port]
set_input_delay 0 -clock scan_clk [get_ports $scan_enable_port]
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set worst_slew 0.0
set worst_arrival 0.0
set worst_pin ""
foreach entry $enable_sinks {
  set iterm [lindex $entry 0]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_pin [get_full_name $pin]
  }
}
foreach level {root branch segment leaf} {
  set count 0
  set level_slew 0.0
  foreach inst [$block getInsts] {
    if {[string match scan_enable_${level}* [$inst getName]]} {
      incr count
      set level_slew [expr {max($level_slew, [get_property [get_pins [$inst getName]/Y] slew_max])}]
    }
  }
  puts [format "FLOW stitch: scan enable tree at SS, %-7s %3d x %s, worst output slew %.1f ps" $level $count \
    [[set ${level}_master] getName] $level_slew]
}
puts [format "FLOW stitch: scan enable tree at SS, worst sink slew %.1f ps" $worst_slew]
puts [format "FLOW stitch: scan enable tree at SS, latest arrival %.1f ps at %s" $worst_arrival $worst_pin]
