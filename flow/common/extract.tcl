# the final layout's parasitics by OpenROAD's extraction with the kit's rules and via resistances, for views that
# must agree with sign-off's timing of the same layout
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach file [split [string trim $::env(EXTRACT_MACRO_LEFS)]] {
  if {$file ne ""} {
    read_lef $file
  }
}
read_def $::env(EXTRACT_DEF)

# via resistances as the kit's RC settings give them, in kOhm, on the technology's cut layers
set channel [open $platform/setRC.tcl]
set settings [read $channel]
close $channel
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)$} $settings]
if {![llength $vias]} {
  error "extract: $platform/setRC.tcl gives no via resistance"
}
foreach {-> layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
