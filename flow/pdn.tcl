# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps run the full height and are the block's supply pins; TopMetal2 is left to the
# chip. The rails join TopMetal1 by via stacks. Metal5 straps over the rows stopped the grid's rail
# repair (PDN-0179), because each rail stack under a strap of its own net was dropped, so the cell
# rows have none. Widths and pitches are derived in run record place-1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 120.00 -offset 30.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supplies are upright Metal4 pins (VDD!, VDDARRAY!, VSS!), reached by Metal5 straps
# across each macro. The straps take about an eighth of Metal5, which leaves the rest to the
# signals that cross the macros.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 40.00 -offset 10.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
