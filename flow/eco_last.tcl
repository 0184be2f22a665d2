# Last fixes on the routed ECO database (slew, load, setup, hold), only the changed nets routed again
source flow/lib.tcl
source flow/backend_config.tcl
source flow/corners.tcl

# The ECO routes every signal again, so a few pins end a little over their
# slew or load limit (0.5999 ns against 0.5952 at an SRAM address, 307 fF
# against 300 at a register with antenna diodes). This stage buffers those
# nets beside their drivers and routes only them again, so the rest of the
# timing stays as extracted. The slow corner is judged with 5% more
# capacitance than sign-off's, so that a pin just under a limit is buffered
# too.
set last_cap_scale 1.176
set last_buffer sg13g2_buf_8

# Hold is repaired here, after the ECO's reroute of every signal, so that
# only the repaired nets are routed after the repair. The flow and sign-off
# read the same hold slack on the same parasitics.
set last_hold_margin 0.04

# Sign-off resolves the tester ports' budgets against the register nearest
# the mean clock arrival on its own extraction, which need not be the
# register that the flow finds. On release 2.0's first full run it read the
# removal check of rst_ring_n at the ring's reset synchronizer in shift mode
# 9.8 ps below the flow (0.0311 against 0.0409 ns). The shift round
# therefore repairs hold to 10 ps above the margin.
set last_shift_hold_margin 0.05

# Setup is repaired first, on the slow corner with the extra capacitance
# above, because the ECO's reroute left endpoints a little short (an SRAM
# read path by 22 ps in the release run's ECO). Only the resized cells and
# the new buffers are placed again, and only their nets are routed again.
# The margin is the ECO's, the setup goal at cell Liberty 0.1.4.
set last_setup_margin 0.17

# A new buffer's output net has no extracted wire while the repairs run, so
# a buffer for slew on an SRAM input left that input 6 ps short of hold once
# routed. A second round repairs again on the extraction of the first, and
# runs only where the first leaves setup below zero or hold under the hold
# margin. With the SRAM branches tapped again in the ECO, the first round
# ended at +0.024 ns of hold (an SRAM input), which the old floor of 0.02
# let stand. Each round is a session of its own on the database written
# before extraction, because extraction drops the router's patches from
# the database in memory.
set last_rounds 2
set last_hold_floor $last_hold_margin

# The ECO repairs hold before it routes every signal again, and left delay
# cells that hold no longer needs in full. On the third tree's first full
# run a sg13g2_dlygate4sd3_1 behind m_axis_re_tready took 0.617 ns of the
# worst setup path at slow (+0.325 ns), while the hold it guards kept 0.274
# ns at the fast corners. The tree stage pads on placement estimates and
# always takes sg13g2_dlygate4sd3_1, and on release 1.4's final extraction
# 169 of its 340 pads on scan hops were not needed at all. In the first
# round every hold cell takes the smallest cell that keeps its hold above
# the margin and the guard. Done in place on release 1.4's final layout
# at a margin of 0.05 ns, this took 3,763 um2 off its 12,875 um2 of hold
# cells.
set last_recovery_guard 0.02
set last_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set round [expr {[info exists ::env(LAST_ROUND)] ? $::env(LAST_ROUND) : 1}]
set input [expr {$round == 1 ? "8_eco" : "8_last"}]

# Shift mode
# Its hold differs from the functional mode's only at the tester ports,
# whose hold the functional constraints leave out (release 1.1: 36 ps at
# the reset synchronizer's removal check from rst_pic_n). After the
# functional rounds one round repairs hold on the shift constraints, and a
# functional round follows it when it changed the layout.
set mode [expr {[info exists ::env(LAST_MODE)] ? $::env(LAST_MODE) : "func"}]
set shift_done [expr {[info exists ::env(LAST_SHIFT_DONE)] ? $::env(LAST_SHIFT_DONE) : 0}]

