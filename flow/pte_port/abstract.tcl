# ==============================================================================
# abstract.tcl                  Partition LEF and Liberty at one corner
# ==============================================================================

source $::env(FLOW_DIR)/pte_port/corners.tcl
set corner    [lindex $corners 0]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/pte_port/settings.tcl

# ------------------------------------------------------------------------------
# Constraints without a driving cell
# ------------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps), so the views are timed from a copy of the functional
# constraints without set_driving_cell. The copy keeps the case analysis of
# test_mode and drops that of scan_en, so that the views carry the scan
# enable's arcs for the top's shift mode. The top's functional mode holds
# scan_en at 0 and so disables them.
set source_file [open $::env(FUNC_SDC)]
set source_text [string map [list "\\\n" " "] [read $source_file]]
close $source_file
set kept {}
foreach line [split $source_text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*set_case_analysis\s.*scan_en} $line]} continue
    lappend kept $line
}
set views_sdc $views_dir/pte_port.sdc
set handle [open $views_sdc.$corner w]
puts $handle [join $kept "\n"]
close $handle
file rename -force $views_sdc.$corner $views_sdc

set ::clock_tree_built 1
source $views_sdc
read_spef -corner $corner $::env(STAGE_SPEF_IN)

# ------------------------------------------------------------------------------
# Liberty view
# ------------------------------------------------------------------------------

set lib_file $views_dir/pte_port_$corner.lib
write_timing_model -library_name pte_port_$corner -cell_name pte_port $lib_file

# Outputs that the partition drives from a tie cell have no arc in the
# model, so the top would see them as unconstrained endpoints. Each gets its
# constant as its Liberty function, traced back through buffers and
# inverters to the tie cell.
proc constant_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [[[$driver getInst] getMaster] getName]
        if {[string match TIEHI* $name]} {
            return [expr {1 ^ $inverted}]
        }
        if {[string match TIELO* $name]} {
            return [expr {0 ^ $inverted}]
        }
        if {[string match INV* $name]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $name] && ![string match HB* $name]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set constants [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set value [constant_of [$bterm getNet]]
    if {$value ne ""} {
        dict set constants [$bterm getName] $value
    }
}

# Each input takes the slew limit of the kit's cells behind it, which the
# model does not carry, so that the top's electrical check judges the slew
# that it brings to the partition.
set input_max_transition_ps 320

set signal_inputs [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
        dict set signal_inputs [$bterm getName] 1
    }
}

set lines {}
set pin ""
set added 0
set limited 0
set lib_handle [open $lib_file]
foreach line [split [read $lib_handle] "\n"] {
    lappend lines $line
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} continue
    if {$pin ne "" && [dict exists $constants $pin] && [regexp {direction : output;} $line]} {
        lappend lines "      function : \"[dict get $constants $pin]\";"
        incr added
    }
    if {$pin ne "" && [dict exists $signal_inputs $pin] && [regexp {direction : input;} $line]} {
        lappend lines "      max_transition : $input_max_transition_ps;"
        incr limited
    }
    set pin ""
}
close $lib_handle
if {$added != [dict size $constants]} {
    error "abstract: $added of [dict size $constants] constant outputs found in $lib_file"
}
if {$limited != [dict size $signal_inputs]} {
    error "abstract: $limited of [dict size $signal_inputs] inputs given a slew limit in $lib_file"
}
set lib_handle [open $lib_file w]
puts -nonewline $lib_handle [join $lines "\n"]
close $lib_handle
puts "abstract: $corner view with [dict size $constants] constant outputs and $limited inputs limited to $input_max_transition_ps ps"

# ------------------------------------------------------------------------------
# LEF view
# ------------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/pte_port.lef
}
