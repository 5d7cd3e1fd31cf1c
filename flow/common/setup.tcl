set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
file mkdir $build/reports
if {[file exists flow/$level/settings.tcl]} {
  source flow/$level/settings.tcl
}
# a variant, such as a speed grade or the base with spare cells, changes some settings of its level
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne "" && [file exists flow/$level/settings_$::env(VARIANT).tcl]} {
  source flow/$level/settings_$::env(VARIANT).tcl
}

# kit views: LVT is the base flavour, SLVT is allowed, RVT serves the instantiated clock gates and the port drivers
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {L SL R} { file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set corner_suffix {slow SS typical TT fast FF}

proc kit_libraries {corner} {
  global platform corner_suffix
  set suffix [dict get $corner_suffix $corner]
  set files {}
  foreach vt {LVT SLVT RVT} {
    foreach group [list INVBUF_${vt}_${suffix}_nldm_220122.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                     AO_${vt}_${suffix}_nldm_211120.lib.gz OA_${vt}_${suffix}_nldm_211120.lib.gz \
                     SEQ_${vt}_${suffix}_nldm_220123.lib] {
      lappend files $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  return $files
}

# one corner is read plainly; several become corners of one session
proc read_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach file [kit_libraries [lindex $corners 0]] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
}

proc read_constraints {{mode func}} {
  global level platform
  read_sdc constraints/${level}_${mode}.sdc
  source $platform/setRC.tcl
}

proc load_stage {stage {corners {slow fast}}} {
  global build
  read_libraries $corners
  read_db $build/$stage.odb
  read_constraints
  restrict_cells
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.new
  write_def $build/$stage.def
  write_verilog $build/$stage.v
  file rename -force $build/$stage.odb.new $build/$stage.odb
}

# cells that steps may add: no RVT, no weak cells, no flip-flop without a scan twin
proc restrict_cells {} {
  set_dont_use [list *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG* DHL* DLL*]
}

# hold repair may spend setup slack; a level that sets hold_setup_floor keeps every setup path above it
proc hold_repair_options {} {
  if {[info exists ::hold_setup_floor]} {
    return [list -setup_margin $::hold_setup_floor]
  }
  return {}
}
