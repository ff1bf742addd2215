# Fill of the engine's band of top logic in a routed DEF: cells, routed wire and the partitions' pin access
# Usage: openroad -exit -no_init scripts/band_utilization.tcl
#   PLATFORM_DIR (build/platform), ENGINE_DEF (build/scaler_engine/final.def),
#   PARTITION_LEF (build/scaler_channel/views/scaler_channel.lef)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {text} {
  puts "band_utilization: FAIL, $text"
  exit 1
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "$path is missing, unreadable or empty"
  }
  return $path
}

proc um {dbu} {
  return [expr {double($dbu) / $::unit}]
}

proc um2 {dbu_area} {
  return [expr {double($dbu_area) / $::unit / $::unit}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Overlap of two boxes {x0 y0 x1 y1}, in dbu squared
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0
  }
  return [expr {wide($width) * $height}]
}

proc add {name amount} {
  set ::sum($name) [expr {[info exists ::sum($name)] ? $::sum($name) + $amount : $amount}]
}

proc total {name} {
  return [expr {[info exists ::sum($name)] ? $::sum($name) : 0}]
}

proc kind_of {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(fill|decap)} $name]} {
    return filler
  }
  if {[string match sg13g2_antenna* $name]} {
    return antenna
  }
  if {[regexp {^sg13g2_s?dfr} $name]} {
    return register
  }
  return logic
}

set platform [setting PLATFORM_DIR build/platform]
set def_path [readable [setting ENGINE_DEF build/scaler_engine/final.def]]
read_lef [readable $platform/lef/sg13g2_tech.lef]
read_lef [readable $platform/lef/sg13g2_stdcell.lef]
read_lef [readable [setting PARTITION_LEF build/scaler_channel/views/scaler_channel.lef]]
read_def $def_path

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [ord::microns_to_dbu 1.0]

# Partitions from west to east, the northern one first in a column
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [$inst getName] {*}[box_of $inst]]
  }
}
if {[llength $partitions] == 0} {
  stop "$def_path holds no partition"
}
set partitions [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $partitions]]

# Band: the tallest strip across the core that no partition covers, below a single row or between two rows
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMin]
set floor [$core yMin]
foreach span [lsort -integer -index 0 [lmap partition $partitions {list [lindex $partition 2] [lindex $partition 4]}]] {
  lassign $span low high
  if {$low - $floor > $band_top - $band_bottom} {
    set band_bottom $floor
    set band_top $low
  }
  set floor [expr {max($floor, $high)}]
}
if {[$core yMax] - $floor > $band_top - $band_bottom} {
  set band_bottom $floor
  set band_top [$core yMax]
}
if {$band_top <= $band_bottom} {
  stop "every row of the core holds a partition, so there is no band"
}
set band [list [$core xMin] $band_bottom [$core xMax] $band_top]
lassign $band band_left - band_right
set north_count 0
foreach partition $partitions {
  if {[lindex $partition 2] >= $band_top} {
    incr north_count
  }
}
set south_count [expr {[llength $partitions] - $north_count}]
if {$south_count == 0} {
  set neighbours "below $north_count partitions"
} elseif {$north_count == 0} {
  set neighbours "above $south_count partitions"
} else {
  set neighbours "between $north_count partitions to the north and $south_count to the south"
}
puts [format "band_utilization: %s, band %.2f %.2f %.2f %.2f um, %.2f um high, %s" $def_path \
  [um $band_left] [um $band_bottom] [um $band_right] [um $band_top] [um [expr {$band_top - $band_bottom}]] \
  $neighbours]

# Placeable area: the rows inside the band
set row_height 0
set placeable 0
foreach row [$block getRows] {
  set inside [overlap [box_of $row] $band]
  if {$inside > 0} {
    set placeable [expr {$placeable + $inside}]
    set row_height [expr {[[$row getBBox] yMax] - [[$row getBBox] yMin]}]
  }
}
if {$placeable == 0} {
  stop "no row lies in the band"
}

