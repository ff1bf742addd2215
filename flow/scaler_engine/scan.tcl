# Top-level chains: each on one clock, stitched by location; the partitions' chains pass through on their own ports

# Scan flops of the top by clock domain, as {name x y}
proc scan_cells_of {clock} {
  set block [ord::get_db_block]
  set cells {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] $x $y]
  }
  return $cells
}

# Wire one chain from scan_in[chain] through ORDER to scan_out[chain]
proc scan_connect {chain order} {
  set block [ord::get_db_block]
  set avoid_last $::synchronizer_first_stage

  # A chain never ends on a synchronizer's first stage
  if {[regexp $avoid_last [lindex $order end]]} {
    set index [llength $order]
    while {[incr index -1] >= 0 && [regexp $avoid_last [lindex $order $index]]} {}
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set in_term [$block findBTerm "$::scan_in_port\[$chain\]"]
  set out_term [$block findBTerm "$::scan_out_port\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan ports of chain $chain not found"
  }
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::scan_in_port\_${chain}_port"]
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
        error "scan: $::scan_out_port\[$chain\] is driven by [$inst getName], not by a tie cell"
      }
      odb::dbInst_destroy $inst
    }
    $out_term disconnect
    odb::dbNet_destroy $out_net
  }
  $out_term connect $previous
  return [llength $order]
}

proc scan_stitch_top {} {
  set core [scan_cells_of $::clock_port]
  set register [scan_cells_of $::register_clock_port]
  set all 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]} {
      incr all
    }
  }
  if {[llength $core] + [llength $register] != $all} {
    error "scan: $all scan flops, but [llength $core] on $::clock_port and [llength $register] on $::register_clock_port"
  }

  # Core flops split at the median x into a west and an east chain
  set core [lsort -integer -index 1 $core]
  set half [expr {[llength $core] / 2}]
  set lengths {}
  foreach chain $::scan_core_chains cells [list [lrange $core 0 [expr {$half - 1}]] [lrange $core $half end]] {
    lappend lengths [scan_connect $chain [scan_u_order $cells]]
  }
  lappend lengths [scan_connect $::scan_register_chain [scan_u_order $register]]
  puts "scan: $all flops in chains [join $::scan_core_chains {, }] ($::clock_port) and $::scan_register_chain ($::register_clock_port) of [join $lengths {, }]"
}