read_views 0 $repair_corners
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_constraints [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
set_dont_use $dont_use
set_kit_rc
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Nets whose pins change in the repairs, and the nets of resized cells, lose
# their wires and are routed again with the new ones.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[[$iterm getInst] getMaster] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

set spef $build_dir/$input.spef
set copy $build_dir/8_last_margin.spef
exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $last_cap_scale PF/" $spef > $copy
read_spef -corner slow $copy
read_spef -corner slow_0p1p4 $copy
set copy $build_dir/8_last_start_fast.spef
exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $corner_cap_scale fast] PF/" $spef > $copy
read_spef -corner fast $copy
read_spef -corner fast_0p1p4 $copy

# nets near or over a limit
set report $build_dir/reports/8_last_electrical_$round.txt
report_check_types -max_slew -max_capacitance -violators -corner slow > $report
set handle [open $report]
set nets {}
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set nets [get_full_name $net] [sta::sta_to_db_net $net] }
}
close $handle

# buffers beside the drivers
set routed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend routed $inst [[$inst getMaster] getName] }
}
global_route -start_incremental -allow_congestion
set rewired {}
dict for {name net} $nets {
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
        if {abs([$box yMax] - [$inst_box yMax]) < abs([$box yMin] - [$inst_box yMin])} {
            set y [expr {double([$inst_box yMax]) / $units + $halo + 2.0}]
        } else {
            set y [expr {double([$inst_box yMin]) / $units - $halo - 2.0}]
        }
    }
    insert_buffer -buffer_cell $last_buffer -net [get_full_name [get_nets $name]] \
        -location [list $x $y] -buffer_name eco_last
    lappend rewired $net
}
set buffered [llength $rewired]
puts "round $round ($mode), nets buffered: $buffered"

# setup, then hold
set pins_before [net_pins]
if {$round == 1 && $mode eq "func"} {
    set handle [open $build_dir/reports/8_last_hold_cells.txt w]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
        set original [[$inst getMaster] getName]
        set rank [lsearch -exact $last_hold_cells $original]
        if {$rank <= 0} continue
        set name [$inst getName]
        set output [get_pins $name/X]
        set setup [get_property $output slack_max]
        if {$setup eq "INF"} continue
        set hold [get_property $output slack_min]
        set kept $original
        foreach master [lrange $last_hold_cells 0 [expr {$rank - 1}]] {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
            if {[get_property $output slack_min] >= $last_hold_margin + $last_recovery_guard} {
                set kept $master
                break
            }
        }
        if {$kept eq $original} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
            continue
        }
        puts $handle [format "%-12s %-22s to %-22s setup %.3f to %.3f, hold %.3f to %.3f" $name $original $kept \
            $setup [get_property $output slack_max] $hold [get_property $output slack_min]]
        incr swapped
    }
    puts $handle "hold cells made faster: $swapped"
    close $handle
    puts [exec cat $build_dir/reports/8_last_hold_cells.txt]
}
report_checks -path_delay max -corner slow -group_path_count 20 -digits 4 -format end > $build_dir/reports/8_last_setup_before_$round.txt
repair_timing -setup -setup_margin $last_setup_margin
report_checks -path_delay min -corner fast -group_path_count 20 -digits 4 -format end > $build_dir/reports/8_last_hold_before_$round.txt
repair_timing -hold -hold_margin [expr {$mode eq "shift" ? $last_shift_hold_margin : $last_hold_margin}]
report_checks -path_delay max -corner slow -group_path_count 20 -digits 4 -format end > $build_dir/reports/8_last_setup_repaired_$round.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 4 -format end > $build_dir/reports/8_last_hold_repaired_$round.txt
set held 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[lsearch -exact $rewired $net] < 0} {
        lappend rewired $net
        incr held
    }
}
puts "round $round ($mode), nets changed by setup and hold repair: $held"

