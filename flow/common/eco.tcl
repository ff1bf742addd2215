# Metal-only changes on the spare cells of a routed level
#
# A change file holds one edit a line, applied in order; '#' starts a comment.
#
#   gate NAME KIND [SPARE]  NAME stands for a free spare of KIND (inv, nand2, nor2, a21oi, o21ai, a22oi, xor2,
#                           buf, dlygate4sd3, sdfrbpq, and mux2 at the top): the one named, or else the nearest;
#                           the spare keeps its name
#   net NAME                adds a net
#   connect INST/PIN NET    moves the pin onto NET; INST may be a gate's NAME
#   disconnect INST/PIN     leaves the pin open, which only an output may stay at the end
#
# NET is a net's name, or @INST/PIN for the net on that pin in the base database. A spare is free while its
# inputs hang on its own cluster's tie nets and its output is open, or for a flop feeds only the scan chain.
# Each gate takes the free spare whose distance to the nearest pin of every net that it joins adds up least.

proc change_error {line message} {
  error "eco: change line $line: $message"
}

# Edits as {line command words...}, checked for form and for the names they use
proc read_change {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set edits {}
  set gates [dict create]
  set new_nets [dict create]
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] == 0} {
      continue
    }
    set command [lindex $words 0]
    set arity [dict create gate {3 4} net 2 connect 3 disconnect 2]
    if {![dict exists $arity $command]} {
      change_error $number "unknown edit '$command'"
    }
    if {[llength $words] ni [dict get $arity $command]} {
      change_error $number "'$command' takes [join [lmap count [dict get $arity $command] {expr {$count - 1}}] { or }] words"
    }
    switch $command {
      gate {
        lassign $words - name kind
        if {[dict exists $gates $name] || [[ord::get_db_block] findInst $name] ne "NULL"} {
          change_error $number "gate $name is already a name"
        }
        dict set gates $name $kind
      }
      net {
        set name [lindex $words 1]
        if {[dict exists $new_nets $name] || [[ord::get_db_block] findNet $name] ne "NULL"} {
          change_error $number "net $name exists"
        }
        dict set new_nets $name 1
      }
    }
    lappend edits [list $number {*}$words]
  }
  if {[llength $edits] == 0} {
    error "eco: $path holds no edit"
  }
  return $edits
}

proc spare_kinds {} {
  set kinds [dict create]
  set ties [list $::spare_tie_low $::spare_tie_high]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $ties && [regexp "^${::spare_prefix}\\d+_(\[A-Za-z0-9\]+)_\\d+\$" [$inst getName] - kind]} {
      dict set kinds $kind 1
    }
  }
  return [dict keys $kinds]
}

# A flop's clock, scan enable and scan data belong to the chain, not to the change
proc chain_pin {inst pin} {
  return [expr {[[$inst getMaster] getName] eq $::spare_flop && $pin in {CLK SCE SCD}}]
}

proc spare_is_free {inst} {
  if {![regexp "^(${::spare_prefix}\\d+)_" [$inst getName] - cluster]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {[chain_pin $inst [$mterm getName]]} {
        continue
      }
      if {$net eq "NULL" || ![regexp "^${cluster}_(low|high)_\\d+\$" [$net getName]]} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    if {[$inst getMaster] ne [[ord::get_db] findMaster $::spare_flop]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [[$load getMTerm] getName] ne "SCD"} {
        return 0
      }
    }
  }
  return 1
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_pin {line reference} {
  set cut [string last / $reference]
  if {$cut <= 0 || $cut == [string length $reference] - 1} {
    change_error $line "'$reference' is not INST/PIN"
  }
  return [list [string range $reference 0 [expr {$cut - 1}]] [string range $reference [expr {$cut + 1}] end]]
}

