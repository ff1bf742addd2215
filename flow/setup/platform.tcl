# Copy the installed flow platform and withdraw the 1024x64 line-store macro from it
# Usage: tclsh flow/setup/platform.tcl SOURCE_DIR TARGET_DIR

lassign $argv source target
set withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist

if {![file isdirectory $source]} {
  puts stderr "platform source $source not found"
  exit 1
}

file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# Views of the withdrawn shape
set removed 0
foreach path [glob -nocomplain -directory $target */${withdrawn}*] {
  file delete $path
  incr removed
}
if {$removed == 0} {
  puts stderr "no view of $withdrawn found in $source"
  exit 1
}

# Memory list of the platform's update script
set list_file [file join $target sg13g2_update.py]
set channel [open $list_file r]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not $lines "*\"$withdrawn\"*"]
if {[llength $kept] != [llength $lines] - 1} {
  puts stderr "memory list in $list_file does not name $withdrawn exactly once"
  exit 1
}
set channel [open $list_file w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# Nothing may name the shape any more
foreach path [glob -nocomplain -directory $target -types f * */*] {
  if {[string match *.gds $path]} {
    continue
  }
  set channel [open $path r]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  if {[string first $withdrawn $text] >= 0} {
    puts stderr "$path still names $withdrawn"
    exit 1
  }
}

puts "platform copied to $target, $removed views of $withdrawn removed"
