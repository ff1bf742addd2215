# Spare-cell clusters for metal-only changes
#
# Each cluster stands at a fixed place on a grid over the regions given, in rows of at most
# spare_row_width. Gate inputs and the flops' data pins hang on tie-low cells of at most spare_tie_fanout
# loads each, and the flops' reset pins on a tie-high cell, so a change only moves pins between nets. The
# flops are scan flops on the core clock and in the chains, so they are clocked and tested like any other
# register until a change takes one.

# Row pieces inside REGIONS as {x0 y0 x1 y1 orient site_width row_origin}, with hard blockages cut out.
# Soft blockages stay open: a region that holds one asks for spares there.
proc spare_row_segments {regions} {
  set block [ord::get_db_block]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pieces {}
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$ry0 <= $y0 && $y1 <= $ry1 && [$box xMin] < $rx1 && $rx0 < [$box xMax]} {
        lappend pieces [list [expr {max([$box xMin], $rx0)}] [expr {min([$box xMax], $rx1)}]]
      }
    }
    foreach blockage [$block getBlockages] {
      set cut [$blockage getBBox]
      if {[$blockage isSoft] || [$cut yMin] >= $y1 || [$cut yMax] <= $y0} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {[$cut xMin] > $x0} {
          lappend kept [list $x0 [expr {min($x1, [$cut xMin])}]]
        }
        if {[$cut xMax] < $x1} {
          lappend kept [list [expr {max($x0, [$cut xMax])}] $x1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 > $x0} {
        lappend segments [list $x0 $y0 $x1 $y1 [$row getOrient] [$row getSpacing] [$box xMin]]
      }
    }
  }
  return $segments
}

# Nearest place for a cluster WIDTH wide and ROWS rows tall near (X, Y), as {x {y orient} ...}, or {}
proc spare_snap {segments x y width rows} {
  set by_row {}
  foreach segment $segments {
    dict lappend by_row [lindex $segment 1] $segment
  }
  set best {}
  set best_distance 1e30
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 orient step origin
    set first [expr {$origin + (($x0 - $origin + $step - 1) / $step) * $step}]
    set last [expr {$origin + (($x1 - $width - $origin) / $step) * $step}]
    if {$last < $first} {
      continue
    }
    set left [expr {$origin + (($x - $width / 2 - $origin) / $step) * $step}]
    set left [expr {min(max($left, $first), $last)}]
    set distance [expr {abs($left + $width / 2 - $x) + abs($y0 + $rows * ($y1 - $y0) / 2 - $y)}]
    if {$distance >= $best_distance} {
      continue
    }

    # Every row of the cluster needs a piece that holds it
    set place [list $left [list $y0 $orient]]
    for {set row 1} {$row < $rows} {incr row} {
      set row_y [expr {$y0 + $row * ($y1 - $y0)}]
      set found {}
      foreach other [expr {[dict exists $by_row $row_y] ? [dict get $by_row $row_y] : {}}] {
        lassign $other ox0 - ox1 - other_orient
        if {$ox0 <= $left && $left + $width <= $ox1} {
          set found [list $row_y $other_orient]
          break
        }
      }
      if {$found eq {}} {
        break
      }
      lappend place $found
    }
    if {[llength $place] == $rows + 1} {
      set best_distance $distance
      set best $place
    }
  }
  return $best
}

# The core as a region in um
proc spare_core_region {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]]
}

