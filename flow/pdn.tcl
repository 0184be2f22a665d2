# Power grid: Metal1 rails and TopMetal1 straps, Metal5 straps over the SRAMs
source flow/lib.tcl

read_views 0
read_db $build_dir/2_floorplan.odb
set ::scan_enable_free 1
read_constraints $sdc_func
check_macros

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# TopMetal1 strap offset
# pdngen lays each VDD strap half a pitch east of its VSS strap, from the
# offset at the core's west edge. The offset centres that pattern in the
# core, so both nets get the same count and the margins are equal.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch [expr {round($top_strap_pitch * $units)}]
set width [expr {round($top_strap_width * $units)}]
set spare [expr {([[$block getCoreArea] dx] - $pitch / 2 - $width) % $pitch}]
set strap_offset [expr {double($spare / 2 + $width / 2) / $units}]
puts [format "TopMetal1 strap offset %.3f um" $strap_offset]

# standard-cell grid
# The block's supply pins are its TopMetal1 straps. Metal5 stays free for
# signals in the channels, and TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so
# Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_cells -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# checks
# Cells are not placed yet, so only the grid and the macros are checked here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}
check_supplies

stage_report 3_pdn
write_db $build_dir/3_pdn.odb
