# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, and
# Metal5 stripes over every SRAM to reach its Metal4 supply pins

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# TopMetal2 belongs to the chip, so the straps on TopMetal1 are the pins that
# its grid will land on.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The supply pins run north to south on Metal4 over the full height of each
# macro. Horizontal Metal5 stripes cross them and the TopMetal1 straps. They
# are kept to a fifth of Metal5, which is the only signal layer over a macro.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni $srams} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.16 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
