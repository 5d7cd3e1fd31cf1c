proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# as scan_replace_flops, but the reset synchronisers keep their plain flip-flops and stay off the chains
proc scan_replace_top_flops {enable_port kept_patterns} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set replaced 0
  set kept {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $kept_patterns]} {
      lappend kept $name
      continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      error "scan: the kit has no $twin"
    }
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
  foreach pattern $kept_patterns {
    if {![llength [lsearch -all -glob $kept $pattern]]} {
      error "scan: no flip-flop matches $pattern"
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![is_scan_flop $inst] && [$inst getName] ni $kept
        && ![string match ICG* [$master getName]]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "scan: $replaced flip-flops replaced, [llength $kept] reset synchroniser flip-flops kept: $kept"
  return $replaced
}

# serpentine through columns of the given width, west to east, up and down in turn
proc serpentine {flops column_width} {
  set column [dbu $column_width]
  set ordered {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set lane [expr {$x / $column}]
    lappend ordered [list $inst $lane [expr {$lane % 2 ? $y : -$y}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
  return [lmap entry $ordered { lindex $entry 0 }]
}

# the top's own chains by location: each clock's flip-flops cut into bands from north to south, one chain a band
# a chain never ends on a synchroniser's first stage, whose output would then reach a port beside its second stage
proc stitch_top_chains {} {
  global scan_chain_clocks scan_column_width sync_first_stages
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend groups [flop_clock $inst] $inst
    }
  }
  dict for {clock flops} $groups {
    if {![dict exists $scan_chain_clocks $clock]} {
      error "scan: no chain for the [llength $flops] flip-flops on $clock"
    }
  }

  set report {}
  dict for {clock chains} $scan_chain_clocks {
    if {![dict exists $groups $clock]} {
      error "scan: no scan flip-flop on $clock"
    }
    set placed {}
    foreach inst [dict get $groups $clock] {
      lassign [inst_center $inst] x y
      lappend placed [list $inst $y]
    }
    set placed [lmap entry [lsort -integer -decreasing -index 1 $placed] { lindex $entry 0 }]
    set size [expr {double([llength $placed]) / [llength $chains]}]
    set band 0
    foreach chain $chains {
      set members [lrange $placed [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
      set flops [serpentine $members $scan_column_width]
      if {[matches_any [[lindex $flops end] getName] $sync_first_stages]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
      }
      lassign [scan_connect_chain $chain $flops scan_in scan_out] index count first last
      lappend report "chain $index clock $clock flops $count first $first last $last"
      incr band
    }
  }
  return $report
}
