# -----------------------------------------------------------------------------
# picture.tcl : layout pictures from a DEF
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeregfile_128x64.lef] {
  read_lef $file
}
foreach file [split [string trim $::env(EXTRA_LEF)]] {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Without a window only one display option can be changed per picture: the
# grid picture shows everything, the cell picture hides the wires.
set prefix $::env(PICTURE_PREFIX)
save_image -width $::env(PICTURE_WIDTH) ${prefix}_grid.png
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/* false} ${prefix}_cells.png
