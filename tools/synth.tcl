set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set design_file $::env(DESIGN_JSON)

# file list of the level
if {![file exists $design_file]} {
  puts stderr "synthesis: $design_file is missing"
  exit 1
}
set channel [open $design_file]
set design_text [read $channel]
close $channel
if {![regexp {"top"\s*:\s*"([^"]+)"} $design_text -> top]} {
  puts stderr "synthesis: $design_file names no top"
  exit 1
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list]} {
  puts stderr "synthesis: $design_file has no files"
  exit 1
}
set sources {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend sources $name
}
set include_dirs {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design_text -> include_list]} {
  foreach {-> name} [regexp -all -inline {"([^"]+)"} $include_list] {
    lappend include_dirs $name
  }
}
if {![llength $sources]} {
  puts stderr "synthesis: $design_file lists no files"
  exit 1
}
foreach name $sources {
  if {![file exists $name]} {
    puts stderr "synthesis: $name is missing"
    exit 1
  }
}

set_thread_count $::env(THREADS)
file mkdir $build/reports

# slow corner: LVT first, so that it sets the units; RVT only for instantiated cells
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF_*_SS_nldm_220122.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz AO_*_SS_nldm_211120.lib.gz OA_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
  }
}
# macros and hardened blocks, by their slow views, last
foreach file [split [string trim $::env(MACRO_LIBS)]] {
  if {$file ne ""} {
    read_liberty $file
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# cells
set_dont_use [list *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*]
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay as written and store the source's value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# room for what placement adds on the late paths
set_layout_estimate -figures {derate 0.05}

# the tile is optimised as one, but each cell keeps its module's path, by which the layout finds the units, and the
# register file and the window keep their borders, or their read and select gates join the sequencer's;
# the top keeps flat dotted names, which its crossing constraints name
set borders {vfu_tile {vfu_register_file vfu_window}}
if {[dict exists $borders $level]} {
  set_keep_hierarchy -all -across
  set_keep_hierarchy [dict get $borders $level]
}

foreach name $include_dirs {
  read_rtl -include $name
}
foreach module [split [string trim $::env(BLACKBOXES)]] {
  if {$module ne ""} {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize -stages $build/synth_stages

report_results > $build/reports/synth_results.txt
report_cell_usage > $build/reports/synth_cells.txt
report_estimate -path_count 4 > $build/reports/synth_estimate.txt
report_checks -path_count 20 > $build/reports/synth_paths.txt
write_netlist -flat -paths $build/synth.v
