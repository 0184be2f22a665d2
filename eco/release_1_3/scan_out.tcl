# Scan output gates on the release 1.2 database
source flow/lib.tcl
source flow/backend_config.tcl
source flow/corners.tcl

set start $::env(ECO_START)
set chains_file $::env(ECO_CHAINS)

read_views 0
read_db $start
set ::clock_tree_built 1
read_constraints $sdc_func
set_kit_rc
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set log [open $build_dir/reports/eco_changes.txt w]

proc note {text} {
    puts $::log $text
    puts $text
}

proc micron {value} {
    return [format %.2f [expr {double($value) / $::units}]]
}

proc single_driver {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    if {[llength $found] != 1} { fail "[$net getName] has [llength $found] drivers" }
    return [lindex $found 0]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# last flops of the chains as stitched
set last_flops {}
set handle [open $chains_file]
foreach line [split [read $handle] \n] {
    if {[string match #* [string trim $line]] || ![llength $line]} continue
    dict set last_flops [lindex $line 0] [lindex $line 4]
}
close $handle
if {[dict size $last_flops] != 8} { fail "$chains_file lists [dict size $last_flops] chains, not 8" }

# scan_mode after its port buffer
set mode_port [$block findBTerm scan_mode]
if {$mode_port eq "NULL"} { fail "no scan_mode port" }
set mode_port_loads [[$mode_port getNet] getITerms]
if {[llength $mode_port_loads] != 1 || ![is_buffer [[lindex $mode_port_loads 0] getInst]]} {
    fail "scan_mode does not enter through one port buffer"
}
set mode_port_buffer [[lindex $mode_port_loads 0] getInst]
set mode_net [[$mode_port_buffer findITerm X] getNet]
note "scan_mode port buffer [$mode_port_buffer getName], net [$mode_net getName]"

# scan outputs, their port buffers and the chains' last flops
set outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { fail "no port scan_out\[$chain\]" }
    set port_iterms [[$port getNet] getITerms]
    if {[llength $port_iterms] != 1} { fail "scan_out\[$chain\] has [llength $port_iterms] cell pins" }
    set port_buffer [[lindex $port_iterms 0] getInst]
    if {![is_buffer $port_buffer]} { fail "scan_out\[$chain\] is not driven by a buffer" }
    set chain_net [[$port_buffer findITerm A] getNet]
    set driver [single_driver $chain_net]
    set path {}
    while {[is_buffer [$driver getInst]]} {
        lappend path [[$driver getInst] getName]
        set driver [single_driver [[[$driver getInst] findITerm A] getNet]]
    }
    set flop [$driver getInst]
    if {[plain_name [$flop getName]] ne [dict get $last_flops $chain]} {
        fail "scan_out\[$chain\] comes from [$flop getName], the chain ends on [dict get $last_flops $chain]"
    }
    dict set outputs $chain [list $port_buffer [$port getNet]]
    note "scan_out\[$chain\]: port buffer [$port_buffer getName] at ([micron [lindex [$port_buffer getLocation] 0]], [micron [lindex [$port_buffer getLocation] 1]]), net [$chain_net getName], last flop [$flop getName][expr {[llength $path] ? " through [join $path {, }]" : ""}]"
}

# Free sites
# The database is filled, so a site counts as free where only fill covers
# it. A new cell also keeps off sites under another net's Metal1 or Metal2
# wire, so that the router reaches its pins without moving other nets. Rows
# are searched outward from a target point, and the closest span of the
# cell's width is taken.
set reach [expr {round(40.0 * $units)}]
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
}
set occupied {}
set fill_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {[is_fill $inst]} {
        dict lappend fill_by_row $y $inst
    } else {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

# wires near the ports
set port_boxes {}
dict for {chain parts} $outputs {
    lappend port_boxes [[lindex $parts 0] getBBox]
}
set window_x0 [expr {[tcl::mathfunc::min {*}[lmap box $port_boxes {$box xMin}]] - 2 * $reach}]
set window_x1 [expr {[tcl::mathfunc::max {*}[lmap box $port_boxes {$box xMax}]] + 2 * $reach}]
set window_y1 [expr {[tcl::mathfunc::max {*}[lmap box $port_boxes {$box yMax}]] + 2 * $reach}]
set rerouted [concat [list $mode_net] [dict values [dict map {chain parts} $outputs {lindex $parts 1}]]]
set wires {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [lsearch -exact $rerouted $net] >= 0} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
            continue
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        set layer [[$decoder getLayer] getName]
        if {![llength $last]} { set last $point }
        lassign $last ax ay
        lassign $point bx by
        set last $point
        if {$layer ni {Metal1 Metal2}} continue
        if {max($ax, $bx) < $window_x0 || min($ax, $bx) > $window_x1 || min($ay, $by) > $window_y1} continue
        lappend wires [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    }
}
note "Metal1 and Metal2 wire segments near the ports: [llength $wires]"

proc free_span {master target_x target_y} {
    global rows occupied units wires reach
    set width [$master getWidth]
    set height [$master getHeight]
    set clearance [expr {round(0.1 * $units)}]
    set best {}
    dict for {y row} $rows {
        if {abs($y + $height / 2 - $target_y) > $reach} continue
        set site [[$row getSite] getWidth]
        set x0 [lindex [$row getOrigin] 0]
        set x1 [expr {$x0 + $site * [$row getSiteCount]}]
        set taken {}
        if {[dict exists $occupied $y]} {
            foreach span [dict get $occupied $y] {
                if {[lindex $span 1] > $target_x - $reach - $width && [lindex $span 0] < $target_x + $reach + $width} { lappend taken $span }
            }
        }
        foreach wire $wires {
            lassign $wire wx0 wy0 wx1 wy1
            if {$wy1 + $clearance <= $y || $wy0 - $clearance >= $y + $height} continue
            lappend taken [list [expr {$wx0 - $clearance}] [expr {$wx1 + $clearance}]]
        }
        set first [expr {max($x0, $site * int(($target_x - $reach - $x0) / $site) + $x0)}]
        for {set x $first} {$x + $width <= min($x1, $target_x + $reach)} {incr x $site} {
            set clear 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {!$clear} continue
            set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y [$row getOrient]] }
        }
    }
    if {![llength $best]} { fail "no free span for [$master getName] within 40 um of ($target_x, $target_y)" }
    return [lrange $best 1 end]
}

