source flow/common/setup.tcl
source flow/vfu/views.tcl

# the derivative's worst setup path at SS and hold path at FF in each class of its plan: the spine's hop from stage 3
# to stage 4, the west column's results on their way to the collector, the output srams, and the ports on clk; on a
# placed stage with placement parasitics and ideal clocks, or on the routed database (STAGE eco) with its extraction
set stage $::env(STAGE)
set out $::env(PATHS_OUT)
# the port budgets count from the mean clock arrival once the tree is built, so that is known before the constraints
set ::clock_tree_built [expr {$stage in {eco final}}]
load_top_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  read_spef -corner slow $build/eco_route.spef
  read_spef -corner fast $build/eco_route.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

proc registers_of {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  if {![llength $cells]} {
    error "paths: no register matches $prefix"
  }
  return $cells
}

set west_results {}
foreach index {0 1 2 3} {
  lappend west_results {*}[get_pins u_tile_$index/res_*]
}
set classes [list \
  "spine hop, stage 3 to stage 4" [list -from [registers_of {u_spine_3.*}] -to [registers_of {u_spine_4.*}]] \
  "west results to the collector" [list -through $west_results -to [registers_of {u_collector.*}]] \
  "into the output srams" [list -to [get_pins {u_out_ram_*/*}]] \
  "out of the output srams" [list -from [get_pins {u_out_ram_*/clk}]] \
  "input ports on clk" [list -from [get_ports {op_valid op_data[*] smp_valid smp_tag[*] smp_data[*] res_ready}]] \
  "output ports on clk" [list -to [get_ports {op_ready smp_ready res_valid res_tag[*] res_data[*]}]]]

set channel [open $out w]
puts $channel [format "%-32s %10s %10s  %s" class setup_ss hold_ff "worst setup path"]
foreach {name options} $classes {
  set setup [find_timing_paths -path_delay max -scenes slow {*}$options]
  set hold [find_timing_paths -path_delay min -scenes fast {*}$options]
  if {![llength $setup] || ![llength $hold]} {
    error "paths: no path in the class $name"
  }
  set worst [lindex $setup 0]
  puts $channel [format "%-32s %+10.1f %+10.1f  %s -> %s" $name [expr {[$worst slack] * 1e12}] \
    [expr {[[lindex $hold 0] slack] * 1e12}] [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
}
close $channel
