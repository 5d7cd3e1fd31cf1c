# guide use of each routing layer inside regions {name x1 y1 x2 y2} (um): the nets whose guides cross a gcell,
# against the tracks that the gcell holds in the layer's direction, averaged over the region and at its fullest gcell
proc region_guide_use {guide_file regions layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]

  # gcells of each region
  set cells {}
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set ix1 [gcell_index $xs [dbu $x1]]
    set ix2 [gcell_index $xs [expr {[dbu $x2] - 1}]]
    set iy1 [gcell_index $ys [dbu $y1]]
    set iy2 [gcell_index $ys [expr {[dbu $y2] - 1}]]
    for {set ix $ix1} {$ix <= $ix2} {incr ix} {
      for {set iy $iy1} {$iy <= $iy2} {incr iy} {
        dict lappend cells $ix,$iy $name
      }
    }
  }

  # nets on each watched gcell and layer
  set use {}
  set channel [open $guide_file]
  set net ""
  while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $words ni {( )}} {
      set net $words
      set seen {}
      continue
    }
    if {[llength $words] != 5} {
      continue
    }
    lassign $words x1 y1 x2 y2 layer
    if {$layer ni $layers} {
      continue
    }
    for {set ix [gcell_index $xs $x1]} {$ix <= [gcell_index $xs [expr {$x2 - 1}]]} {incr ix} {
      for {set iy [gcell_index $ys $y1]} {$iy <= [gcell_index $ys [expr {$y2 - 1}]]} {incr iy} {
        if {[dict exists $cells $ix,$iy] && ![dict exists $seen $layer,$ix,$iy]} {
          dict set seen $layer,$ix,$iy 1
          dict incr use $layer,$ix,$iy
        }
      }
    }
  }
  close $channel

  set lines {}
  foreach region $regions {
    set name [lindex $region 0]
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      set pitch [$tech_layer getPitch]
      set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
      set used 0
      set capacity 0
      set fullest 0.0
      set where ""
      dict for {key names} $cells {
        if {$name ni $names} {
          continue
        }
        lassign [split $key ,] ix iy
        set span [expr {$horizontal ? [lindex $ys $iy+1] - [lindex $ys $iy] : [lindex $xs $ix+1] - [lindex $xs $ix]}]
        set tracks [expr {double($span) / $pitch}]
        set nets [expr {[dict exists $use $layer,$ix,$iy] ? [dict get $use $layer,$ix,$iy] : 0}]
        set used [expr {$used + $nets}]
        set capacity [expr {$capacity + $tracks}]
        if {$nets / $tracks > $fullest} {
          set fullest [expr {$nets / $tracks}]
          set where [format "%.1f %.1f" [microns [lindex $xs $ix]] [microns [lindex $ys $iy]]]
        }
      }
      lappend lines [format "%-28s %-3s %5.1f%% of tracks, fullest gcell %5.1f%% at %s" $name $layer \
                       [expr {100.0 * $used / max($capacity, 1)}] [expr {100 * $fullest}] $where]
    }
  }
  return $lines
}

proc gcell_index {starts value} {
  set index [lsearch -integer -sorted -bisect $starts $value]
  return [expr {max($index, 0)}]
}