# Places and wires the clusters over REGIONS ({x0 y0 x1 y1} in um); returns the number of clusters
proc insert_spares {regions} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pitch [expr {round($::spare_pitch * $units)}]
  set fanout $::spare_tie_fanout
  set regions [lmap region $regions {lmap value $region {expr {round($value * $units)}}}]

  # Cluster content: gates, flops, then ties
  set gates {}
  foreach {name count} $::spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      lappend gates $name
    }
  }
  set flops [lrepeat $::spare_flop_count $::spare_flop]
  set low_pins [llength $flops]
  foreach name $gates {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr low_pins
      }
    }
  }
  set low_ties [expr {($low_pins + $fanout - 1) / $fanout}]
  set high_ties [expr {([llength $flops] + $fanout - 1) / $fanout}]
  set masters [concat $flops $gates [lrepeat $low_ties $::spare_tie_low] [lrepeat $high_ties $::spare_tie_high]]

  # Rows of the cluster, filled in order up to the row width
  set row_width [expr {round($::spare_row_width * $units)}]
  set layout {{}}
  set used 0
  set width 0
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    set cell_width [$master getWidth]
    if {$used > 0 && $used + $cell_width > $row_width} {
      lappend layout {}
      set used 0
    }
    lset layout end [concat [lindex $layout end] [list $name]]
    incr used $cell_width
    set width [expr {max($width, $used)}]
  }
  set rows [llength $layout]

  # Grid points over each region, each moved to the nearest rows that hold a cluster; points that land
  # within half a pitch of a cluster already placed are dropped
  set places {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set segments [spare_row_segments [list $region]]
    set columns [expr {max(1, ($x1 - $x0 + $pitch - 1) / $pitch)}]
    set lines [expr {max(1, ($y1 - $y0 + $pitch - 1) / $pitch)}]
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {$y0 + ($y1 - $y0 - ($lines - 1) * $pitch) / 2 + $line * $pitch}]
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($x1 - $x0 - ($columns - 1) * $pitch) / 2 + $column * $pitch}]
        set place [spare_snap $segments $x $y $width $rows]
        if {$place eq {}} {
          continue
        }
        set near 0
        foreach other $places {
          if {abs([lindex $place 0] - [lindex $other 0]) + abs([lindex $place 1 0] - [lindex $other 1 0]) < $pitch / 2} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend places $place
        }
      }
    }
  }

  set clock_net [[$block findBTerm $::clock_port] getNet]
  set enable_net [[$block findBTerm $::scan_enable_port] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: no net on $::clock_port or $::scan_enable_port"
  }

  set cluster 0
  foreach place $places {
    set prefix [format "%s%02d" $::spare_prefix $cluster]
    set lows {}
    set highs {}
    for {set index 0} {$index < $low_ties} {incr index} {
      lappend lows [odb::dbNet_create $block ${prefix}_low_$index]
    }
    for {set index 0} {$index < $high_ties} {incr index} {
      lappend highs [odb::dbNet_create $block ${prefix}_high_$index]
    }

    # Cells row by row, left to right, each input on its net
    set kinds {}
    set low_loads 0
    set high_loads 0
    foreach names $layout row [lrange $place 1 end] {
      set x [lindex $place 0]
      lassign $row y orient
      foreach name $names {
        set kind [regsub {_[0-9]+$} [regsub {^sg13g2_} $name {}] {}]
        dict incr kinds $kind
        set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_[expr {[dict get $kinds $kind] - 1}]]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          set pin [$mterm getName]
          if {$name eq $::spare_tie_low} {
            if {[$mterm getIoType] eq "OUTPUT"} {
              $iterm connect [lindex $lows [expr {[dict get $kinds $kind] - 1}]]
            }
            continue
          }
          if {$name eq $::spare_tie_high} {
            if {[$mterm getIoType] eq "OUTPUT"} {
              $iterm connect [lindex $highs [expr {[dict get $kinds $kind] - 1}]]
            }
            continue
          }
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {$name eq $::spare_flop && $pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$name eq $::spare_flop && $pin eq "SCE"} {
            $iterm connect $enable_net
          } elseif {$name eq $::spare_flop && $pin eq "RESET_B"} {
            $iterm connect [lindex $highs [expr {$high_loads / $fanout}]]
            incr high_loads
          } elseif {$name eq $::spare_flop && $pin eq "SCD"} {
            # Stitched into a chain at placement
          } else {
            $iterm connect [lindex $lows [expr {$low_loads / $fanout}]]
            incr low_loads
          }
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"
              && !($name eq $::spare_flop && [$mterm getName] eq "SCD")} {
            error "spares: [$inst getName]/[$mterm getName] is left open"
          }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$name ne $::spare_flop} {
          $inst setDoNotTouch 1
        }
        incr x [[$inst getMaster] getWidth]
      }
    }
    foreach net [concat $lows $highs] {
      $net setDoNotTouch 1
    }
    incr cluster
  }
  global_connect
  puts [format "spares: %d clusters of %d gates, %d flops, %d tie-low and %d tie-high cells, %d rows of %.2f um, pitch %.1f um" \
    $cluster [llength $gates] [llength $flops] $low_ties $high_ties $rows [expr {double($width) / $units}] $::spare_pitch]
  return $cluster
}
