# macro views of the top: the hardened tile from its abstract, the sram from the kit
# a speed grade's top takes its own grade's tile
set tile_build build/vfu_tile
if {[info exists ::env(TILE_BUILD)]} {
  set tile_build $::env(TILE_BUILD)
}
set tile_views $tile_build/abstract
set tile_gds $tile_build/final.gds
set sram_lef $platform/lef/fakeram_256x128.lef
set sram_lib $platform/lib/NLDM/fakeram_256x128.lib

proc read_macro_lefs {} {
  global tile_views tile_master sram_lef
  read_lef $sram_lef
  read_lef $tile_views/$tile_master.lef
}

# the sram has a typical view only, which serves every corner under its own derate
proc read_macro_libraries {corners} {
  global tile_views tile_master sram_lib
  if {[llength $corners] == 1} {
    read_liberty $sram_lib
    read_liberty $tile_views/${tile_master}_[lindex $corners 0].lib
    return
  }
  foreach corner $corners {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $tile_views/${tile_master}_$corner.lib
  }
}

proc load_top_stage {stage {corners {slow fast}}} {
  global build
  read_libraries $corners
  read_macro_libraries $corners
  read_db $build/$stage.odb
  read_constraints
  restrict_cells

  # the kit gives M8 and M9 no resistance, which stops the drop analysis; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
