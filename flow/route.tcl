# Routing: global route with antenna repair, or detailed route
source flow/lib.tcl
source flow/backend_config.tcl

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
