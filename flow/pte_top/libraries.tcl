# ==============================================================================
# libraries.tcl                  Kit and partition views for the top
# ==============================================================================

set vt_names {L LVT SL SLVT}

proc read_kit_lefs {{with_partition 1}} {
  global platform_dir vt_flavours build_dir partition_master

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$with_partition} {
    read_lef $build_dir/abstract/$partition_master.lef
  }
}

proc read_kit_liberty {corner {with_partition 1}} {
  global platform_dir kit_lib_dir vt_flavours vt_names build_dir partition_master

  source $platform_dir/liberty_suppressions.tcl
  foreach vt $vt_flavours {
    set vt_name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE INVBUF} {
      read_liberty [lindex [glob $kit_lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_*.lib*] 0]
    }
    read_liberty $kit_lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  }
  if {$with_partition} {
    read_liberty $build_dir/abstract/${partition_master}_$corner.lib
  } else {
    foreach macro {fakeram_256x64 fakeregfile_64x64} {
      read_liberty $kit_lib_dir/$macro.lib
    }
  }
}

# Slow and fast corners in one session, for the clock tree and every repair
# after it. Reports of one corner read only that corner's views.
proc read_kit_liberty_corners {corners} {
  global platform_dir kit_lib_dir vt_flavours vt_names build_dir partition_master

  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_flavours {
      set vt_name [dict get $vt_names $vt]
      foreach group {AO OA SIMPLE INVBUF} {
        read_liberty -corner $corner \
          [lindex [glob $kit_lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_*.lib*] 0]
      }
      read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $build_dir/abstract/${partition_master}_$corner.lib
  }
}

# Repair keeps to LVT buffers, so that the SLVT share is set by synthesis,
# and leaves out the sizes that crowd M1 pins and the cells kept for scan.
# SDFH stays free, so that a scan flop that drives a long wire to its port
# buffer can be sized up.
proc set_repair_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DHL* DLL* DFFHQx4* DFFLQ*}
  set_dont_use {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
}

proc set_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the drop
  # analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Hold repair may also use the kit's hold cells, which the general repair
# bars, and more buffers than the default share.
#
# The far write nets are kept from repair, so that they cross the near
# partitions with no repeater. They are opened to hold repair alone, which
# puts each hold cell halfway to its load, over the near partition. Those
# cells are moved beside their station flops before legalization. The far
# repeaters stay where they were put, since the net list follows their chain
# and run T14 found every one of them moved down beside the stations.
proc repair_hold {margin} {
  global hold_cells hold_buffer_percent
  set far_nets [far_write_nets]
  foreach net $far_nets { $net setDoNotTouch 0 }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells

  set moved 0
  foreach net $far_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {[BH][UB]*} [[$inst getMaster] getName]]} continue
      if {[string match far_repeater_* [$inst getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        lassign [[$load getInst] getLocation] x y
        $inst setLocation $x $y
        incr moved
        break
      }
    }
    $net setDoNotTouch 1
  }
  puts "repair_hold: $moved hold cells on far write nets moved beside their loads"
}

# Hold repair leaves some far station inputs short of hold at SS, since it
# backs out a cell whenever the whole design's setup moves. Each input left
# over gets a hold cell of its own, which then moves beside its register.
# A second pass serves inputs that one cell leaves short.
proc add_far_input_hold_cells {margin} {
  global partition_places hold_cells
  set far_pins {}
  foreach {name column level orient} $partition_places {
    if {$level eq "far"} { lappend far_pins $name/wr_* }
  }
  unset_dont_use $hold_cells
  set added 0
  set moved 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach net [far_write_nets] { $net setDoNotTouch 0 }
    set pass_added 0
    set drivers [get_pins $far_pins -filter "direction==output"]
    set repeaters [get_pins -quiet far_repeater_*/Y]
    if {[llength $repeaters]} { set drivers [concat $drivers $repeaters] }
    foreach net [get_nets -of_objects $drivers] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[string match far_repeater_* [get_full_name [get_cells -of_objects $load]]]} continue
        if {[get_property $load slack_min] >= $margin} continue
        insert_buffer -buffer_cell [lindex $hold_cells 1] -load_pins $load \
          -buffer_name far_hold -net_name far_hold_net
        incr pass_added
      }
    }
    foreach net [far_write_nets] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match {[BH][UB]*} [[$inst getMaster] getName]]} continue
        if {[string match far_repeater_* [$inst getName]]} continue
        foreach load [[[$inst getFirstOutput] getNet] getITerms] {
          if {[$load getInst] eq $inst} continue
          lassign [[$load getInst] getLocation] x y
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr moved
          break
        }
      }
      $net setDoNotTouch 1
    }
    incr added $pass_added
    if {$pass_added == 0} break
  }
  set_dont_use $hold_cells
  return [list $added $moved]
}
