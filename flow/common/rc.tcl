# Wire parasitics of the platform, scaled to each corner's extraction bound

set rc_file [open $platform/setRC.tcl r]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

# The platform's values are nominal. The slow corner is timed on maximum and the fast one on minimum wire
# capacitance, as the extraction for sign-off scales the nominal rules.
if {![info exists rc_scales]} {
  set rc_scales {slow 1.12 fast 0.88}
}
foreach {corner scale} $rc_scales {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [lrange $line 1 end]
    set scaled {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      lappend scaled $word
      if {$word eq "-capacitance"} {
        incr i
        lappend scaled [expr {[lindex $words $i] * $scale}]
      }
    }
    [lindex $line 0] {*}$scaled -corner $corner
  }
}
