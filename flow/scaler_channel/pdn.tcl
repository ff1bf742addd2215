# Partition grid: Metal1 rails under TopMetal1 stripes, Metal5 over the SRAMs, supply pins on TopMetal1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 stripes across their Metal4 supply pins, tied to TopMetal1 above
define_pdn_grid -macro -name sram -voltage_domains CORE -cells $macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch -offset [expr {$sram_metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
