# set by clock_skew.py: libraries, netlist, spef, sdc, sram, tile

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design vfu
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# arrivals are searched on demand, early and late
worst_slack -max
worst_slack -min

# latency of the rising edge of clk in ps, midway between early and late; empty where no clock arrives
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  expr {([$late arrival] + [$early arrival]) / 2 * 1e12}
}

proc report_group {name pins} {
  set times {}
  set unclocked 0
  foreach pin $pins {
    set time [latency $pin]
    if {$time eq ""} {
      incr unclocked
    } else {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts "group $name count 0 unclocked $unclocked"
    return
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "group %s count %d unclocked %d min %.1f mean %.1f max %.1f" $name [llength $times] $unclocked $low $mean $high]
}

proc macro_clock_pins {master} {
  set pins {}
  foreach cell [get_cells * -filter "ref_name == $master"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  }
  return $pins
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
  if {[get_property [$pin instance] ref_name] ni [list $sram $tile]} {
    lappend registers $pin
  }
}
report_group registers $registers
report_group srams [macro_clock_pins $sram]
report_group tiles [macro_clock_pins $tile]
