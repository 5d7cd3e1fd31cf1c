# set by flat_timing.py: libraries, netlists, top, spefs (instance path, empty at the top, and file), sdc, label, paths_file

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

# the constraints take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# registers whose clock pin sees a rising clock edge
set registers 0
set clocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL"} {
    incr clocked
  }
}

# mean clock arrival of the top's own registers and of each tile's, midway between early and late
lassign [::clock_arrival::measure clk] name latencies means
set groups {}
dict for {pin corners} $latencies {
  set group top
  regexp {^([^/]+)/.+/} [get_full_name $pin] -> group
  dict for {corner time} $corners {
    dict lappend groups $group $time
  }
}
dict for {group times} $groups {
  puts [format "arrival %s %s registers %d mean %.1f" $label $group [llength $times] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]]
}

puts [format "period %s clk %.1f" $label [expr {[[get_clocks clk] period] * 1e12}]]
puts [format "flat %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f registers %d clocked %d" $label \
  $setup_wns $setup_tns $hold_wns $hold_tns $registers $clocked]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $paths_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $paths_file
