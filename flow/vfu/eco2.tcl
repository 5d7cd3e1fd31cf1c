source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/common/scan.tcl
source flow/vfu/views.tcl

set start $::env(ECO_START)
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

# the spare top's final database, timed at both corners on its extracted wires
set ::clock_tree_built 1
read_libraries {slow fast}
read_macro_libraries {slow fast}
read_db $start/final.odb
read_constraints
restrict_cells
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

read_extraction $build/eco2_before.spef
set before [eco_figures]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_register {pattern} {
  global block
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "eco2: [llength $cells] cells match $pattern"
  }
  $block findInst [get_full_name [lindex $cells 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is open"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# registers and ports that a net's logic reads, through gates only
proc cone_starts {net {depth 40}} {
  set starts {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set starts port:[$bterm getName] 1
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [dict keys $starts]
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || $depth == 0} {
    dict set starts [$inst getName] 1
    return [dict keys $starts]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach name [cone_starts [$iterm getNet] [expr {$depth - 1}]] {
        dict set starts $name 1
      }
    }
  }
  return [dict keys $starts]
}

# a register's output, or the copy of it that a buffer nearest to a place drives, so that a spare far from the
# register reads the net that its repeaters already carry there
proc nearest_copy {net x y} {
  set best [list 0 $net]
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [inst_center [$driver getInst]] dx dy
    set best [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
  }
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [inst_center $inst] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$distance < [lindex $best 0]} {
            set best [list $distance [$output getNet]]
          }
          lappend waiting [$output getNet]
        }
      }
    }
  }
  lindex $best 1
}

# spare gates not used yet, nearest first; a spare is free while its output is open
set used {}
proc take_spare {kind x y} {
  global block used
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ${kind}_* [[$inst getMaster] getName]]} {
      continue
    }
    if {$inst in $used} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    lassign [inst_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "eco2: no free $kind spare"
  }
  set inst [lindex $best 1]
  lappend used $inst
  return $inst
}

# a spare takes its inputs off its tie net and drives a new net; the tie nets and spares keep their protection,
# which the edit lifts only while it runs
set taken_spares {}
proc wire_spare {kind x y inputs output} {
  global block taken_spares
  set inst [take_spare $kind $x $y]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
  }
  set net [odb::dbNet_create $block $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setDoNotTouch 1
  lappend taken_spares [list [$inst getName] [[$inst getMaster] getName] $output]
  return $net
}

