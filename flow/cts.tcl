# Clock tree: register trees, SRAM clock branch, repair after the tree
source flow/lib.tcl
source flow/backend_config.tcl

# clock tree helpers
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# midway between early and late arrival of a rising clock, in ns
proc pin_arrival {name clock corner} {
    sta::worst_slack_cmd max
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} { fail "no $clock arrival at $name ($corner)" }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Buffers of the ungated tree below the root net whose output has room for
# one more load: {name arrival x y}
proc clock_taps {root_net max_fanout} {
    set block [ord::get_db_block]
    set taps {}
    set nets [list [$block findNet $root_net]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$master isCore] || ![string match sg13g2_buf_* [$master getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend nets $output
            if {[net_loads $output] >= $max_fanout} continue
            lassign [$inst getLocation] x y
            set arrival [pin_arrival [$inst getName]/X clk_pic slow]
            lappend taps [list [$inst getName] $arrival $x $y]
        }
    }
    return $taps
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

# The tap nearest the wanted arrival, where 100 um of distance counts as 20 ps.
# A tap that earlier branches have filled up is passed over.
proc nearest_tap {taps wanted x y tried max_fanout} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set best ""
    foreach tap $taps {
        if {$tap in $tried} continue
        lassign $tap name arrival tap_x tap_y
        if {[net_loads [[[$block findInst $name] findITerm X] getNet]] >= $max_fanout} continue
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
        set cost [expr {abs($arrival - $wanted) + 0.0002 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

proc report_sram_lead {names pin clock corner file} {
    set mean [mean_clock_arrival $clock $corner]
    set handle [open $file w]
    puts $handle [format "%-40s %10s %10s" "SRAM clock pin ($corner)" "arrival" "lead"]
    foreach name [lsort $names] {
        set arrival [pin_arrival $name/$pin $clock $corner]
        puts $handle [format "%-40s %10.3f %10.3f" $name $arrival [expr {$mean - $arrival}]]
    }
    puts $handle [format "%-40s %10.3f" "register mean" $mean]
    close $handle
    puts [exec cat $file]
}

# Scan stitching writes its own database after placement. The tree starts
# from that one once it exists.
set input $build_dir/4_scan.odb
if {![file exists $input]} { set input $build_dir/4_place.odb }
puts "clock tree from $input"

read_views 0 $repair_corners
read_db $input
set ::scan_enable_free 1
read_constraints $sdc_func
set_dont_use $dont_use
set_kit_rc
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]

# SRAM clock pins off the tree
# The tree builder would balance the macros with the registers. Their pins
# are taken off the clock net here and get their own branch below.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [macro_instances] {
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$sram_clock_pin has no clock" }
    dict set sram_pins [$inst getName] [$net getName]
    $iterm disconnect
}
set root_nets [lsort -unique [dict values $sram_pins]]
if {[llength $root_nets] != 1} { fail "SRAM clock pins sit on [llength $root_nets] nets ($root_nets)" }
set root_net [lindex $root_nets 0]

# register trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels -dont_use_dummy_load
repair_clock_nets

# roots at the clock pins
# The builder puts each root buffer amid its sinks, which leaves the port
# driving the long wire there. Each root buffer moves beside its pin in the
# south corridor, so the trunk starts there.
set core [$block getCoreArea]
foreach port {clk_pic clk_ring} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$core yMin] + 2 * [[[lindex [$block getRows] 0] getBBox] dy]}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { $inst setLocation $x $y }
    }
}

# The tree's buffers are legalized before any repair, so that repair sees
# the cells where they will stay.
legalize

# buffers across the center strip
# The builder places its branch points by geometry, and a point that falls
# on an SRAM is moved to the macro's nearest edge. A buffer can thus end up
# on one side of the strip with all its loads on the other, and its net goes
# round through a corridor with a slow edge at the clock pins. Each such
# buffer moves to the centre of its loads on their side, and the longer net
# above it is repaired.
set strip_low [[$block getCoreArea] yMax]
set strip_high 0
set strip_spans {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[string match u_grid* [$inst getName]] || [$box yMax] > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) * 0.75} continue
    set strip_low [expr {min($strip_low, [$box yMin])}]
    set strip_high [expr {max($strip_high, [$box yMax])}]
    lappend strip_spans [list [$box xMin] [$box xMax]]
}
set moved 0
set split {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads [$iterm getInst] }
    }
    if {$driver eq "" || ![llength $loads] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set under 0
    foreach span $strip_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set under 1 }
    }
    if {!$under} continue
    set north {}
    set south {}
    foreach load $loads {
        lassign [$load getLocation] load_x load_y
        if {$load_y > $strip_high} { lappend north $load_x $load_y }
        if {$load_y < $strip_low} { lappend south $load_x $load_y }
    }
    set far {}
    if {$y <= $strip_high && [llength $north] / 2 == [llength $loads]} { set far $north }
    if {$y >= $strip_low && [llength $south] / 2 == [llength $loads]} { set far $south }
    if {![llength $far]} {
        if {$y > $strip_high && [llength $south]} { dict set split [$driver getName] [list $net $strip_low south] }
        if {$y < $strip_low && [llength $north]} { dict set split [$driver getName] [list $net $strip_high north] }
        continue
    }
    set count [expr {[llength $far] / 2}]
    set sum_x 0
    set sum_y 0
    foreach {load_x load_y} $far {
        incr sum_x $load_x
        incr sum_y $load_y
    }
    $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
}
puts "clock buffers moved across the center strip: $moved"

