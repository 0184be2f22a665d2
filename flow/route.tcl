# Routing: global route with antenna repair, or detailed route
source flow/lib.tcl
source flow/backend_config.tcl
source flow/clock.tcl

set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "global"}]
if {$stage ni {global detailed}} { fail "ROUTE_STAGE is $stage, not global or detailed" }
set input [dict get {global 5_cts.odb detailed 6_grt.odb} $stage]

# The router lists each tile still over capacity in its report, so a
# missing or empty report means no overflow.
proc congested_tiles {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

read_views 0 $repair_corners
read_db $build_dir/$input
set ::clock_tree_built 1
set ::scan_enable_free 1
read_constraints $sdc_func
set_dont_use $dont_use
set_kit_rc
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]

if {$stage eq "global"} {
    # tracks
    # Routing is only quick with tracks on the cells' grid, so any other
    # pitch stops the stage here.
    set tech [[ord::get_db] getTech]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
        if {$grid eq "NULL"} { fail "$layer has no tracks" }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set x_pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
        set y_pitch [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
        if {$x_pitch != round($track_pitch_x * $units) || $y_pitch != round($track_pitch_y * $units)} {
            fail "$layer tracks are $x_pitch by $y_pitch, not $track_pitch_x by $track_pitch_y um"
        }
    }

    # clock wiring rules
    # With wider clock wires the router spent round after round taking the
    # rule off one congested clock net at a time, so every clock net routes
    # at the default width and spacing.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }

    # global route
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set congestion $build_dir/reports/6_grt_congestion.rpt
    file delete $congestion
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $congestion -verbose

    # overflow
    # A congested route stops here with its picture, before any repair.
    set overflow [congested_tiles $congestion]
    if {![info exists ::env(QT_QPA_PLATFORM)]} { set ::env(QT_QPA_PLATFORM) offscreen }
    if {[catch {save_image -resolution 2 -display_option {{Heat Maps/Routing Congestion} true} \
            $build_dir/reports/6_grt_congestion.png} message]} {
        puts "no congestion picture: $message"
    }
    if {$overflow} {
        estimate_parasitics -global_routing
        stage_report 6_grt_congested 1
        write_db $build_dir/6_grt_congested.odb
        fail "global route left $overflow congested tiles (see 6_grt_congestion.rpt)"
    }

    # clock trim on global-route parasitics
    # The tree stage trims its gate groups on placement estimates, which take
    # every wire at the mean of the signal layers. Routed, the gate trunk's
    # long wires ran on Metal4 and Metal5, and the groups behind it arrived
    # up to 0.13 ns earlier than estimated, while a group behind eleven pads
    # arrived 0.1 ns later once its pads were legalized apart. Each group
    # that hangs from a region buffer of the gate trunk is therefore moved
    # again here by whole pads toward the ungated mean, and the block is
    # routed again before any repair.
    estimate_parasitics -global_routing
    set block [ord::get_db_block]
    find_pads
    set arrivals [register_arrivals]
    set pad_delays {}
    foreach pad $clock_pads {
        lappend pad_delays [expr {[pin_arrival [$pad getName]/X clk_pic slow] - [pin_arrival [$pad getName]/A clk_pic slow]}]
    }
    if {[llength $pad_delays] < 10} { fail "found only [llength $pad_delays] clock pads to measure" }
    set pad_delay [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]
    set ungated {}
    foreach root {clock_root_stream clock_root_lane} {
        set inst [$block findInst $root]
        if {$inst eq "NULL"} { fail "no $root in the tree" }
        set ungated [concat $ungated [registers_below [[$inst findITerm X] getNet]]]
    }
    set ungated_mean [mean_arrival $ungated $arrivals]

    # gate groups below the region buffers
    set groups {}
    foreach region [$block getInsts] {
        if {![string match clock_gate_region_* [$region getName]]} continue
        foreach iterm [[[$region findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set unit [$iterm getInst]
            while {$unit in $clock_pads} {
                set unit [lindex [lmap load [[[$unit findITerm X] getNet] getITerms] {
                    expr {[$load isInputSignal] ? [$load getInst] : [continue]}}] 0]
            }
            set registers [registers_below [[clock_output $unit] getNet] 1]
            if {![llength $registers]} { fail "no registers below [$unit getName]" }
            lappend groups [list $unit $registers]
        }
    }
    if {![llength $groups]} { fail "no gate group hangs from a region buffer" }

    # ungated channels
    # The tree stage pads both channels to meet the gated groups as
    # estimated. Where the gated registers come out early on average, the
    # channels give back that many pads first, so that the trim below never
    # makes the whole tree later than it must be.
    set gated {}
    foreach group $groups { set gated [concat $gated [lindex $group 1]] }
    set gated_error [expr {[mean_arrival $gated $arrivals] - $ungated_mean}]
    set channel_pads [expr {min([pads_before [$block findInst clock_root_stream]], [pads_before [$block findInst clock_root_lane]])}]
    set given_back [expr {min($channel_pads, max(0, round(-$gated_error / $pad_delay)))}]
    foreach root {clock_root_stream clock_root_lane} {
        remove_pads [$block findInst $root] $given_back
    }
    foreach pin $ungated {
        dict set arrivals $pin [expr {[dict get $arrivals $pin] - $given_back * $pad_delay}]
    }
    set ungated_mean [expr {$ungated_mean - $given_back * $pad_delay}]
    set trim_lines [list [format "ungated register mean %.3f ns, pad delay %.3f ns, at slow on global-route parasitics" \
        [expr {$ungated_mean + $given_back * $pad_delay}] $pad_delay]]
    lappend trim_lines [format "gated registers %.3f ns from the ungated mean, %d of %d channel pads given back, ungated mean %.3f ns" \
        $gated_error $given_back $channel_pads $ungated_mean]
    lappend trim_lines [format "%-44s %9s %5s %8s %5s" "gate group" registers pads "error ns" moved]

    # Each group moves by whole pads toward the ungated mean, and its
    # registers' arrivals move with it for the SRAM leads below.
    foreach group $groups {
        lassign $group unit registers
        set error [expr {[mean_arrival $registers $arrivals] - $ungated_mean}]
        set before [pads_before $unit]
        set count [move_by_pads $unit $error $pad_delay]
        foreach pin $registers {
            dict set arrivals $pin [expr {[dict get $arrivals $pin] + $count * $pad_delay}]
        }
        set first $unit
        if {![string match *lgcp* [[$unit getMaster] getName]]} {
            set first [lindex [lmap load [[[$unit findITerm X] getNet] getITerms] {
                expr {[$load isInputSignal] ? [$load getInst] : [continue]}}] 0]
        }
        lappend trim_lines [format "%-44s %9d %5d %8.3f %+5d" [gate_kind $first] [llength $registers] $before $error $count]
    }

    # Each SRAM branch moves by whole pads toward its lead on the mean of
    # all registers, as the clock check reads it, after the moves above.
    set insertion [register_insertion $arrivals]
    set register_mean [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]
    lappend trim_lines [format "%-44s %9s %5s %8s %5s" "SRAM clock branch" "lead ns" pads "error ns" moved]
    set branches 0
    foreach inst [macro_instances] {
        set buffer [driver_of [[$inst findITerm $sram_clock_pin] getNet]]
        if {![string match sram_clock_buffer_* [$buffer getName]]} {
            fail "[$inst getName]/$sram_clock_pin is driven by [$buffer getName], not an SRAM clock buffer"
        }
        set lead [expr {$register_mean - [pin_arrival [$inst getName]/$sram_clock_pin clk_pic slow]}]
        set before [pads_before $buffer]
        set count [move_by_pads $buffer [expr {$sram_clock_lead - $lead}] $pad_delay]
        lappend trim_lines [format "%-44s %9.3f %5d %8.3f %+5d" [$inst getName] $lead $before [expr {$lead - $sram_clock_lead}] $count]
        incr branches
    }
    if {$branches != 8} { fail "found $branches SRAM clock branches, not 8" }
    legalize
    global_connect

    # The pads are edited in the database directly, which the resizer does
    # not follow. Its next repair stopped on an inconsistent parasitics
    # state (EST-0104) unless the estimates were taken from placement once
    # before routing again.
    estimate_parasitics -placement
    file delete $congestion
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $congestion
    estimate_parasitics -global_routing
    set insertion [register_insertion [register_arrivals]]
    lappend trim_lines "register insertion at slow after the trim: [summary $insertion]"
    set mean [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]
    foreach inst [macro_instances] {
        lappend trim_lines [format "%-44s lead %.3f ns after the trim" [$inst getName] \
            [expr {$mean - [pin_arrival [$inst getName]/$sram_clock_pin clk_pic slow]}]]
    }
    set handle [open $build_dir/reports/6_grt_clock_trim.txt w]
    puts $handle [join $trim_lines \n]
    close $handle
    puts [join $trim_lines \n]

    # repair on global-route parasitics
    # The incremental global route stopped on an edge count below zero
    # (GRT-0228) in the first repair move, so the repair runs on the first
    # route's parasitics and the block is routed again in full afterwards.
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    legalize
    file delete $congestion
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $congestion

    # antennas
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    if {[catch {check_placement -verbose} message]} {
        fail "placement is not legal after global route: $message"
    }
    check_antennas -report_file $build_dir/reports/6_grt_antenna.txt

    set overflow [congested_tiles $congestion]
    set handle [open $build_dir/reports/6_grt_overflow.txt w]
    puts $handle "congested tiles $overflow"
    puts $handle "antenna nets [ant::antenna_violation_count]"
    close $handle
    puts [exec cat $build_dir/reports/6_grt_overflow.txt]
    if {$overflow} { fail "repair left $overflow congested tiles" }

    estimate_parasitics -global_routing
    stage_report 6_grt 1
    write_guides $build_dir/6_grt.guide
    write_db $build_dir/6_grt.odb
} else {
    # detailed route
    # Signals stay on Metal2 to Metal5, and Metal1 carries only pin access.
    read_guides $build_dir/6_grt.guide
    detailed_route -droute_end_iter $route_end_iteration \
        -output_drc $build_dir/reports/7_drt_violations.rpt -verbose 1

    set violations [drt::detailed_route_num_drvs]
    check_antennas -report_file $build_dir/reports/7_drt_antenna.txt
    set antenna [ant::antenna_violation_count]

    set handle [open $build_dir/reports/7_drt_summary.txt w]
    puts $handle "router violations $violations"
    puts $handle "antenna nets $antenna"
    close $handle
    puts "router violations $violations, antenna nets $antenna"

    # The database is written ahead of extraction, which drops the router's
    # patches.
    write_db $build_dir/7_drt.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/7_drt.spef
    foreach corner $session_corners {
        read_spef -corner $corner $build_dir/7_drt.spef
    }
    stage_report 7_drt 1
}
