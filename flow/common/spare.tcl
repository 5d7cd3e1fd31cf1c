# spare cells for a late metal-only change: clusters of the same mix on a regular grid over the core, and more
# beside the control logic that such a change most likely touches; each cluster sits in two abutting rows, fixed,
# its gate inputs on its own tie cells and its outputs open. The flip-flops are scan flip-flops on the clock that
# their chains shift with, so that stitching, which follows, puts them on the chains and the tree builder reaches them

# rows by height: each with its orientation and its segments, since rows are cut around macros
proc spare_rows {} {
  set segments {}
  set orients {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  set rows {}
  foreach y [lsort -integer [dict keys $segments]] {
    lappend rows [list $y [lsort -integer -index 0 [dict get $segments $y]] [dict get $orients $y]]
  }
  return $rows
}

# cells that stand still while the rest is placed, by row: taps, macros and spares placed so far
proc spare_obstacles {} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# the free run of a row nearest to x that is as wide as width, as its left edge, or -1
proc spare_free_left {row taken x width site} {
  lassign $row y segments
  set busy [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set runs {}
  foreach segment $segments {
    lassign $segment xmin xmax
    set start $xmin
    foreach interval $busy {
      lassign $interval left right
      if {$right <= $start || $left >= $xmax} {
        continue
      }
      if {$left > $start} {
        lappend runs [list $start $left $xmin]
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < $xmax} {
      lappend runs [list $start $xmax $xmin]
    }
  }
  set best -1
  set best_cost 0
  foreach run $runs {
    lassign $run left right origin
    if {$right - $left < $width} {
      continue
    }
    set wanted [expr {$x - $width / 2}]
    set wanted [expr {min(max($wanted, $left), $right - $width)}]
    set wanted [expr {$origin + (($wanted - $origin + $site - 1) / $site) * $site}]
    if {$wanted + $width > $right} {
      continue
    }
    set cost [expr {abs($wanted + $width / 2 - $x)}]
    if {$best < 0 || $cost < $best_cost} {
      set best $wanted
      set best_cost $cost
    }
  }
  return $best
}

# one cluster near a point: its cells split into two abutting rows, each row placed in the nearest free run
proc spare_cluster {index x y reach} {
  global spare_mix scan_enable_port spare_clock_port
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [spare_rows]

  set masters {}
  foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare: the kit has no $name"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend masters $master
    }
  }
  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  set halves [list {} {}]
  set width 0
  foreach master $masters {
    set half [expr {$width < $total / 2 ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $master]]
    incr width [$master getWidth]
  }

  # the nearest pair of adjacent rows that both have room near x
  set taken [spare_obstacles]
  set best {}
  for {set i 0} {$i < [llength $rows] - 1} {incr i} {
    set lower [lindex $rows $i]
    set upper [lindex $rows [expr {$i + 1}]]
    if {[lindex $upper 0] - [lindex $lower 0] != $row_height} {
      continue
    }
    set distance [expr {abs([lindex $upper 0] - $y)}]
    if {$distance > $reach} {
      continue
    }
    set places {}
    foreach row [list $lower $upper] half $halves {
      set row_width 0
      foreach master $half {
        incr row_width [$master getWidth]
      }
      lappend places [spare_free_left $row $taken $x $row_width $site]
    }
    if {-1 in $places || abs([lindex $places 0] - $x) > $reach + $total / 2} {
      continue
    }
    set cost [expr {$distance + abs([lindex $places 0] - $x) / 2 + abs([lindex $places 1] - $x) / 2}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $lower $upper $places]
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best cost lower upper places

  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set clock [[$block findBTerm $spare_clock_port] getNet]
  set n 0
  foreach row [list $lower $upper] half $halves left $places {
    lassign $row row_y segments orient
    foreach master $half {
      set inst [odb::dbInst_create $block $master spare_${index}_$n]
      incr n
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      set kind [$master getName]
      if {[string match TIELO* $kind]} {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
      } elseif {[string match TIEHI* $kind]} {
        [$inst findITerm H] connect $high
        $inst setDoNotTouch 1
      } elseif {[$master isSequential]} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $enable
        [$inst findITerm CLK] connect $clock
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $low
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return 1
}

proc spare_matching_cells {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend found [$block findInst [get_full_name $cell]]
    }
  }
  return $found
}

# the registers of each cell of the spare grid, by row and column from the core's south-west corner; spares are not
# counted
proc spare_grid_cells {} {
  global spare_grid_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $spare_grid_pitch pitch_x pitch_y
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]
  set cells {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [inst_center $inst] x y
    set key [list [expr {($y - [$core yMin]) / $step_y}] [expr {($x - [$core xMin]) / $step_x}]]
    dict lappend cells $key [list $x $y]
  }
  return $cells
}

# a grid cluster stands at the mean of its cell's registers, or, where a level sets spare_grid_centre to extent, at
# the centre of the rectangle around them, which leaves no register of the cell further than the rectangle's
# half-diagonal, so at most the cell's
proc spare_grid_centre_kind {} {
  set centre [expr {[info exists ::spare_grid_centre] ? $::spare_grid_centre : "mean"}]
  if {$centre ni {mean extent}} {
    error "spare: spare_grid_centre is $centre, not mean or extent"
  }
  return $centre
}

proc spare_grid_centre {members} {
  if {[spare_grid_centre_kind] eq "extent"} {
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  } else {
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members]))}]
  }
  return [list $x $y]
}