# Columns of partitions that share an x range, named from north to south (u_channel0/u_channel2)
set columns {}
foreach partition $partitions {
  lassign $partition name left bottom right
  set side [expr {$bottom >= $band_top ? "north" : "south"}]
  if {[llength $columns] && $left < [lindex $columns end 2]} {
    lassign [lindex $columns end] names column_left column_right sides
    lset columns end [list $names/$name $column_left [expr {max($column_right, $right)}] \
      [lsort -unique [concat $sides $side]]]
  } else {
    lappend columns [list $name $left $right $side]
  }
}

# Sections along the band, beside each column and each channel between columns
set sections {}
set previous_right $band_left
foreach column $columns {
  lassign $column names left right sides
  if {$left > $previous_right} {
    set label [expr {$previous_right == $band_left ? "west end" : "channel west of $names"}]
    lappend sections [list $label $previous_right $left]
  }
  switch $sides {
    north { set label "under $names" }
    south { set label "over $names" }
    default { set label "column $names" }
  }
  lappend sections [list $label $left $right]
  set previous_right $right
}
if {$previous_right < $band_right} {
  lappend sections [list "east end" $previous_right $band_right]
}

# Slices across the band, ten rows each, from the south
set slice_height [expr {10 * $row_height}]
set slices {}
for {set bottom $band_bottom} {$bottom < $band_top} {incr bottom $slice_height} {
  lappend slices [list $bottom [expr {min($bottom + $slice_height, $band_top)}]]
}

# Cells by kind, each counted where its centre lies; sections and slices count logic and registers
set band_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set kind [kind_of $master]
  if {$kind eq "filler"} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set cell_area [expr {wide($x1 - $x0) * ($y1 - $y0)}]
  set where [expr {$y >= $band_bottom && $y < $band_top ? "band" : "outside"}]
  add $where,$kind,area $cell_area
  add $where,$kind,count 1
  if {$where ne "band" || $kind eq "antenna"} {
    continue
  }
  foreach section $sections {
    lassign $section label left right
    if {$x >= $left && $x < $right} {
      add section,$label $cell_area
    }
  }
  foreach slice $slices {
    lassign $slice bottom top
    if {$y >= $bottom && $y < $top} {
      add slice,$bottom $cell_area
    }
  }
  if {$kind eq "register"} {
    lappend band_registers $x
    regsub -all {\[[0-9]+\]|\$.*$} [string map {\\ {}} [$inst getName]] {} stem
    lappend group_x($stem) $x
  }
}

set cells_area [expr {[total band,logic,area] + [total band,register,area]}]
set all_area [expr {$cells_area + [total band,antenna,area]}]
puts [format "band_utilization: placeable %.0f um2 in rows of %.2f um" [um2 $placeable] [um $row_height]]
puts [format "band_utilization: logic %d cells %.0f um2, registers %d cells %.0f um2, antenna %d cells %.0f um2" \
  [total band,logic,count] [um2 [total band,logic,area]] [total band,register,count] \
  [um2 [total band,register,area]] [total band,antenna,count] [um2 [total band,antenna,area]]]
puts [format "band_utilization: utilization %.1f%% of logic and registers, %.1f%% with antenna cells" \
  [expr {100.0 * $cells_area / $placeable}] [expr {100.0 * $all_area / $placeable}]]
puts [format "band_utilization: outside the band (channels) %d logic cells %.0f um2, %d antenna cells" \
  [total outside,logic,count] [um2 [total outside,logic,area]] [total outside,antenna,count]]

set label_width [tcl::mathfunc::max 28 {*}[lmap section $sections {string length [lindex $section 0]}]]
foreach section $sections {
  lassign $section label left right
  set rows [overlap [list $left $band_bottom $right $band_top] $band]
  puts [format "band_utilization: section %-*s x %8.2f to %8.2f um, %5.1f%%" $label_width $label [um $left] [um $right] \
    [expr {100.0 * [total section,$label] / $rows}]]
}
foreach slice $slices {
  lassign $slice bottom top
  set rows [overlap [list $band_left $bottom $band_right $top] $band]
  puts [format "band_utilization: slice y %7.2f to %7.2f um, %5.1f%%" [um $bottom] [um $top] \
    [expr {100.0 * [total slice,$bottom] / $rows}]]
}

