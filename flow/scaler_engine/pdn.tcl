# Engine top power grid: rails in the band, TopMetal2 over the whole die, partitions joined from TopMetal2

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The partitions build their own grid on TopMetal1, so the top's TopMetal1 stays off them
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Grid of the top's own cells
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by side for over 50 um (TM2.bR),
# so the ring and the straps keep 6 um between VDD and VSS, and the strap pitch leaves over 80 um between pairs.
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths [list $ring_width $ring_width] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_spacing $ring_spacing]
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset 13.6 -extend_to_core_ring
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set strap_pairs [expr {int(($core_height - 10.0 - $pair_height - $ring_spacing) / $strap_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 10.0 \
  -number_of_straps $strap_pairs -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions bring VDD and VSS up on TopMetal1; the top's TopMetal2 straps drop onto them
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
