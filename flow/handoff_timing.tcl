# Hand-off timing and clock arrivals

source flow/settings.tcl
set source_dir $::env(HANDOFF_SRC)
set out_dir $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tag ${mode}_$corner

# Read one corner
# A generated clock's latency mixes corners when several are loaded, so every corner gets its own session.
# The sequential cells come from copies whose clock gates lack one arc condition (see flow/handoff.mk).
source $platform_dir/liberty_suppressions.tcl
set gate_dir $::env(HANDOFF_LIBERTY)
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib_dir [expr {$group eq "SEQ" ? $gate_dir : "$platform_dir/lib/NLDM"}]
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef
puts "PROGRESS $tag database and parasitics read"

# Time against the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "UNIT_PS [sta::time_sta_ui 1e-12]"
puts "CORNER $corner MODE $mode"

# Write the worst paths
file mkdir $out_dir/timing
foreach {check kind} {max setup min hold} {
  report_checks -path_delay $check -group_path_count 3 -digits 1 -fields {slew cap fanout} \
    > $out_dir/timing/${tag}_$kind.rpt
  puts [format "SLACK %s %.2f %.2f %d" $kind [worst_slack -$check] [total_negative_slack -$check] \
    [sta::endpoint_violation_count $check]]
  set path [lindex [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1] 0]
  puts [format "WORST %s %.2f %s %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "PROGRESS $tag worst paths written"

# Measure the port budgets
# Each group's worst path from or to its ports, in both checks.
set port_groups {
  north desc_in {desc_valid desc_data[*] pld_valid pld_data[*]}
  north desc_out {desc_ready pld_ready}
  south credit_in {credit_return[*] stall[*]}
  south flit_out {flit_valid flit_data[*] flit_hdr[*]}
  west axi_in {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}
  west axi_out {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
  west reg_phase {reg_phase}
  west scan_in {scan_in[*]}
  west scan_out {scan_out[*]}
  west reset {rst_core_n rst_reg_n}
}
foreach {edge group patterns} $port_groups {
  set ports [get_ports $patterns]
  set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  foreach {check kind} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set pin [expr {$side eq "-from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
        set worst [list $slack [get_full_name $pin]]
      }
    }
    if {$worst eq ""} {
      puts "PORT $edge $group $kind [llength $ports] - -"
    } else {
      puts [format "PORT %s %s %s %d %.2f %s" $edge $group $kind [llength $ports] {*}$worst]
    }
  }
}
puts "PROGRESS $tag port budgets measured"

# List the register clock pins
proc clock_names {pin} {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  return [expr {[llength $names] ? [join [lsort $names] ,] : "-"}]
}
proc late {pin} {
  return [format %.2f [get_property $pin arrival_max_rise]]
}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $macro_masters} {
    continue
  }
  puts "SINK [get_full_name $cell] [get_property $pin lib_pin_name] $master [clock_names $pin] [late $pin]"
}
puts "PROGRESS $tag registers listed"

# List each SRAM clock pin with its flops
# A clock pin is the macro input with timing arcs leaving it. The flops behind it are found in the
# functional mode only, since the test modes clock the same tree.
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
      puts "MACRO $clock_pin $master [clock_names $pin] [late $pin]"
      if {$mode ne "func"} {
        continue
      }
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
puts "PROGRESS $tag SRAM clock pins listed"
puts "END"
