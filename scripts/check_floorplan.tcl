# Holds a placed partition or top to the floorplan and scan targets
# Usage: DEF=placed.def LEF="tech.lef cells.lef ..." BLOCK=scaler_channel SETTINGS=flow/scaler_channel/settings.tcl \
#        openroad -exit -no_init scripts/check_floorplan.tcl
# SETTINGS may list several files, which are sourced in order (a derivative's settings after the base's).

set checks {}
set failed {}

proc report {item ok text} {
  lappend ::checks $item
  if {$ok} {
    puts "check_floorplan: $item: ok, $text"
  } else {
    puts "check_floorplan: $item: FAIL, $text"
    lappend ::failed $item
  }
}

proc finish {} {
  set count [llength $::checks]
  if {[llength $::failed]} {
    puts "check_floorplan: FAIL, [join $::failed {, }] ([llength $::failed] of $count checks on $::design, $::layout)"
    exit 1
  }
  puts "check_floorplan: PASS, $count checks on $::design, $::layout"
  exit 0
}

proc stop {text} {
  puts "check_floorplan: FAIL, $text"
  exit 1
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Inputs
foreach name {DEF LEF BLOCK SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
}
set design $::env(BLOCK)
if {$design ni {scaler_channel scaler_engine}} {
  stop "BLOCK must be scaler_channel or scaler_engine, not $design"
}
foreach path [concat $::env(LEF) [list $::env(DEF)] $::env(SETTINGS)] {
  if {![file readable $path]} {
    stop "$path is missing or unreadable"
  }
}
namespace eval settings {}
foreach path $::env(SETTINGS) {
  if {[catch {namespace eval settings [list source $path]} message]} {
    stop "could not source $path: $message"
  }
}

# The 2x2 derivative's settings name a north and a south row of partitions
if {$design eq "scaler_channel"} {
  set layout "partition"
  set two_rows 0
} elseif {[info exists settings::north_partitions] && [info exists settings::south_partitions]} {
  set layout "two rows of partitions"
  set two_rows 1
} else {
  set layout "one row of partitions"
  set two_rows 0
}

if {[catch {
  foreach lef $::env(LEF) {
    read_lef $lef
  }
  if {[string match *.odb $::env(DEF)]} {
    read_db $::env(DEF)
  } else {
    read_def $::env(DEF)
  }
} message]} {
  stop "could not read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  stop "the layout holds no block named $design"
}
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Rectangles as {x0 y0 x1 y1} in microns
proc rect_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {rect frame} {
  lassign $rect x0 y0 x1 y1
  lassign $frame fx0 fy0 fx1 fy1
  return [list [expr {max($x0, $fx0)}] [expr {max($y0, $fy0)}] [expr {min($x1, $fx1)}] [expr {min($y1, $fy1)}]]
}

# Area of a union of rectangles, by cutting the plane at every edge
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set mx [expr {($x0 + $x1) / 2}]
      set my [expr {($y0 + $y1) / 2}]
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$mx > $rx0 && $mx < $rx1 && $my > $ry0 && $my < $ry1} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

set core_rect [rect_of $core]
set die_rect [rect_of $die]
lassign $core_rect core_x0 core_y0 core_x1 core_y1
lassign $die_rect die_x0 die_y0 die_x1 die_y1

