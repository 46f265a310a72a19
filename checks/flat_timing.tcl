# ==============================================================================
# flat_timing.tcl               Flat timing of both levels in sta
# ==============================================================================

# Inputs come from flat_timing.py through the environment, one mode and one
# corner a session.

set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set port_design $::env(FLAT_PORT_NETLIST)
set top_design  $::env(FLAT_TOP_NETLIST)
set flat_spef   $::env(FLAT_SPEF)
set sdc         $::env(FLAT_SDC)

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

foreach vt {LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAMs have a typical view only. The SDC derates them by 10%.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $port_design
read_verilog $top_design
link_design pte_top

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# One file holds both levels, with every net that crosses a partition edge
# joined at the instance pin.
read_spef $flat_spef

set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
read_sdc $sdc

# The SDC's set_load on the top ports comes after the first read, so the
# parasitics are read again to take it in.
read_spef $flat_spef

# Drivers with no parasitics count only where they have a load. A partly
# annotated driver has loads outside its parasitics and fails the check.
report_parasitic_annotation -report_unannotated > $::env(FLAT_ANNOTATION)
set loaded 0
set unloaded 0
set partial 0
set section ""
set handle [open $::env(FLAT_ANNOTATION)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partial"} {
    incr partial
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FLAT_ERROR unannotated driver $name not found in the netlist"
    continue
  }
  set members 0
  if {$net ne ""} {
    set members [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$members > 1} { incr loaded } else { incr unloaded }
}
close $handle
puts "FLAT_ANNOTATION loaded $loaded unloaded $unloaded partial $partial"

# ------------------------------------------------------------------------------
# Worst slack by bus of the bus plan
# ------------------------------------------------------------------------------

set buses {
  far_write     {pins {u_port1/wr_* u_port3/wr_*}            ports {noc1_* noc3_*}}
  near_write    {pins {u_port0/wr_* u_port2/wr_*}            ports {noc0_* noc2_*}}
  pool_room     {pins {u_port*/pool_room}                    ports {}}
  debit_return  {pins {u_port*/pool_debit u_port*/pool_return*} ports {}}
  credits       {pins {}                                     ports {occ_*}}
  register_bus  {pins {u_port*/reg_*}                        ports {}}
  mac_rx        {pins {u_port*/mac_rx_*}                     ports {mac*_rx_*}}
  mac_tx        {pins {u_port*/mac_tx_*}                     ports {mac*_tx_*}}
  scan_enable   {pins {u_port*/scan_en}                      ports {scan_en}}
}

proc worst {through delay} {
  if {$through eq "all"} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -through $through -path_delay $delay \
                 -group_path_count 1 -sort_by_slack]
  }
  set slack ""
  set endpoint ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$value eq "" || [string is double -strict $value] == 0} continue
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $slack $endpoint]
}

proc report_bus {name through count} {
  global mode corner
  foreach delay {max min} check {setup hold} {
    lassign [worst $through $delay] slack endpoint
    if {$slack eq ""} {
      puts "FLAT $mode $corner $name $check none $count -"
    } else {
      puts [format "FLAT %s %s %s %s %.1f %d %s" $mode $corner $name $check $slack $count $endpoint]
    }
  }
}

foreach {name patterns} $buses {
  set through {}
  foreach pattern [dict get $patterns pins] {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} { puts "FLAT_ERROR no pin matches $pattern" }
    lappend through {*}$found
  }
  foreach pattern [dict get $patterns ports] {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} { puts "FLAT_ERROR no port matches $pattern" }
    lappend through {*}$found
  }
  report_bus $name $through [llength $through]
}

report_bus all all 0
puts "FLAT_DONE $mode $corner"