# Legalize the new and resized cells alone, route the changed nets and
# extract at sign-off's corner scales.
proc route_changes {rewired buffered held} {
    global build_dir route_end_iteration antenna_diode antenna_margin rcx_rules routed round mode
    # legalize the new and resized cells alone
    set locked {}
    foreach {inst master} $routed {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # route the changed nets
    # Each buffered net keeps its name on the buffer's output, so its old
    # wire no longer starts at its driver and is removed. The buffer's input
    # net is new and has no wire.
    foreach net $rewired {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    global_connect
    if {[catch {check_placement -verbose} message]} {
        fail "placement is not legal after the last fixes: $message"
    }
    detailed_route -droute_end_iter $route_end_iteration \
        -output_drc $build_dir/reports/8_last_violations.rpt -verbose 1
    set antenna_round 0
    while {[check_antennas -report_file $build_dir/reports/8_last_antenna.txt] && $antenna_round < 4} {
        incr antenna_round
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        global_connect
        detailed_route -droute_end_iter $route_end_iteration \
            -output_drc $build_dir/reports/8_last_violations.rpt -verbose 1
    }
    set violations [drt::detailed_route_num_drvs]
    check_antennas -report_file $build_dir/reports/8_last_antenna.txt
    set handle [open $build_dir/reports/8_last_summary.txt a]
    puts $handle "round $round ($mode), nets routed again [llength $rewired], $buffered buffered for slew or load, $held changed by setup and hold repair"
    puts $handle "router violations $violations"
    puts $handle "antenna nets [ant::antenna_violation_count]"
    close $handle

    # extraction at sign-off's corner scales
    write_db $build_dir/8_last.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/8_last.spef
    read_corner_parasitics $build_dir/8_last.spef
}

# A round that changes nothing keeps its input database.
set summary [open $build_dir/reports/8_last_summary.txt [expr {$round == 1 ? "w" : "a"}]]
if {![llength $rewired]} {
    puts $summary "round $round ($mode), nothing to repair"
    close $summary
    if {$input eq "8_eco"} {
        file copy -force $build_dir/8_eco.odb $build_dir/8_last.odb
        file copy -force $build_dir/8_eco.spef $build_dir/8_last.spef
    }
    read_corner_parasitics $build_dir/8_last.spef
} else {
    close $summary
    route_changes $rewired $buffered $held
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set handle [open $build_dir/reports/8_last_summary.txt a]
puts $handle [format "round %d (%s), extracted: setup %.4f ns, hold %.4f ns, all corners" $round $mode $setup $hold]
close $handle
puts [exec cat $build_dir/reports/8_last_summary.txt]

# next round
set next ""
if {$mode eq "func" && ($setup < 0 || $hold < $last_hold_floor) && $round < $last_rounds} {
    set next func
} elseif {$mode eq "func" && !$shift_done} {
    set next shift
} elseif {$mode eq "shift" && [llength $rewired]} {
    set next func
}
if {$mode eq "shift"} {
    report_checks -path_delay min -group_path_count 20 -digits 4 -format end > $build_dir/reports/8_last_shift_hold_after.txt
    set shift_done 1
} else {
    report_check_types -max_slew -max_capacitance -violators -corner slow > $build_dir/reports/8_last_electrical_after.txt
    report_checks -path_delay min -corner fast -group_path_count 20 -digits 4 -format end > $build_dir/reports/8_last_hold_after.txt
    report_checks -path_delay max -corner slow -group_path_count 20 -digits 4 -format end > $build_dir/reports/8_last_setup_after.txt
    stage_report 8_last 1
}
if {$next ne ""} {
    set ::env(LAST_ROUND) [expr {$round + 1}]
    set ::env(LAST_MODE) $next
    set ::env(LAST_SHIFT_DONE) $shift_done
    if {[catch {exec openroad -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr}]} {
        fail "round [expr {$round + 1}] of the last fixes failed"
    }
}
