# ECO on the routed database: slew, capacitance, setup, hold and antenna repair
source flow/lib.tcl
source flow/backend_config.tcl
source flow/corners.tcl

# margins and antenna rounds
# They are set here rather than with the other stages' settings, so that a
# change to them reruns the ECO alone.
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_antenna_rounds 4
set eco_long_net_buffer sg13g2_buf_8
set eco_slow_transition 0.8

# SRAM clock taps on the routed tree
# The tree stage taps each SRAM branch on placement estimates, and a routed
# branch arrived up to 0.16 ns later than estimated (release 1.0:
# u_acc_bank[2] led the register mean by 0.343 ns, under the clock check's
# band of 0.35 to 0.65 ns). The clock wires are final here and the ECO
# keeps them, so the leads read here are the final ones within about 10 ps
# (release 1.0: 7_drt against the final layout). A branch whose lead lies
# more than the window from the target is tapped again. The target sits
# above the plan's 0.5 ns because the paths of release 1.0 show that a
# longer lead only gains: the block's worst setup paths are SRAM reads
# (u_grid[0], +0.060 ns), the SRAM inputs' hold is the thinnest at the fast
# corner (+0.044 ns at u_acc_bank[2]), and the SRAM inputs' setup keeps 4.7
# ns or more.
set eco_sram_lead 0.56
set eco_sram_window 0.04
set eco_sram_reach 600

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

# SRAM clock taps
# Rising arrival at the slow corner, midway between early and late, in ns.
proc slow_arrival {name} {
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk_pic slow]} { fail "no clk_pic arrival at $name" }
    return [sta::time_sta_ui [dict get $times clk_pic slow]]
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    fail "net [$net getName] has no driver"
}

proc distance_um {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Each branch is tap net, sram_clock_buffer_N beside the macro, macro clock
# pin. Its delay from the tap's output is fitted on the branches as routed,
# as a constant of its own plus a delay per micron of tap-to-buffer distance
# common to all. A branch outside the window moves to the tap of the
# ungated clk_pic tree whose predicted lead is nearest the target, where
# each 100 um of distance costs 10 ps as well. The old and new tap nets are
# returned, to be routed again.
proc retap_sram_clocks {target window reach report} {
    global sram_clock_pin cts_max_fanout
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk_pic slow]
    set branches {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
        set buffer [driver_of [[$inst findITerm $sram_clock_pin] getNet]]
        if {![string match sram_clock_buffer_* [$buffer getName]]} {
            fail "[$inst getName]/$sram_clock_pin is driven by [$buffer getName], not an SRAM clock buffer"
        }
        set tap [driver_of [[$buffer findITerm A] getNet]]
        set pin [slow_arrival [$inst getName]/$sram_clock_pin]
        set branch [expr {$pin - [slow_arrival [$tap getName]/X]}]
        lappend branches [list $inst $buffer $tap [distance_um $tap $buffer] $branch [expr {$mean - $pin}]]
    }
    if {[llength $branches] != 8} { fail "found [llength $branches] SRAM clock branches, not 8" }

    # least-squares slope of branch delay on distance, never below zero
    set n [llength $branches]
    set sum_d 0.0
    set sum_b 0.0
    foreach branch $branches {
        set sum_d [expr {$sum_d + [lindex $branch 3]}]
        set sum_b [expr {$sum_b + [lindex $branch 4]}]
    }
    set mean_d [expr {$sum_d / $n}]
    set mean_b [expr {$sum_b / $n}]
    set sxy 0.0
    set sxx 0.0
    foreach branch $branches {
        set dx [expr {[lindex $branch 3] - $mean_d}]
        set sxy [expr {$sxy + $dx * ([lindex $branch 4] - $mean_b)}]
        set sxx [expr {$sxx + $dx * $dx}]
    }
    set slope [expr {$sxx > 0 ? max(0.0, $sxy / $sxx) : 0.0}]

    # taps: buffers of the ungated tree with a spare load
    set taps {}
    set nets [list [[$block findBTerm clk_pic] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend nets $output
            lappend taps [list $inst [slow_arrival [$inst getName]/X]]
        }
    }
    if {[llength $taps] < 50} { fail "found only [llength $taps] buffers on the clk_pic tree" }

    set handle [open $report w]
    puts $handle [format "register mean %.3f ns at the slow corner, target lead %.3f ns, window %.3f ns" $mean $target $window]
    puts $handle [format "branch delay %.4f ns per 100 um of tap distance, fitted on %d branches" [expr {100 * $slope}] $n]
    puts $handle [format "%-34s %-28s %7s %7s  %-28s %7s %7s" SRAM "tap" "um" "lead" "new tap" "um" "lead"]
    set changed {}
    foreach branch $branches {
        lassign $branch inst buffer tap distance delay lead
        set line [format "%-34s %-28s %7.0f %7.3f" [$inst getName] [$tap getName] $distance $lead]
        if {abs($lead - $target) <= $window} {
            puts $handle "$line  kept"
            continue
        }
        set best ""
        foreach candidate $taps {
            lassign $candidate tap_inst arrival
            set d [distance_um $tap_inst $buffer]
            if {$d > $reach || [input_loads [[$tap_inst findITerm X] getNet]] >= $cts_max_fanout} continue
            set predicted [expr {$mean - ($arrival + $delay + $slope * ($d - $distance))}]
            set cost [expr {abs($predicted - $target) + 0.0001 * $d}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $tap_inst $d $predicted]
                set best_cost $cost
            }
        }
        if {$best eq "" || abs([lindex $best 2] - $target) >= abs($lead - $target)} {
            puts $handle "$line  kept, no better tap within $reach um"
            continue
        }
        lassign $best new_tap d predicted
        set input [$buffer findITerm A]
        set old_net [$input getNet]
        set new_net [[$new_tap findITerm X] getNet]
        $input disconnect
        $input connect $new_net
        lappend changed $old_net $new_net
        puts $handle [format "%s  %-28s %7.0f %7.3f predicted" $line [$new_tap getName] $d $predicted]
    }
    close $handle
    puts [exec cat $report]
    return [lsort -unique $changed]
}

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
set retapped [retap_sram_clocks $eco_sram_lead $eco_sram_window $eco_sram_reach $build_dir/reports/8_eco_sram_taps.txt]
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
# against stays as extracted, but for the tap nets of SRAM branches that
# were tapped again.
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
set rewired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" && [lsearch -exact $retapped $net] < 0} continue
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
