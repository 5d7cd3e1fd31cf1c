source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/vfu/views.tcl

set start build/vfu
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

# the 1.1 top's final database, timed at both corners on its extracted wires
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

read_extraction $build/eco1_before.spef
set before [eco_figures]

# the patch: the changed ends' cones from the resynthesized netlist, scan_en held low and the chains left out
set libraries [concat [kit_libraries slow] [list $sram_lib $tile_views/${tile_master}_slow.lib]]
puts [exec $python flow/common/functional_patch.py --old $start/final.v --new $build/synth.v \
        --liberty {*}$libraries --hold scan_en=0 --ignore scan_out* */scan_in --prefix eco1 \
        --out $build/reports/eco1_patch.txt --report $build/reports/eco1_patch.rpt 2>@1]

set block [ord::get_db_block]

proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "eco1: no [string tolower $kind] $name in the database"
  }
  return $object
}

proc is_fill {inst} {
  global fill_cells
  expr {[[$inst getMaster] getName] in $fill_cells}
}

proc logic_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [cell_state $inst]
    }
  }
  return $cells
}

set cells_before [logic_snapshot]
set nets_before [net_snapshot]
set fill_before [llength [lsearch -all -inline -not [lmap inst [$block getInsts] { is_fill $inst }] 0]]

global_route -start_incremental

# edits, in the order the patch gives them
set added {}
set channel [open $build/reports/eco1_patch.txt]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  set arguments [lassign $line action]
  switch -- $action {
    net {
      odb::dbNet_create $block [lindex $arguments 0]
    }
    cell {
      lassign $arguments name master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco1: no master $master_name"
      }
      lappend added [odb::dbInst_create $block $master $name]
    }
    connect {
      lassign $arguments name pin net_name
      set iterm [[find_object Inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco1: $name has no pin $pin"
      }
      $iterm connect [find_object Net $net_name]
    }
    disconnect {
      lassign $arguments name pin
      [[find_object Inst $name] findITerm $pin] disconnect
    }
    remove {
      odb::dbInst_destroy [find_object Inst [lindex $arguments 0]]
    }
    default {
      error "eco1: unknown edit $line"
    }
  }
}
close $channel
global_connect

# each new cell starts at the centre of the placed pins it connects to; a cell fed only by new cells follows them
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set unplaced $added
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set centre [pin_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco1: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

# each new cell takes the nearest run of fill in a row that is as wide as the cell, so that only the fill under it
# goes; fill within 20 um of the cells' centres is searched
set reach [ord::microns_to_dbu 20.0]
set centres {}
foreach inst $added {
  lappend centres [$inst getLocation]
}
set fill_rows {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach centre $centres {
    lassign $centre x y
    if {abs([$box xMin] - $x) < $reach && abs([$box yMin] - $y) < $reach} {
      dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
      break
    }
  }
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# a place whose both edges fall on fill edges is taken first, so that no gap is left for new fill
set fill_removed {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y fills} $fill_rows {
    set runs {}
    set run {}
    foreach fill [lsort -integer -index 0 $fills] {
      if {[llength $run] && [lindex $run end] != [lindex $fill 0]} {
        lappend runs $run
        set run {}
      }
      if {![llength $run]} {
        lappend run [lindex $fill 0]
      }
      lappend run [lindex $fill 1]
    }
    if {[llength $run]} {
      lappend runs $run
    }
    foreach edges $runs {
      set run_start [lindex $edges 0]
      set run_end [lindex $edges end]
      if {$run_end - $run_start < $width} {
        continue
      }
      foreach left $edges {
        if {$left + $width > $run_end} {
          break
        }
        set clean [expr {[lsearch -exact -integer $edges [expr {$left + $width}]] >= 0 ? 0 : 1}]
        set cost [list $clean [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
            || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
          set best [list $cost $left $row_y]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no run of fill wide enough for [$inst getName] within 20 um"
  }
  lassign $best cost left row_y
  set kept {}
  foreach fill [dict get $fill_rows $row_y] {
    lassign $fill xmin xmax name
    if {$xmax > $left && $xmin < $left + $width} {
      odb::dbInst_destroy [$block findInst $name]
      lappend fill_removed $name
    } else {
      lappend kept $fill
    }
  }
  dict set fill_rows $row_y $kept
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

# unchanged cells are locked, so that legalisation moves only the new ones
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# only the nets whose pins changed lose their wires
set changes [cell_changes $cells_before [logic_snapshot]]
set rerouted [touched_nets $nets_before [net_snapshot] $changes]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

lassign [split $signal_layers -] bottom_layer top_layer
set routing {}
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco1_drc.rpt -verbose 1
dict set routing "routing violations" [routing_violations $build/reports/eco1_drc.rpt]
dict set routing "antenna violations" [check_antennas -report_file $build/reports/eco1_antennas.rpt]

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco

read_extraction $build/eco.spef
set after [eco_figures]

# the level's repair steps, only where a check now fails
set repairs {}
if {[dict get $after slew] || [dict get $after capacitance] || [dict get $after fanout]} {
  lappend repairs design
}
if {min([dict get $after setup_slow], [dict get $after setup_fast]) < 0} {
  lappend repairs setup
}
if {min([dict get $after hold_slow], [dict get $after hold_fast]) < 0} {
  lappend repairs hold
}
if {[llength $repairs]} {
  remove_fillers
  set repair_cells [logic_snapshot]
  set repair_nets [net_snapshot]
  global_route -start_incremental
  if {"design" in $repairs} {
    repair_design
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $hold_margin
  }
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $repair_cells $name]
        && [dict get $repair_cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set repaired [cell_changes $repair_cells [logic_snapshot]]
  set repair_rerouted [touched_nets $repair_nets [net_snapshot] $repaired]
  foreach name $repair_rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco1_repair_drc.rpt -verbose 1
  dict set routing "routing violations" [routing_violations $build/reports/eco1_repair_drc.rpt]
  dict set routing "antenna violations" [check_antennas -report_file $build/reports/eco1_repair_antennas.rpt]
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  save_stage eco
  read_extraction $build/eco.spef
  set after [eco_figures]
  set changes [cell_changes $cells_before [logic_snapshot]]
  set rerouted [lsort -unique [concat $rerouted $repair_rerouted]]
}

# report: timing before and after, the cells and nets that changed, and fill
set fill_after [llength [lsearch -all -inline -not [lmap inst [$block getInsts] { is_fill $inst }] 0]]
write_eco_report $build/reports/eco1 $before $after [concat functional $repairs] $changes $rerouted $routing
set channel [open $build/reports/eco1.rpt a]
puts $channel [format "%-36s %d" "fill cells removed around new cells" [llength $fill_removed]]
puts $channel [format "%-36s %d to %d" "fill cells, before and after" $fill_before $fill_after]
close $channel
set channel [open $build/reports/eco1_changes.txt a]
foreach name $fill_removed {
  puts $channel "fill_removed $name"
}
close $channel
dict for {label count} $routing {
  if {$count} {
    error "eco1: $count $label left, see $build/reports/eco1.rpt"
  }
}

# the final database, and the kit's and the tile's layouts merged under its DEF
save_stage final
puts [exec $python flow/common/stream.py --def $build/final.def --top $level --platform $platform \
        --lef $sram_lef --lef $tile_views/$tile_master.lef --macro-gds $tile_gds --black-box $sram_master \
        --gds $build/final.gds.new 2>@1]
file rename -force $build/final.gds.new $build/final.gds
