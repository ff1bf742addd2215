# Core clock sinks by kind and place, the tree paths to both ends, and the spare flops' share of the clock power
# Usage: $(call PNR_RUN,scripts/clock_sinks.tcl,LOG)   (inputs as in scripts/flat_design.tcl, one corner, and below)
#   ENGINE_DEF, CHANNEL_DEF       final layouts, for the places (build/scaler_engine/final.def, build/scaler_channel/final.def)
#   ENGINE_POWER, CHANNEL_POWER   sign-off's instance power tables (build/signoff/scaler_*/power/instances.tsv)
#   POWER_LIBERTY                 cell library of the power corner (PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib)
#   SINKS_CSV                     every sink with kind, place, location, stages and arrival (not written if unset)
#   SINKS_LISTED                  earliest and latest registers listed (10)

set check_name clock_sinks

proc stop {text} {
  puts "clock_sinks: FAIL, $text"
  exit 1
}

if {![info exists ::env(FLAT_CORNERS)]} {
  set ::env(FLAT_CORNERS) slow
}
if {[llength $::env(FLAT_CORNERS)] != 1} {
  stop "FLAT_CORNERS must name one corner, since arrivals are read over all loaded corners at once"
}
source [file join [file dirname [info script]] flat_design.tcl]
set corner [lindex $corners 0]
set block [ord::get_db_block]

# Drivers that the parasitics left out, checked against the tree once it is known
set annotation_channel [file tempfile annotation_file]
close $annotation_channel
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file r]
set annotation [read $channel]
close $channel
file delete $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  stop "the parasitic annotation report could not be read"
}
set unannotated [dict create]
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}

# Cell and pin places from both layouts, as name {master x y orient} and pin {x y}, in um
proc read_placement {path} {
  set channel [open [readable $path layout] r]
  set units 0
  set die {}
  set places [dict create]
  set pins [dict create]
  set section ""
  set statement ""
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
      }
      regexp {^(COMPONENTS|PINS)\s} $line -> section
      if {[regexp {^(SPECIALNETS|NETS)\s} $line]} {
        break
      }
      continue
    }
    if {[regexp {^END (COMPONENTS|PINS)} $line]} {
      set section ""
      continue
    }
    append statement " " $line
    if {![string match *\;* $line]} {
      continue
    }
    set scale [expr {double($units)}]
    if {$section eq "COMPONENTS"} {
      if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> name master - x y orient]} {
        close $channel
        stop "$path: unplaced or unread component: [string range [string trim $statement] 0 80]"
      }
      dict set places [string map {\\ {}} $name] [list $master [expr {$x / $scale}] [expr {$y / $scale}] $orient]
    } elseif {[regexp {^\s*-\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> name - x y]} {
      dict set pins $name [list [expr {$x / $scale}] [expr {$y / $scale}]]
    }
    set statement ""
  }
  close $channel
  if {$units == 0 || [llength $die] != 4 || [dict size $places] == 0} {
    stop "$path has no UNITS, DIEAREA or COMPONENTS"
  }
  return [dict create places $places pins $pins die [lmap value $die {expr {$value / double($units)}}]]
}

set engine_layout [read_placement [setting ENGINE_DEF build/scaler_engine/final.def]]
set channel_layout [read_placement [setting CHANNEL_DEF build/scaler_channel/final.def]]
set engine_places [dict get $engine_layout places]
set channel_places [dict get $channel_layout places]
lassign [dict get $channel_layout die] die_left - die_right
set partition_width [expr {$die_right - $die_left}]
if {![dict exists $channel_layout pins clk_core]} {
  stop "the partition layout has no clk_core pin"
}
set clock_pin [dict get $channel_layout pins clk_core]
set partition_origin [dict create]
foreach name $channels {
  if {![dict exists $engine_places $name]} {
    stop "$name is not in the top layout"
  }
  lassign [dict get $engine_places $name] - x y orient
  if {$orient ne "N"} {
    stop "$name is placed $orient; only unrotated partitions are read"
  }
  dict set partition_origin $name [list $x $y]
}

