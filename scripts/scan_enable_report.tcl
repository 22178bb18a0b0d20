# Scan enable tree report

source flow/settings.tcl
set odb_file $::env(REPORT_ODB)
set spef_file $::env(REPORT_SPEF)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]

# Read one corner
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [timing_view [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1

# Free the enable in shift
# Shift holds scan_en at 1 by case analysis, so the port is freed and given a zero input delay
# to measure how late the slowest enable pin is reached after the tester drives it.
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
set_input_delay 0 -clock scan_clk [get_ports $scan_enable_port]

# Collect the enable pins
set block [ord::get_db_block]
set sinks {}
set drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match scan_enable_* $name]} {
    lappend drivers $inst
    continue
  }
  set master [[$inst getMaster] getName]
  # Leave out the register clock gate, whose test enable is test_mode
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [[$enable getNet] getName] eq "test_mode"} {
    continue
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    lappend sinks [get_pins $name/SE]
  }
}
if {![llength $drivers]} {
  error "scan_enable_report: no scan_enable_* buffer in $odb_file"
}

# Report each level
foreach level {root branch segment leaf} {
  set count 0
  set slew 0.0
  set load 0.0
  foreach inst $drivers {
    if {[string match scan_enable_${level}* [$inst getName]]} {
      incr count
      set pin [get_pins [$inst getName]/Y]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  puts [format "scan enable %s: %s, %d buffers, worst output slew %.1f ps" $corner $level $count $slew]
}

# Report the enable pins
set worst_slew 0.0
set worst_arrival 0.0
set worst_pin ""
set unreached 0
foreach pin $sinks {
  set driver [get_nets -of_objects $pin]
  if {![string match scan_enable_leaf_* [get_full_name $driver]]} {
    incr unreached
    puts "scan enable $corner: [get_full_name $pin] is not on a leaf net ([get_full_name $driver])"
    continue
  }
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_pin [get_full_name $pin]
  }
}
puts [format "scan enable %s: %d enable pins, %d not on a leaf, worst slew %.1f ps, latest arrival %.1f ps at %s" \
  $corner [llength $sinks] $unreached $worst_slew $worst_arrival $worst_pin]
if {$unreached || $worst_arrival >= 10000.0} {
  error "scan_enable_report: enable pins off the tree or later than the 10 ns shift period"
}