# A buffer beside the strip with loads on both sides drives its far loads
# round through a corridor too, which slows their clock edge and makes them
# late against the mean. The far loads therefore get a copy of the buffer
# among them, fed from the buffer's own input, so that the level count
# stays. A parent net without spare fanout keeps the crossing, and the count
# is printed.
set copies 0
set kept 0
dict for {name entry} $split {
    lassign $entry net edge side
    set driver [$block findInst $name]
    set input [[$driver findITerm A] getNet]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {($side eq "south" && $load_y < $edge) || ($side eq "north" && $load_y > $edge)} { lappend far $iterm }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    set under 0
    foreach span $strip_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set under 1 }
    }
    set parent_loads 0
    foreach iterm [$input getITerms] { if {![$iterm isOutputSignal]} { incr parent_loads } }
    if {!$under} continue
    if {$parent_loads >= $cts_max_fanout} {
        incr kept
        continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] ${name}_$side]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block [$net getName]_$side]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
    }
    incr copies
}
puts "clock buffers copied across the center strip: $copies, crossings kept for want of fanout: $kept"
global_connect
repair_clock_nets

legalize

# port budgets from the tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# SRAM clock branch
set mean [mean_clock_arrival clk_pic slow]
set target [expr {$mean - $sram_clock_lead}]
puts [format "register mean %.3f ns, SRAM target %.3f ns" $mean $target]
set taps [clock_taps $root_net $cts_max_fanout]
if {![llength $taps]} { fail "no tap with spare fanout on the $root_net tree" }

set index 0
foreach name [lsort [dict keys $sram_pins]] {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $sram_clock_pin]
    lassign [pin_center $iterm] x y
    set box [$inst getBBox]
    set side [expr {abs($y - [$box yMax]) < abs($y - [$box yMin]) ? 1 : -1}]
    set units [$block getDbUnitsPerMicron]
    set y [expr {$y + $side * int(($halo + 3.0) * $units)}]

    set net [odb::dbNet_create $block sram_clock_$index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    $iterm connect $net
    set input_term [$buffer findITerm A]

    # Start from the tap whose arrival is nearest the target less a guess of
    # the branch delay, then move by the measured error.
    set wanted [expr {$target - 0.15}]
    set tried {}
    for {set round 0} {$round < 5} {incr round} {
        $input_term disconnect
        set tap [nearest_tap $taps $wanted $x $y $tried $cts_max_fanout]
        if {$tap eq ""} break
        lappend tried $tap
        $input_term connect [[[$block findInst [lindex $tap 0]] findITerm X] getNet]
        estimate_parasitics -placement
        set arrival [pin_arrival [get_full_name [get_pins $name/$sram_clock_pin]] clk_pic slow]
        set error [expr {$arrival - $target}]
        puts [format "%s: tap %s at %.3f ns, pin at %.3f ns, lead %.3f ns" $name [lindex $tap 0] [lindex $tap 1] $arrival [expr {$mean - $arrival}]]
        if {abs($error) <= $sram_clock_tolerance} break
        set wanted [expr {$wanted - $error}]
    }
    if {[$input_term getNet] eq "NULL"} { fail "no tap left for the clock of $name" }
    incr index
}
global_connect

# repair
# The SDC was read again above, so the port budgets now count from the mean
# arrival of the built tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# detailed placement
legalize
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the tree: $message"
}
check_macros
check_supplies

estimate_parasitics -placement
report_clock_skew -setup > $build_dir/reports/5_cts_skew.txt
report_sram_lead [dict keys $sram_pins] $sram_clock_pin clk_pic slow $build_dir/reports/5_cts_sram_clock.txt
stage_report 5_cts 1
write_db $build_dir/5_cts.odb
