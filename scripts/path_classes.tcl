# set by path_classes.py: libraries, netlists, top, spefs (instance path, empty at the top, and file), sdc,
# propagated (1 once the clock tree is built), endpoints_file

# the kit's Liberty puts timing groups on some output pins, which the timer ignores
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

foreach {path spef} $spefs {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# with a built tree the constraints take the port budgets from it; before the tree the clocks stay ideal
set ::clock_tree_built $propagated
read_sdc $sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {[llength $spefs]} {
  report_parasitic_annotation
}

# the worst path to every endpoint of a late check
set channel [open $endpoints_file w]
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  puts $channel [format "%.1f\t%s\t%s\t%s" [expr {[$end slack] * 1e12}] [$end check_role] \
                   [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  incr count
}
close $channel

puts [format "classes endpoints %d setup_wns %.1f setup_tns %.1f period %.1f" $count \
        [worst_slack -max] [total_negative_slack -max] [get_property [get_clocks clk] period]]
