# Clock arrival dump

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set odb_file $::env(CHECK_ODB)
set spef_file $::env(CHECK_SPEF)

# Read one corner
# A generated clock's latency mixes corners when several are loaded, so every corner gets its own session.
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $odb_file

# Load parasitics
if {$spef_file eq "none"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set parasitics "placement estimate"
} else {
  read_spef $spef_file
  set parasitics $spef_file
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef_file eq "none"} {
  estimate_parasitics -placement
}
puts "CORNER $corner [file normalize $odb_file] {$parasitics}"
puts "PROGRESS timing graph loaded"

# Report the time unit
puts "UNIT_PS [sta::time_sta_ui 1e-12]"
proc clock_names {pin} {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  return [expr {[llength $names] ? [join [lsort $names] ,] : "-"}]
}
proc late {pin} {
  return [format %.2f [get_property $pin arrival_max_rise]]
}

# List the registers
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $macro_masters} {
    continue
  }
  puts "SINK [get_full_name $cell] [get_property $pin lib_pin_name] $master [clock_names $pin] [late $pin]"
}
puts "PROGRESS registers listed"

# List each SRAM clock pin with its flops
# A clock pin is the macro input with timing arcs leaving it, checks towards the inputs it samples
# and clock-to-output arcs towards the outputs it drives.
proc owner {pin} {
  if {[get_property $pin is_port]} {
    return port:[get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name==$master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      set edges [get_timing_edges -from $pin]
      if {![llength $edges]} {
        continue
      }
      set clock_pin [get_full_name $pin]
      set inputs {}
      set outputs {}
      foreach edge $edges {
        set to [get_property $edge to_pin]
        if {[get_property $to direction] eq "input"} {
          lappend inputs $to
        } else {
          lappend outputs $to
        }
      }
      puts "MACRO $clock_pin $master [clock_names $pin] [late $pin]"

      # Find the launching and capturing flops
      # get_fanin and get_fanout crash on an empty pin list, so each side is guarded.
      if {[llength $inputs]} {
        foreach start [get_fanin -to [lsort -unique $inputs] -startpoints_only -flat] {
          puts "LAUNCH $clock_pin [owner $start]"
        }
      }
      if {[llength $outputs]} {
        foreach end [get_fanout -from [lsort -unique $outputs] -endpoints_only -flat] {
          puts "CAPTURE $clock_pin [owner $end]"
        }
      }
    }
  }
}
puts "END"
