# Synthesis of one block; settings come from the environment that tools.mk exports

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top        [setting SYNTH_TOP]
set out_dir    [setting SYNTH_OUT]
set platform   [setting PLATFORM_DIR]
set corner     [setting SYNTH_CORNER slow_1p08V_125C]
set macro_corner [setting SYNTH_MACRO_CORNER slow_1p08V_125C]

set_thread_count [setting SYNTH_THREADS 4]
file mkdir $out_dir

# Libraries, cells first since the first file sets the units
read_liberty -dont_use [setting SYNTH_DONT_USE] $platform/lib/sg13g2_stdcell_${corner}.lib
foreach macro [setting SYNTH_MACROS] {
  read_liberty $platform/lib/${macro}_${macro_corner}.lib
}
foreach view [setting SYNTH_BLOCK_LIBS] {
  read_liberty $view
}
unset_dont_use [setting SYNTH_CLOCK_GATE sg13g2_slgcp_1]
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Registers stay as written, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]
link_design $top
read_sdc -read_dir [setting SIGNOFF_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_clock_gating -cells [setting SYNTH_CLOCK_GATE sg13g2_slgcp_1] -min_bits [setting SYNTH_CLOCK_GATE_BITS 8]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_memories > $out_dir/memories.rpt
