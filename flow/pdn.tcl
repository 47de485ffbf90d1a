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
# chip. The rails join TopMetal1 by via stacks. Widths and pitches are derived in run record place-1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 120.00 -offset 30.00 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# CORE METAL5 STRAPS
# The horizontal Metal5 straps form a grid of their own: in the rail grid the generator failed to
# repair the rails beneath them (PDN-0179). Each strap lies midway between two rails. On a rail its
# via to TopMetal1 doubled the rail stack's, and where a strap was cut short the two sets of cuts
# shorted. VSS and VDD straps are 5 rows apart, at a pitch of 20 rows.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.80 -pitch 75.60 -spacing 17.10 -offset 1.89 -starts_with GROUND
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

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
