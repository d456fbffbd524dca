# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 5.0 -connect_to_pads -power_pads sg13g2_IOPadVdd -ground_pads sg13g2_IOPadVss
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAM supplies are Metal4 pins that run north-south over the macro.
# Metal5 stripes take only a fifth of Metal5 there, to leave it to signals.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -macro -name sram_grid -cells $sram_masters -orient {R0 MX MY R180} \
  -grid_over_boundary -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# A turned SRAM's Metal4 pins run east-west, parallel to Metal5, so the
# TopMetal1 straps above it take them by stacked vias instead.
define_pdn_grid -macro -name sram_turned_grid -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -voltage_domains CORE -halo 0
add_pdn_connect -grid sram_turned_grid -layers {Metal4 TopMetal1}
