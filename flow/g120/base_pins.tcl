# Signal pins of a level where the base's floorplan put them, read from that floorplan's DEF

proc base_pin_shapes {def} {
  set channel [open $def r]
  set text [read $channel]
  close $channel
  if {![regexp {(?n)^UNITS DISTANCE MICRONS (\d+) ;} $text -> units]
      || ![regexp {(?s)\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
    error "pins: $def has no units or PINS section"
  }
  set shapes [dict create]
  foreach statement [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name] || [string match "*USE SIGNAL*" $statement] == 0} {
      continue
    }
    if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement \
        -> layer x0 y0 x1 y1]
        || ![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
      error "pins: cannot read the pin statement of $name in $def"
    }
    if {$orient ne "N"} {
      error "pins: $name in $def has orientation $orient"
    }
    dict set shapes [string map {\\ {}} $name] [list $layer \
      [expr {double($x + $x0) / $units}] [expr {double($y + $y0) / $units}] \
      [expr {double($x + $x1) / $units}] [expr {double($y + $y1) / $units}]]
  }
  if {[dict size $shapes] == 0} {
    error "pins: no signal pin in $def"
  }
  return $shapes
}

proc place_base_pins {def} {
  set shapes [base_pin_shapes $def]
  set block [ord::get_db_block]
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $shapes $name]} {
      error "pins: $name has no pin in $def"
    }
    lassign [dict get $shapes $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }

  # Every pin must now stand exactly on the base's shape
  set moved 0
  set placed 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    incr placed
    lassign [dict get $shapes $name] layer x0 y0 x1 y1
    set box [[lindex [$term getBPins] 0] getBBox]
    set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    foreach value $shape expected [list $x0 $y0 $x1 $y1] {
      if {abs($value - $expected) > 0.0005} {
        puts "pins: $name at $shape, the base's at [list $x0 $y0 $x1 $y1]"
        incr moved
        break
      }
    }
  }
  if {$moved > 0} {
    error "pins: $moved of $placed pins stand elsewhere than in the base's floorplan"
  }
  puts "pins: $placed signal pins placed where the base's floorplan put them"
}
