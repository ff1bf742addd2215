# Core clock insertion delay and skew from the clk_core pin over every register of the engine, partitions included
# Usage: openroad -exit -no_init scripts/clock_tree_report.tcl   (inputs as in scripts/flat_design.tcl)

set check_name clock_tree
set insertion_limit 5.1
set skew_limit 0.7

proc stop {text} {
  puts "clock_tree: FAIL, $text"
  exit 1
}

# Arrivals can only be read over all loaded corners at once, so each corner gets a session of its own
if {![info exists ::env(FLAT_CORNERS)] || [llength $::env(FLAT_CORNERS)] != 1} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set failures 0
  set figures {}
  foreach corner {slow fast} {
    set ::env(FLAT_CORNERS) $corner
    set status 0
    if {[catch {exec [info nameofexecutable] -threads $threads -no_splash -no_init -exit [info script] 2>@1} output]} {
      set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
    }
    set found 0
    foreach line [split $output \n] {
      if {[string match "clock_tree:*" $line]} {
        puts $line
      }
      if {[regexp "^clock_tree: $corner insertion (\\S+) ns, skew (\\S+) ns" $line -> insertion skew]} {
        set found 1
        lappend figures "$corner insertion $insertion ns skew $skew ns"
      }
    }
    if {$status != 0 || !$found} {
      incr failures
      if {!$found} {
        puts "clock_tree: $corner session ended with status $status and no figures:"
        puts [join [lrange [split $output \n] end-15 end] \n]
      }
    }
  }
  if {$failures} {
    puts "clock_tree: FAIL ([expr {[llength $figures] ? [join $figures {, }] : "no figures"}])"
    exit 1
  }
  puts "clock_tree: PASS ([join $figures {, }]; limits $insertion_limit ns and $skew_limit ns)"
  exit 0
}

source [file join [file dirname [info script]] flat_design.tcl]
set corner [lindex $corners 0]

# Late rising arrival at each register clock pin; the same figure for both ends of the skew,
# so the derates' early-late spread is not counted as skew
# SRAM clock pins are reported apart; the limits bind the registers
set sinks {}
set macro_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_* $cell]} {
    lappend sinks $pin
  } else {
    lappend macro_arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $sinks] == 0} {
  stop "$corner: no register is clocked by clk_core"
}
set latest ""
set earliest ""
set per_level [dict create top {} u_channel0 {} u_channel1 {} u_channel2 {} u_channel3 {}]
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "$corner: no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  set level [lindex [split $name /] 0]
  if {![dict exists $per_level $level]} {
    set level top
  }
  dict lappend per_level $level $arrival
}
foreach level [dict keys $per_level] {
  set arrivals [dict get $per_level $level]
  if {[llength $arrivals] == 0} {
    stop "$corner: no clk_core register in $level"
  }
  puts [format "clock_tree: %s %-10s %5d registers, arrival %.3f to %.3f ns" $corner $level \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

if {[llength $macro_arrivals]} {
  puts [format "clock_tree: %s %d SRAM clock pins, arrival %.3f to %.3f ns (not judged)" $corner \
    [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}

set skew [expr {$latest - $earliest}]
puts "clock_tree: $corner latest $latest_pin, earliest $earliest_pin"
set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "ok" : "FAIL"}]
puts [format "clock_tree: %s insertion %.3f ns, skew %.3f ns over %d registers %s" $corner $latest $skew [llength $sinks] $verdict]
exit [expr {$verdict eq "ok" ? 0 : 1}]
