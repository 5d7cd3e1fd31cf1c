# set by check_views.py: libraries, wrapper, results, periods, uncertainty, variation, latency, annotations, inputs,
# outputs

foreach library $libraries {
  read_liberty $library
}
read_verilog $wrapper
link_design soc_wrapper

dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup [dict get $uncertainty setup] [all_clocks]
set_clock_uncertainty -hold [dict get $uncertainty hold] [all_clocks]

# the macro's clock pins take the clocks straight from the ports, and the soc registers sit where a tree balanced to
# the view's insertion puts them, with the specification's 5% early and late; with ideal clocks the timer would
# instead clock the macro's registers by its own tree delays from the view, the earliest for setup and the latest
# for hold
set_propagated_clock [all_clocks]

# an soc that derates every cell delay derates the macro's delay arcs too; the view's checks carry the derate already
if {[info exists delay_derate]} {
  set_timing_derate -early -cell_delay [expr {1 - $delay_derate}] [get_cells u_vfu]
  set_timing_derate -late -cell_delay [expr {1 + $delay_derate}] [get_cells u_vfu]
}

# the soc's own share of each path, register and wires, is the port's budget: the launching register's clock to
# output at most, 0 at least, and the capturing register's setup, with no hold
foreach annotation $annotations {
  lassign $annotation flop side budget clock
  set insertion [dict get $latency $clock]
  set_clock_latency -min [expr {$insertion * (1 - $variation)}] [get_pins $flop/CLK]
  set_clock_latency -max [expr {$insertion * (1 + $variation)}] [get_pins $flop/CLK]
  if {$side eq "launch"} {
    set_assigned_delay -cell -max -from [get_pins $flop/CLK] -to [get_pins $flop/QN] $budget
    set_assigned_delay -cell -min -from [get_pins $flop/CLK] -to [get_pins $flop/QN] 0
  } else {
    set_assigned_check -setup -from [get_pins $flop/CLK] -to [get_pins $flop/D] $budget
    set_assigned_check -hold -from [get_pins $flop/CLK] -to [get_pins $flop/D] 0
  }
}

set channel [open $results w]

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# inputs: the view's setup and hold times and the slack against them
foreach pin $inputs {
  set macro_pin [get_pins u_vfu/$pin]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -to $macro_pin -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      puts $channel "missing $pin $check"
      continue
    }
    set end [lindex $ends 0]
    puts $channel "check $pin $check [ps [$end margin]] [ps [$end slack]]"
  }
}

# outputs: clock to output, late and early, from the macro's clock pin at 0, and the slack at the soc register
foreach pin $outputs {
  set macro_pin [get_pins u_vfu/$pin]
  set vertex [lindex [$macro_pin vertices] 0]
  foreach {edge delay} {late max early min} {
    set ends [find_timing_paths -through $macro_pin -path_delay $delay -group_path_count 1]
    set path [sta::vertex_worst_arrival_path $vertex $delay]
    if {![llength $ends] || $path eq "NULL"} {
      puts $channel "missing $pin $edge"
      continue
    }
    puts $channel "output $pin $edge [ps [$path arrival]] [ps [[lindex $ends 0] slack]]"
  }
}

puts $channel done
close $channel
