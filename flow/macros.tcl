# Macro placement from the data flow

source flow/settings.tcl
source flow/load.tcl
read_db $flow_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Columns west to east
# Staging slices 0 to 3, the control core (descriptor queue, token banks 0 and 1, link, token banks 2 and 3),
# then slices 4 to 7. Every fakeram pin is on the macro's west edge. An MY macro has them on its east edge and
# faces the R0 macro (or the link macro's own channel) to its east.
set columns {
  {fakeregfile_128x64 *u_staging.u_data0.u_macro MY}
  {fakeregfile_128x64 *u_staging.u_data1.u_macro R0}
  {fakeregfile_128x64 *u_staging.u_data2.u_macro MY}
  {fakeregfile_128x64 *u_staging.u_data3.u_macro R0}
  {fakeregfile_128x64 *u_desc_queue.u_issue_ram.u_macro MY}
  {fakeregfile_128x64 *u_desc_queue.u_payload_ram.u_macro R0}
  {fakeram7_256x32 *u_order.u_bank0.u_macro MY}
  {fakeram7_256x32 *u_order.u_bank1.u_macro R0}
  {fakeregfile_128x64 *u_staging.u_link.u_macro MY}
  {fakeram7_256x32 *u_order.u_bank2.u_macro MY}
  {fakeram7_256x32 *u_order.u_bank3.u_macro R0}
  {fakeregfile_128x64 *u_staging.u_data4.u_macro MY}
  {fakeregfile_128x64 *u_staging.u_data5.u_macro R0}
  {fakeregfile_128x64 *u_staging.u_data6.u_macro MY}
  {fakeregfile_128x64 *u_staging.u_data7.u_macro R0}
}

# Find each macro by master and name
set placed {}
set total_width 0.0
set channels 0
set backs 0
foreach column $columns {
  lassign $column master_name pattern orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]
  lappend placed [list $inst $orient]
  set total_width [expr {$total_width + double([[$inst getMaster] getWidth]) / $dbu}]
  if {$orient eq "MY"} {
    incr channels
  } else {
    incr backs
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $columns]} {
  error "the netlist has $macro_count macros and the plan places [llength $columns]"
}

# Share out the free width
# A pin channel follows every MY macro and a narrower back gap follows every R0 macro, the east edge included.
set free [expr {$core_right - $core_left - $west_zone_width - $total_width}]
set channel_width [expr {$channel_share * $free / $channels}]
set back_width [expr {(1.0 - $channel_share) * $free / $backs}]
puts [format "FLOW macros: free width %.1f um, pin channel %.2f um, back gap %.2f um" $free $channel_width $back_width]

# Place in one band across the middle
set site_width 0.054
set row_height 0.27
set middle [expr {($core_bottom + $core_top) / 2.0}]
set x [expr {$core_left + $west_zone_width}]
foreach entry $placed {
  lassign $entry inst orient
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set left [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set bottom [expr {$core_bottom + round(($middle - $height / 2.0 - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient
  $inst setPlacementStatus FIRM
  if {$orient eq "MY"} {
    set x [expr {$x + $width + $channel_width}]
  } else {
    set x [expr {$x + $width + $back_width}]
  }
}

# Halos
set halo [expr {round($macro_halo * $dbu)}]
foreach entry $placed {
  set inst [lindex $entry 0]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Soft blockages at channel mouths
# Keep the placer from packing the ends of each pin channel, where its wires turn north and south, and
# leave the space to hold buffers that the macro inputs need later.
foreach entry [lrange $placed 0 end-1] next [lrange $placed 1 end] {
  lassign $entry inst orient
  if {$orient ne "MY"} {
    continue
  }
  set west [$inst getBBox]
  set east [[lindex $next 0] getBBox]
  set channel_left [expr {double([$west xMax]) / $dbu + $macro_halo}]
  set channel_right [expr {double([$east xMin]) / $dbu - $macro_halo}]
  set band_bottom [expr {double(max([$west yMin], [$east yMin])) / $dbu}]
  set band_top [expr {double(min([$west yMax], [$east yMax])) / $dbu}]
  create_blockage -soft -region [list $channel_left [expr {$band_top - $mouth_depth}] $channel_right $band_top]
  create_blockage -soft -region [list $channel_left $band_bottom $channel_right [expr {$band_bottom + $mouth_depth}]]
}

# Report
foreach entry $placed {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  puts [format "FLOW macro %-36s %-3s x %8.3f .. %8.3f y %7.3f .. %7.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

write_db_complete $flow_dir/macros.odb
