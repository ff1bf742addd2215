# Technology, cells and macros at the slow and fast corners

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
# A partition's abstract ties each pin's gate area to the layer that reaches the gate inside. The router's own
# antenna check then leaves out the lower layers, which the sign-off check counts, so a run-time copy states
# the gate area for every layer and the repair protects those wires too.
proc block_lef {lef} {
  set channel [open $lef r]
  set text [read $channel]
  close $channel
  set text [regsub -all -line {(ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;} $text {\1 ;}]
  set folder $::env(FLOW_OUT)/lef
  file mkdir $folder
  set copy $folder/[file tail $lef]
  set channel [open $copy.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.new $copy
  return $copy
}

foreach lef $block_lefs {
  read_lef [block_lef $lef]
}

# The SRAM views give their output load limit in farads (6.4e-14) under a unit of pF, which reads as no load at
# all. A run-time copy states it as 0.064 pF, so that repair buffers these outputs to the 64 fF that sign-off holds.
proc macro_liberty {macro corner} {
  set source $::platform/lib/${macro}_$corner.lib
  set folder $::env(FLOW_OUT)/lib
  file mkdir $folder
  set copy $folder/${macro}_$corner.lib
  set channel [open $source r]
  set text [read $channel]
  close $channel
  set text [regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2"0.064"}]
  set channel [open $copy.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.new $copy
  return $copy
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SRAMs are characterized at -55 C for the fast corner
foreach macro $macros {
  read_liberty -corner slow [macro_liberty $macro slow_1p08V_125C]
  read_liberty -corner fast [macro_liberty $macro fast_1p32V_m55C]
}
foreach {slow fast} $block_libs {
  read_liberty -corner slow $slow
  read_liberty -corner fast $fast
}
