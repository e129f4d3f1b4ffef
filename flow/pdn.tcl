# Power grid

# Join the cells and the SRAM arrays to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the TopMetal1 straps so that a VDD strap stands at every sixth and third of the width, where the taps are
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set strap_pitch [expr {round($core_width / 72.0 / 0.01) * 0.01}]
set strap_width 6.0

# Core grid: cell rails on Metal1 and TopMetal1 straps north to south; Metal5 stays free for signals here
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_pitch -extend_to_boundary

# Keep the rail vias narrow, since each stack blocks Metal2 to Metal4 under it
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid: Metal5 straps across the macros' upright Metal4 supply pins. The halo ends the cell rails 4 um
# before each macro's side, so that no rail via stands next to a macro grid via on a strap that crosses the edge.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo {4.0 0.0 4.0 0.0} -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
