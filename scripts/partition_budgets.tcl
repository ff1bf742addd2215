# Port budgets of the partition as the routed top sees them: for each pin of the four copies, the arrival
# (inputs) or required time (outputs) at the pin against the copy's mean register clock, in the terms of the
# partition's constraints. One corner a session; max at slow, min at fast.
#
# Environment: PLATFORM_DIR, BUDGET_VIEWS (partition abstract and Liberty), BUDGET_CORNER, BUDGET_DEF,
# BUDGET_SPEF (scaled as sign-off scales it), BUDGET_SDC, BUDGET_OUT (a .csv).

proc stop {text} {
  puts "partition_budgets: FAIL, $text"
  exit 1
}

set platform $::env(PLATFORM_DIR)
set views $::env(BUDGET_VIEWS)
set corner $::env(BUDGET_CORNER)
set delay [dict get {slow_1p08V_125C max fast_1p32V_m40C min} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/scaler_channel.lef
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
read_liberty $views/scaler_channel_${corner}.lib
read_def $::env(BUDGET_DEF)
read_spef $::env(BUDGET_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk_core] period]
set uncertainty [dict get {max 0.3 min 0.05} $delay]

# Mean register clock of a copy: the arrival at its clock pin and the mean of the model's clock-tree paths
source [file join [file dirname [info script]] .. flow scaler_engine clock.tcl]
proc copy_mean {copy} {
  set pin [get_pins $copy/clk_core]
  set arrival [get_property $pin [expr {$::delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  set slew [get_property $pin [expr {$::delay eq "max" ? "slew_max_rise" : "slew_min_rise"}]]
  lassign [model_tree_path $::views/scaler_channel_$::corner.lib clk_core $slew] shortest longest
  return [expr {$arrival + ($shortest + $longest) / 2.0}]
}

# One path through a pin, as {arrival slack} at the pin, from the report's JSON
proc pin_path {pin} {
  sta::redirect_string_begin
  report_checks -path_delay $::delay -through $pin -format json -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {"slack":\s*([-0-9.e+]+)} $text -> slack]} {
    return {}
  }
  set name [get_full_name $pin]
  set at [string first "\"pin\": \"$name\"" $text]
  if {$at < 0 || ![regexp -start $at {"arrival":\s*([-0-9.e+]+)} $text -> arrival]} {
    stop "no arrival at $name in its path"
  }
  return [list [expr {$arrival * 1e9}] [expr {$slack * 1e9}]]
}

set out [open $::env(BUDGET_OUT) w]
puts $out "copy,pin,direction,corner,arrival_ns,slack_ns,budget_ns"
set count 0
foreach copy {u_channel0 u_channel1 u_channel2 u_channel3} {
  set mean [copy_mean $copy]
  foreach pin [get_pins $copy/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$name in {clk_core scan_en scan_mode}} {
      continue
    }
    set path [pin_path $pin]
    if {$path eq {}} {
      continue
    }
    lassign $path arrival slack
    # Inputs: the delay after the mean clock. Outputs: the delay that the top needs after the pin.
    if {$direction eq "input"} {
      set budget [expr {$arrival - $mean}]
    } elseif {$delay eq "max"} {
      set budget [expr {$mean + $period - $uncertainty - ($arrival + $slack)}]
    } else {
      set budget [expr {$mean + $uncertainty - ($arrival - $slack)}]
    }
    puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%.3f" $copy $name $direction $corner $arrival $slack $budget]
    incr count
  }
}
close $out
if {$count == 0} {
  stop "no path reached a partition pin"
}
puts "partition_budgets: $count pins at $corner in $::env(BUDGET_OUT)"
