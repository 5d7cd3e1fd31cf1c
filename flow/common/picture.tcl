source flow/common/setup.tcl

set stage $::env(STAGE)
read_views
if {[file exists flow/$level/views.tcl]} {
  source flow/$level/views.tcl
  read_macro_lefs
}
read_def $build/$stage.def

# one pixel for every 0.25 um
save_image -resolution 0.25 $build/$stage.png
