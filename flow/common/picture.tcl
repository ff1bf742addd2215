# Pictures of a saved layout: cells and macros, placement density, and routing congestion by the open global router

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $platform/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_def $::env(PICTURE_DEF)
set stem $::env(PICTURE_STEM)
set width 900

save_image -width $width \
  -display_option {{Layers/*} false} \
  -display_option {{Layers/Metal5} true} \
  -display_option {{Layers/TopMetal1} true} \
  -display_option {{Misc/Instances/names} false} \
  ${stem}_layout.png

gui::set_heatmap Placement rebuild
save_image -width $width \
  -display_option {{Layers/*} false} \
  -display_option {{Misc/Instances/names} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  ${stem}_density.png

if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(PICTURE_LAYERS)
  foreach {layer adjustment} $::env(PICTURE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  gui::set_heatmap Routing rebuild
  save_image -width $width \
    -display_option {{Layers/*} false} \
    -display_option {{Misc/Instances/names} false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    ${stem}_congestion.png
}
