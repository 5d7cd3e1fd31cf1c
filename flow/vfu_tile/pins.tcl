# bits of one lane of a port bus, lowest first
proc lane_bits {port lane} {
  set bits {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

proc bus_bits {port width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# west edge: each lane's op and sample bits beside its band; control, clock and the coefficient at mid-height
# east edge: each lane's result bits beside its band; each chain's scan pins at the foot of its two lanes
set west_bands {}
set east_bands {}
set lanes_per_chain [expr {$lanes / $scan_chains}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west {}
  set east [lane_bits res_data $lane]
  if {$lane % $lanes_per_chain == 0} {
    lappend west "scan_in\[[expr {$lane / $lanes_per_chain}]\]"
  }
  if {$lane < 3} {
    lappend west {*}[lane_bits op_data $lane]
  }
  if {$lane == $lanes / 2} {
    lappend west clk {*}[lane_bits coef_data 0] scan_en
    set east [linsert $east 0 res_valid]
  }
  lappend west {*}[lane_bits smp_data $lane]
  if {$lane == $lanes / 2 - 1} {
    lappend west op_valid smp_valid {*}[bus_bits smp_entry 4] rst_n
  }
  if {$lane % $lanes_per_chain == $lanes_per_chain - 1} {
    lappend east "scan_out\[[expr {$lane / $lanes_per_chain}]\]"
  }
  lappend west_bands $west
  lappend east_bands $east
}

# every port once, on its own side
set placed [concat {*}$west_bands {*}$east_bands]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $placed} {
    error "pins: port $name has no place"
  }
}
foreach name $placed {
  if {[llength [get_ports $name]] != 1} {
    error "pins: $name is no port"
  }
}

# spread each band's pins evenly over its lane, on the pin layer's tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_pitch [expr {double([lindex [$track_grid getGridPatternY 0] 2]) / $dbu}]
set track_start [expr {double([lindex [$track_grid getGridPatternY 0] 0]) / $dbu}]
set pin_depth 0.192
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set band_height [expr {$core_height / $lanes}]

proc place_band {names side lane} {
  global core_margin core_height band_height die_width pin_layer pin_depth pin_width track_pitch track_start
  set top [expr {$core_margin + $core_height - $lane * $band_height}]
  set step [expr {$band_height / [llength $names]}]
  set x [expr {$side eq "west" ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
  set index 0
  foreach name $names {
    set y [expr {$top - ($index + 0.5) * $step}]
    set y [expr {$track_start + round(($y - $track_start) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    incr index
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  place_band [lindex $west_bands $lane] west $lane
  place_band [lindex $east_bands $lane] east $lane
}
