# Core clock arrivals over the 2x2 derivative: the band's registers, and each partition's registers as its clock
# pin's arrival plus the clock-tree path of its timing model. A column's north and south partitions share the
# band registers between them.

# Clock-tree path of the model's clock pin, {min max} at an input slew
proc model_tree_path {liberty pin slew} {
  set channel [open $liberty r]
  set text [read $channel]
  close $channel
  set templates [dict create]
  foreach {- name index} [regexp -all -inline {lu_table_template\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]+)"} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "clock: pin $pin not found in $liberty"
  }
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0} {
      error "clock: no $type on $pin in $liberty"
    }
    regexp -start $at {cell_rise\(\s*(\w+)\s*\)\s*\{\s*values\(\s*"([^"]+)"} $text - template values
    lappend paths [interpolate [dict get $templates $template] [split $values ,] $slew]
  }
  return $paths
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Core-clock registers of the band, as {pin x}
proc band_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {$::clock_port ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      continue
    }
    lappend registers [list $pin [lindex [$inst getLocation] 0]]
  }
  return $registers
}

# Arrivals of one partition and of the band registers in its column, late at the slow corner and early at the
# fast one, as a dict: pin, low and high (the partition's sinks), band (mean) and offset (band against high).
# The model's shortest clock-tree path ends on an SRAM, which the partition clocks early on purpose, and its
# registers lie close below the longest one, so the band is held to that. The model is written without
# derates, so the constraints' are applied.
proc partition_arrivals {name registers corner} {
  set liberty [lindex $::block_libs [lsearch -exact {slow fast} $corner]]
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  set derate [dict get $::model_clock_derates $corner]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set reach [ord::microns_to_dbu [expr {$::channel_width / 2}]]
  set band {}
  foreach register $registers {
    lassign $register pin x
    if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach} {
      lappend band [get_property $pin $property]
    }
  }
  set pin [get_pins $name/$::clock_port]
  set arrival [get_property $pin $property]
  lassign [model_tree_path $liberty $::clock_port [get_property $pin slew_max]] inner_min inner_max
  set low [expr {$arrival + $derate * $inner_min}]
  set high [expr {$arrival + $derate * $inner_max}]
  set mean [lindex [summary $band] 1]
  return [dict create pin $arrival low $low high $high band $mean count [llength $band] \
    offset [expr {$mean - $high}]]
}

proc report_engine_clock {stage} {
  set registers [band_registers]
  puts "clock: $stage"
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    lassign [summary [lmap register $registers {get_property [lindex $register 0] $property}]] all_min band_mean all_max
    puts [format "clock: %s band registers %d, %.3f to %.3f ns, mean %.3f" $corner [llength $registers] $all_min $all_max $band_mean]
    foreach name $::partitions {
      set arrivals [partition_arrivals $name $registers $corner]
      set all_min [expr {min($all_min, [dict get $arrivals low])}]
      set all_max [expr {max($all_max, [dict get $arrivals high])}]
      puts [format "clock: %s %s pin %.3f ns, sinks %.3f to %.3f, %d band registers in its column at %.3f, offset %+.3f" \
        $corner $name [dict get $arrivals pin] [dict get $arrivals low] [dict get $arrivals high] \
        [dict get $arrivals count] [dict get $arrivals band] [dict get $arrivals offset]]
    }
    puts [format "clock: %s engine insertion %.3f to %.3f ns, skew %.3f" $corner $all_min $all_max [expr {$all_max - $all_min}]]
  }
}

# The band's branches scale with the corner more than the partition's own tree does, so one balance cannot hold
# at both corners. Buffers in front of each partition's clock pin delay it until the band's offsets at the two
# corners are as small as they can be made together. Returns the number of buffers added or taken out, so
# that the caller knows whether to route again.
proc balance_partition_clocks {estimate} {
  set block [ord::get_db_block]
  set registers [band_registers]
  set changes 0
  foreach name $::partitions {
    set worst_before 1e9
    set step {}
    while {1} {
      {*}$estimate
      set slow [dict get [partition_arrivals $name $registers slow] offset]
      set fast [dict get [partition_arrivals $name $registers fast] offset]
      set worst [expr {max(abs($slow), abs($fast))}]
      if {$worst >= $worst_before} {
        undo_partition_delay $name $step
        incr changes
        {*}$estimate
        break
      }
      set worst_before $worst
      set delays [partition_delays $name]
      # band late at both corners: delay the partition more; early at both: less
      if {$slow + $fast > 0 && [llength $delays] < $::partition_delay_limit} {
        set step add
        add_partition_delay $name
      } elseif {$slow + $fast < 0 && [llength $delays] > 0} {
        set step remove
        remove_partition_delay $name
      } else {
        break
      }
      incr changes
    }
    set slow [dict get [partition_arrivals $name $registers slow] offset]
    set fast [dict get [partition_arrivals $name $registers fast] offset]
    puts [format "clock: %s delayed by %d %s, band offsets %+.3f ns slow, %+.3f ns fast" \
      $name [llength [partition_delays $name]] $::partition_delay_cell $slow $fast]
  }
  return $changes
}

proc partition_delays {name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${name}_clock_delay* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Each delay cell stands on the band side of its pin: south of it for the north row, north of it for the south
# row, whose pins face up
proc add_partition_delay {name} {
  set partition [[ord::get_db_block] findInst $name]
  set term [$partition findITerm $::clock_port]
  lassign [$term getAvgXY] - x y
  set step [expr {$name in $::south_partitions ? 10.0 : -10.0}]
  set inst [insert_buffer -buffer_cell $::partition_delay_cell -load_pins [get_pins $name/$::clock_port] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $step}]]]
  set_dont_touch [get_cells [get_full_name $inst]]
}

# An empty argument would make remove_buffers strip every buffer, the clock tree too
proc remove_partition_delay {name} {
  set last [lindex [partition_delays $name] end]
  if {$last eq ""} {
    error "clock: $name has no delay buffer to take out"
  }
  unset_dont_touch [get_cells $last]
  remove_buffers [get_cells $last]
}

proc undo_partition_delay {name step} {
  if {$step eq "add"} {
    remove_partition_delay $name
  } elseif {$step eq "remove"} {
    add_partition_delay $name
  }
}
