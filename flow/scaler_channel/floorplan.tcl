# Partition floorplan: macro column on the west, logic strips between facing macros, pins on the south edge

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $block_name
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set site_master NULL
foreach library [$db getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [expr {double([$site_master getWidth]) / $units}]
set row_height [expr {double([$site_master getHeight]) / $units}]

# Macros by query
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [macros_of $line_store_master $line_store_pattern]
set coefficients [macros_of $coefficient_master $coefficient_pattern]
if {[llength $banks] != 4 || [llength $coefficients] != 1} {
  error "expected four line-store macros and one coefficient macro, found [llength $banks] and [llength $coefficients]"
}
set line_store [$db findMaster $line_store_master]
set coefficient [$db findMaster $coefficient_master]
set macro_width [expr {double([$line_store getWidth]) / $units}]
set bank_height [expr {double([$line_store getHeight]) / $units}]
set coefficient_height [expr {double([$coefficient getHeight]) / $units}]

# Column from the north edge down: pair B, pair A, coefficients. Each entry: name, height, orientation, pin edge.
# The strip of pair A may grow by PAD, which moves the coefficient macro down.
proc plan_column {pad} {
  global banks coefficients bank_height coefficient_height macro_halo logic_strip_height macro_width
  set strip_height [expr {2 * $macro_halo + $logic_strip_height}]
  set column [list \
    [list [lindex $banks 3] $bank_height R0 south] \
    [list strip $strip_height] \
    [list [lindex $banks 2] $bank_height MX north] \
    [list [lindex $banks 1] $bank_height R0 south] \
    [list strip [expr {$strip_height + $pad}]] \
    [list [lindex $banks 0] $bank_height MX north] \
    [list [lindex $coefficients 0] $coefficient_height R0 south]]

  # Keep-out of each macro, relative to the core's top-left: the macro, its pin-edge halo and its east halo
  set depth 0.0
  set placements {}
  set keepouts {}
  foreach entry $column {
    lassign $entry name height orientation pin_edge
    set top [expr {-$depth}]
    set bottom [expr {$top - $height}]
    set depth [expr {$depth + $height}]
    if {$name eq "strip"} {
      continue
    }
    lappend placements [list $name $bottom $orientation]
    lappend keepouts [list 0.0 $bottom [expr {$macro_width + $macro_halo}] $top]
    if {$pin_edge eq "south"} {
      lappend keepouts [list 0.0 [expr {$bottom - $macro_halo}] [expr {$macro_width + $macro_halo}] $bottom]
    } else {
      lappend keepouts [list 0.0 $top [expr {$macro_width + $macro_halo}] [expr {$top + $macro_halo}]]
    }
  }
  return [list $placements $keepouts $depth]
}

set core_width [snap_up [expr {$macro_width + $macro_halo + $east_column_width}] $site_width]
lassign [plan_column 0.0] placements keepouts depth
set blocked [union_area $keepouts]
set macro_area [expr {4 * $macro_width * $bank_height + $macro_width * $coefficient_height}]

# Core height frozen with the outline. The height that the cells need at the target utilization is reported
# beside it, and the starting utilization follows from the cells.
set cells [cell_area $scan_twins]
set needed [expr {$cells / $utilization + $blocked}]
set sized_height [snap_up [expr {$needed / $core_width}] $row_height]
set core_height $frozen_core_height
puts [format "floorplan: core height %.2f um frozen, %.2f um at %.0f%% utilization" $core_height $sized_height \
  [expr {100.0 * $utilization}]]
set core_y0 [snap_up $die_margin $row_height]

# The wires between the south region and the east column turn at the coefficient macro's southeast corner. A
# gcell row cut by the macro's south edge keeps little vertical room there, and global routing overflowed, so
# that edge is moved to just above a gcell line.
set coefficient_bottom [expr {$core_y0 + $core_height - $depth}]
set pad [expr {fmod($coefficient_bottom - $gcell_edge_offset, $gcell_size)}]
set pad [expr {round($pad / $site_width) * $site_width}]
lassign [plan_column $pad] placements keepouts depth
puts [format "floorplan: coefficient macro moved down %.2f um, its south edge %.2f um above a gcell line" $pad \
  [expr {fmod($coefficient_bottom - $pad, $gcell_size)}]]

set column_height [expr {$depth + $macro_halo}]
set south_height [expr {$core_height - $column_height}]
if {$south_height < 4 * $macro_halo} {
  error "the macro column leaves a south region of [format %.1f $south_height] um"
}
set placeable [expr {$core_width * $core_height - $blocked}]

set core_x0 [snap_up $die_margin $site_width]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

puts [format "floorplan: cells %.0f um2 (flops as scan twins), macros %.0f um2, keep-outs with macros %.0f um2" $cells $macro_area $blocked]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, placeable %.0f um2, utilization %.1f%%" \
  $core_width $core_height $die_x1 $die_y1 $placeable [expr {100.0 * $cells / $placeable}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(FLOW_DIR)/common/tracks.tcl

# Macros, flush with the west edge of the core, tops counted from its north edge
foreach placement $placements {
  lassign $placement name bottom orientation
  set y [expr {$core_y1 + $bottom}]
  place_macro -macro_name $name -location [list $core_x0 $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  odb::dbBlockage_create $block \
    [expr {round(($core_x0 + $x0) * $units)}] [expr {round(($core_y1 + $y0) * $units)}] \
    [expr {round(($core_x0 + $x1) * $units)}] [expr {round(($core_y1 + $y1) * $units)}]
}
cut_rows
check_macros

# Pins: the clock at the middle of the south edge, the interfaces in order on either side
set clock_x [snap_down [expr {$die_x1 / 2}] $site_width]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $clock_x 0] -force_to_die_boundary
set groups {}
set total 0
foreach {group patterns} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]] && [$term getName] ne $clock_port} {
        lappend ports [$term getName]
      }
    }
  }
  if {[llength $ports] == 0} {
    error "pin group $group matches no port"
  }
  lappend groups $group [lsort -dictionary -unique $ports]
  incr total [llength [lsort -unique $ports]]
}
set unplaced [expr {[llength [$block getBTerms]] - 1 - $total}]
if {$unplaced != 0} {
  error "$unplaced ports belong to no pin group"
}
set edge_start [expr {$core_x0 + 10.0}]
set edge_span [expr {$core_width - 20.0}]
set position $edge_start
foreach {group ports} $groups {
  set span [expr {$edge_span * [llength $ports] / $total}]
  set_io_pin_constraint -pin_names $ports -region [format "bottom:%.2f-%.2f" $position [expr {$position + $span}]]
  set position [expr {$position + $span}]
}
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] != 0} {
      error "pin [$term getName] is not on the south edge"
    }
  }
}

# Scan flops now, before the grid
scan_swap $scan_twins $scan_enable_port

# Spare clusters stand fixed on their grid before anything is placed, and their flops join the chains
insert_spares [list [spare_core_region]]

source $::env(FLOW_DIR)/$block_name/pdn.tcl

write_def $::env(FLOW_OUT)/1_floorplan.def
write_db $::env(FLOW_OUT)/1_floorplan.odb
