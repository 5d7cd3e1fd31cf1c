source flow/common/setup.tcl

set stage $::env(STAGE)
set failures {}

# a query in the constraints that finds nothing counts as a constraint that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_registers} {
  rename ::$command ::matched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::matched_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
if {[file exists flow/$level/views.tcl]} {
  source flow/$level/views.tcl
  load_top_stage $stage slow
} else {
  load_stage $stage slow
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $build/reports/${stage}_ci_setup.rpt
set channel [open $build/reports/${stage}_ci_setup.rpt]
set unconstrained {}
foreach line [split [read $channel] "\n"] {
  # a case-analysis constant reaching a macro's pin is told, not unconstrained
  if {[string trim $line] ne "" && ![string match {*STA-3793*} $line]} {
    lappend unconstrained $line
  }
}
close $channel
if {[llength $unconstrained]} {
  lappend failures "unconstrained or unclocked: see $build/reports/${stage}_ci_setup.rpt"
}

# macros placed inside the core, on the grid, clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# every supply pin on its supply net, and each supply net in one piece with pins of its own;
# before legal placement cells sit off the rails, so only the grid itself is traced
set grid_only [expr {$stage in {floorplan pdn scan gplace} ? {-floorplanning} : {}}]
set supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getBTerms]]} {
    lappend failures "supply $net has no pins"
  } elseif {[catch {check_power_grid -net $net {*}$grid_only} message]} {
    lappend failures "supply $net: $message"
  }
}

puts "ci checks on $stage: [llength $macros] macros, $supplies supply pins, [llength $unmatched] unmatched queries"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "ci check failed: $failure"
  }
  error "ci checks: [llength $failures] failed"
}
puts "ci checks passed"