# The register port's channel lies between the second and third partition from the west
set by_x [lsort -real -index 1 [lmap name $channels {list $name [lindex [dict get $partition_origin $name] 0]}]]
set partition_bottom [tcl::mathfunc::min {*}[lmap name $channels {lindex [dict get $partition_origin $name] 1}]]
set register_channel [list [expr {[lindex $by_x 1 1] + $partition_width}] [lindex $by_x 2 1]]

# Centre of a cell in the engine, and the part of the engine it stands in
proc locate {name} {
  set parts [split $name /]
  if {[llength $parts] == 2 && [dict exists $::partition_origin [lindex $parts 0]]} {
    lassign [dict get $::partition_origin [lindex $parts 0]] origin_x origin_y
    set places $::channel_places
    set cell [lindex $parts 1]
    set place [lindex $parts 0]
  } else {
    set origin_x 0.0
    set origin_y 0.0
    set places $::engine_places
    set cell $name
    set place ""
  }
  if {![dict exists $places $cell]} {
    stop "$name has no place in the layouts"
  }
  lassign [dict get $places $cell] master x y
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    stop "no LEF master $master for $name"
  }
  set x [expr {$origin_x + $x + [ord::dbu_to_microns [$master_object getWidth]] / 2.0}]
  set y [expr {$origin_y + $y + [ord::dbu_to_microns [$master_object getHeight]] / 2.0}]
  if {$place eq ""} {
    lassign $::register_channel left right
    if {$y < $::partition_bottom} {
      set place band
    } elseif {$x >= $left && $x <= $right} {
      set place "register channel"
    } else {
      set place channel
    }
  }
  return [list $place $x $y]
}

# Clock pins of the core clock, by instance
set register_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  dict set register_pins [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $pin
}

# The tree from the port: every cell that is not a clock sink passes the clock on. Parent, driven pin and
# children are kept by instance name.
proc walk_tree {port sinks} {
  set queue [list [[$::block findBTerm $port] getNet]]
  set tree [dict create]
  set reached [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver $port
    set driver_pin $port
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [string map {\\ {}} [[$iterm getInst] getName]]
        set driver_pin $driver/[[$iterm getMTerm] getName]
      } else {
        incr loads
      }
    }
    if {$loads > 0 && [dict exists $::unannotated $driver_pin]} {
      stop "the clock net driven by $driver_pin has no parasitics"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set name [string map {\\ {}} [$inst getName]]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $sinks $name]} {
        dict set reached $name [list $driver $pin_name]
        dict lappend tree $driver $name
        continue
      }
      if {[dict exists $::parent $name]} {
        continue
      }
      dict set ::parent $name [list $driver $pin_name]
      dict set ::tree_cells $name 1
      dict lappend tree $driver $name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict for {name link} $reached {
    dict set ::parent $name $link
  }
  return [list $tree [dict size $reached]]
}

set parent [dict create]
set tree_cells [dict create]
lassign [walk_tree clk_core $register_pins] core_tree reached
if {$reached != [dict size $register_pins]} {
  stop "$corner: the tree from clk_core reaches $reached of [dict size $register_pins] clock pins"
}

# Sinks: registers, SRAM clock pins and the partitions' clock pins. Spare cells carry the prefix that both
# levels' settings give them.
set spare_pattern {^spare[0-9]+_}
set sinks {}
dict for {name pin} $register_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "$corner: no clock arrival at [get_full_name $pin]"
  }
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    set kind SRAM
  } elseif {[regexp $spare_pattern [lindex [split $name /] end]]} {
    set kind "spare flop"
  } else {
    set kind flop
  }
  set stages 0
  for {set up [lindex [dict get $parent $name] 0]} {$up ne "clk_core"} {set up [lindex [dict get $parent $up] 0]} {
    incr stages
  }
  lappend sinks [list $arrival $kind {*}[locate $name] $stages [get_full_name $pin]]
}
foreach name $channels {
  set pin [get_pins $name/clk_core]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "$corner: no clock arrival at $name/clk_core"
  }
  lassign [dict get $partition_origin $name] origin_x origin_y
  lassign $clock_pin x y
  lappend sinks [list $arrival "partition pin" $name [expr {$origin_x + $x}] [expr {$origin_y + $y}] 0 $name/clk_core]
}
set sinks [lsort -real -index 0 $sinks]

