proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the wrapper or parent of an instance, from its flat name
proc parent_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set cut [tcl::mathfunc::max [string last / $name] [string last . $name]]
  if {$cut < 0} {
    return ""
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# the macro of master_name whose parent (or own name) is wrapper
proc find_macro {master_name wrapper} {
  set found {}
  foreach inst [instances_of $master_name] {
    set name [string map {\\ ""} [$inst getName]]
    if {[parent_name $inst] eq $wrapper || $name eq $wrapper} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name under $wrapper, expected one"
  }
  return [lindex $found 0]
}

# x on the grid from origin; direction floor, ceil or round
proc snap {x pitch {origin 0} {direction round}} {
  set steps [expr {round(($x - $origin) / $pitch * 1e6) / 1e6}]
  return [expr {$origin + $pitch * [tcl::mathfunc::$direction $steps]}]
}

proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc set_halo {inst halo} {
  lassign $halo west south east north
  odb::dbBox_create $inst [dbu $west] [dbu $south] [dbu $east] [dbu $north]
}

# port bits of a bus or scalar, least significant first
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "floorplan: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# origin and pitch of a layer's tracks across the direction given
proc track_grid {layer_name direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [microns $origin] [microns $step]]
}

# pins in order along one die edge, from start at pitch; west and east run south to north, north runs west to east
proc place_edge_pins {names edge layer start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set depth 0.5
  lassign [track_grid $layer [expr {$edge eq "north" ? "x" : "y"}]] origin step
  set along $start
  foreach name $names {
    set on_track [snap $along $step $origin]
    switch $edge {
      west {
        set location [list [expr {[microns [$die xMin]] + $depth / 2}] $on_track]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {[microns [$die xMax]] - $depth / 2}] $on_track]
        set size [list $depth $width]
      }
      north {
        set location [list $on_track [expr {[microns [$die yMax]] - $depth / 2}]]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
  return $along
}

# the pin channel of each sram: the strip in front of its pin edge, up to width wide and clear of other macros
proc sram_pin_channels {master_name width} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [instances_of $master_name] {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set core [$block getCoreArea]
    set depth [expr {min([dbu $width], $pins_east ? [$core xMax] - $edge : $edge - [$core xMin])}]
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} {
        continue
      }
      set near [$other getBBox]
      if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
        continue
      }
      if {$pins_east && [$near xMin] >= $edge} {
        set depth [expr {min($depth, [$near xMin] - $edge)}]
      } elseif {!$pins_east && [$near xMax] <= $edge} {
        set depth [expr {min($depth, $edge - [$near xMax])}]
      }
    }
    set outer [expr {$pins_east ? $edge + $depth : $edge - $depth}]
    set west [microns [expr {min($edge, $outer)}]]
    set east [microns [expr {max($edge, $outer)}]]
    lappend boxes [list $west [microns [$box yMin]] $east [microns [$box yMax]]]
  }
  return $boxes
}

# the smallest pitch that is a multiple of both, in um
proc common_grid {first second} {
  set a [dbu $first]
  set b [dbu $second]
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [microns [expr {$a / $x * $b}]]
}

# the y nearest to y on the rows, in the direction given, at which the macro's pins on the layer lie on its tracks
proc on_track_y {master layer_name orientation y row_height origin direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set offset ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$offset eq "" && [$box getTechLayer] eq $layer} {
          set offset [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {$offset eq ""} {
    error "floorplan: [$master getName] has no signal pin on $layer_name"
  }
  if {$orientation eq "MX"} {
    set offset [expr {[$master getHeight] - $offset}]
  }
  lassign [track_grid $layer_name y] track_origin step
  set start [snap $y $row_height $origin $direction]
  set sign [expr {$direction eq "ceil" ? 1 : -1}]
  for {set steps 0} {$steps * $row_height <= [common_grid $row_height $step]} {incr steps} {
    set candidate [expr {$start + $sign * $steps * $row_height}]
    if {([dbu $candidate] + $offset - [dbu $track_origin]) % [dbu $step] == 0} {
      return $candidate
    }
  }
  error "floorplan: no row puts the pins of [$master getName] on the $layer_name tracks"
}
