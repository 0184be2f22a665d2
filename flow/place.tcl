# Placement: global, port buffers, electrical repair, setup repair, detailed
source flow/lib.tcl

read_views 0
read_db $build_dir/3_pdn.odb
set ::scan_enable_free 1
read_constraints $sdc_func
set_kit_rc
set_routing_layers -signal [join $signal_layers -]

# global placement
lassign [plan_utilization] area free utilization
set density [expr {max($place_density, min(0.95, $utilization / 100.0 + $place_density_margin))}]
puts [format "utilization %.1f%%, target density %.2f" $utilization $density]
set options [list -density $density]
if {$timing_driven} { lappend options -timing_driven }
global_placement {*}$options

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length

# legalization
detailed_placement
estimate_parasitics -placement
puts [format "before setup repair: WNS %.3f ns, TNS %.1f ns (slow)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]

# setup repair
# Hold is left for after the clock tree, since ideal clocks give it no
# meaning at the SRAMs, whose clock pins are to lead the registers.
set repair_start [clock seconds]
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $repair_tns_percent \
    -max_passes $repair_passes -max_buffer_percent $repair_buffer_percent \
    -max_utilization $repair_utilization
puts "setup repair took [expr {[clock seconds] - $repair_start}] s"

# detailed placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}
check_macros

# checks
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}
check_constraints 4_place

estimate_parasitics -placement
stage_report 4_place 1
write_db $build_dir/4_place.odb
