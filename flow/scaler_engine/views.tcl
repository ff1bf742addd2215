# Hand-off views of the routed top: the abstract, or the timing model of one corner

source $::env(FLOW_SETTINGS)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $block_lefs {
  read_lef $lef
}

# One corner alone, with the partitions by their own model of the same corner, so that no arc takes
# another corner's delays
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
read_liberty $partition_views/${partition_master}_$corner.lib

read_db $::env(FLOW_OUT)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Rectangles of a LEF's PIN section, as {layer xmin ymin xmax ymax} in database units
proc lef_pin_shapes {text name} {
  set shapes {}
  if {![regexp "\n  PIN [string map {\[ \\\[ \] \\\]} $name]\n(.*?)\n  END " $text - section]} {
    return $shapes
  }
  set layer ""
  foreach line [split $section "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line - layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line - x0 y0 x1 y1]} {
      lappend shapes [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]
    }
  }
  return $shapes
}

proc covered {shape shapes} {
  lassign $shape layer x0 y0 x1 y1
  foreach other $shapes {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if {$other_layer eq $layer && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
      return 1
    }
  }
  return 0
}

proc lef_number {dbu} {
  return [format %g [ord::dbu_to_microns $dbu]]
}

if {[info exists ::env(VIEW_ABSTRACT)]} {
  set lef $out/$block_name.lef
  write_abstract_lef -bloat_occupied_layers $lef.raw
  set channel [open $lef.raw r]
  set text [read $channel]
  close $channel

  # Signal pins: each port once, on an edge of the die
  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set shapes [lef_pin_shapes $text $name]
    if {[llength $shapes] == 0} {
      error "abstract: no pin $name"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set edge [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" :
      $y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : ""}]
    if {$edge eq ""} {
      error "abstract: pin $name lies inside the die"
    }
    dict incr edges "$edge $layer"
  }
  dict for {place count} $edges {
    puts "abstract: signal pins $place $count"
  }

  # Supply pins: the ring and every TopMetal2 shape of each supply net, added where the abstract lacks them.
  # The abstract takes only the shapes that the grid declared as pins.
  set supply_sections {}
  foreach net_name $supply_nets {
    set net [$block findNet $net_name]
    set shapes [lef_pin_shapes $text $net_name]
    set written [llength $shapes]
    set wanted 0
    set added 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[$box getWireShapeType] ne "RING" && $layer ne "TopMetal2"} {
          continue
        }
        incr wanted
        set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![covered $shape $shapes]} {
          lappend shapes $shape
          incr added
        }
      }
    }
    if {$wanted == 0} {
      error "abstract: $net_name has no ring or TopMetal2 shape"
    }
    puts "abstract: $net_name pin shapes $written written, ring and TopMetal2 shapes $wanted, $added added"
    set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    set section "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
    foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
      append section "      LAYER $layer ;\n"
      foreach shape $shapes {
        if {[lindex $shape 0] eq $layer} {
          append section "        RECT  [join [lmap value [lrange $shape 1 end] {lef_number $value}]] ;\n"
        }
      }
    }
    append section "    END\n  END $net_name\n"
    regsub "\n  PIN $net_name\n.*?\n  END $net_name\n" $text "\n" text
    append supply_sections $section
  }
  if {![regsub "\n  OBS\n" $text "\n$supply_sections  OBS\n" text]} {
    error "abstract: no obstruction section"
  }

  # Obstructions: every layer that the top's wires, its grid, its cells or the partitions occupy
  set used {}
  set decoder [odb::dbWireDecoder]
  set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set used [[$box getTechLayer] getName] 1
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $path_ops} {
        dict set used [[$decoder getLayer] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach obstruction [[$inst getMaster] getObstructions] {
      dict set used [[$obstruction getTechLayer] getName] 1
    }
  }
  regexp {\n  OBS\n(.*?)\n  END\n} $text - obstructions
  set blocked [lmap {- layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {set layer}]
  foreach layer [dict keys $used] {
    if {$layer ni $blocked} {
      error "abstract: $layer is used but not blocked"
    }
  }
  puts "abstract: obstructions on [join $blocked {, }]"

  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $lef.raw
}

# Constraints without the band's driving cells, and the top's wires scaled to the corner's extraction bound
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${block_name}_$corner $out/${block_name}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3
