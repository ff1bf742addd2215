# Checks that stop a stage

# Constraints, with every object query required to match
proc read_constraints {files} {
  set ::constraint_misses {}
  set wrapped {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    foreach name [list ::$command ::sta::$command] {
      if {[namespace which -command $name] eq ""} {
        continue
      }
      rename $name ${name}_unchecked
      lappend wrapped $name
      proc $name {args} [string map [list @COMMAND@ $command @ORIGINAL@ ${name}_unchecked] {
        set result [uplevel 1 [list @ORIGINAL@ {*}$args]]
        if {[llength $result] == 0 && "-quiet" ni $args && [info level] == 1} {
          lappend ::constraint_misses "@COMMAND@ $args"
        }
        return $result
      }]
    }
  }
  set status [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach name $wrapped {
    rename $name ""
    rename ${name}_unchecked $name
  }
  if {$status} {
    error "constraints could not be read: $message"
  }
  if {[llength $::constraint_misses] > 0} {
    foreach miss $::constraint_misses {
      puts "constraint matches nothing: $miss"
    }
    error "[llength $::constraint_misses] constraint queries match nothing"
  }
}

# Every endpoint timed, every register clocked, no loop
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# Macros placed, fixed, on the grid, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $coordinates x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      lassign $other_box u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $coordinates
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro placement faults"
  }
  puts "macros checked: [expr {[llength $boxes] / 2}] placed legally"
}

# Every supply pin of every instance on a supply net, and each grid whole
proc check_supplies {nets {grids 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $open 0 19] {
    puts "supply pin not on a supply net: $pin"
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not connected"
  }
  if {!$grids} {
    puts "supplies checked: every supply pin connected"
    return
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "supplies checked: every supply pin connected, grids of $nets whole"
}

# Worst and total slack; setup at the slow corner, hold at the fast one
proc report_slacks {stage report} {
  puts "timing at $stage"
  report_worst_slack -max -digits 3
  report_wns -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -corner slow -format end -group_path_count 10
  report_checks -path_delay min -corner fast -format end -group_path_count 10
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {capacitance slew fanout} -format full_clock_expanded > $report
  report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded >> $report
}

# Clock arrivals at registers and macros: late at the slow corner, early at the fast one
proc report_clock_arrivals {} {
  set groups {registers {} macros {} gates {}}
  foreach pin [get_pins -hierarchical {*/CLK */A_CLK}] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set group registers
    if {[string match RM_* $master]} {
      set group macros
    } elseif {[string match *lgcp* $master]} {
      set group gates
    }
    dict lappend groups $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  dict for {group arrivals} $groups {
    if {[llength $arrivals] == 0} {
      continue
    }
    foreach index {0 1} corner {slow fast} {
      set values [lsort -real [lmap arrival $arrivals {lindex $arrival $index}]]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      puts [format "clock arrival %-9s %-4s %5d pins  min %.3f  mean %.3f  max %.3f  spread %.3f ns" $group $corner \
        [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
}

# Register clock spread at slow. A clock net that the router takes round a macro shows here first.
proc check_clock_spread {label limit} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *lgcp* $master]} {
      lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock spread: no register clock pins"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set first [lindex $arrivals 0 0]
  set last [lindex $arrivals end 0]
  set spread [expr {$last - $first}]
  puts [format "clock spread: %s, %d registers, %.3f to %.3f ns, spread %.3f ns (limit %.3f)" $label \
    [llength $arrivals] $first $last $spread $limit]
  if {$spread > $limit} {
    # The latest registers and their clock nets point at the branch that was routed long
    foreach entry [lrange $arrivals end-9 end] {
      set pin [lindex $entry 1]
      puts [format "clock spread: late %.3f ns %s on %s" [lindex $entry 0] [get_full_name $pin] \
        [get_full_name [get_nets -of_objects $pin]]]
    }
    error "clock spread: $label over its limit"
  }
}

# Area of the cells that hold repair added, against all standard cells
proc report_hold_cells {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set total 0.0
  set hold 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set total [expr {$total + $area}]
    if {[dict exists $::hold_instances [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  puts [format "hold cells: %d cells, %.0f um2 of %.0f um2 standard-cell area (%.2f%%)" $count $hold $total [expr {100.0 * $hold / $total}]]
  return [expr {$hold / $total}]
}

# Hold cells are marked in the database by a property, so that later stages can count them
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc mark_hold_cells {before pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && [string match $pattern [$inst getName]]} {
      odb::dbIntProperty_create $inst hold_cell 1
    }
  }
  load_hold_cells
}

proc repair_hold {margin} {
  set before [instance_names]
  repair_timing -hold -hold_margin $margin
  mark_hold_cells $before *
}

proc load_hold_cells {} {
  set ::hold_instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbIntProperty_find $inst hold_cell] ne "NULL"} {
      dict set ::hold_instances [$inst getName] 1
    }
  }
}