if {[info exists ::env(SINKS_CSV)] && $::env(SINKS_CSV) ne ""} {
  set channel [open $::env(SINKS_CSV) w]
  puts $channel "arrival_ns,kind,place,x_um,y_um,stages,pin"
  foreach sink $sinks {
    lassign $sink arrival kind place x y stages pin
    puts $channel [format "%.4f,%s,%s,%.2f,%.2f,%d,%s" $arrival $kind $place $x $y $stages $pin]
  }
  close $channel
}

# Summary by kind and place
set groups [dict create]
foreach sink $sinks {
  dict lappend groups [list [lindex $sink 1] [lindex $sink 2]] [lindex $sink 0]
}
puts [format "clock_sinks: %s %-14s %-17s %6s %9s %9s %9s" $corner kind place count earliest latest mean]
foreach key [lsort -index 1 [lsort -index 0 [dict keys $groups]]] {
  set arrivals [dict get $groups $key]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "clock_sinks: %s %-14s %-17s %6d %9.3f %9.3f %9.3f" $corner {*}$key [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$sum / [llength $arrivals]}]]
}

# Each partition from its pin: registers (spares included) and the cells between pin and register
set registers [lsearch -all -inline -not -index 1 [lsearch -all -inline -not -index 1 $sinks SRAM] "partition pin"]
foreach name $channels {
  set pin_arrival [get_property [get_pins $name/clk_core] arrival_max_rise]
  set own [lsearch -all -inline -index 2 $registers $name]
  set depths [dict create]
  foreach sink $own {
    set stages 0
    set up [lindex [dict get $parent [string map {\\ {}} [file dirname [lindex $sink 6]]]] 0]
    while {[string match $name/* $up]} {
      incr stages
      set up [lindex [dict get $parent $up] 0]
    }
    dict incr depths $stages
  }
  set depths [lsort -integer -index 0 -stride 2 $depths]
  puts [format "clock_sinks: %s %s pin %.3f ns, %d registers %.3f to %.3f ns (%.3f to %.3f after the pin), cells inside: %s" \
    $corner $name $pin_arrival [llength $own] [lindex $own 0 0] [lindex $own end 0] \
    [expr {[lindex $own 0 0] - $pin_arrival}] [expr {[lindex $own end 0] - $pin_arrival}] \
    [join [lmap {stages count} $depths {format "%d for %d" $stages $count}] {, }]]
}

# Earliest and latest registers, and the tree path to each end
set listed [setting SINKS_LISTED 10]
puts "clock_sinks: $corner earliest registers"
foreach sink [lrange $registers 0 [expr {$listed - 1}]] {
  lassign $sink arrival kind place x y stages pin
  puts [format "clock_sinks: %s   %.3f ns  %-10s %-16s (%7.1f, %6.1f) %2d cells  %s" $corner $arrival $kind $place $x $y $stages $pin]
}
puts "clock_sinks: $corner latest registers"
foreach sink [lrange $registers end-[expr {$listed - 1}] end] {
  lassign $sink arrival kind place x y stages pin
  puts [format "clock_sinks: %s   %.3f ns  %-10s %-16s (%7.1f, %6.1f) %2d cells  %s" $corner $arrival $kind $place $x $y $stages $pin]
}
foreach end [list [lindex $registers 0] [lindex $registers end]] {
  set name [string map {\\ {}} [file dirname [lindex $end 6]]]
  set path {}
  for {set up $name} {$up ne "clk_core"} {set up [lindex [dict get $parent $up] 0]} {
    set path [linsert $path 0 $up]
  }
  puts "clock_sinks: $corner path to [lindex $end 6]"
  foreach cell $path {
    set pin [get_pins [lindex [dict get $parent $cell] 1]]
    lassign [locate $cell] place x y
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts [format "clock_sinks: %s   %.3f ns at %-6s %-17s %-16s (%7.1f, %6.1f)  %s" $corner \
      [get_property $pin arrival_max_rise] [get_property $pin name] $master $place $x $y $cell]
  }
}
set latest [lindex $registers end 0]
set earliest [lindex $registers 0 0]
puts [format "clock_sinks: %s insertion %.3f ns, skew %.3f ns over %d registers" $corner $latest \
  [expr {$latest - $earliest}] [llength $registers]]

# Power

# Instance table of one level, as name {cell internal switching leakage total} in W
proc read_power {path} {
  set channel [open [readable $path "power table"] r]
  set header [gets $channel]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    close $channel
    stop "$path: unexpected header: $header"
  }
  set rows [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      close $channel
      stop "$path: unparsed line: $line"
    }
    foreach value [lrange $fields 2 end] {
      if {![string is double -strict $value]} {
        close $channel
        stop "$path: unparsed line: $line"
      }
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $rows
}

# Input capacitance at the power corner, pF
set liberty_path [setting POWER_LIBERTY $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set channel [open [readable $liberty_path "power corner library"] r]
set liberty [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty -> supply]} {
  stop "$liberty_path has no nom_voltage"
}
proc input_capacitance {cell pin} {
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $::liberty start]
      || ![regexp -indices -start [lindex $start 1] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $::liberty at]
      || ([regexp -indices -start [lindex $start 1] {\n\s*cell\s*\(} $::liberty end] && [lindex $at 0] > [lindex $end 0])
      || ![regexp -start [lindex $at 1] {capacitance\s*:\s*([0-9.eE+-]+)} $::liberty -> value]} {
    stop "no capacitance of $cell/$pin in $::liberty_path"
  }
  return $value
}

# A clock pin is charged and discharged once a period
set clock_frequency [expr {1e9 / [get_property [get_clocks clk_core] period]}]
proc pin_power {cell pin} {
  return [expr {[input_capacitance $cell $pin] * 1e-12 * $::supply * $::supply * $::clock_frequency}]
}

# Tree cells of one level that clock spare flops alone
proc spare_only {cell level} {
  if {[dict exists $::spare_only $cell]} {
    return [dict get $::spare_only $cell]
  }
  set only [dict exists $::tree $cell]
  foreach child [expr {$only ? [dict get $::tree $cell] : {}}] {
    if {[dict exists $::tree $child]} {
      if {[level_of $child] ne $level || ![spare_only $child $level]} {
        set only 0
      }
    } elseif {[level_of $child] ne $level || ![regexp $::spare_pattern [lindex [split $child /] end]]} {
      set only 0
    }
  }
  dict set ::spare_only $cell $only
  return $only
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $::channels && [string first / $name] > 0 ? $head : "top"}]
}

set register_port_pins [dict create]
foreach pin [all_registers -clock clk_reg -clock_pins -edge_triggered] {
  dict set register_port_pins [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $pin
}
lassign [walk_tree clk_reg $register_port_pins] register_tree
set tree [dict merge $core_tree $register_tree]
set spare_only [dict create]
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [string map {\\ {}} [get_full_name $cell]] 1
}

# The partition is counted once, from its first copy, under its own names
set partition [lindex $channels 0]
set engine_total 0.0
set engine_spare 0.0
foreach level [list $partition top] table_path [list [setting CHANNEL_POWER build/signoff/scaler_channel/power/instances.tsv] \
    [setting ENGINE_POWER build/signoff/scaler_engine/power/instances.tsv]] {
  set rows [read_power $table_path]
  set prefix [expr {$level eq "top" ? "" : "$level/"}]
  set groups [dict create]
  set level_cells {}
  set in_tree [dict create]
  foreach cell [dict keys $tree_cells] {
    if {[level_of $cell] eq $level} {
      lappend level_cells $cell
      dict set in_tree [string range $cell [string length $prefix] end] 1
    }
  }
  dict for {name row} $rows {
    lassign $row cell - - - total
    if {[dict exists $in_tree $name]} {
      set group "clock tree"
    } elseif {[dict exists $register_cells $prefix$name] && [regexp $spare_pattern $name]} {
      set group "spare flops"
    } elseif {[regexp $spare_pattern $name]} {
      set group "spare gates"
    } elseif {[dict exists $register_cells $prefix$name]} {
      set group [expr {[string match sg13g2_* $cell] ? "registers" : "SRAMs"}]
    } elseif {[string match sg13g2_* $cell]} {
      set group "other logic"
    } elseif {$name in $channels} {
      continue
    } else {
      stop "$table_path: $name ($cell) is neither a cell, an SRAM nor a partition"
    }
    dict lappend groups $group $total
  }
  foreach cell $level_cells {
    if {![dict exists $rows [string range $cell [string length $prefix] end]]} {
      stop "clock tree cell $cell is not in $table_path"
    }
  }
  set level_total 0.0
  set parts {}
  foreach group {"clock tree" "spare flops" "registers" "SRAMs" "spare gates" "other logic"} {
    set sum 0.0
    set values [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set level_total [expr {$level_total + $sum}]
    lappend parts [format "%s %d %.4f" $group [llength $values] [expr {$sum * 1e3}]]
  }
  set level_name [expr {$level eq "top" ? "top" : "partition"}]
  puts "clock_sinks: power $level_name, cells and mW: [join $parts {, }]; total [format %.4f [expr {$level_total * 1e3}]]"

  # Spare flops, the tree cells that clock them alone, and their clock pins on nets shared with other sinks
  set flop_power 0.0
  set flop_count 0
  set only_power 0.0
  set only_count 0
  set shared_power 0.0
  set shared_count 0
  dict for {name row} $rows {
    if {[dict exists $register_cells $prefix$name] && [regexp $spare_pattern $name]} {
      set flop_power [expr {$flop_power + [lindex $row 4]}]
      incr flop_count
    }
  }
  foreach cell $level_cells {
    if {[spare_only $cell $level]} {
      set only_power [expr {$only_power + [lindex [dict get $rows [string range $cell [string length $prefix] end]] 4]}]
      incr only_count
    }
  }
  dict for {name link} $parent {
    lassign $link driver pin
    if {[level_of $name] ne $level} {
      continue
    }
    set flop [expr {![dict exists $tree $name] && [regexp $spare_pattern [lindex [split $name /] end]]}]
    set cell_only [expr {[dict exists $tree $name] && [spare_only $name $level]}]
    if {!($flop || $cell_only) || ([dict exists $tree $driver] && [level_of $driver] eq $level && [spare_only $driver $level])} {
      continue
    }
    set sta_pin [get_pins $pin]
    set shared_power [expr {$shared_power + [pin_power [get_property [get_cells -of_objects $sta_pin] ref_name] [get_property $sta_pin name]]}]
    incr shared_count
  }
  set spare_power [expr {$flop_power + $only_power + $shared_power}]
  puts [format "clock_sinks: power %s spare clock, mW: %d spare flops %.4f, %d tree cells that clock only spare flops %.4f, %d spare clock pins on shared nets %.4f; together %.4f" \
    $level_name $flop_count [expr {$flop_power * 1e3}] $only_count [expr {$only_power * 1e3}] $shared_count \
    [expr {$shared_power * 1e3}] [expr {$spare_power * 1e3}]]
  set copies [expr {$level eq "top" ? 1 : [llength $channels]}]
  set engine_total [expr {$engine_total + $copies * $level_total}]
  set engine_spare [expr {$engine_spare + $copies * $spare_power}]
}
puts [format "clock_sinks: power engine %.4f mW (%d partitions and the top), spare clock %.4f mW (%.1f%%) at %.2f V and %.0f MHz" \
  [expr {$engine_total * 1e3}] [llength $channels] [expr {$engine_spare * 1e3}] [expr {100.0 * $engine_spare / $engine_total}] \
  $supply [expr {$clock_frequency / 1e6}]]
exit 0
