# the kit's scan twin of a plain flip-flop: same edge, drive and flavour
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# place and route has no scan commands, so flip-flops are swapped and stitched by database edits;
# each plain flip-flop becomes its scan twin under the same name, and the scan enable joins at once
proc scan_replace_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      error "scan: the kit has no $twin"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr replaced
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![is_scan_flop $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
      incr left
    }
  }
  if {$left} {
    error "scan: $left flip-flops stay off the chains"
  }
  puts "scan: $replaced flip-flops replaced"
  return $replaced
}

# the clocks that reach a flip-flop, by the constraints
proc flop_clock {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  set names [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {![llength $names]} {
    error "scan: no clock reaches [$inst getName]"
  }
  return [join $names +]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains by location: each clock gets chains in proportion to its flip-flops; a clock's flip-flops are cut into
# bands from north to south, one chain a band, which runs west to east through columns, up and down in turn
proc scan_stitch {chains column_width in_port out_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {round($column_width * $dbu)}]

  set groups {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend groups [flop_clock $inst] $inst
    }
  }
  set total 0
  dict for {clock flops} $groups {
    incr total [llength $flops]
  }
  if {[dict size $groups] > $chains} {
    error "scan: [dict size $groups] clocks for $chains chains"
  }

  # chains for each clock, largest clocks first
  set shares {}
  set given 0
  foreach clock [lsort -command {apply {{a b} {upvar groups groups; expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}}}} [dict keys $groups]] {
    set count [expr {max(1, round(double($chains) * [llength [dict get $groups $clock]] / $total))}]
    dict set shares $clock $count
    incr given $count
  }
  dict set shares [lindex [dict keys $shares] 0] [expr {[dict get $shares [lindex [dict keys $shares] 0]] + $chains - $given}]

  set report {}
  set chain 0
  dict for {clock count} $shares {
    set placed {}
    foreach inst [dict get $groups $clock] {
      lassign [inst_center $inst] x y
      lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -decreasing -index 2 $placed]
    set size [expr {double([llength $placed]) / $count}]
    for {set band 0} {$band < $count} {incr band} {
      set members [lrange $placed [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
      set ordered {}
      foreach member $members {
        lassign $member inst x y
        set lane [expr {$x / $column}]
        lappend ordered [list $inst $lane [expr {$lane % 2 ? $y : -$y}] $x]
      }
      set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
      set flops [lmap entry $ordered { lindex $entry 0 }]
      lappend report [scan_connect_chain $chain $flops $in_port $out_port] $clock
      incr chain
    }
  }
  return $report
}

proc scan_connect_chain {chain flops in_port out_port} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm "$in_port\[$chain\]"]
  set out_term [$block findBTerm "$out_port\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: ports $in_port\[$chain\] and $out_port\[$chain\] are missing"
  }

  set previous [$in_term getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # the output port leaves its constant driver for the last flip-flop
  set old [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  list $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]
}