# Where the larger register groups lie along the band
foreach stem [lsort [array names group_x]] {
  if {[llength $group_x($stem)] < 16} {
    continue
  }
  set xs [lsort -integer $group_x($stem)]
  puts [format "band_utilization: registers %-36s %4d at x %7.0f to %7.0f um, median %7.0f" $stem [llength $xs] \
    [um [lindex $xs 0]] [um [lindex $xs end]] [um [lindex $xs [expr {[llength $xs] / 2}]]]]
}

# Pin access: each partition's connected signal pins along the edge that faces the band, and the band
# registers beside them
set edge_reach [expr {2 * $unit}]
foreach partition $partitions {
  lassign $partition name - bottom - top
  if {$bottom >= $band_top} {
    set edge $bottom
    set facing beneath
  } else {
    set edge $top
    set facing above
  }
  set pin_x {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && abs($y - $edge) <= $edge_reach} {
      lappend pin_x $x
    }
  }
  if {[llength $pin_x] == 0} {
    stop "$name has no connected signal pin on the edge that faces the band"
  }
  set left [tcl::mathfunc::min {*}$pin_x]
  set right [tcl::mathfunc::max {*}$pin_x]
  set beside 0
  foreach x $band_registers {
    if {$x >= $left && $x <= $right} {
      incr beside
    }
  }
  puts [format "band_utilization: %s %d pins over x %.2f to %.2f um (%.1f um), %d band registers %s" \
    $name [llength $pin_x] [um $left] [um $right] [um [expr {$right - $left}]] $beside $facing]
}

# Routed wire inside the band by layer, and the horizontal wires that cross the band at the middle of each
# channel between columns, on the horizontal layers that carry signal wire there
set cuts {}
foreach section $sections {
  lassign $section label left right
  if {[string match channel* $label]} {
    lappend cuts [expr {($left + $right) / 2}]
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set routed [$net getWire]
  if {[$net isSpecial] || $routed eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $routed
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set inside [overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $band]
      if {$inside == 0} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      add wire,$layer [expr {double($inside) / $width}]
      if {[$shape yMax] - [$shape yMin] != $width} {
        continue
      }
      foreach cut $cuts {
        if {[$shape xMin] < $cut && [$shape xMax] > $cut} {
          add crossing,$layer,$cut 1
        }
      }
    }
  }
}

if {[llength [array names sum wire,*]] == 0} {
  stop "no routed signal wire lies in the band, so $def_path is not routed"
}

foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || [total wire,$name] == 0} {
    continue
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set capacity [expr {double($band_top - $band_bottom) / [$layer getPitch] * ($band_right - $band_left)}]
  } else {
    set capacity [expr {double($band_right - $band_left) / [$layer getPitch] * ($band_top - $band_bottom)}]
  }
  puts [format "band_utilization: wire %-9s %-10s %8.0f um routed of %8.0f um of track, %5.1f%%" $name \
    [string tolower [$layer getDirection]] [um [total wire,$name]] [um $capacity] \
    [expr {100.0 * [total wire,$name] / $capacity}]]
}

foreach cut $cuts {
  set counts {}
  set crossings 0
  set tracks 0
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getDirection] eq "HORIZONTAL" && [total wire,$name] > 0} {
      set layer_tracks [expr {($band_top - $band_bottom) / [$layer getPitch]}]
      lappend counts [format "%s %d of %d" $name [total crossing,$name,$cut] $layer_tracks]
      incr crossings [total crossing,$name,$cut]
      incr tracks $layer_tracks
    }
  }
  puts [format "band_utilization: across x %.2f um, %d horizontal wires on %d tracks (%s)" [um $cut] $crossings \
    $tracks [join $counts {, }]]
}

puts [format "band_utilization: measured, band %.2f um high in %d rows, %.1f%% of its rows filled with logic and registers" \
  [um [expr {$band_top - $band_bottom}]] [expr {($band_top - $band_bottom) / $row_height}] \
  [expr {100.0 * $cells_area / $placeable}]]