proc centre_of {insts} {
  set xs [lmap inst $insts { lindex [inst_center $inst] 0 }]
  set ys [lmap inst $insts { lindex [inst_center $inst] 1 }]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set cells_before [cell_snapshot]
set nets_before [net_snapshot]

global_route -start_incremental

# op_ready: its next state is enable & (count_next != 2), and the pause term enters with the enable, the one input of
# the register's last gate that reads neither the op buffer's own registers nor a port, so that the path from
# op_valid keeps its stages; the synchroniser's second stage gives ~pause on its QN
set ready [find_register u_op_buffer.op_ready*]
set last [[net_driver [pin_net $ready D]] getInst]
set enable_pins {}
foreach iterm [$last getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set starts [cone_starts [$iterm getNet]]
  if {![llength [lsearch -all -glob $starts u_op_buffer.*]] && ![llength [lsearch -all -glob $starts port:*]]} {
    lappend enable_pins $iterm
  }
}
if {[llength $enable_pins] != 1} {
  error "eco2: [llength $enable_pins] inputs of [$last getName] carry the enable alone"
}
set enable_pin [lindex $enable_pins 0]
set last_kind [[$last getMaster] getName]
set enable_name [[$enable_pin getMTerm] getName]
if {!([string match AND* $last_kind] || ([string match OA21* $last_kind] && $enable_name eq "B"))} {
  error "eco2: the enable enters $last_kind at $enable_name, which is not an AND term"
}
set pause_sync [find_register u_snapshot.u_pause_sync.q*]
set enable [$enable_pin getNet]
lassign [centre_of [list $last $ready]] x y
set gated [wire_spare AND2x2 $x $y [list A $enable B [nearest_copy [pin_net $pause_sync QN] $x $y]] eco2_op_enable]
$enable_pin disconnect
$enable_pin connect $gated

# PARAM bits 7:4 read 1 in a read of address 8'h01: ring_out[4] also rises when the node, out of reset, sends the
# data byte of a read (state TARGET_DATA, 3'd4, and write low) from address 8'h01. Every register gives its QN, the
# inverse of its value: ten must be high (address bits 7:1, state bits 1:0, write) and three low (address bit 0,
# state bit 2, and the ring reset synchroniser's QN, high in reset)
set out4 [find_register {u_ring_node.ring_out\[4\]*}]
set high {}
foreach bit {1 2 3 4 5 6 7} {
  lappend high [find_register "u_ring_node.address\\\[$bit\\\]*"]
}
lappend high [find_register {u_ring_node.state\[0\]*}] [find_register {u_ring_node.state\[1\]*}]
lappend high [find_register u_ring_node.write*]
set low [list [find_register {u_ring_node.address\[0\]*}] [find_register {u_ring_node.state\[2\]*}] \
           [find_register u_reset_control.u_ring_reset_sync.q*]]
lassign [centre_of [concat $high $low [list $out4]]] x y

set pairs {}
for {set n 0} {$n < 10} {incr n 2} {
  lappend pairs [wire_spare NAND2x1 $x $y [list A [pin_net [lindex $high $n] QN] B [pin_net [lindex $high [expr {$n + 1}]] QN]] eco2_param_high_$n]
}
set address_state [wire_spare OR2x2 $x $y [list A [pin_net [lindex $low 0] QN] B [pin_net [lindex $low 1] QN]] eco2_param_low]
set group_0 [wire_spare NOR2x1 $x $y [list A [lindex $pairs 0] B [lindex $pairs 1]] eco2_param_group_0]
set group_1 [wire_spare NOR2x1 $x $y [list A [lindex $pairs 2] B [lindex $pairs 3]] eco2_param_group_1]
set group_2 [wire_spare NOR2x1 $x $y [list A [lindex $pairs 4] B $address_state] eco2_param_group_2]
set groups [wire_spare AND2x2 $x $y [list A $group_0 B $group_1] eco2_param_groups]
set selected_n [wire_spare NAND2x1 $x $y [list A $groups B $group_2] eco2_param_read_n]
set revision [wire_spare NOR2x1 $x $y [list A $selected_n B [pin_net [lindex $low 2] QN]] eco2_param_revision]
set next [pin_net $out4 D]
set data [$out4 findITerm D]
$data disconnect
set merged [wire_spare OR2x2 $x $y [list A $next B $revision] eco2_ring_out_4]
$data connect $merged

# only the nets whose pins changed lose their wires; the router keeps below the layers that the grid and the
# long wires of the top hold
set changes [cell_changes $cells_before [cell_snapshot]]
set rerouted [touched_nets $nets_before [net_snapshot] $changes]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# the router keeps the level's layers: a lower top layer would route anew every net that has wire above it
lassign [split $signal_layers -] bottom_layer top_layer
set routing {}
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco2_drc.rpt -verbose 1
dict set routing "routing violations" [routing_violations $build/reports/eco2_drc.rpt]
dict set routing "antenna violations" [check_antennas -report_file $build/reports/eco2_antennas.rpt]
check_placement -verbose
save_stage eco

read_extraction $build/eco.spef
set after [eco_figures]
write_eco_report $build/reports/eco2 $before $after {} $changes $rerouted $routing
set channel [open $build/reports/eco2_spares.txt w]
foreach entry $taken_spares {
  lassign $entry name master output
  set inst [$block findInst $name]
  lassign [inst_center $inst] sx sy
  puts $channel [format "%-14s %-22s %-24s %8.3f %8.3f" $name $master $output [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
}
close $channel

# the worst setup and hold paths through each spare that the change took, on the extracted wires
file delete $build/reports/eco2_paths.rpt
foreach entry $taken_spares {
  set pin [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "direction == output"]
  report_checks -through $pin -path_delay min_max -digits 1 >> $build/reports/eco2_paths.rpt
}

# a metal-only change repairs nothing: a spare that misses timing is replaced by another spare
dict for {label count} $routing {
  if {$count} {
    error "eco2: $count $label left, see $build/reports/eco2.rpt"
  }
}
foreach kind {added removed resized moved} {
  if {[llength [dict get $changes $kind]]} {
    error "eco2: cells $kind, see $build/reports/eco2_changes.txt"
  }
}
foreach key {setup_slow setup_fast hold_slow hold_fast} {
  if {[dict get $after $key] < 0} {
    error "eco2: $key [dict get $after $key] after the change, see $build/reports/eco2.rpt"
  }
}
foreach key {slew capacitance fanout} {
  if {[dict get $after $key]} {
    error "eco2: [dict get $after $key] $key violations after the change"
  }
}

# the final database, and the kit's and the tile's layouts merged under its DEF
save_stage final
puts [exec $python flow/common/stream.py --def $build/final.def --top $level --platform $platform \
        --lef $sram_lef --lef $tile_views/$tile_master.lef --macro-gds $tile_gds --black-box $sram_master \
        --gds $build/final.gds.new 2>@1]
file rename -force $build/final.gds.new $build/final.gds
