# Longest routed nets of a top, signal and clock apart
# Usage: PLATFORM_DIR=build/platform DEF=build/scaler_engine/final.def PARTITION_LEF=... [COUNT=5] \
#        openroad -exit -no_init scripts/net_lengths.tcl

foreach name {PLATFORM_DIR DEF PARTITION_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "net_lengths: FAIL, $name is not set or not readable"
    exit 1
  }
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Wire length as the sum of the routed segments' centre lines
proc wire_length {wire} {
  set length 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      incr length [expr {max($width, $height) - min($width, $height)}]
    }
  }
  return $length
}

set lengths {signal {} clock {}}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  dict lappend lengths $kind [list [$net getName] [expr {double([wire_length [$net getWire]]) / $units}]]
}
if {$routed == 0} {
  puts "net_lengths: FAIL, $::env(DEF) holds no routed net"
  exit 1
}
foreach kind {signal clock} {
  set sorted [lsort -real -decreasing -index 1 [dict get $lengths $kind]]
  foreach entry [lrange $sorted 0 [expr {$count - 1}]] {
    puts [format "net_lengths: %-6s %-40s %9.1f um" $kind {*}$entry]
  }
}
set longest [lindex [lsort -real -decreasing -index 1 [dict get $lengths signal]] 0]
puts [format "net_lengths: PASS, %d routed nets, longest signal net %s at %.1f um" $routed {*}$longest]
