# Hand-off views of the routed partition: the abstract, or the timing model of one corner

source $::env(FLOW_SETTINGS)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# One corner alone, so that no arc takes another corner's delays
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
set macro_corner [dict get $view_macro_corners $corner]
foreach macro $macros {
  read_liberty $platform/lib/${macro}_${macro_corner}.lib
}

read_db $::env(FLOW_OUT)/final.odb

if {[info exists ::env(VIEW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $out/$block_name.lef
}

# Constraints without the band's driving cells, which would count into every input arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# Wires of this corner as sign-off times them
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${block_name}_$corner $out/${block_name}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3
