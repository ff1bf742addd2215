# Clock regions of a partition whose macros stand in a column. A logic strip between two facing macros opens
# only at its east end, but the tree builder prices its wires straight across the macros, and the router then
# takes them round the column's end. Each strip therefore gets its own root buffer at its east end, and each clock
# gate gets a copy in every region that holds its registers, so that no clock net has pins on both sides of a macro.
# Outside the strips the regions are the logic south of the column, north of it and east of it, since a gate
# whose registers sit both south of the column and halfway up its east side has a net of over a millimetre.
proc clock_regions_strips {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  set east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box yMin] [$box yMax]]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set strips {}
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set low [lindex $boxes [expr {$i - 1}] 1]
    set high [lindex $boxes $i 0]
    if {$high - $low > $units} {
      lappend strips [list $east $low $high]
    }
  }
  return $strips
}

# Extent of the macro column: east edge, south edge and north edge
proc clock_regions_column {} {
  set block [ord::get_db_block]
  set east 0
  set south ""
  set north 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set east [expr {max($east, [$box xMax])}]
      set north [expr {max($north, [$box yMax])}]
      set south [expr {$south eq "" ? [$box yMin] : min($south, [$box yMin])}]
    }
  }
  return [list $east $south $north]
}

proc clock_region_of {inst strips {column {}}} {
  lassign [$inst getLocation] x y
  set index 0
  foreach strip $strips {
    lassign $strip east low high
    if {$x < $east && $y > $low && $y < $high} {
      return $index
    }
    incr index
  }
  if {[llength $column] == 3} {
    lassign $column east south north
    if {$x >= $east} {
      return east
    } elseif {$y < $south} {
      return south
    } elseif {$y > $north} {
      return north
    }
  }
  return other
}

proc clock_sink_centroid {terms} {
  set sx 0.0
  set sy 0.0
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $terms])}] [expr {round($sy / [llength $terms])}]]
}

proc isolate_strip_clocks {clock_port gate_pattern buffer_cell halo} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set strips [clock_regions_strips]
  set column [clock_regions_column]
  set root [[$block findBTerm $clock_port] getNet]
  set clones 0
  set moved 0
  # Gates: one copy in each region that holds its registers
  foreach gate [$block getInsts] {
    if {![string match $gate_pattern [[$gate getMaster] getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set groups [dict create]
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal] || [$term isClocked]} {
        if {$term ne $output} {
          dict lappend groups [clock_region_of [$term getInst] $strips $column] $term
        }
      }
    }
    if {[dict size $groups] == 0} {
      continue
    }
    set home [clock_region_of $gate $strips $column]
    if {![dict exists $groups $home]} {
      set home [lindex [dict keys $groups] 0]
      dict for {region terms} $groups {
        if {[llength $terms] > [llength [dict get $groups $home]]} {
          set home $region
        }
      }
      lassign [clock_sink_centroid [dict get $groups $home]] x y
      $gate setLocation $x $y
      incr moved
    }
    dict for {region terms} $groups {
      if {$region eq $home} {
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$region"]
      foreach pin {GATE SCE CLK} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gate getName]_region${region}_clock"]
      [$copy findITerm GCLK] connect $net
      foreach term $terms {
        $term disconnect
        $term connect $net
      }
      lassign [clock_sink_centroid $terms] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr clones
    }
  }
  # Root sinks of each strip behind one buffer at the strip's east end
  set index 0
  foreach strip $strips {
    lassign $strip east low high
    set pins {}
    foreach term [$root getITerms] {
      if {[clock_region_of [$term getInst] $strips] eq $index} {
        lappend pins [get_pins [get_full_name $term]]
      }
    }
    if {[llength $pins] > 0} {
      set x [expr {($east + $halo * $units / 2.0) / $units}]
      set y [expr {($low + $high) / 2.0 / $units}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name strip${index}_clock -net_name strip${index}_clock
      puts [format "clock regions: strip %d (%.1f to %.1f um), %d root sinks behind a buffer at (%.1f, %.1f) um" \
        $index [expr {$low / $units}] [expr {$high / $units}] [llength $pins] $x $y]
    }
    incr index
  }
  puts "clock regions: $clones gate copies, $moved gates moved into their registers' region"
}
