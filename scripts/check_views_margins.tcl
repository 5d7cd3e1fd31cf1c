# set by check_views_signoff.py: libraries, netlist, spef, periods, derates, inputs and outputs (port and clock),
# load_cell, results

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

# inputs switch at their clock's source edge with no slew and no uncertainty, as in the view check's flat session,
# so that a port's setup time against the macro's clock pin is the period less its setup slack and its hold time is
# minus its hold slack
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
  set_input_transition 0 [get_ports $port]
}

# outputs drive the pin of the register that the view check puts beside them, so that clock to output is read at the
# load at which that check reads the view
set load [get_property [lindex [get_lib_pins */$load_cell] 0] capacitance]
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
  set_load -pin_load $load [get_ports $port]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

set channel [open $results w]
puts $channel "load $load"

foreach {port clock} $inputs {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      puts $channel "missing $port $check"
      continue
    }
    set end [lindex $ends 0]
    puts $channel "input $port $check [ps [$end slack]] [get_name [$end target_clk]] [get_full_name [[$end vertex] pin]]"
  }
}

foreach {port clock} $outputs {
  set vertex [lindex [[sta::find_pin $port] vertices] 0]
  foreach {edge delay} {late max early min} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
    set path [sta::vertex_worst_arrival_path $vertex $delay]
    if {![llength $ends] || $path eq "NULL"} {
      puts $channel "missing $port $edge"
      continue
    }
    puts $channel "output $port $edge [ps [$path arrival]]"
  }
}

puts $channel done
close $channel