# Macros and their keep-outs: a halo on the instance, or else the flow's hard placement blockages
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macro_rects {}
set keepout_rects {}
foreach inst $macros {
  set rect [rect_of [$inst getBBox]]
  lappend macro_rects $rect
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign $rect x0 y0 x1 y1
    lappend keepout_rects [list [expr {$x0 - [um [$halo xMin]]}] [expr {$y0 - [um [$halo yMin]]}] \
      [expr {$x1 + [um [$halo xMax]]}] [expr {$y1 + [um [$halo yMax]]}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout_rects [rect_of [$blockage getBBox]]
  }
}

# Utilization over the placeable area
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macro_area [union_area [lmap rect $macro_rects {clip $rect $core_rect}]]
set blocked_area [union_area [lmap rect [concat $macro_rects $keepout_rects] {clip $rect $core_rect}]]
set halo_area [expr {$blocked_area - $macro_area}]
set placeable [expr {$core_area - $blocked_area}]
if {$placeable <= 0} {
  stop "no placeable area is left in the core"
}
set utilization [expr {100.0 * $cell_area / $placeable}]
puts [format "check_floorplan: cells %.0f um2, core %.0f um2, macros %.0f um2, keep-outs %.0f um2, placeable %.0f um2" \
  $cell_area $core_area $macro_area $halo_area $placeable]

# The floorplan starts at 52%; placement repair may add up to about 15% of the cells,
# so anything past 60% leaves too little room for the tree and hold repair to route.
set utilization_limit 60.0
report utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of the placeable area (start figure 52%%, limit %.0f%%)" $utilization $utilization_limit]

# Keep-outs: no standard cell inside a macro or its halo
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend intruders "[$inst getName] (unplaced)"
    continue
  }
  set rect [rect_of [$inst getBBox]]
  foreach keepout [concat $macro_rects $keepout_rects] {
    if {[overlaps $rect $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in a macro or keep-out [lrange $intruders 0 4]"

# Band and channel of the two rows
if {$two_rows} {
  if {[llength $settings::north_partitions] != 2 || [llength $settings::south_partitions] != 2} {
    stop "the settings must name two north and two south partitions, west to east"
  }
  foreach name [concat $settings::north_partitions $settings::south_partitions] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      stop "partition $name is not in the layout"
    }
    set partition_rect($name) [rect_of [$inst getBBox]]
  }
  lassign $settings::north_partitions north_west north_east
  lassign $settings::south_partitions south_west south_east
  set band_bottom [tcl::mathfunc::max [lindex $partition_rect($south_west) 3] [lindex $partition_rect($south_east) 3]]
  set band_top [tcl::mathfunc::min [lindex $partition_rect($north_west) 1] [lindex $partition_rect($north_east) 1]]
  set channel_left [tcl::mathfunc::max [lindex $partition_rect($north_west) 2] [lindex $partition_rect($south_west) 2]]
  set channel_right [tcl::mathfunc::min [lindex $partition_rect($north_east) 0] [lindex $partition_rect($south_east) 0]]

  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  if {![info exists settings::slot_width] || ![info exists settings::slot_height]} {
    report slot 0 "the settings set no slot_width or slot_height"
  } else {
    report slot [expr {$die_width <= $settings::slot_width && $die_height <= $settings::slot_height}] \
      [format "die %.2f x %.2f um in a slot of %.2f x %.2f um" $die_width $die_height \
      $settings::slot_width $settings::slot_height]
  }
}

# Pin sides
proc side_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set sides {}
  foreach bpin [$bterm getBPins] {
    lassign [rect_of [$bpin getBBox]] x0 y0 x1 y1
    if {$y0 <= $die_y0} {
      lappend sides south
    } elseif {$y1 >= $die_y1} {
      lappend sides north
    } elseif {$x0 <= $die_x0} {
      lappend sides west
    } elseif {$x1 >= $die_x1} {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  return [lsort -unique $sides]
}

proc pin_center_x {bterm} {
  lassign [rect_of [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}

proc pin_center_y {bterm} {
  lassign [rect_of [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  return [expr {($y0 + $y1) / 2}]
}

set control_ports {^(rst_core_n|rst_reg_n|scan_en|scan_mode|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set sides [side_of $bterm]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set span none
  if {$design eq "scaler_channel"} {
    set wanted south
  } elseif {$two_rows} {
    if {[string match vin* $name] || [regexp $control_ports $name]} {
      set wanted west
      set span band
    } elseif {[string match vout* $name]} {
      set wanted east
      set span band
    } elseif {[string match reg_* $name] || $name eq "clk_reg"} {
      set wanted north
      set span channel
    } elseif {$name eq "clk_core"} {
      set wanted south
    } else {
      lappend misplaced "$name (not a port of the engine)"
      continue
    }
  } elseif {[string match vin* $name]} {
    set wanted west
  } elseif {[string match vout* $name]} {
    set wanted east
  } elseif {[string match reg_* $name]} {
    set wanted north
  } elseif {[regexp {^(clk_core|clk_reg|rst_core_n|rst_reg_n|scan_en|scan_mode|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} $name]} {
    set wanted south
  } else {
    lappend misplaced "$name (not a port of the engine)"
    continue
  }
  if {$sides ne $wanted} {
    lappend misplaced "$name ($sides, wanted $wanted)"
  }
  if {$span eq "band"} {
    set y [pin_center_y $bterm]
    if {$y < $band_bottom || $y > $band_top} {
      lappend misplaced [format "%s (y %.2f outside the band %.2f to %.2f)" $name $y $band_bottom $band_top]
    }
  } elseif {$span eq "channel"} {
    set x [pin_center_x $bterm]
    if {$x < $channel_left || $x > $channel_right} {
      lappend misplaced [format "%s (x %.2f outside the channel %.2f to %.2f)" $name $x $channel_left $channel_right]
    }
  }
}
if {$design eq "scaler_engine"} {
  set clock [$block findBTerm clk_core]
  if {$clock eq "NULL" || [llength [$clock getBPins]] == 0} {
    lappend misplaced "clk_core (no pin)"
  } else {
    set x [expr {[pin_center_x $clock] - $die_x0}]
    set y [expr {[pin_center_y $clock] - $die_y0}]
    set far {}
    if {$x > 100.0} {
      lappend far x
    }
    if {$y > 100.0} {
      lappend far y
    }
    if {[llength $far]} {
      set misplaced [linsert $misplaced 0 [format \
        "clk_core (x %.2f, y %.2f from the corner, not within 100 um of the southwest corner in %s)" \
        $x $y [join $far " and "]]]
    }
  }
}
if {$design eq "scaler_engine" && !$two_rows} {
  set west [$block findInst u_channel1]
  set east [$block findInst u_channel2]
  if {$west ne "NULL" && $east ne "NULL"} {
    set left [um [[$west getBBox] xMax]]
    set right [um [[$east getBBox] xMin]]
    foreach bterm [$block getBTerms] {
      if {[string match reg_* [$bterm getName]]} {
        set x [pin_center_x $bterm]
        if {$x < $left || $x > $right} {
          lappend misplaced "[$bterm getName] (x $x outside the channel $left to $right)"
        }
      }
    }
  }
}
report pin-sides [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 5]"

# Macro orientation and arrangement
proc ordered_by_y {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
}

set arrangement {}
if {$design eq "scaler_channel"} {
  set banks {}
  set coefficients {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      RM_IHPSG13_1P_512x64_c2_bm_bist { lappend banks $inst }
      RM_IHPSG13_1P_64x64_c2_bm_bist { lappend coefficients $inst }
      default { lappend arrangement "[$inst getName] is an unexpected [[$inst getMaster] getName]" }
    }
  }
  if {[llength $banks] != 4 || [llength $coefficients] != 1} {
    lappend arrangement "[llength $banks] line-store and [llength $coefficients] coefficient macros, wanted 4 and 1"
  } else {
    set coefficient [lindex $coefficients 0]
    if {[$coefficient getOrient] ne "R0"} {
      lappend arrangement "[$coefficient getName] is [$coefficient getOrient], wanted R0"
    }
    set banks [ordered_by_y $banks]
    if {[[$coefficient getBBox] yMax] > [[[lindex $banks 0] getBBox] yMin]} {
      lappend arrangement "the coefficient macro is not below the line store"
    }
    # South to north: MX below a strip, R0 above it, then the next pair back to back
    foreach inst $banks wanted {MX R0 MX R0} {
      if {[$inst getOrient] ne $wanted} {
        lappend arrangement "[$inst getName] is [$inst getOrient], wanted $wanted"
      }
    }
    foreach {below above} $banks {
      set strip [um [expr {[[$above getBBox] yMin] - [[$below getBBox] yMax]}]]
      if {$strip <= 0} {
        lappend arrangement "no logic strip between [$below getName] and [$above getName]"
      }
    }
    set gap [um [expr {[[[lindex $banks 2] getBBox] yMin] - [[[lindex $banks 1] getBBox] yMax]}]]
    if {abs($gap) > 1.0} {
      lappend arrangement "the two pairs are $gap um apart, not back to back"
    }
  }
} elseif {$two_rows} {
  # Rows, orientations and order
  foreach names [list $settings::north_partitions $settings::south_partitions] wanted {R0 MX} edge {north south} {
    foreach name $names {
      set inst [$block findInst $name]
      if {[$inst getOrient] ne $wanted} {
        lappend arrangement "$name is [$inst getOrient], wanted $wanted"
      }
      lassign $partition_rect($name) x0 y0 x1 y1
      if {$edge eq "north" && abs($y1 - $core_y1) > 4.0} {
        lappend arrangement "$name does not stand on the north edge of the core"
      }
      if {$edge eq "south" && abs($y0 - $core_y0) > 4.0} {
        lappend arrangement "$name does not stand on the south edge of the core"
      }
    }
    lassign $names west east
    set channel [expr {[lindex $partition_rect($east) 0] - [lindex $partition_rect($west) 2]}]
    if {[lindex $partition_rect($west) 0] >= [lindex $partition_rect($east) 0]} {
      lappend arrangement "$west is not west of $east"
    } elseif {$channel <= 0 || $channel > 40.0} {
      lappend arrangement [format "the channel between %s and %s is %.2f um, wanted above 0 and at most 40" \
        $west $east $channel]
    }
  }

  # Columns
  foreach north $settings::north_partitions south $settings::south_partitions {
    set north_x [lindex $partition_rect($north) 0]
    set south_x [lindex $partition_rect($south) 0]
    if {$north_x != $south_x} {
      lappend arrangement [format "%s at x %.2f is not in the column of %s at x %.2f" $south $south_x $north $north_x]
    }
  }

  set band_faults {}
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    stop "the layout holds no rows"
  }
  set row_height [um [[[lindex $rows 0] getSite] getHeight]]
  set band_height [expr {$band_top - $band_bottom}]
  set band_rows [expr {$band_height / $row_height}]
  if {$band_height <= 0} {
    lappend band_faults "no band between the rows"
  } elseif {[info exists settings::band_rows] && abs($band_rows - $settings::band_rows) > 0.01} {
    lappend band_faults "the settings want $settings::band_rows rows"
  }
  report band [expr {[llength $band_faults] == 0}] [format \
    "y %.2f to %.2f um between the rows, %.2f um high, %.2f rows of %.2f um, channel x %.2f to %.2f um, %d faults %s" \
    $band_bottom $band_top $band_height $band_rows $row_height $channel_left $channel_right \
    [llength $band_faults] $band_faults]
} else {
  set previous ""
  foreach name {u_channel0 u_channel1 u_channel2 u_channel3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend arrangement "$name not found"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      lappend arrangement "$name is [$inst getOrient], wanted R0"
    }
    if {abs([um [[$inst getBBox] yMax]] - $core_y1) > 4.0} {
      lappend arrangement "$name does not stand along the north side of the core"
    }
    if {$previous ne ""} {
      set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$channel <= 0 || $channel > 40.0} {
        lappend arrangement "the channel west of $name is $channel um, wanted above 0 and at most 40"
      }
    }
    set previous $inst
  }
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend arrangement "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend arrangement "[$inst getName] lies outside the core"
  }
}
report macros [expr {[llength $arrangement] == 0}] \
  "[llength $macros] macros, [llength $arrangement] faults [lrange $arrangement 0 5]"

# Scan chains
proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Sinks reached from a net through buffers and inverters: {kind object}
proc chain_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      foreach next [output_nets $inst] {
        lappend found {*}[chain_sinks $next]
      }
    } elseif {[is_scan_flop $inst] && $pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[is_scan_flop $inst] || [[$inst getMaster] isSequential]} {
      continue
    } else {
      lappend found [list other $iterm]
    }
  }
  return $found
}

