add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: Metal1 rails, TopMetal1 stripes as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_top_width -pitch $pdn_top_pitch -offset $pdn_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 stripes across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $kit_macros -grid_over_boundary -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_width -pitch $pdn_macro_pitch -offset [expr {$pdn_macro_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
