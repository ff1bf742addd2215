# Stand-alone hand-off constraints of one level, mode and corner, from the routed layout

# Each at_mean_arrival call becomes the words that at_mean_arrival returns on this layout, '-clock CLOCK
# -reference_pin PIN'. We keep the register rather than its arrival as a number, so that the chip's timer applies
# its own early and late derates to that register's clock path, as sign-off does. The register moves with the
# corner, so each corner gets a file. at_mean_arrival runs as sign-off runs it: the open timer on the DEF, one corner
# loaded, and the SPEF read before the constraints.

source $::env(FLOW_SETTINGS)
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set project_sdc $::env(HANDOFF_PROJECT_SDC)
set out $::env(HANDOFF_SDC)
set generator [string map [list "[pwd]/" ""] [info script]]

proc stop {text} {
  puts "handoff_sdc: FAIL, $text"
  exit 1
}

# Cells, macros or partition of the corner alone
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_[dict get $view_macro_corners $corner].lib
}
if {[info exists partition_master]} {
  read_liberty $partition_views/${partition_master}_$corner.lib
}

set layout $::env(FLOW_OUT)/final.def
read_def $layout
read_spef $::env(HANDOFF_SPEF)

# Calls of at_mean_arrival as the constraints make them. at_mean_arrival is defined by the constraints' own source line, so its
# at_mean_arrival is wrapped each time a source command returns.
set arrival_calls {}
set arrival_files {}
set newly_propagated {}
set wrapper_body {
  set before [lmap item [all_clocks] {expr {[get_property $item is_propagated] ? "" : [get_name $item]}}]
  set words [original_at_mean_arrival $clock]
  foreach item [all_clocks] {
    if {[get_name $item] in $before && [get_property $item is_propagated]} {
      lappend ::newly_propagated [get_name $item]
    }
  }
  lappend ::arrival_calls [list $clock $words]
  return $words
}
proc wrap_source {command args} {
  if {[info procs at_mean_arrival] eq "" || [info body at_mean_arrival] eq $::wrapper_body} {
    return
  }
  lappend ::arrival_files [file normalize [lindex $command end]]
  catch {rename original_at_mean_arrival ""}
  rename at_mean_arrival original_at_mean_arrival
  proc at_mean_arrival {clock} $::wrapper_body
}
trace add execution source leave wrap_source

set ::clock_tree_built 1
read_sdc $project_sdc
trace remove execution source leave wrap_source

# Lines of the project's constraints, rewritten
set channel [open $project_sdc r]
set lines [split [read -nonewline $channel] "\n"]
close $channel

set references {}
set call_index 0
set propagation_written 0
set written {}
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line - file]} {
    if {[file normalize $file] ni $arrival_files} {
      stop "$project_sdc sources $file, which the hand-off constraints can't take along"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line - variable clock]} {
    lassign [lindex $arrival_calls $call_index] called words
    incr call_index
    if {$called ne $clock} {
      stop "at_mean_arrival was called for '$called' where $project_sdc asks for $clock"
    }
    if {![dict exists $words -reference_pin]} {
      stop "at_mean_arrival gave no reference pin for $clock ('$words'), so the clock has no tree to count from"
    }
    set pin [dict get $words -reference_pin]
    set name [get_full_name $pin]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
      stop "at_mean_arrival's pin $name of $clock is not found again by get_pins"
    }
    dict set references $variable [list $clock $name]
    if {!$propagation_written} {
      lappend written "# Routed clock tree. Port budgets count from the register of each clock whose arrival is"
      lappend written "# nearest the clock's mean arrival at $corner."
      # at_mean_arrival propagates every clock when it first measures the tree, so the hand-off does it here too
      if {[llength $newly_propagated]} {
        lappend written "set_propagated_clock \[get_clocks {[join [lsort -unique $newly_propagated]]}\]"
      }
      set propagation_written 1
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    stop "$project_sdc: an at_mean_arrival call that can't be replaced: $line"
  }
  dict for {variable reference} $references {
    lassign $reference clock name
    set line [string map [list "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$name}\]"] $line]
    if {[regexp [format {\$\{?%s\M} $variable] $line]} {
      stop "$project_sdc uses \$$variable other than as {*}\$$variable: $line"
    }
  }
  lappend written $line
}
if {$call_index != [llength $arrival_calls]} {
  stop "at_mean_arrival was called [llength $arrival_calls] times, and $call_index calls were found in $project_sdc"
}

# Nothing of the sign-off procedures may be left
foreach line $written {
  if {[regexp -nocase {source|signoff|at_mean_arrival|clock_arrival|\{\*\}} $line]} {
    stop "a line still needs the sign-off procedures: $line"
  }
}

set layout_sum [lindex [exec sha256sum $layout] 0]
set header "# Generated by $generator from [string map [list "[pwd]/" ""] $project_sdc] on the routed\
  $block_name ([file tail $layout], sha256 [string range $layout_sum 0 15]) at $corner. Do not edit."
file mkdir [file dirname $out]
set channel [open $out.new w]
puts $channel $header
puts $channel [join $written "\n"]
close $channel
file rename -force $out.new $out

dict for {variable reference} $references {
  lassign $reference clock name
  puts "handoff_sdc: $clock at $corner counts from $name"
}
puts "handoff_sdc: PASS, [file tail $out] written with [dict size $references] reference pins"
