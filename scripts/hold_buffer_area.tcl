#!/usr/bin/env tclsh
# Area of hold buffers against standard-cell area, at each level of the final layout
# Usage: tclsh scripts/hold_buffer_area.tcl [LEVEL=DEF ...]
#   default: scaler_channel=build/scaler_channel/final.def scaler_engine=build/scaler_engine/final.def
#   PLATFORM_DIR (build/platform) gives the cells' LEF.

set limit_pct 10.0

proc stop {text} {
  puts "hold_buffer_area: FAIL, $text"
  exit 1
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "$path is missing, unreadable or empty"
  }
  return $path
}

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform"}]
set levels $argv
if {[llength $levels] == 0} {
  set levels {scaler_channel=build/scaler_channel/final.def scaler_engine=build/scaler_engine/final.def}
}

# Cell sizes and classes from the library's LEF
set lef [open [readable $platform/lef/sg13g2_stdcell.lef] r]
set master ""
while {[gets $lef line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
    set class($master) ""
  } elseif {$master ne "" && [regexp {^\s+CLASS\s+([^;]+);} $line -> text]} {
    set class($master) [string trim $text]
  } elseif {$master ne "" && [regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set area($master) [expr {$width * $height}]
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $master} {
    set master ""
  }
}
close $lef
if {[array size area] < 50} {
  stop "only [array size area] cell sizes read from $platform/lef/sg13g2_stdcell.lef"
}

# Hold repair names its buffers hold<N>; delay cells count wherever they stand
proc is_hold_buffer {instance cell} {
  return [expr {[regexp {^hold[0-9]+$} $instance] || [string match sg13g2_dlygate* $cell]}]
}

# Fill, decap and antenna cells are not logic
proc is_logic {cell} {
  return [expr {$::class($cell) eq "CORE" && ![regexp {^sg13g2_(fill|decap|antenna)} $cell]}]
}

set failures 0
set figures {}
foreach item $levels {
  if {![regexp {^([^=]+)=(.+)$} $item -> level path]} {
    stop "argument $item is not LEVEL=DEF"
  }
  set def [open [readable $path] r]
  set in_components 0
  set declared -1
  set seen 0
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set blocks {}
  set statement ""
  while {[gets $def line] >= 0} {
    if {!$in_components} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set in_components 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    # A component may span lines up to its semicolon
    append statement " " $line
    if {![string match *\;* $line]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance cell]} {
      stop "$path: unparsed component: [string trim $statement]"
    }
    set statement ""
    incr seen
    if {![info exists area($cell)]} {
      lappend blocks $cell
      continue
    }
    if {![is_logic $cell]} {
      continue
    }
    set cell_area [expr {$cell_area + $area($cell)}]
    if {[is_hold_buffer $instance $cell]} {
      set hold_area [expr {$hold_area + $area($cell)}]
      incr hold_count
    }
  }
  close $def
  if {$declared < 0 || $seen != $declared} {
    stop "$path: $seen components read, the COMPONENTS section declares $declared"
  }
  if {$cell_area <= 0} {
    stop "$path: no standard cell found"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  set verdict [expr {$share < $limit_pct ? "ok" : "FAIL"}]
  if {$share >= $limit_pct} {
    incr failures
  }
  set block_names [lsort -unique $blocks]
  puts [format "hold_buffer_area: %s %d hold buffers, %.0f of %.0f um2 of cells, %.2f%% %s (blocks not counted: %s)" \
    $level $hold_count $hold_area $cell_area $share $verdict [expr {[llength $block_names] ? [join $block_names] : "none"}]]
  lappend figures [format "%s %.2f%%" $level $share]
}

if {$failures} {
  puts "hold_buffer_area: FAIL ([join $figures {, }], limit under $limit_pct%)"
  exit 1
}
puts "hold_buffer_area: PASS ([join $figures {, }], limit under $limit_pct%)"
