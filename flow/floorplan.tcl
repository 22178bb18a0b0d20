# Floorplan from cell area

source flow/settings.tcl
source flow/load.tcl
read_db $front_dir/scan.odb

# Sum areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the strip
# The core takes the target utilization of cells and macros. The die is the core plus its margin, at
# 4:1, so the die height solves (ratio*H - 2m)(H - 2m) = core area.
set ratio $die_aspect_ratio
set margin $core_margin
set row_pair 0.54
set site_width 0.054
if {[info exists die_area_max]} {
  # Fit the widest core on whole row pairs and sites whose die stays within the area
  set die_height [expr {sqrt($die_area_max / $ratio)}]
  set core_height [expr {round(($die_height - 2.0 * $margin) / $row_pair) * $row_pair}]
  set core_width [expr {floor(($die_area_max / ($core_height + 2.0 * $margin) - 2.0 * $margin) / $site_width) * $site_width}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set linear [expr {2.0 * $margin * ($ratio + 1.0)}]
  set constant [expr {4.0 * $margin * $margin - $core_area}]
  set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $ratio * $constant)) / (2.0 * $ratio)}]

  # Snap to the grid
  # Use whole row pairs for the core height, to end both rails on the same net, and whole sites for the width.
  set core_height [expr {round(($die_height - 2.0 * $margin) / $row_pair) * $row_pair}]
  set core_width [expr {round(($core_area / $core_height) / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $report [format "utilization_pct %.2f" $utilization]
close $report
puts [format "FLOW floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]

write_db_complete $flow_dir/floorplan.odb