# The base database's instance terminal of INST/PIN
proc base_iterm {line reference} {
  lassign [split_pin $line $reference] name pin
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    change_error $line "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    change_error $line "$name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Instances by their names in the database, gates by theirs, and @INST/PIN as the net on that pin before the
# change
proc resolve_names {edits} {
  set gates [dict create]
  set resolved {}
  foreach edit $edits {
    lassign $edit line command first second
    if {$command eq "gate"} {
      dict set gates $first 1
    }
    if {$command ni {connect disconnect}} {
      lappend resolved $edit
      continue
    }
    lassign [split_pin $line $first] name pin
    if {![dict exists $gates $name]} {
      set iterm [base_iterm $line $first]
      lset edit 2 "[[$iterm getInst] getName]/$pin"
    }
    if {$command eq "connect" && [string index $second 0] eq "@"} {
      set net [[base_iterm $line [string range $second 1 end]] getNet]
      if {$net eq "NULL"} {
        change_error $line "$second is on no net"
      }
      lset edit 3 [$net getName]
    }
    lappend resolved $edit
  }
  return $resolved
}

# Net of every pin that the change moves, as {INST/PIN net}, an open pin as {}
proc final_pins {edits} {
  set pins [dict create]
  foreach edit $edits {
    lassign $edit line command reference net
    switch $command {
      connect { dict set pins $reference $net }
      disconnect { dict set pins $reference {} }
    }
  }
  return $pins
}

# Places of the pins on NET once the change is made, but for GATE's own and those of gates not yet mapped
proc net_places {net gate moved mapping} {
  set places {}
  set block [ord::get_db_block]
  set base [$block findNet $net]
  if {$base ne "NULL"} {
    foreach iterm [$base getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $moved "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        continue
      }
      lappend places [instance_centre $inst]
    }
    foreach bterm [$base getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict for {reference target} $moved {
    if {$target ne $net} {
      continue
    }
    set name [lindex [split_pin 0 $reference] 0]
    if {$name eq $gate} {
      continue
    }
    if {[dict exists $mapping $name]} {
      lappend places [instance_centre [dict get $mapping $name]]
    } elseif {[$block findInst $name] ne "NULL"} {
      lappend places [instance_centre [$block findInst $name]]
    }
  }
  return $places
}

# Sum over the nets that a gate joins of the distance from the spare to the net's nearest pin
proc spare_distance {inst groups} {
  lassign [instance_centre $inst] x y
  set distance 0
  foreach places $groups {
    set nearest {}
    foreach place $places {
      set length [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$nearest eq {} || $length < $nearest} {
        set nearest $length
      }
    }
    incr distance $nearest
  }
  return $distance
}

# Gate name to spare instance; gates whose nets lead only to unmapped gates wait for a later round
proc map_gates {edits} {
  set gates {}
  set chosen [dict create]
  foreach edit $edits {
    if {[lindex $edit 1] eq "gate"} {
      lappend gates [lindex $edit 0] [lindex $edit 2] [lindex $edit 3]
      if {[llength $edit] == 5} {
        dict set chosen [lindex $edit 2] [lindex $edit 4]
      }
    }
  }
  set kinds [spare_kinds]
  set moved [final_pins $edits]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set mapping [dict create]
  set claimed [dict create]
  set waiting $gates
  while {[llength $waiting] > 0} {
    set later {}
    foreach {line gate kind} $waiting {
      if {$kind ni $kinds} {
        change_error $line "no spare kind $kind (kinds: [lsort $kinds])"
      }
      set nets {}
      dict for {reference net} $moved {
        if {[lindex [split_pin $line $reference] 0] eq $gate && $net ne {}} {
          lappend nets $net
        }
      }
      set groups {}
      foreach net [lsort -unique $nets] {
        set places [net_places $net $gate $moved $mapping]
        if {[llength $places] > 0} {
          lappend groups $places
        }
      }
      if {[llength $groups] == 0} {
        lappend later $line $gate $kind
        continue
      }
      set best NULL
      set best_distance 0
      set named NULL
      set named_distance 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${::spare_prefix}\\d+_${kind}_\\d+\$" [$inst getName]] || [dict exists $claimed [$inst getName]]
            || ![spare_is_free $inst]} {
          continue
        }
        set distance [spare_distance $inst $groups]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
        if {[dict exists $chosen $gate] && [$inst getName] eq [dict get $chosen $gate]} {
          set named $inst
          set named_distance $distance
        }
      }
      if {$best eq "NULL"} {
        change_error $line "no free spare of kind $kind is left"
      }
      if {[dict exists $chosen $gate]} {
        if {$named eq "NULL"} {
          change_error $line "[dict get $chosen $gate] is no free spare of kind $kind"
        }
        puts [format "eco gate: %s takes %s as named; the nearest free %s is %s, %.2f um from its nets against %.2f" \
          $gate [$named getName] $kind [$best getName] [expr {$best_distance / $units}] [expr {$named_distance / $units}]]
        set best $named
        set best_distance $named_distance
      }
      dict set mapping $gate $best
      dict set claimed [$best getName] 1
      lassign [instance_centre $best] x y
      puts [format "eco gate: %s is %s (%s) at %.2f %.2f um, %.2f um from its nets' nearest pins" $gate [$best getName] \
        [[$best getMaster] getName] [expr {$x / $units}] [expr {$y / $units}] [expr {$best_distance / $units}]]
    }
    if {[llength $later] == [llength $waiting]} {
      change_error [lindex $later 0] "gate [lindex $later 1] joins no net with a placed pin"
    }
    set waiting $later
  }
  return $mapping
}

