# set by check_views.py: libraries, netlist, spef, periods, derates, inputs (port and clock), results

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design vfu
read_spef $spef

dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
source $derates
set_case_analysis 0 [get_ports scan_en]

# each input switches at its clock's source edge with no slew and no uncertainty, so that the worst hold slack
# from a port is minus the hold time that the port needs against the macro's clock pin, as a view's arc gives it
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
  set_input_transition 0 [get_ports $port]
}

set channel [open $results w]
foreach {port clock} $inputs {
  set ends [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    puts $channel "missing $port"
    continue
  }
  puts $channel "flat $port [format %.2f [expr {-[[lindex $ends 0] slack] * 1e12}]]"
}
puts $channel done
close $channel
