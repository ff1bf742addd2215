# The core clock pin's load, and the chip's clock driver that the routed top needs
# Usage: $(call PNR_RUN,scripts/clock_input.tcl,LOG)   (inputs as in scripts/flat_design.tcl, and below)
#   CLOCK_INPUT_OUT       folder for each session's log (build/2x2/clock_input)
#   CLOCK_INPUT_DRIVERS   candidate drivers on clk_core, strongest first (sg13g2_buf_8 ... sg13g2_buf_1)
#   TOP_LIBERTY           the top's hand-off Liberty (build/2x2/handoff/scaler_engine)
#   TOP_VIEW_WIRES        the top's own parasitics that its Liberty was written from (build/2x2/scaler_engine/views)
#   ENGINE_DEF, BASE_DEF  routed tops whose clock pin is described (build/2x2/scaler_engine/final.def,
#                         build/scaler_engine/final.def)
#   PARTITION_LEF         partition abstract for reading those layouts

set insertion_limit 5.1
set skew_limit 0.7
set clock_slew_limit 150

proc stop {text} {
  puts "clock_input: FAIL, $text"
  exit 1
}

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

proc number {text what} {
  if {![string is double -strict $text]} {
    stop "$what is not a number: '$text'"
  }
  return $text
}

set drivers [setting CLOCK_INPUT_DRIVERS {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set session [setting CLOCK_INPUT_SESSION ""]

# Each corner gets a session of its own, since arrivals are read over all loaded corners at once, and each
# layout one more, since a session holds one design
if {$session eq ""} {
  set out [setting CLOCK_INPUT_OUT build/2x2/clock_input]
  file mkdir $out
  set threads [setting THREADS 4]
  set outputs [dict create]
  foreach session {layout_2x2 layout_base slow typ fast} {
    set ::env(CLOCK_INPUT_SESSION) $session
    set status 0
    if {[catch {exec [info nameofexecutable] -threads $threads -no_splash -no_init -exit [info script] 2>@1} output]} {
      set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
    }
    set channel [open $out/$session.log w]
    puts $channel $output
    close $channel
    foreach line [split $output \n] {
      if {[string match "clock_input:*" $line]} {
        puts $line
      }
    }
    if {$status != 0 || ![regexp -line "^clock_input: $session done$" $output]} {
      if {![regexp -line {^clock_input: FAIL} $output]} {
        puts [join [lrange [split $output \n] end-15 end] \n]
      }
      stop "the $session session ended with status $status (log $out/$session.log)"
    }
    dict set outputs $session $output
  }

  # Pin load at each corner
  puts "clock_input:"
  puts "clock_input: capacitance at clk_core (pF), sign-off's wire and the root buffer's pin against the top's Liberty"
  puts [format "clock_input: %-6s %8s %9s %9s %9s %9s %9s %14s" corner Liberty rise wire root together \
    "short fF" "on views' wire"]
  foreach corner {slow typ fast} {
    set output [dict get $outputs $corner]
    if {![regexp -line "^clock_input: $corner clk_core capacitance (\\S+) pF in the top's Liberty \\(rise (\\S+)," \
          $output -> liberty rise]
        || ![regexp -line "^clock_input: $corner wire (\\S+) pF in sign-off's parasitics, root buffer \\S+ \\(\\S+\\) (\\S+) pF" \
          $output -> wire root]
        || ![regexp -line "^clock_input: $corner wire \\S+ pF in the parasitics of the top's views, with the root buffer (\\S+) pF" \
          $output -> view_sum]} {
      stop "the $corner session's capacitance lines could not be read"
    }
    foreach value [list $liberty $rise $wire $root $view_sum] {
      number $value "a $corner capacitance"
    }
    set together [expr {$wire + $root}]
    puts [format "clock_input: %-6s %8.4f %9.6f %9.6f %9.6f %9.6f %9.3f %14.6f" $corner $liberty $rise $wire $root \
      $together [expr {($liberty - $together) * 1000}] $view_sum]
  }

  # Each driver's figures and verdict
  set pattern {^clock_input: %s %s root slew (\S+) ns \(pin (\S+) ns; limits (\S+) ns root, (\S+) ns pin\),\
    insertion (\S+) ns, skew (\S+) ns over (\d+) registers, register clock pins up to (\S+) ps,\
    SRAM clock pins up to (\S+) ps, (\d+) pins over their Liberty max_transition$}
  puts "clock_input:"
  puts "clock_input: chip driver on clk_core, late slews and arrivals; root slew and insertion in ns, register slews in ps"
  puts [format "clock_input: %-13s %9s %9s %9s %9s %9s %9s %9s  %s" driver "root slow" "ins slow" "skew slow" \
    "ins fast" "skew fast" "reg typ" "reg slow" verdict]
  set passed {}
  foreach driver $drivers {
    set misses {}
    foreach corner {slow typ fast} {
      if {![regexp -line [format $pattern $corner $driver] [dict get $outputs $corner] -> \
          root_slew pin_slew root_limit pin_limit insertion skew registers register_slew sram_slew over]} {
        stop "the $corner session's line for $driver could not be read"
      }
      foreach value [list $root_slew $pin_slew $root_limit $pin_limit $insertion $skew $register_slew $sram_slew] {
        number $value "a $corner figure of $driver"
      }
      set figure($corner,root) $root_slew
      set figure($corner,insertion) $insertion
      set figure($corner,skew) $skew
      set figure($corner,register) $register_slew
      if {$root_slew > $root_limit || $root_slew > $pin_limit} {
        lappend misses "$corner root slew $root_slew ns"
      }
      if {$over > 0} {
        lappend misses "$corner $over pins over max_transition"
      }
    }
    foreach corner {slow fast} {
      if {$figure($corner,insertion) > $insertion_limit} {
        lappend misses "$corner insertion $figure($corner,insertion) ns"
      }
      if {$figure($corner,skew) > $skew_limit} {
        lappend misses "$corner skew $figure($corner,skew) ns"
      }
    }
    if {$figure(typ,register) > $clock_slew_limit} {
      lappend misses "typical register clock slew $figure(typ,register) ps"
    }
    if {[llength $misses] == 0} {
      lappend passed $driver
    }
    puts [format "clock_input: %-13s %9.3f %9.3f %9.3f %9.3f %9.3f %9.1f %9.1f  %s" $driver $figure(slow,root) \
      $figure(slow,insertion) $figure(slow,skew) $figure(fast,insertion) $figure(fast,skew) $figure(typ,register) \
      $figure(slow,register) [expr {[llength $misses] ? "over: [join $misses {, }]" : "within"}]]
  }

  # The pin's arrangement in both tops
  puts "clock_input:"
  foreach top {2x2 base} {
    if {![regexp -line "^clock_input: $top clk_core (.*)$" [dict get $outputs layout_$top] -> description]} {
      stop "the $top layout's pin line could not be read"
    }
    puts "clock_input: $top clk_core $description"
  }

  if {[llength $passed] == 0} {
    stop "no driver keeps the engine within its limits ([join $drivers {, }])"
  }
  # The weakest driver that passes must not follow one that misses
  set weakest [lindex $passed end]
  set stronger [lrange $drivers 0 [lsearch -exact $drivers $weakest]]
  if {$stronger ne $passed} {
    stop "the drivers within the limits ([join $passed {, }]) are not all of the strongest"
  }
  puts "clock_input: requirement, the chip drives clk_core at least as strongly as $weakest\
    (insertion $insertion_limit ns, skew $skew_limit ns, register clock slew $clock_slew_limit ps at typical)"
  puts "clock_input: PASS, [llength $drivers] drivers measured, weakest within the limits $weakest"
  exit 0
}

# Pin, loads and routed wire of clk_core in a routed top
if {[string match layout_* $session]} {
  set top [string range $session 7 end]
  set platform [setting PLATFORM_DIR build/platform]
  set def [dict get [list 2x2 [setting ENGINE_DEF build/2x2/scaler_engine/final.def] \
    base [setting BASE_DEF build/scaler_engine/final.def]] $top]
  foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
      [setting PARTITION_LEF build/scaler_channel/views/scaler_channel.lef]] {
    read_lef [readable $lef LEF]
  }
  read_liberty [readable $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib Liberty]
  read_def [readable $def layout]
  set block [ord::get_db_block]

  set bterm [$block findBTerm clk_core]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    stop "$def has no clk_core pin"
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pin_layer [[$box getTechLayer] getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    stop "clk_core is not routed in $def"
  }

  # Routed length by layer, as the centre lines of the segments
  set lengths [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      dict incr lengths [[$path_shape cget -layer] getName] [expr {max($width, $height) - min($width, $height)}]
    }
  }
  set total 0
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [ord::dbu_to_microns [dict get $lengths $layer]]
    set total [expr {$total + $length}]
    lappend parts [format "%s %.1f" $layer $length]
  }

  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set apart [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set master [[[$iterm getInst] getMaster] getName]
    set cell [get_lib_cells -quiet */$master]
    set kind [expr {$cell ne "" && [get_property $cell is_buffer] ? "a buffer" : "not a buffer"}]
    lappend loads [list $apart "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($master, $kind)\
      at [format {%.2f %.2f} $x $y] um, [format %.1f $apart] um from the pin"]
  }
  if {[llength $loads] == 0} {
    stop "clk_core drives no cell in $def"
  }
  set loads [lsort -real -index 0 $loads]
  puts [format "clock_input: %s clk_core %s pin at %.2f %.2f um drives %d load%s, first %s, over %.1f um of routed wire (%s)" \
    $top $pin_layer $pin_x $pin_y [llength $loads] [expr {[llength $loads] == 1 ? "" : "s"}] \
    [lindex $loads 0 1] $total [join $parts {, }]]
  puts "clock_input: $session done"
  exit 0
}