# dont_touch is lifted from the cells and nets that the change edits, and put back by restore_dont_touch
proc lift_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::eco_dont_touch $object
  }
}

proc restore_dont_touch {} {
  foreach object $::eco_dont_touch {
    $object setDoNotTouch 1
  }
  set ::eco_dont_touch {}
}

proc change_iterm {line reference mapping} {
  lassign [split_pin $line $reference] name pin
  if {[dict exists $mapping $name]} {
    set reference "[[dict get $mapping $name] getName]/$pin"
  }
  set iterm [base_iterm $line $reference]
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    change_error $line "$reference is a supply pin"
  }
  return $iterm
}

# Applies the change; returns the nets whose pins changed
proc apply_change {edits} {
  set ::eco_dont_touch {}
  set edits [resolve_names $edits]
  set mapping [map_gates $edits]
  set block [ord::get_db_block]
  set nets [dict create]
  set insts [dict create]
  foreach edit $edits {
    lassign $edit line command first second
    switch $command {
      net {
        odb::dbNet_create $block $first
        puts "eco net: $first"
      }
      connect - disconnect {
        set iterm [change_iterm $line $first $mapping]
        set inst [$iterm getInst]
        lift_dont_touch $inst
        dict set insts [$inst getName] $inst
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          lift_dont_touch $old
          dict set nets [$old getName] 1
          $iterm disconnect
        }
        set text "eco $command: [$inst getName]/[[$iterm getMTerm] getName] from [expr {$old eq "NULL" ? "open" : [$old getName]}]"
        if {$command eq "connect"} {
          set net [$block findNet $second]
          if {$net eq "NULL"} {
            change_error $line "no net $second"
          }
          if {[$net isSpecial]} {
            change_error $line "$second is a supply net"
          }
          lift_dont_touch $net
          $iterm connect $net
          dict set nets $second 1
          append text " to $second"
        }
        puts $text
      }
    }
  }

  # Every input driven, every changed net driven once, and nets left with no pin taken out
  set faults {}
  dict for {name inst} $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"
          && !([chain_pin $inst [$mterm getName]])} {
        lappend faults "input $name/[$mterm getName] is open"
      }
    }
  }
  set changed {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers + $loads == 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco net: $name has no pin left and is removed"
      set ::eco_dont_touch [lsearch -all -inline -not -exact $::eco_dont_touch $net]
      odb::dbNet_destroy $net
      continue
    }
    if {$drivers != 1} {
      lappend faults "net $name has $drivers drivers"
    }
    if {$loads == 0} {
      puts "eco net: $name drives nothing"
    }
    lappend changed $net
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "eco fault: $fault"
    }
    error "eco: the change leaves [llength $faults] faults"
  }

  # The changed nets are routed anew
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $mapping] spares taken, [llength $changed] nets to route again: [lsort [lmap net $changed {$net getName}]]"
  return $changed
}

# Master, place, orientation and status of every cell
proc placement_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}

proc check_placement_kept {before} {
  set after [placement_record]
  set faults 0
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      puts "eco placement: $name was added"
      incr faults
    } elseif {[dict get $before $name] ne $place} {
      puts "eco placement: $name was [dict get $before $name], is $place"
      incr faults
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      puts "eco placement: $name was removed"
      incr faults
    }
  }
  if {$faults > 0} {
    error "eco: $faults cells were added, removed, resized or moved"
  }
  puts "eco placement: [dict size $after] cells, none added, removed, resized or moved"
}

proc route_change {drc_report} {
  detailed_route -output_drc $drc_report -bridge_antennas \
    -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer
  set report [open $drc_report r]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  set antennas [check_antennas]
  puts "eco route: $markers router markers, $antennas antenna violations"
  return [expr {$markers + $antennas}]
}