# grid clusters first: each cell of the grid that holds registers at the first placement gets a cluster at their
# centre; then the control groups, each with its clusters at the centres of as many bands of its cells, north to south
proc insert_spare_cells {} {
  global spare_grid_pitch spare_control spare_clusters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $spare_grid_pitch pitch_x pitch_y
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]

  set cells [spare_grid_cells]
  # a level that sets spare_grid_clusters keeps that many grid clusters, in the cells that hold the most registers
  set keys [lsort -dictionary [dict keys $cells]]
  if {[info exists ::spare_grid_clusters] && [llength $keys] > $::spare_grid_clusters} {
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap key $keys {
      list $key [llength [dict get $cells $key]] }]]]
    set keys [lsort -dictionary [lmap {key count} [lrange $ranked 0 [expr {2 * $::spare_grid_clusters - 1}]] { set key }]]
  }
  set index 0
  set ::spare_single_groups {}
  set reach [expr {min($step_x, $step_y) / 2}]
  set centre [spare_grid_centre_kind]
  set aims {}
  set ::spare_grid_keys {}
  foreach key $keys {
    set members [dict get $cells $key]
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    lassign [spare_grid_centre $members] x y
    lappend ::spare_grid_keys [list $index $key]
    # registers in a channel between macros can have their centre inside one, so the search widens to the cell
    if {![spare_cluster $index $x $y $reach] && ![spare_cluster $index $x $y [expr {max($step_x, $step_y)}]]} {
      error "spare: no room for a cluster in grid cell $key"
    }
    lappend aims [format "cluster %d in grid cell %s: %d registers in x %.3f to %.3f, y %.3f to %.3f um, aimed at %.3f %.3f um" \
      $index $key [llength $members] [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
  set grid $index

  set report [list "grid $pitch_x x $pitch_y um: $grid clusters at the $centre of their cells' registers" {*}$aims]
  foreach {patterns count} $spare_control {
    set cells [spare_matching_cells $patterns]
    if {![llength $cells]} {
      error "spare: no cell matches $patterns"
    }
    set placed {}
    foreach inst $cells {
      lassign [inst_center $inst] x y
      lappend placed [list $x $y]
    }
    set placed [lsort -integer -decreasing -index 1 $placed]
    set size [expr {double([llength $placed]) / $count}]
    for {set band 0} {$band < $count} {incr band} {
      set members [lrange $placed [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members]))}]
      if {![spare_cluster $index $x $y [expr {round(20.0 * $dbu)}]]} {
        error "spare: no room for a cluster near $patterns"
      }
      lappend report "cluster $index beside $patterns at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
      if {[llength $cells] == 1} {
        lappend ::spare_single_groups [list $index [lindex $cells 0]]
      }
      incr index
    }
  }
  if {$index != $spare_clusters} {
    error "spare: $index clusters placed, the plan has $spare_clusters"
  }
  lappend report "$index clusters"
  return $report
}

