source flow/common/setup.tcl
source flow/vfu/views.tcl

set view $::env(VIEW)
set source $::env(ABSTRACT_FROM)
file mkdir $build/abstract

if {$view eq "lef"} {
  read_db $build/$source.odb
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
  exit
}

# one corner a session, so that no view takes another corner's clock-to-output
read_libraries $view
read_macro_libraries $view
read_db $build/$source.odb

# the soc counts its own drivers, so the views are written without the port drivers
set channel [open constraints/${level}_func.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set view_sdc $build/abstract/${level}_$view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel

# parasitics come first, so that the port budgets count from the extracted mean clock arrival
set ::clock_tree_built 1
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $build/abstract/${level}_$view.lib
