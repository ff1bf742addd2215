# The core clock's path from its pin to each partition's clock pin in a routed top: each stage's place, the
# wire from the stage before, and the slew and arrival at its input. One corner a session; late at slow, early
# at fast.
#
# Environment: PLATFORM_DIR, CLIMB_VIEWS (partition abstract and Liberty), CLIMB_CORNER, CLIMB_DEF,
# CLIMB_SPEF (scaled as sign-off scales it), CLIMB_SDC

proc stop {text} {
  puts "clock_climb: FAIL, $text"
  exit 1
}

foreach name {PLATFORM_DIR CLIMB_VIEWS CLIMB_CORNER CLIMB_DEF CLIMB_SPEF CLIMB_SDC} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set views $::env(CLIMB_VIEWS)
set corner $::env(CLIMB_CORNER)
if {![dict exists {slow_1p08V_125C max fast_1p32V_m40C min} $corner]} {
  stop "no corner $corner"
}
set late [expr {$corner eq "slow_1p08V_125C"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/scaler_channel.lef
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
read_liberty $views/scaler_channel_${corner}.lib
read_def $::env(CLIMB_DEF)
read_spef $::env(CLIMB_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ::clock_tree_built 1
read_sdc $::env(CLIMB_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set arrival_property [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]
set slew_property [expr {$late ? "slew_max_rise" : "slew_min_rise"}]

proc place_of {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

foreach name {u_channel0 u_channel1 u_channel2 u_channel3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "no partition $name"
  }
  set iterm [$inst findITerm clk_core]
  set stages {}
  while {1} {
    lappend stages $iterm
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "[[$iterm getInst] getName] has no clock net"
    }
    set port ""
    foreach bterm [$net getBTerms] {
      set port $bterm
    }
    if {$port ne ""} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $stages] > 64} {
      stop "the clock path of $name does not lead back to a port through buffers"
    }
    set iterm [$driver findITerm A]
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set previous [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  puts [format "clock_climb: %s %s from %s at %.1f %.1f um" $corner $name [$port getName] {*}$previous]
  foreach stage [lreverse $stages] {
    set here [place_of $stage]
    set reach [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set pin [get_pins [[$stage getInst] getName]/[[$stage getMTerm] getName]]
    puts [format "clock_climb: %s %-34s %-14s at %7.1f %7.1f um, %6.1f um on, slew %.3f ns, arrival %.3f ns" \
      $corner [get_full_name $pin] [[[$stage getInst] getMaster] getName] {*}$here $reach \
      [get_property $pin $slew_property] [get_property $pin $arrival_property]]
    set previous $here
  }
}
puts "clock_climb: PASS, $corner traced"
