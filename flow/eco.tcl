# ECO on the routed database: slew, capacitance, setup, hold and antenna repair
source flow/lib.tcl
source flow/backend_config.tcl
source flow/corners.tcl

# margins and antenna rounds
# They are set here rather than with the other stages' settings, so that a
# change to them reruns the ECO alone. Setup is repaired to the setup goal
# at cell Liberty 0.1.4 (0.167 ns), whose paths read about 0.25 ns below
# those at 0.1.3 on one layout, so that both revisions' goals are met. At
# 0.05 ns the release 1.4 layout met them with 0.03 ns to spare, and the
# first global route of the smaller outline read 0.07 ns less.
set eco_setup_margin 0.17
set eco_hold_margin 0.05
set eco_antenna_rounds 4
set eco_long_net_buffer sg13g2_buf_8
set eco_slow_transition 0.8

read_views 0 $repair_corners
read_db $build_dir/7_drt.odb
set ::clock_tree_built 1
set ::scan_enable_free 1
read_constraints $sdc_func
set_dont_use $dont_use
set_kit_rc
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
read_corner_parasitics $build_dir/7_drt.spef
stage_report 8_eco_start 1

# SRAM clock leads
# The branches were trimmed on global-route parasitics, and the ECO keeps
# the clock wires, so the leads are only read here. Arrivals are rising at
# slow, midway between early and late, in ns.
proc slow_arrival {name} {
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk_pic slow]} { fail "no clk_pic arrival at $name" }
    return [sta::time_sta_ui [dict get $times clk_pic slow]]
}

set register_mean [mean_clock_arrival clk_pic slow]
set handle [open $build_dir/reports/8_eco_sram_leads.txt w]
puts $handle [format "register mean %.3f ns at slow on detailed-route parasitics" $register_mean]
foreach inst [macro_instances] {
    puts $handle [format "%-36s lead %.3f ns" [$inst getName] [expr {$register_mean - [slow_arrival [$inst getName]/$sram_clock_pin]}]]
}
close $handle
puts [exec cat $build_dir/reports/8_eco_sram_leads.txt]

# repair on extracted parasitics
# Nets that detour round an SRAM strip can carry a third of a picofarad,
# so slew and capacitance come first, then the last setup and hold misses.
# Cells already routed are locked while the new and resized ones are
# legalized, so the router's pin access to them stays as it was.
set routed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend routed [$inst getName] [[$inst getMaster] getName] }
}
global_route -start_incremental -allow_congestion
repair_design

# drivers of long routed nets
# repair_design sizes new wiring from estimates, and it left SRAM pins and
# nets that detour round an SRAM over their slew and load limits. Each
# signal net still over a limit at the slow corner therefore gets a strong
# buffer beside its driver, outside the halo where the driver is an SRAM.
set report $build_dir/reports/8_eco_electrical.txt
report_check_types -max_slew -max_capacitance -violators -corner slow > $report
set handle [open $report]
set long_nets {}
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set long_nets [get_full_name $net] [sta::sta_to_db_net $net] }
}
close $handle

# A weak gate that drives a long net on a failing path is buffered alike,
# because repair_timing judges a resized driver's net by a wire load model
# here and left such nets (a nor2_1 into 116 fF before a clock gate).
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin -corner slow] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $eco_slow_transition} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set long_nets [get_full_name $net] [sta::sta_to_db_net $net] }
    }
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffered 0
dict for {name net} $long_nets {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set inst_box [[$driver getInst] getBBox]
    if {[[[$driver getInst] getMaster] isBlock]} {
        set offset [expr {$halo + 2.0}]
        if {abs([$box yMax] - [$inst_box yMax]) < abs([$box yMin] - [$inst_box yMin])} {
            set y [expr {double([$inst_box yMax]) / $units + $offset}]
        } else {
            set y [expr {double([$inst_box yMin]) / $units - $offset}]
        }
    }
    insert_buffer -buffer_cell $eco_long_net_buffer -net [get_full_name [get_nets $name]] \
        -location [list $x $y] -buffer_name eco_long_net
    incr buffered
}
puts "buffers on long nets: $buffered"

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set locked {}
foreach {name master} $routed {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
legalize

# signal reroute
# Pin swaps and removed buffers change nets whose cells all stay put, and
# an incremental detailed route left 62 such nets open. Every signal wire
# is therefore removed and the signals routed again on the stored guides,
# which the incremental global route has updated for the nets it changed.
# The clock nets keep their wires, so the skew that hold was repaired
# against stays as extracted.
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
set rewired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} continue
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
read_corner_parasitics $build_dir/8_eco.spef
stage_report 8_eco 1
