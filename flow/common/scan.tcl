# Mux-D scan: flops swapped for their scan twins, chains stitched by location

# Replace each flop by its scan twin; the test input waits for stitching
proc scan_swap {twins enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "scan enable net $enable_port not found"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $twins $master_name]]
    if {$twin eq "NULL"} {
      error "scan twin [dict get $twins $master_name] not found"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
  }

  # Clock gates that synthesis added have their test enable tied off
  set gates 0
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || ![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$sce getNet]
    if {$net eq $enable} {
      continue
    }
    $sce disconnect
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      # a tie cell that now drives nothing
      foreach driver [$net getITerms] {
        odb::dbInst_destroy [$driver getInst]
      }
    }
    $sce connect $enable
    incr gates
  }
  puts "scan: $swapped flops swapped, $gates clock gates moved to $enable_port"
  return $swapped
}

# Order cells along a U: up the west half of the region and back down the east half
proc scan_u_order {cells} {
  set xs [lsort -integer [lmap item $cells {lindex $item 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band $::scan_band
  set up {}
  set down {}
  foreach item $cells {
    lassign $item name x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      # alternate direction every band, so the chain snakes
      lappend up [list $name [expr {$row % 2 ? -$x : $x}] $row]
    } else {
      lappend down [list $name [expr {$row % 2 ? $x : -$x}] $row]
    }
  }
  set up [lsort -integer -index 2 [lsort -integer -index 1 $up]]
  set down [lsort -decreasing -integer -index 2 [lsort -integer -index 1 $down]]
  return [concat [lmap item $up {lindex $item 0}] [lmap item $down {lindex $item 0}]]
}

# Stitch CHAINS chains by location, scan_in[i] to scan_out[i], each in its own slice from west to east
proc scan_stitch {chains in_port out_port avoid_last} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] $x $y]
  }
  set count [llength $cells]
  if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
  }
  set cells [lsort -integer -index 1 $cells]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set order [scan_u_order [lrange $cells $first $last]]

    # A chain never ends on a synchronizer's first stage
    if {[regexp $avoid_last [lindex $order end]]} {
      set index [llength $order]
      while {[incr index -1] >= 0 && [regexp $avoid_last [lindex $order $index]]} {}
      if {$index < 0} {
        error "scan: chain $chain holds only synchronizer stages"
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    set in_term [$block findBTerm "${in_port}\[$chain\]"]
    set out_term [$block findBTerm "${out_port}\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan ports ${in_port}\[$chain\] or ${out_port}\[$chain\] not found"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${in_port}_${chain}_port"]
      $in_term connect $previous
    }
    foreach name $order {
      set inst [$block findInst $name]
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_[$inst getId]"]
        $q connect $previous
      }
    }

    # The output port leaves its tie cell for the chain's last flop
    set out_net [$out_term getNet]
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {![string match *tie* [[$inst getMaster] getName]]} {
          error "scan: ${out_port}\[$chain\] is driven by [$inst getName], not by a tie cell"
        }
        odb::dbInst_destroy $inst
      }
      $out_term disconnect
      odb::dbNet_destroy $out_net
    }
    $out_term connect $previous
    lappend lengths [llength $order]
  }
  puts "scan: $count flops in $chains chains of [join $lengths {, }]"
}
