# Area of a union of rectangles {x0 y0 x1 y1}, by coordinate compression
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Standard-cell area in um2, with flops counted at their scan twin's size
proc cell_area {twins} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $twins [$master getName]]} {
      set master [$db findMaster [dict get $twins [$master getName]]]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Utilization: standard-cell area over the core less macros and placement blockages
proc report_utilization {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set boxes {}
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $units / $units}]
      incr count
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend clipped [list [expr {max($x0, [$core xMin]) / $units}] [expr {max($y0, [$core yMin]) / $units}] \
      [expr {min($x1, [$core xMax]) / $units}] [expr {min($y1, [$core yMax]) / $units}]]
  }
  set blocked [union_area $clipped]
  set placeable [expr {$core_area - $blocked}]
  puts [format "utilization: %d cells, %.0f um2 over %.0f um2 placeable (core %.0f um2 less %.0f um2 of macros and keep-outs): %.1f%%" \
    $count $cells $placeable $core_area $blocked [expr {100.0 * $cells / $placeable}]]
  return [expr {$cells / $placeable}]
}
