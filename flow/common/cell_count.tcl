# Cell counts of a gate netlist, with and without buffers
# Usage: tclsh flow/common/cell_count.tcl NETLIST.v [LIBERTY.lib] > REPORT

lassign $argv netlist liberty

set areas [dict create]
if {$liberty ne ""} {
  set channel [open $liberty r]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
      dict set areas $cell $area
      set cell ""
    }
  }
  close $channel
}

set counts [dict create]
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\(.*\)\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> master name]} {
    if {$master in {module input output inout wire assign}} {
      continue
    }
    dict incr counts $master
  }
}
close $channel

set groups {total 0 buffers 0 inverters 0 registers 0 clock_gates 0 macros 0 blocks 0 ties 0}
set group_area {total 0.0 buffers 0.0 registers 0.0 macros 0.0}
foreach master [lsort [dict keys $counts]] {
  set count [dict get $counts $master]
  set area [expr {[dict exists $areas $master] ? [dict get $areas $master] * $count : 0.0}]
  set kind other
  switch -glob -- $master {
    sg13g2_buf_* - sg13g2_dlygate* { set kind buffers }
    sg13g2_inv_* { set kind inverters }
    sg13g2_*df* { set kind registers }
    sg13g2_*lgcp* { set kind clock_gates }
    sg13g2_tie* { set kind ties }
    sg13g2_* { }
    RM_IHPSG13_* { set kind macros }
    default { set kind blocks }
  }
  dict incr groups total $count
  if {$kind ne "other"} {
    dict incr groups $kind $count
  }
  if {$kind ni {macros blocks}} {
    dict set group_area total [expr {[dict get $group_area total] + $area}]
  }
  if {[dict exists $group_area $kind]} {
    dict set group_area $kind [expr {[dict get $group_area $kind] + $area}]
  }
}

set total [dict get $groups total]
set buffers [dict get $groups buffers]
set macros [expr {[dict get $groups macros] + [dict get $groups blocks]}]
puts [format "%-34s %8s" "netlist" [file tail $netlist]]
puts [format "%-34s %8d" "instances" $total]
puts [format "%-34s %8d" "standard cells" [expr {$total - $macros}]]
puts [format "%-34s %8d" "standard cells without buffers" [expr {$total - $macros - $buffers}]]
foreach kind {buffers inverters registers clock_gates ties macros blocks} {
  puts [format "%-34s %8d" $kind [dict get $groups $kind]]
}
if {$liberty ne ""} {
  set cell_area [dict get $group_area total]
  set buffer_area [dict get $group_area buffers]
  puts [format "%-34s %12.1f" "standard cell area um2" $cell_area]
  puts [format "%-34s %12.1f" "standard cell area without buffers" [expr {$cell_area - $buffer_area}]]
  puts [format "%-34s %12.1f" "register area um2" [dict get $group_area registers]]
}
puts ""
puts "master counts"
foreach master [lsort [dict keys $counts]] {
  puts [format "  %-40s %7d" $master [dict get $counts $master]]
}
