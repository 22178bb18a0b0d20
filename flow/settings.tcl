# kirkbean_scm flow settings

# Variant and build folders
# The block is the default. A variant reads its own settings file after this one and builds in a
# folder of its own, from the block's synthesized and scan-swapped netlist.
set variant [expr {[info exists ::env(KIRKBEAN_VARIANT)] ? $::env(KIRKBEAN_VARIANT) : "block"}]
set front_dir build/flow
set flow_dir [expr {$variant eq "block" ? "build/flow" : "build/$variant/flow"}]
set back_dir [expr {$variant eq "block" ? "build/flow_back" : "build/$variant/flow_back"}]
if {[info exists ::env(BACK_DIR)]} {
  set back_dir $::env(BACK_DIR)
}

# Databases
# A stage writes its database under a temporary name and renames it once written, so that a stopped
# run never leaves a truncated database under a stage's name for a later make to take as finished.
proc write_db_complete {path} {
  write_db $path.partial
  file rename -force $path.partial $path
}

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R SL}
set macro_masters {fakeregfile_128x64 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Scan
set scan_enable_port scan_en

# Floorplan
set core_utilization 0.54
set die_aspect_ratio 4.0
set core_margin 2.16
set row_site asap7sc7p5t
set west_zone_width 20.0

# Macros
set macro_halo 2.0
set channel_share 0.65
set mouth_depth 4.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set signal_bottom_layer M1
set signal_top_layer M7
set supply_top_layer M9

# Power grid
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.192 10.8 1.0}
set strap_m8 {1.6 0.8 10.8 1.0}
set strap_m9 {1.6 0.8 10.8 1.0}
set via_cut_pitch_m6_m7 0.078
set via_cut_pitch_m8_m9 0.114
set layer_resistance_m8 8.4e-3
set layer_resistance_m9 8.9e-3

# Bumps
set bump_pitch 35.0
set bump_pad 16.0
set macro_power_w {fakeregfile_128x64 0.003 fakeram7_256x32 0.002}
set ir_corner TT
set ir_supply 0.7

# Placement
set tap_distance 25
set place_density 0.62

# Clock gate views
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which leaves every gated
# register untimed in shift and capture. Stages that time those modes read a copy of the SEQ view
# whose CLK to GCLK arcs carry no when condition, as sign-off times them.
proc timing_view {path} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set copy build/liberty/[file tail $path]
  if {![file exists $copy]} {
    file mkdir build/liberty
    set input [open $path]
    set text [read $input]
    close $input
    set count [regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      error "timing_view: no clock gate arc with a when condition in $path"
    }
    set temporary $copy.[pid]
    set output [open $temporary w]
    puts -nonewline $output $text
    close $output
    file rename -force $temporary $copy
  }
  return $copy
}

# Variant settings
if {$variant ne "block"} {
  source flow/settings_$variant.tcl
}
