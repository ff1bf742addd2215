# Flat engine for the own timing checks: both levels' final netlists, both corners, extracted parasitics
#
# Environment, all optional:
#   PLATFORM_DIR                         copied platform (build/platform)
#   ENGINE_NETLIST, CHANNEL_NETLIST      final netlists (build/scaler_engine/final.v, build/scaler_channel/final.v)
#   ENGINE_SPEF_SLOW, ENGINE_SPEF_FAST   top parasitics (build/signoff/scaler_engine/parasitics/*slow*.spef, *fast*)
#   CHANNEL_SPEF_SLOW, CHANNEL_SPEF_FAST partition parasitics (build/signoff/scaler_channel/parasitics/...)
#   ENGINE_SDC                           constraints/scaler_engine.func.sdc
#   ENGINE_SIGNOFF, CHANNEL_SIGNOFF      sign-off runs whose parasitics are read (build/signoff/scaler_engine, ...)
#   ENGINE_NAME, CHANNEL_NAME            names that those runs must carry (scaler_engine, scaler_channel)
#   CHECK_PERIOD                         core period that the constraints must give, in ns (10.0)
#   FLAT_CORNERS                         corners to load ("slow fast")
# A caller sets check_name and defines proc stop {text} before sourcing this file.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "$what $path is missing, unreadable or empty"
  }
  return $path
}

# One parasitics file of a level and corner, from the environment or sign-off's output
proc parasitics {level corner} {
  set variable [string toupper "${level}_SPEF_$corner"]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [readable $::env($variable) "$variable:"]
  }
  set folder [setting [string toupper ${level}]_SIGNOFF build/signoff/scaler_$level]/parasitics
  set found [glob -nocomplain -directory $folder *${corner}*.spef]
  if {[llength $found] != 1} {
    stop "expected one $corner parasitics file in $folder, found [llength $found] (set $variable)"
  }
  return [readable [lindex $found 0] "$corner parasitics"]
}

set platform [setting PLATFORM_DIR build/platform]
set engine_netlist [readable [setting ENGINE_NETLIST build/scaler_engine/final.v] "top netlist"]
set channel_netlist [readable [setting CHANNEL_NETLIST build/scaler_channel/final.v] "partition netlist"]
set engine_sdc [readable [setting ENGINE_SDC constraints/scaler_engine.func.sdc] "top constraints"]
set expected_period [setting CHECK_PERIOD 10.0]

# The sign-off runs read must be the ones named, run at the expected core period. The report's first "name" is
# the run's own, and its figures hold the period.
foreach level {engine channel} {
  set folder [setting [string toupper $level]_SIGNOFF build/signoff/scaler_$level]
  set report [readable $folder/report.json "sign-off report of the $level"]
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set expected [setting [string toupper $level]_NAME scaler_$level]
  if {![regexp {"name":\s*"([^"]*)"} $text -> name]} {
    stop "$report names no run"
  }
  if {$name ne $expected} {
    stop "$report is the report of $name, not of $expected"
  }
  if {![regexp {"period_clk_core_ns":\s*(?:\{[^\}]*?"value":\s*)?([-0-9.eE+]+)} $text -> figure]} {
    stop "$report gives no core period"
  }
  if {abs($figure - $expected_period) > 0.0005} {
    stop "$report was run at a core period of $figure ns, not $expected_period ns"
  }
}

set channels {u_channel0 u_channel1 u_channel2 u_channel3}
set corners [setting FLAT_CORNERS {slow fast}]
# Cell and SRAM Liberty of each corner; the SRAMs are characterized at -55 C for the fast one
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
foreach corner $corners {
  if {![dict exists $libraries $corner]} {
    stop "unknown corner $corner in FLAT_CORNERS"
  }
}
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
array set spef {}
foreach corner $corners {
  set spef(engine,$corner) [parasitics engine $corner]
  set spef(channel,$corner) [parasitics channel $corner]
}

# Cells and macros; the partition is read as its netlist, never as an abstract
foreach lef [concat [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] \
    [lmap macro $macros {set macro $platform/lef/$macro.lef}]] {
  read_lef [readable $lef LEF]
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $libraries $corner] cells suffix
  read_liberty -corner $corner [readable $platform/lib/$cells.lib Liberty]
  foreach macro $macros {
    read_liberty -corner $corner [readable $platform/lib/${macro}_$suffix.lib Liberty]
  }
}

# The top first, so that the partition's module replaces any empty declaration in it
if {[catch {
  read_verilog $engine_netlist
  read_verilog $channel_netlist
  link_design -hier scaler_engine
} message]} {
  stop "the netlists do not link: $message"
}
set block [ord::get_db_block]
foreach channel $channels {
  if {[llength [get_cells -quiet $channel/*]] == 0} {
    stop "$channel has no cells after linking; is the partition netlist its module?"
  }
}

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::spef(engine,$corner)
    foreach channel $::channels {
      read_spef -corner $corner -path $channel $::spef(channel,$corner)
    }
  }
}

# Port budgets count from the mean arrival of the built tree, which needs the parasitics,
# and loads set by the constraints are only timed right once the parasitics are read again
if {[catch {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $engine_sdc
  read_parasitics
} message]} {
  stop "parasitics or constraints could not be read: $message"
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]
if {abs($period - $expected_period) > 0.0005} {
  stop "$engine_sdc gives clk_core a period of $period ns, not the expected $expected_period ns"
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The specification's 5% on-chip variation, whatever the constraints say
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

puts [format "%s: %d cells, netlists %s and %s, clk_core %s ns" $check_name [llength [get_cells -hierarchical *]] \
  $engine_netlist $channel_netlist $period]
foreach corner $corners {
  puts "$check_name: $corner parasitics $spef(engine,$corner), $spef(channel,$corner) under $channels"
}
