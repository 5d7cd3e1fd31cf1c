# power of every leaf instance at the workload, and the part of each register's internal power that its clock pin
# draws; the caller sets libraries, netlist, top, spef, loads, activity, clocks and table

suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
read_db $database
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $loads
namespace eval ::so {}
source $activity

proc kind {cell} {
  set name [get_property $cell ref_name]
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    return register
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  return other
}

# clock network: buffers, inverters and gates reached from the clock ports before any register or macro
set network {}
set frontier [get_nets $clocks]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [string map {\\ {}} [get_full_name $cell]]
      if {[dict exists $network $name] || [kind $cell] ni {buffer gate}} {
        continue
      }
      dict set network $name 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set driven [get_nets -quiet -of_objects $output]
        if {[llength $driven]} {
          lappend next $driven
        }
      }
    }
  }
  set frontier $next
}

puts "breakdown clock network [dict size $network] cells"
set scene [sta::cmd_scene]
set channel [open $table w]
puts $channel "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set kind [kind $inst]
  if {[dict exists $network $name]} {
    set kind clock
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  dict set rows $name [list [get_property $inst ref_name] $kind $internal $switching $leakage]
  if {$kind eq "register"} {
    lappend registers $inst
  }
}

puts "breakdown first pass done"
# the clock pin's share: the same registers with every other pin held at its level; the levels are read before
# the first change, since each change makes the timer propagate activity again
set held {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set values [get_property $pin activity]
    if {[llength $values] >= 2} {
      lappend held $pin [lindex $values 1]
    }
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set clock_part $name [lindex [sta::instance_power $inst $scene] 0]
}

dict for {name row} $rows {
  set part 0
  if {[dict exists $clock_part $name]} {
    set part [dict get $clock_part $name]
  }
  puts $channel [join [list $name {*}$row $part] \t]
}
close $channel
puts "breakdown instances [dict size $rows] clock_network [dict size $network] registers [llength $registers]"
