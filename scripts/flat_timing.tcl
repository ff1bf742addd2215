# Flat setup and hold across the top and its four partitions, functional mode, at both corners
# Usage: openroad -exit -no_init scripts/flat_timing.tcl   (inputs as in scripts/flat_design.tcl)

set check_name flat_timing

proc stop {text} {
  puts "flat_timing: FAIL, $text"
  exit 1
}

set ::env(FLAT_CORNERS) {slow fast}
source [file join [file dirname [info script]] flat_design.tcl]
set out [setting CHECK_OUT build/checks/flat_timing]
file mkdir $out

# Annotation warnings come with the first timing update, so it runs before any report is read.
# A loaded net left without parasitics would be timed as ideal; a driver with no load needs none.
set failures 0
set figures {}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt r]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  stop "the parasitic annotation report could not be read ($out/annotation.rpt)"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found|^\s*$} $line]} {
    continue
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    stop "unparsed line in the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
    [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  puts "flat_timing: [llength $unannotated] loaded nets without parasitics, as [lrange $unannotated 0 4], FAIL"
  incr failures
}
lappend figures "unannotated [llength $unannotated]"

# Worst slack of each path group, read back from the report
proc group_slacks {corner delay} {
  set path [file join $::out flat_timing_${corner}_$delay.rpt]
  report_checks -path_delay $delay -scenes $corner -format slack_only > $path
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^Group\s+Slack|^-+$|^\[(INFO|WARNING) } $line]} {
      continue
    }
    if {![regexp {^\s*(\S.*?)\s+(-?[0-9.]+(?:e-?[0-9]+)?)\s*$} $line -> group slack]} {
      stop "unparsed line in the $corner [expr {$delay eq "max" ? "setup" : "hold"}] report: $line"
    }
    lappend slacks $group $slack
  }
  if {[llength $slacks] == 0} {
    stop "the $corner report names no path group"
  }
  return $slacks
}

foreach corner $corners {
  foreach {delay kind} {max setup min hold} {
    set worst ""
    set worst_group ""
    foreach {group slack} [group_slacks $corner $delay] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_group $group
      }
    }
    set verdict [expr {$worst < 0 ? "FAIL" : "ok"}]
    if {$worst < 0} {
      incr failures
    }
    puts [format "flat_timing: %-4s %-5s worst slack %7.3f ns (%s) %s" $corner $kind $worst $worst_group $verdict]
    lappend figures "${kind}_${corner} [format %.3f $worst] ns"
    if {$worst < 0} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 1 -fields {slew capacitance} -digits 3
    }
  }
}

if {$failures} {
  puts "flat_timing: FAIL, $failures faults ([join $figures {, }])"
  exit 1
}
puts "flat_timing: PASS ([join $figures {, }])"
exit 0
