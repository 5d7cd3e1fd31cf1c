# the tree builder puts srams and tiles on one macro tree, which clocks the srams far from the registers that feed
# them; each sram clock pin is taken off before the tree and hung on the register tree after it
proc disconnect_sram_clocks {master_name pin_name} {
  foreach inst [instances_of $master_name] {
    [sram_clock_entry $inst $pin_name] disconnect
  }
}

# where an sram's clock enters: its own pin, or the clock pin of the clock gate that alone drives it
proc sram_clock_entry {sram pin_name} {
  set iterm [$sram findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $iterm
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] findITerm CLK]
    }
  }
  return $iterm
}

# buffers of the tree below a clock port, through buffers alone, so that no gated branch is met
proc clock_tree_buffers {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      lappend nets [[buffer_output $inst] getNet]
    }
  }
  return $buffers
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock: [$inst getName] has no output"
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock: [$inst getName] has no input"
}

# arrival of a rising clk edge at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no arrival of clk at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc inst_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each sram clock pin is fed by a chain of buffers from a buffer of the register tree: one beside that buffer, one
# beside the pin and repeaters between them, spacing apart; the source is the tree buffer whose arrival plus the chain
# comes nearest the mean register arrival, so that the sram sees the latency of the registers around it; each stage
# adds 1 ps to the miss, which keeps the chains short
# a chain that misses by more than tolerance is built again with the delay a stage that it showed, a few times at most
proc hang_sram_clocks {master_name pin_name port buffer_name spacing stage_delay tolerance corner} {
  set target [expr {[mean_clock_arrival $port $corner] * 1.0}]
  set sources {}
  foreach inst [clock_tree_buffers $port] {
    set output "[$inst getName]/[[[buffer_output $inst] getMTerm] getName]"
    lappend sources [list $inst [inst_location $inst] [clock_arrival $output $corner]]
  }
  if {![llength $sources]} {
    error "clock: no buffer below $port"
  }

  set report [list [format "mean register arrival %.1f ps at %s" $target $corner]]
  set chains {}
  foreach sram [instances_of $master_name] {
    dict set chains $sram [build_sram_chain $sram $pin_name $sources $target $buffer_name $spacing $stage_delay]
  }
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set missed 0
    dict for {sram chain} $chains {
      lassign $chain source arrival stages length
      set reached [clock_arrival "[$sram getName]/$pin_name" $corner]
      lappend report [format "round %d %s: %d buffers from %s (%.1f ps), %.1f um, %.1f ps (%+.1f)" $round \
                        [$sram getName] $stages [$source getName] $arrival $length $reached [expr {$reached - $target}]]
      if {abs($reached - $target) > $tolerance && $round < 4} {
        # a clock gate before the sram adds its own delay, which the chain's stages do not scale with
        set entry [sram_clock_entry $sram $pin_name]
        set entered [clock_arrival "[[$entry getInst] getName]/[[$entry getMTerm] getName]" $corner]
        set gate_delay [expr {$reached - $entered}]
        remove_sram_chain $sram $pin_name
        set shown [expr {($entered - $arrival) / $stages}]
        dict set chains $sram [build_sram_chain $sram $pin_name $sources [expr {$target - $gate_delay}] $buffer_name \
                                 $spacing $shown]
        incr missed
      }
    }
    if {!$missed} {
      break
    }
  }
  return $report
}

# the chain of one sram: {source arrival stages length}
proc build_sram_chain {sram pin_name sources target buffer_name spacing stage_delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set iterm [$sram findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set outward [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set end [list [expr {$pin_x + $outward * [dbu 3.0]}] $pin_y]

  set best ""
  foreach source $sources {
    lassign $source inst location arrival
    set stages [expr {2 + int([microns [distance $location $end]] / $spacing)}]
    set miss [expr {abs($arrival + $stages * $stage_delay - $target) + $stages}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $inst $location $stages $arrival]
    }
  }
  lassign $best miss source start stages arrival

  # evenly spread from the source to the pin
  set name [string map {\\ "" . _ / _} [$sram getName]]
  set net [[buffer_output $source] getNet]
  lassign $start x1 y1
  lassign $end x2 y2
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / ($stages - 1)}]
    set buffer [odb::dbInst_create $block $master clock_buffer_${name}_$stage]
    [buffer_input $buffer] connect $net
    set net [odb::dbNet_create $block clock_net_${name}_$stage]
    $net setSigType CLOCK
    [buffer_output $buffer] connect $net
    $buffer setLocation [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]
    $buffer setPlacementStatus PLACED
  }
  # a clock gate before the sram stands at the chain's end, beside the sram's pin
  set entry [sram_clock_entry $sram $pin_name]
  if {[$entry getInst] ne $sram} {
    [$entry getInst] setLocation {*}$end
    [$entry getInst] setPlacementStatus PLACED
  }
  $entry connect $net
  return [list $source $arrival $stages [microns [distance $start $end]]]
}

proc remove_sram_chain {sram pin_name} {
  set block [ord::get_db_block]
  set name [string map {\\ "" . _ / _} [$sram getName]]
  [sram_clock_entry $sram $pin_name] disconnect
  for {set stage 0} {[set buffer [$block findInst clock_buffer_${name}_$stage]] ne "NULL"} {incr stage} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [$block findNet clock_net_${name}_$stage]
  }
}

# arrival at each sram clock pin against the mean register arrival
proc report_sram_clocks {master_name pin_name port corner} {
  set report {}
  set target [mean_clock_arrival $port $corner]
  foreach sram [instances_of $master_name] {
    set pin "[$sram getName]/$pin_name"
    set arrival [clock_arrival $pin $corner]
    lappend report [format "%s %s %.1f ps, %+.1f ps from the mean register arrival" $pin $corner $arrival \
                      [expr {$arrival - $target}]]
  }
  return $report
}
