# Worst slacks of a level's routed database at one corner, on the parasitics and constraints that sign-off uses
#
# The ECO stage's own session loads both corners and the flow's constraints, which free the scan ports; it read
# the top's setup 0.54 ns kinder than sign-off. This session loads one corner alone, the functional mode's SDC
# as sign-off reads it, the nominal extraction with its capacitance scaled as sign-off scales it, and sign-off's
# on-chip variation.

source $::env(FLOW_SETTINGS)
set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set label $::env(TIMING_LABEL)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# One corner alone; the SRAMs are characterized at -55 C for the fast corner
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_[dict get $view_macro_corners $corner].lib
}
foreach lib $block_libs {
  if {[string match *_${corner}.lib $lib]} {
    read_liberty $lib
  }
}

# Wires and variation come before the constraints, whose port budgets take a register's clock arrival
if {[string match *.def $::env(TIMING_DB)]} {
  read_def $::env(TIMING_DB)
} else {
  read_db $::env(TIMING_DB)
}
read_spef $::env(TIMING_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Worst slacks, then the endpoints that the change names
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco timing %s %s: setup %+.3f hold %+.3f ns" $label $corner $setup $hold]
if {[info exists ::env(TIMING_PINS)]} {
  foreach name $::env(TIMING_PINS) {
    set pin [get_pins $name]
    puts [format "eco pin %s %s: %s setup %+.3f hold %+.3f ns" $label $corner $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
if {[info exists ::env(TIMING_PINS)]} {
  foreach name $::env(TIMING_PINS) {
    report_checks -path_delay max -through [get_pins $name] -format full_clock_expanded -digits 3
  }
}
