# Final database and DEF of the routed top (120 MHz grade), after a sizing round for slew on sign-off's wires

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/$block_name/constraints.tcl

read_db $::env(FLOW_OUT)/6_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/layers.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The routed wires as sign-off times them: the nominal extraction with its capacitance scaled at each corner
proc read_signoff_wires {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set nominal $::env(FLOW_OUT)/$name.spef
  write_spef $nominal
  foreach {corner scale} $::signoff_rc_scales {
    set channel [open $nominal r]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text "*C_UNIT [expr {$scale}] \\2" text]} {
      error "slew: $nominal has no *C_UNIT line"
    }
    set channel [open $::env(FLOW_OUT)/${name}_$corner.spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner $corner $::env(FLOW_OUT)/${name}_$corner.spef
  }
}

# Pins whose slew is over the share of the grade's limit, read from the timer's violator report
proc slow_pins {share} {
  set_max_transition -data_path [expr {$::transition_limit * $share}] [get_clocks {clk_core clk_reg}]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition -data_path $::transition_limit [get_clocks {clk_core clk_reg}]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The next size of a cell of the same function, or nothing
proc larger_master {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+?)_([0-9]+)$} [$master getName] -> kind drive]} {
    return NULL
  }
  set best NULL
  foreach candidate {1 2 4 8 16} {
    if {$candidate > $drive} {
      set next [[ord::get_db] findMaster ${kind}_$candidate]
      if {$next ne "NULL" && [lsearch -exact $::dont_use_cells ${kind}_$candidate] < 0} {
        return $next
      }
    }
  }
  return $best
}

# Sign-off's slew limit is the constraints' transition limit on the data paths. The flow repaired slew with
# margin on nominal wires, but sign-off times the slow corner on 1.12 times their capacitance, so a few long
# nets end just over the limit. The driver of each net with a pin over 95% of the limit on those wires is sized
# up one step, the cells are legalized, and the nets of every cell that changed or moved are routed again.
read_signoff_wires 6_route_nominal
set antennas_before [check_antennas]
set before [slow_pins 0.95]
puts "slew: [llength $before] pins over 95% of $transition_limit ns on sign-off's wires"
set resized {}
set swaps {}
foreach name $before {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [$inst isBlock] || [$inst isDoNotTouch] || [lsearch -exact $resized $inst] >= 0} {
      continue
    }
    set larger [larger_master [$inst getMaster]]
    if {$larger eq "NULL"} {
      puts "slew: [$inst getName] ([[$inst getMaster] getName]) has no larger size"
      continue
    }
    puts "slew: [$inst getName] [[$inst getMaster] getName] to [$larger getName], for $name"
    lappend resized $inst
    lappend swaps $inst $larger
  }
}

# Only the resized cells may move: the rest is locked while they are legalized
if {[llength $resized] > 0} {
  set placement [placement_record]
  remove_fillers
  global_route -start_incremental
  foreach {inst larger} $swaps {
    $inst swapMaster $larger
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $resized $inst] >= 0 || ([dict exists $placement $name]
        && [lrange [dict get $placement $name] 1 2] ne [$inst getLocation])} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
          lappend changed $net
        }
      }
    }
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "slew: [llength $resized] cells sized up, [llength $changed] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_OUT)/finish_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  set report [open $::env(FLOW_OUT)/finish_drc.rpt r]
  set faults [regexp -all -line {^violation type} [read $report]]
  close $report
  set antennas [check_antennas]
  puts "slew route: $faults router markers, $antennas antenna violations ($antennas_before in the routed database)"
  if {$antennas > $antennas_before} {
    incr faults [expr {$antennas - $antennas_before}]
  }
  filler_placement $filler_cells
  global_connect
  if {$faults > 0} {
    error "slew: the route leaves $faults router markers and new antenna violations"
  }
  read_signoff_wires final_nominal
  set after [slow_pins 1.0]
  puts "slew: [llength $after] pins over $transition_limit ns on sign-off's wires after the round"
}

check_placement -verbose
check_macros
check_supplies $supply_nets

write_verilog $::env(FLOW_OUT)/final.v
write_def $::env(FLOW_OUT)/final.def
write_db $::env(FLOW_OUT)/final.odb

# Parasitics of the top's own nets, for the hand-off views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
