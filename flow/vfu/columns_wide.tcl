# the derivative's two tile columns, from the placed tiles: {west_column east_column west_column_east
# east_column_east column_south column_north row_souths row_norths} in um
proc tile_columns_geometry {} {
  global tile_master
  set tiles {}
  foreach inst [instances_of $tile_master] {
    set box [$inst getBBox]
    lappend tiles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set wests [lsort -real -unique [lmap tile $tiles { lindex $tile 0 }]]
  set easts [lsort -real -unique [lmap tile $tiles { lindex $tile 2 }]]
  set souths [lsort -real -unique [lmap tile $tiles { lindex $tile 1 }]]
  set norths [lsort -real -unique [lmap tile $tiles { lindex $tile 3 }]]
  if {[llength $wests] != 2 || [llength $easts] != 2 || [llength $souths] != [llength $norths]} {
    error "columns: the tiles do not stand in two columns of equal rows"
  }
  return [list {*}$wests {*}$easts [lindex $souths 0] [lindex $norths end] $souths $norths]
}

# the row channel above row (counting from 1 above the south row) over one column, west or east: {x1 y1 x2 y2} in um
proc row_channel_box {row column} {
  lassign [tile_columns_geometry] west_column east_column west_column_east east_column_east south north souths norths
  if {$row < 1 || $row >= [llength $souths]} {
    error "columns: no row channel $row"
  }
  set y1 [lindex $norths $row-1]
  set y2 [lindex $souths $row]
  switch $column {
    west { return [list $west_column $y1 $west_column_east $y2] }
    east { return [list $east_column $y1 $east_column_east $y2] }
    default { error "columns: no column $column" }
  }
}
