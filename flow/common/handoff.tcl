source flow/common/setup.tcl
if {[file exists flow/$level/views.tcl]} {
  source flow/$level/views.tcl
}

set view $::env(VIEW)
set out $::env(VIEW_DIR)
file mkdir $out/work

# layout views: the abstract, and the netlist with and without the physical-only cells
if {$view eq "layout"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # physical-only cells are those whose master has supply pins alone: fill, taps and decap
  set physical {}
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      dict incr counts [$master getName]
    }
  }
  dict for {name count} $counts {
    lappend physical $name
    puts "handoff: $count instances of $name left out of $level.v"
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_physical.v
  exit
}

# one corner a session, so that no view takes another corner's clock-to-output
read_libraries $view
if {[llength [info procs read_macro_libraries]]} {
  read_macro_libraries $view
}
read_db $build/final.odb

# timing view from constraints without the port drivers, since the soc counts its own
set channel [open constraints/${level}_func.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set view_sdc $out/work/${level}_$view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel

# parasitics come first, so that the port budgets count from the extracted mean clock arrival
# a level may give its views the parasitics of OpenROAD's extraction, which sign-off runs, in place of the layout
# tool's own
set ::clock_tree_built 1
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib

# the same rules once more for the hand-off spef, which keeps the couplings
if {[info exists ::env(VIEW_SPEF)]} {
  file copy -force $::env(VIEW_SPEF) $out/${level}_$view.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${level}_$view.spef
}