# Fill under a new cell is removed, and the rest of its gap is filled
# again at the end.
set removed_fill {}
proc place_new {inst target_x target_y} {
    global occupied fill_by_row removed_fill
    lassign [free_span [$inst getMaster] $target_x $target_y] x y orient
    set width [[$inst getMaster] getWidth]
    set kept {}
    foreach fill [dict get $fill_by_row $y] {
        set box [$fill getBBox]
        if {$x < [$box xMax] && $x + $width > [$box xMin]} {
            lappend removed_fill [$fill getName]
            odb::dbInst_destroy $fill
        } else {
            lappend kept $fill
        }
    }
    dict set fill_by_row $y $kept
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gates
# Each gate passes its port buffer's output in test mode and holds the
# port low in functional mode, and a new port buffer drives the port from
# it, since sign-off wants a buffer at every port. The chain's net and its
# wire stay as they are, and only the short nets at the port are routed
# again. One buffer takes scan_mode to the eight gates, because its port
# buffer's net would exceed the fanout limit of 8.
set cells_before [llength [$block getInsts]]
global_route -start_incremental -allow_congestion
set mode_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_scan_mode_buffer]
set gated_mode [odb::dbNet_create $block eco_scan_mode]
[$mode_buffer findITerm A] connect $mode_net
[$mode_buffer findITerm X] connect $gated_mode
set new_cells [list $mode_buffer]
set changed [list $mode_net $gated_mode]
set gate_x 0
dict for {chain parts} $outputs {
    lassign $parts port_buffer port_net
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] eco_scan_out_gate_$chain]
    set new_buffer [odb::dbInst_create $block [$db findMaster [[$port_buffer getMaster] getName]] eco_scan_out_buffer_$chain]
    set buffered [odb::dbNet_create $block eco_scan_out_chain_$chain]
    set gated [odb::dbNet_create $block eco_scan_out_gated_$chain]
    [$port_buffer findITerm X] disconnect
    [$port_buffer findITerm X] connect $buffered
    [$gate findITerm A] connect $buffered
    [$gate findITerm B] connect $gated_mode
    [$gate findITerm X] connect $gated
    [$new_buffer findITerm A] connect $gated
    [$new_buffer findITerm X] connect $port_net
    place_new $gate {*}[center $port_buffer]
    place_new $new_buffer {*}[center $gate]
    lappend new_cells $gate $new_buffer
    lappend changed $port_net $buffered $gated
    set gate_x [expr {$gate_x + [lindex [center $gate] 0]}]
}
place_new $mode_buffer [expr {$gate_x / 8}] [lindex [center $mode_port_buffer] 1]
foreach inst $new_cells {
    note "added [$inst getName] ([[$inst getMaster] getName]) at ([micron [lindex [$inst getLocation] 0]], [micron [lindex [$inst getLocation] 1]]) [$inst getOrient]"
}
note "fill removed under the new cells: [llength $removed_fill] ([join $removed_fill {, }])"

# legalize the new cells alone
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || [[$inst getMaster] isBlock]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst $new_cells {
    note "legalized [$inst getName] at ([micron [lindex [$inst getLocation] 0]], [micron [lindex [$inst getLocation] 1]])"
}

# route the changed nets
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
global_connect
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the gates: $message"
}
detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/eco_violations.rpt -verbose 1
set antenna_round 0
while {[check_antennas -report_file $build_dir/reports/eco_antenna.txt] && $antenna_round < 4} {
    incr antenna_round
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route -droute_end_iter $route_end_iteration \
        -output_drc $build_dir/reports/eco_violations.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build_dir/reports/eco_antenna.txt
set antennas [ant::antenna_violation_count]
note "router violations $violations, antenna nets $antennas, antenna rounds $antenna_round"
if {$violations || $antennas} { fail "the ECO's routing is not clean" }

# length and layers of the changed nets
foreach net $changed {
    if {[$net getWire] eq "NULL"} { fail "[$net getName] has no wire after routing" }
    set layers {}
    set length 0
    set last {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last]} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    note "routed [$net getName]: [micron $length] um on [join [lsort [dict keys $layers]] {, }]"
}

# fill
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after fill: $message"
}
check_supplies
set added_fill {}
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        lappend added_fill "[$inst getName] ([[$inst getMaster] getName])"
    }
}
note "fill added: [llength $added_fill] ([join $added_fill {, }])"
note "instances: $cells_before before, [llength [$block getInsts]] after"
close $log

# hand-off files
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef
stage_report final 1
