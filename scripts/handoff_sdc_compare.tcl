# Port slacks under the stand-alone hand-off constraints against the project's own, one level, mode and corner

# The reference session is the open timer on the layout's DEF with the project's constraints and at_mean_arrival
# that they source, as sign-off times them. The stand-alone session is a plain sta on the routed netlist with
# the hand-off file, started where at_mean_arrival can't be reached, and it writes the table and the verdict.

source $::env(FLOW_SETTINGS)
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set role $::env(HANDOFF_ROLE)
set sdc $::env(HANDOFF_SDC)
set figures $::env(HANDOFF_FIGURES)
set check "handoff_sdc_compare: $block_name $::env(HANDOFF_MODE) $corner"

proc stop {text} {
  puts "$::check: FAIL, $text"
  exit 1
}

# The hand-off file must stand alone
if {$role eq "alone"} {
  if {[file exists /opt/signoff/sdc.tcl]} {
    stop "this session can still read /opt/signoff/sdc.tcl"
  }
  set channel [open $sdc r]
  set text [read $channel]
  close $channel
  foreach word {signoff source} {
    if {[regexp -nocase -line "^.*$word.*\$" $text line]} {
      stop "[file tail $sdc] names '$word': $line"
    }
  }
  set pin_names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
  if {![llength $pin_names]} {
    stop "[file tail $sdc] sets no reference pin"
  }
}

# Cells, macros or partition of the corner alone
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_[dict get $view_macro_corners $corner].lib
}
if {[info exists partition_master]} {
  read_liberty $partition_views/${partition_master}_$corner.lib
}

if {$role eq "alone"} {
  read_verilog $::env(FLOW_OUT)/final.v
  link_design $block_name
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $::env(FLOW_OUT)/final.def
}

# Wires before the constraints, so that at_mean_arrival measures the routed tree, and again after them, as sign-off
# reads them
read_spef $::env(HANDOFF_SPEF)
if {$role eq "reference"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
  stop "[file tail $sdc] could not be read: $message"
}
read_spef $::env(HANDOFF_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {$role eq "alone"} {
  foreach item $pin_names {
    regexp {\{([^\}]*)\}} $item - name
    if {[llength [get_pins -quiet $name]] != 1} {
      stop "reference pin $name is not in the netlist"
    }
  }
}

# Worst setup and hold slack from each input and to each output, by the clock at the path's end
set rows {}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_full_name $port]
  set side [dict get {input -from output -to} $direction]
  set slacks {}
  foreach delay {max min} {
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set key [list $name $direction [expr {$clock eq "" ? "none" : [get_name $clock]}]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $key $delay] || $slack < [dict get $slacks $key $delay]} {
        dict set slacks $key $delay $slack
      }
    }
  }
  if {![dict size $slacks]} {
    dict set rows [list $name $direction -] {}
  }
  dict for {key values} $slacks {
    dict set rows $key $values
  }
}
set channel [open $figures.new w]
dict for {key values} $rows {
  puts $channel [list {*}$key [expr {[dict exists $values max] ? [dict get $values max] : "-"}] \
    [expr {[dict exists $values min] ? [dict get $values min] : "-"}]]
}
close $channel
file rename -force $figures.new $figures
if {$role eq "reference"} {
  puts "$check: reference figures of [dict size $rows] port rows written"
  exit
}

# Table and verdict
proc load_figures {file} {
  set channel [open $file r]
  set found {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 5} {
      stop "unparsed line in $file: $line"
    }
    dict set found [lrange $line 0 2] [lrange $line 3 4]
  }
  close $channel
  return $found
}
set reference [load_figures $::env(HANDOFF_REFERENCE)]
set alone [load_figures $figures]
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set table [open $::env(HANDOFF_TABLE).new w]
puts $table [format "%-18s %-4s %-9s %10s %10s %10s %10s %8s  %s" port dir clock "setup ref" "setup" "hold ref" "hold" "diff ps" ""]
set compared 0
set ports {}
set largest 0.0
set failures {}
set untimed {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $alone]]] {
  lassign $key name direction clock
  if {$clock eq "-"} {
    if {[dict exists $reference $key] && [dict exists $alone $key]} {
      lappend untimed $name
      continue
    }
  }
  set verdict ""
  set difference ""
  if {![dict exists $reference $key] || ![dict exists $alone $key]} {
    set verdict "missing in the [expr {[dict exists $reference $key] ? {stand-alone} : {reference}}] session"
    set values {- - - -}
  } else {
    lassign [dict get $reference $key] setup_reference hold_reference
    lassign [dict get $alone $key] setup_alone hold_alone
    set values [list $setup_reference $setup_alone $hold_reference $hold_alone]
    foreach {from to} $values {
      if {$from eq "-" && $to eq "-"} {
        continue
      }
      if {$from eq "-" || $to eq "-"} {
        set verdict "missing in the [expr {$from eq "-" ? {reference} : {stand-alone}}] session"
        continue
      }
      set gap [expr {abs($to - $from) * 1000.0}]
      incr compared
      set largest [expr {max($largest, $gap)}]
      if {$difference eq "" || $gap > $difference} {
        set difference $gap
      }
    }
    if {$verdict eq "" && $difference ne "" && $difference > $tolerance} {
      set verdict "differs"
    }
  }
  lappend ports $name
  if {$verdict ne ""} {
    lappend failures "$name ($clock): $verdict"
    set verdict "FAIL, $verdict"
  }
  if {$difference ne ""} {
    set difference [format %.3f $difference]
  }
  puts $table [format "%-18s %-4s %-9s %10s %10s %10s %10s %8s  %s" $name [dict get {input in output out} $direction] $clock \
    {*}$values $difference $verdict]
}
close $table
file rename -force $::env(HANDOFF_TABLE).new $::env(HANDOFF_TABLE)

set summary "[llength [lsort -unique $ports]] ports, $compared slacks, largest difference [format %.3f $largest] ps"
if {[llength $untimed]} {
  puts "$check: no timed path at [join $untimed {, }]"
}
if {!$compared} {
  lappend failures "no slack was compared"
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "$check: $failure"
  }
  puts "$check: FAIL, $summary, [llength $failures] port paths differ by more than $tolerance ps or are missing"
  exit 1
}
puts "$check: PASS, $summary, tolerance $tolerance ps"