# The port that clocks a pin, traced back through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists ::clock_of([$net getName])]} {
      return $::clock_of([$net getName])
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set ::clock_of([$net getName]) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return "[$inst getName]"
    }
    set net [$input getNet]
  }
  return "none"
}

proc data_source_clock {inst} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return ""
  }
  set net [$d getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL"} {
      return [clock_source [$source findITerm CLK]]
    }
    return ""
  }
  return ""
}

if {$design eq "scaler_channel"} {
  set chain_count 4
  set chain_clocks {clk_core clk_core clk_core clk_core}
} else {
  set chain_count 19
  set chain_clocks [lrepeat 19 clk_core]
  lset chain_clocks 2 clk_reg
}
set first_stage_pattern {(^|[./])stage1(\$|_reg|$)}
if {[info exists settings::synchronizer_first_stage]} {
  set first_stage_pattern $settings::synchronizer_first_stage
}

set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end_name "scan_out\[$chain\]"
  if {$start eq "NULL" || [$block findBTerm $end_name] eq "NULL"} {
    lappend chain_faults "chain $chain: scan_in or scan_out port missing"
    continue
  }
  if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    lappend chain_faults "more than $chain_count chains"
  }
  set wanted_clock [lindex $chain_clocks $chain]
  set nets [list [$start getNet]]
  set length 0
  set last ""
  set seen [dict create]
  set ended 0
  while {[llength $nets] && !$ended} {
    # Functional fanout is ignored; the chain must go on to exactly one scan input
    set next {}
    foreach net $nets {
      if {$net ne "NULL"} {
        lappend next {*}[lsearch -all -inline -not -index 0 [chain_sinks $net] other]
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain: [llength $next] scan sinks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        if {[$object getName] ne $end_name} {
          lappend chain_faults "chain $chain: ends at [$object getName]"
        }
        set ended 1
      }
      block {
        # A partition's chain: carry on from its matching scan output
        set inst [$object getInst]
        set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set out [$inst findITerm $out_pin]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          lappend chain_faults "chain $chain: [$inst getName]/$out_pin is unconnected"
          break
        }
        if {[dict exists $seen [$inst getName]/$out_pin]} {
          lappend chain_faults "chain $chain: loops through [$inst getName]"
          break
        }
        dict set seen [$inst getName]/$out_pin 1
        set last ""
        set nets [list [$out getNet]]
      }
      flop {
        if {[dict exists $seen [$object getName]]} {
          lappend chain_faults "chain $chain: loops at [$object getName]"
          break
        }
        dict set seen [$object getName] 1
        incr length
        set clock [clock_source [$object findITerm CLK]]
        if {$clock ne $wanted_clock} {
          lappend chain_faults "chain $chain: [$object getName] is clocked by $clock, wanted $wanted_clock"
        }
        set last $object
        set nets [output_nets $object]
      }
    }
  }
  if {!$ended} {
    lappend chain_faults "chain $chain: does not reach $end_name"
  } elseif {$last ne ""} {
    set source [data_source_clock $last]
    if {[regexp $first_stage_pattern [$last getName]] || ($source ne "" && $source ne [clock_source [$last findITerm CLK]])} {
      lappend chain_faults "chain $chain: ends on synchronizer first stage [$last getName]"
    }
  }
  lappend chain_lengths $length
}
report scan-chains [expr {[llength $chain_faults] == 0}] \
  "$chain_count chains of [join $chain_lengths /] scan flops, [llength $chain_faults] faults [lrange $chain_faults 0 5][expr {[llength $chain_faults] > 6 ? " ..." : ""}]"

