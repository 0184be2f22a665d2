# ECO on the routed database: slew, capacitance, setup and antenna repair
source flow/lib.tcl
source flow/backend_config.tcl

read_views 0
read_db $build_dir/7_drt.odb
set ::clock_tree_built 1
set ::scan_enable_free 1
read_constraints $sdc_func
set_dont_use $dont_use
set_kit_rc
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach corner $corners {
    read_spef -corner $corner $build_dir/7_drt.spef
}
stage_report 8_eco_start 1

# repair on extracted parasitics
# Nets that detour round an SRAM strip can carry a third of a picofarad,
# so slew and capacitance come first, then the last setup misses. Hold is
# met after routing, and hold buffers placed here left flops next to them
# without pin access for the router (DRT-1231), so the ECO adds none.
# Cells already routed are locked while the new and resized ones are
# legalized, so the router's pin access to them stays as it was.
set routed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend routed [$inst getName] [[$inst getMaster] getName] }
}
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set locked {}
foreach {name master} $routed {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement

# full reroute
# Pin swaps and removed buffers change nets whose cells all stay put, and
# an incremental detailed route left 62 such nets open. Every signal and
# clock wire is therefore removed and the whole block routed again on the
# stored guides, which the incremental global route has updated for the
# nets it changed.
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
set rewired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "nets to route again: $rewired"
global_connect
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the ECO: $message"
}

# detailed route
detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/8_eco_violations.rpt -verbose 1

# antennas
# Each round adds diodes on the routed nets and routes them again.
set antenna_round 0
while {[check_antennas -report_file $build_dir/reports/8_eco_antenna.txt] && $antenna_round < $eco_antenna_rounds} {
    incr antenna_round
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route -droute_end_iter $route_end_iteration \
        -output_drc $build_dir/reports/8_eco_violations.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build_dir/reports/8_eco_antenna.txt
set antenna [ant::antenna_violation_count]
set handle [open $build_dir/reports/8_eco_summary.txt w]
puts $handle "router violations $violations"
puts $handle "antenna nets $antenna"
puts $handle "antenna rounds $antenna_round"
close $handle
puts "router violations $violations, antenna nets $antenna after $antenna_round rounds"

write_db $build_dir/8_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_eco.spef
}
stage_report 8_eco 1
