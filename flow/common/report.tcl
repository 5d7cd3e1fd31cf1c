# the worst paths in a table: slack, start, end, cells on the path, and the delay split between cells and wires
proc report_path_table {file count corner} {
  set channel [open $file w]
  puts $channel [format "%9s %6s %9s %9s  %s -> %s" slack_ps depth cell_ps wire_ps startpoint endpoint]
  foreach end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack -scenes $corner] {
    set cells 0.0
    set wires 0.0
    set depth 0
    set previous ""
    foreach point [$end points] {
      set pin [$point pin]
      set arrival [$point arrival]
      if {$previous ne ""} {
        set step [expr {($arrival - [lindex $previous 1]) * 1e12}]
        if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
          set wires [expr {$wires + $step}]
        } else {
          set cells [expr {$cells + $step}]
          incr depth
        }
      }
      set previous [list $pin $arrival]
    }
    puts $channel [format "%9.1f %6d %9.1f %9.1f  %s -> %s" [expr {[$end slack] * 1e12}] $depth $cells $wires \
                     [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
  close $channel
}

# timing, area and cell figures of a stage: reports under reports/, one line in notes.txt
proc report_stage {stage {setup_corner slow} {hold_corner fast}} {
  global build
  set prefix $build/reports/$stage

  report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_hold.rpt
  report_path_table ${prefix}_paths.txt 50 $setup_corner
  report_logic_depth_histogram > ${prefix}_depth.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
  check_setup -verbose > ${prefix}_check_setup.rpt

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set flops 0
  set fast 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
  }
  set core [$block getCoreArea]
  set utilisation [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]

  set figures [format "stage=%s setup_ps=%.1f tns_ps=%.1f hold_ps=%.1f area_um2=%.1f util_pct=%.1f cells=%d flops=%d slvt_pct=%.1f" \
                 $stage [worst_slack -max -scene $setup_corner] [total_negative_slack -max -scene $setup_corner] \
                 [worst_slack -min -scene $hold_corner] $area $utilisation $cells $flops \
                 [expr {100.0 * $fast / $cells}]]
  puts "figures: $figures"
  set channel [open $build/notes.txt a]
  puts $channel "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $figures"
  close $channel
}