if {![dict exists $corner_names $session]} {
  stop "no session $session"
}
set corner $session
set corner_name [dict get $corner_names $corner]

# Flat engine at one corner, loaded as scripts/flat_design.tcl loads it, with the typical corner added
set platform [setting PLATFORM_DIR build/platform]
set engine_netlist [readable [setting ENGINE_NETLIST build/scaler_engine/final.v] "top netlist"]
set channel_netlist [readable [setting CHANNEL_NETLIST build/scaler_channel/final.v] "partition netlist"]
set engine_sdc [readable [setting ENGINE_SDC constraints/scaler_engine.func.sdc] "top constraints"]
set expected_period [setting CHECK_PERIOD 10.0]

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
  set found [glob -nocomplain -directory $folder/parasitics *${corner_name}*.spef]
  if {[llength $found] != 1} {
    stop "expected one $corner parasitics file in $folder/parasitics, found [llength $found]"
  }
  set spef($level) [readable [lindex $found 0] "$corner parasitics"]
}

# Cell and SRAM Liberty; the SRAMs are characterized at -55 C for the fast corner
set cell_liberty [readable $platform/lib/sg13g2_stdcell_$corner_name.lib Liberty]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set channels {u_channel0 u_channel1 u_channel2 u_channel3}
foreach lef [concat [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] \
    [lmap macro $macros {set macro $platform/lef/$macro.lef}]] {
  read_lef [readable $lef LEF]
}
define_corners $corner
read_liberty -corner $corner $cell_liberty
foreach macro $macros {
  read_liberty -corner $corner [readable $platform/lib/${macro}_$sram_suffix.lib Liberty]
}
if {[catch {
  read_verilog $engine_netlist
  read_verilog $channel_netlist
  link_design -hier scaler_engine
} message]} {
  stop "the netlists do not link: $message"
}
foreach channel $channels {
  if {[llength [get_cells -quiet $channel/*]] == 0} {
    stop "$channel has no cells after linking; is the partition netlist its module?"
  }
}

proc read_parasitics {} {
  read_spef -corner $::corner $::spef(engine)
  foreach channel $::channels {
    read_spef -corner $::corner -path $channel $::spef(channel)
  }
}

# The constraints' mean arrivals need the parasitics, and their loads are timed right once these are read again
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
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
puts "clock_input: $corner flat engine, [llength [get_cells -hierarchical *]] cells, parasitics $spef(engine) and\
  $spef(channel) under $channels"

# An attribute of one pin in a Liberty file, or the library's default where the pin has none
proc liberty_attribute {path cell pin attribute} {
  set channel [open [readable $path Liberty] r]
  set text [read $channel]
  close $channel
  if {![regexp -nocase {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]
      || ![regexp {time_unit\s*:\s*"1ns"} $text]} {
    stop "$path is not in pF and ns"
  }
  if {![regexp -indices "\n\\s*cell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*\\\{" $text cell_at]} {
    stop "$path has no cell $cell"
  }
  set start [lindex $cell_at 1]
  if {![regexp -start $start -indices "\n\\s*pin\\s*\\(\\s*\"?$pin\"?\\s*\\)\\s*\\\{" $text pin_at]} {
    stop "$path has no pin $pin in $cell"
  }
  if {[regexp -start $start -indices "\n\\s*cell\\s*\\(" $text next_cell] && [lindex $next_cell 0] < [lindex $pin_at 0]} {
    stop "$path has no pin $pin in $cell"
  }
  # The pin's own attributes stand before its first group or its end
  set start [expr {[lindex $pin_at 1] + 1}]
  if {![regexp -start $start -indices {[{}]} $text brace]} {
    stop "$path ends inside pin $pin of $cell"
  }
  set body [string range $text $start [expr {[lindex $brace 0] - 1}]]
  if {[regexp "(?:^|\n)\\s*$attribute\\s*:\\s*(\[^;\\s\]+)\\s*;" $body -> value]} {
    return [number $value "$attribute of $cell/$pin in $path"]
  }
  if {[regexp "\n\\s*default_$attribute\\s*:\\s*(\[^;\\s\]+)\\s*;" $text -> value]} {
    return [number $value "default_$attribute in $path"]
  }
  stop "$path gives $cell/$pin no $attribute"
}

# Total wire capacitance of a net in a SPEF, in pF
proc spef_wire {path net} {
  set channel [open [readable $path parasitics] r]
  set unit ""
  set index ""
  set wire ""
  while {[gets $channel line] >= 0} {
    if {$unit eq ""} {
      regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit
      continue
    }
    if {$index eq "" && [regexp "^(\\*\\d+)\\s+$net\$" $line -> index]} {
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total] && ($name eq $net || $name eq $index)} {
      set wire $total
      break
    }
  }
  close $channel
  if {[string toupper $unit] ne "PF" || $wire eq ""} {
    stop "$path gives no $net net in pF"
  }
  return [expr {[number $wire "$net capacitance in $path"] * [number $scale "C_UNIT of $path"]}]
}

# Pin load as the top's Liberty gives it, against the wire as timed here and the root buffer's pin
set top_liberty [file join [setting TOP_LIBERTY build/2x2/handoff/scaler_engine] scaler_engine_$corner_name.lib]
set liberty_cap [liberty_attribute $top_liberty scaler_engine clk_core capacitance]
set liberty_rise [liberty_attribute $top_liberty scaler_engine clk_core rise_capacitance]
set liberty_fall [liberty_attribute $top_liberty scaler_engine clk_core fall_capacitance]
set pin_limit [liberty_attribute $top_liberty scaler_engine clk_core max_transition]
puts [format "clock_input: %s clk_core capacitance %.4f pF in the top's Liberty (rise %.6f, fall %.6f), max_transition %.4f ns" \
  $corner $liberty_cap $liberty_rise $liberty_fall $pin_limit]

set port [get_ports clk_core]
set net [get_nets clk_core]
set root_pins [get_pins -quiet -of_objects $net -filter "direction == input"]
if {[llength $root_pins] != 1} {
  stop "clk_core drives [llength $root_pins] pins, not one root buffer"
}
set root [lindex $root_pins 0]
set root_name [get_full_name $root]
set root_cell [get_property [get_cells -of_objects $root] ref_name]
set root_limit [liberty_attribute $cell_liberty $root_cell [get_property $root lib_pin_name] max_transition]
set scene [sta::cmd_scene]
set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
set root_cap [expr {[$net pin_capacitance $scene max] * 1e12}]
set sum [expr {$wire + $root_cap}]
puts [format "clock_input: %s wire %.6f pF in sign-off's parasitics, root buffer %s (%s) %.6f pF, together %.6f pF,\
  %.3f fF under the Liberty's rise figure" $corner $wire $root_name $root_cell $root_cap $sum \
  [expr {($liberty_rise - $sum) * 1000}]]
set view_wire [spef_wire [file join [setting TOP_VIEW_WIRES build/2x2/scaler_engine/views] final_$corner_name.spef] clk_core]
puts [format "clock_input: %s wire %.6f pF in the parasitics of the top's views, with the root buffer %.6f pF" \
  $corner $view_wire [expr {$view_wire + $root_cap}]]

# Register and SRAM clock pins, split as scripts/clock_tree_report.tcl splits them
set sinks {}
set macro_pins {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  } else {
    lappend macro_pins $pin
  }
}
if {[llength $sinks] == 0 || [llength $macro_pins] == 0} {
  stop "$corner: [llength $sinks] registers and [llength $macro_pins] SRAM clock pins on clk_core"
}

proc late_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    stop "$::corner: no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

foreach driver $drivers {
  if {[llength [get_lib_cells -quiet */$driver]] != 1} {
    stop "$corner: no cell $driver in $cell_liberty"
  }
  if {[catch {set_driving_cell -lib_cell $driver -pin X $port} message]} {
    stop "$corner: $driver cannot drive clk_core: $message"
  }

  # Insertion and skew exactly as the own clock-tree check takes them: the late rising arrival at both ends
  set latest ""
  set earliest ""
  set register_slew 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      stop "$corner: no clock arrival at [get_full_name $pin] with $driver"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    set register_slew [expr {max($register_slew, [late_slew $pin])}]
  }
  set sram_slew 0
  foreach pin $macro_pins {
    set sram_slew [expr {max($sram_slew, [late_slew $pin])}]
  }
  set over [sta::max_slew_violation_count]
  puts [format "clock_input: %s %s root slew %.3f ns (pin %.3f ns; limits %.3f ns root, %.3f ns pin),\
    insertion %.3f ns, skew %.3f ns over %d registers, register clock pins up to %.1f ps,\
    SRAM clock pins up to %.1f ps, %d pins over their Liberty max_transition" $corner $driver [late_slew $root] \
    [late_slew $port] $root_limit $pin_limit $latest [expr {$latest - $earliest}] [llength $sinks] \
    [expr {$register_slew * 1000}] [expr {$sram_slew * 1000}] $over]
}
puts "clock_input: $corner done"
