# Pin placement by edge and slice

source flow/settings.tcl
source flow/load.tcl
read_db $flow_dir/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

# Slice ranges from the macros
# Each macro owns the strip from the middle of the gap to its west to the middle of the gap to its east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}] [$inst getName]]
  }
}
set macros [lsort -real -index 0 $macros]
set count [llength $macros]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $macros $index] left right name
  if {$index == 0} {
    set west [expr {$core_left + $west_zone_width / 2.0}]
  } else {
    set west [expr {([lindex $macros $index-1 1] + $left) / 2.0}]
  }
  if {$index == $count - 1} {
    set east $core_right
  } else {
    set east [expr {($right + [lindex $macros $index+1 0]) / 2.0}]
  }
  dict set range $name [list $west $east]
}
proc macro_range {range pattern} {
  set found [dict filter $range key $pattern]
  if {[dict size $found] != 1} {
    error "expected one macro matching $pattern, found [dict size $found]"
  }
  return [lindex [dict values $found] 0]
}
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# Payload and flit data by slice
for {set slice 0} {$slice < 8} {incr slice} {
  lassign [macro_range $range "*u_staging.u_data${slice}.u_macro"] west east
  set payload {}
  set flit {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
    lappend payload "pld_data\[$bit\]"
    lappend flit "flit_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $payload -region [format "top:%.3f-%.3f" $west $east]
  set_io_pin_constraint -pin_names $flit -region [format "bottom:%.3f-%.3f" $west $east]
  puts [format "FLOW pins: slice %d from %.2f to %.2f um" $slice $west $east]
}

# Control core
set control_west [lindex [macro_range $range "*u_desc_queue.u_issue_ram.u_macro"] 0]
set control_east [lindex [macro_range $range "*u_order.u_bank3.u_macro"] 1]
set descriptor [concat desc_valid desc_ready pld_valid pld_ready [port_names {desc_data[*]}]]
set transport [concat flit_valid [port_names {flit_hdr[*] credit_return[*] stall[*]}]]
set_io_pin_constraint -pin_names $descriptor -region [format "top:%.3f-%.3f" $control_west $control_east]
set_io_pin_constraint -pin_names $transport -region [format "bottom:%.3f-%.3f" $control_west $control_east]
puts [format "FLOW pins: control core from %.2f to %.2f um" $control_west $control_east]

# West edge
# The clock enters at mid-height, where its trunk turns east along the middle of the strip.
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names clk -region [format "left:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set west_pins [concat rst_core_n rst_reg_n reg_phase scan_en test_mode \
  [port_names {axi_* scan_in[*] scan_out[*]}]]
set_io_pin_constraint -pin_names $west_pins -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db_complete $flow_dir/pins.odb