# Routing layers: the flow's settings, the pins and any routed wire
proc layer_number {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

if {$design eq "scaler_channel"} {
  set top_signal Metal5
  set top_supply TopMetal1
} else {
  set top_signal TopMetal1
  set top_supply TopMetal2
}
set layer_faults {}
foreach {variable wanted} [list max_signal_layer $top_signal] {
  if {![info exists settings::$variable]} {
    lappend layer_faults "the settings set no $variable"
  } elseif {[set settings::$variable] ne $wanted} {
    lappend layer_faults "$variable is [set settings::$variable], wanted $wanted"
  }
}
if {[info exists settings::min_signal_layer] && [layer_number $settings::min_signal_layer] < 1} {
  lappend layer_faults "min_signal_layer $settings::min_signal_layer is no routing layer"
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $limit]} {
        lappend layer_faults "pin [$bterm getName] on $layer"
      }
    }
  }
}

# Routed wires, read from the DEF's text: signal nets up to the signal layer, supplies up to the supply layer
set def_path $::env(DEF)
if {[string match *.odb $def_path]} {
  set def_path [file join [pwd] check_floorplan_[pid].def]
  write_def $def_path
}
set channel [open $def_path r]
set section ""
set wired 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line -> section]} {
    continue
  }
  if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  foreach {- layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
    incr wired
    set limit [expr {$section eq "NETS" ? $top_signal : $top_supply}]
    if {[layer_number $layer] > [layer_number $limit]} {
      lappend layer_faults "[string tolower $section] wire on $layer"
    }
  }
}
close $channel
if {$def_path ne $::env(DEF)} {
  file delete $def_path
}
report routing-layers [expr {[llength $layer_faults] == 0}] \
  "signals up to $top_signal, supplies up to $top_supply, $wired wire segments read, [llength [lsort -unique $layer_faults]] faults [lrange [lsort -unique $layer_faults] 0 5]"

# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um (TM2.bR)
set wide {}
set top_metal2 [$tech findLayer TopMetal2]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $top_metal2} {
        continue
      }
      lassign [rect_of $shape] x0 y0 x1 y1
      if {min($x1 - $x0, $y1 - $y0) > 5.0} {
        lappend wide [list [$net getName] $x0 $y0 $x1 $y1]
      }
    }
  }
}
set spacing_faults {}
for {set i 0} {$i < [llength $wide]} {incr i} {
  lassign [lindex $wide $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $wide]} {incr j} {
    lassign [lindex $wide $j] net_b bx0 by0 bx1 by1
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    if {($run_x > 50.0 && $gap_y > 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0 && $gap_x < 5.0)} {
      lappend spacing_faults [format "%s and %s %.2f um apart at %.1f %.1f" $net_a $net_b \
        [expr {max($gap_x, $gap_y)}] $ax0 $ay0]
    }
  }
}
report topmetal2-spacing [expr {[llength $spacing_faults] == 0}] \
  "[llength $wide] lines wider than 5 um, [llength $spacing_faults] closer than 5 um [lrange $spacing_faults 0 3]"

finish