# a cluster beside a single register, placed again beside it once the timing-driven placement has moved it; the
# chain keeps its order, so only its wires there grow
proc reseat_spare_cluster {index anchor} {
  set block [ord::get_db_block]
  lassign [inst_center $anchor] x y
  if {![reseat_spare_cluster_at $index $x $y]} {
    error "spare: no room for cluster $index beside [$anchor getName]"
  }
  set dbu [$block getDbUnitsPerMicron]
  return "cluster $index beside [$anchor getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

# a cluster placed again nearest to a point, in the free runs between fixed cells; 0 where no pair of rows has room
proc reseat_spare_cluster_at {index x y} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match spare_${index}_* [$inst getName]]} {
      lappend members $inst
    }
  }
  # the cluster leaves its old place before the new one is searched, so that it can overlap it
  foreach inst $members {
    $inst setPlacementStatus PLACED
  }
  set taken [spare_obstacles]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [spare_rows]
  set order [lsort -integer -index 0 [lmap inst $members { list [string range [$inst getName] [string length spare_${index}_] end] $inst }]]
  set members [lmap entry $order { lindex $entry 1 }]
  set total 0
  foreach inst $members {
    incr total [[$inst getMaster] getWidth]
  }
  set halves [list {} {}]
  set width 0
  foreach inst $members {
    set half [expr {$width < $total / 2 ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $inst]]
    incr width [[$inst getMaster] getWidth]
  }
  set best {}
  for {set i 0} {$i < [llength $rows] - 1} {incr i} {
    set lower [lindex $rows $i]
    set upper [lindex $rows [expr {$i + 1}]]
    if {[lindex $upper 0] - [lindex $lower 0] != $row_height} {
      continue
    }
    set places {}
    foreach row [list $lower $upper] half $halves {
      set row_width 0
      foreach inst $half {
        incr row_width [[$inst getMaster] getWidth]
      }
      lappend places [spare_free_left $row $taken $x $row_width $site]
    }
    if {-1 in $places} {
      continue
    }
    set cost [expr {abs([lindex $upper 0] - $y) + abs([lindex $places 0] - $x) / 2 + abs([lindex $places 1] - $x) / 2}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $lower $upper $places]
    }
  }
  if {$best eq ""} {
    foreach inst $members {
      $inst setPlacementStatus FIRM
    }
    return 0
  }
  lassign $best cost lower upper places
  foreach row [list $lower $upper] half $halves left $places {
    lassign $row row_y segments orient
    foreach inst $half {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }
  }
  return 1
}

# a base that plans spare cells gets them before its chains are stitched, placed after a first timing-driven
# placement, since registers move by up to 45 um from the first placement in that step; its anchor's cluster is placed
# again after the last one
proc place_spare_cells {placement} {
  global spare_mix build
  if {![info exists spare_mix]} {
    return
  }
  {*}$placement
  set channel [open $build/reports/spare_cells.txt w]
  puts $channel [join [insert_spare_cells] \n]
  close $channel
  global_connect
}

proc place_spare_anchor {} {
  global spare_mix build
  if {![info exists spare_mix]} {
    return
  }
  set channel [open $build/reports/spare_cells.txt a]
  # a level that sets spare_grid_reseat places each grid cluster again at the centre of its cell's registers as the
  # last timing-driven placement left them, where the cell still holds registers
  if {[info exists ::spare_grid_reseat] && $::spare_grid_reseat} {
    set cells [spare_grid_cells]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach entry $::spare_grid_keys {
      lassign $entry index key
      if {![dict exists $cells $key]} {
        puts $channel "cluster $index in grid cell $key: no register left in the cell, not moved"
        continue
      }
      set members [dict get $cells $key]
      lassign [spare_grid_centre $members] x y
      if {![reseat_spare_cluster_at $index $x $y]} {
        error "spare: no room for cluster $index in grid cell $key"
      }
      puts $channel [format "cluster %d in grid cell %s placed again: %d registers, aimed at %.3f %.3f um" \
        $index $key [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  foreach group $::spare_single_groups {
    puts $channel [reseat_spare_cluster {*}$group]
  }
  close $channel
}
