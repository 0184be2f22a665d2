# Clock tree: clk_pic trunk to its taps, leaf trees below them, clock gates
# at their arrival, SRAM clock branch, repair after the tree
source flow/lib.tcl
source flow/backend_config.tcl
source flow/clock.tcl

# clock tree helpers
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Location in dbu clear of every macro and its halo. A point on a strip
# moves up or down to the nearer edge that lies inside the core.
# Given the sinks ({iterm x y}) below the point, it takes the side that
# holds most of them.
proc clear_of_macros {x y {sinks {}}} {
    global halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set margin [expr {int(($halo + 2.0) * [$block getDbUnitsPerMicron])}]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin} continue
        if {$y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} continue
        set below [expr {[$box yMin] - $margin - [[[lindex [$block getRows] 0] getBBox] dy]}]
        set above [expr {[$box yMax] + $margin}]
        set up_side [expr {$above - $y < $y - $below}]
        if {[llength $sinks]} {
            set up 0
            foreach sink $sinks {
                if {[lindex $sink 2] > ([$box yMin] + [$box yMax]) / 2} { incr up }
            }
            set up_side [expr {2 * $up > [llength $sinks]}]
        }
        if {$below < [$core yMin] || ($above < [$core yMax] && $up_side)} {
            set y $above
        } else {
            set y $below
        }
    }
    return [list $x $y]
}

# sinks are {iterm x y}
proc centroid {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Equal parts by recursive halving across the longer side
proc split_sinks {sinks parts} {
    if {$parts == 1} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set first [expr {$parts / 2}]
    set cut [expr {round([llength $sorted] * double($first) / $parts)}]
    return [concat [split_sinks [lrange $sorted 0 $cut-1] $first] [split_sinks [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# A trunk buffer at the centroid of its sinks, with one child for each part
# of them, down to the taps, whose nets take the sinks themselves.
proc build_branch {name sinks fanouts input} {
    global clock_tap_nets clock_trunk_buffers
    lassign [clear_of_macros {*}[centroid $sinks] $sinks] x y
    set buffer [clock_buffer $name sg13g2_buf_8 $x $y $input]
    lappend clock_trunk_buffers $buffer
    set net [[$buffer findITerm X] getNet]
    if {![llength $fanouts]} {
        foreach sink $sinks { [lindex $sink 0] connect $net }
        lappend clock_tap_nets $net
        return
    }
    set index 0
    foreach part [split_sinks $sinks [lindex $fanouts 0]] {
        build_branch ${name}_$index $part [lrange $fanouts 1 end] $net
        incr index
    }
}

# Estimated wire capacitance of a net in pF, placement parasitics
proc wire_load {net} {
    sta::redirect_string_begin
    report_net -digits 4 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} { fail "no wire load for [$net getName]" }
    return $wire
}

proc pin_load {iterm} {
    global pin_loads
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists pin_loads($key)]} {
        set pin_loads($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $pin_loads($key)
}

# The smallest buffer whose load limit covers the net's wire and the input
# pins it drives now, with the leaf limits where it drives a clock pin
proc size_buffer {inst wire {limits ""}} {
    global clock_buffer_loads clock_leaf_loads
    set load $wire
    if {$limits eq ""} { set limits $clock_buffer_loads }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [expr {$load + [pin_load $iterm]}]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set limits $clock_leaf_loads
        }
    }
    foreach {master limit} $limits {
        if {$load <= $limit} break
    }
    if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
    return $load
}

# Buffers evenly spaced along the path from (x0, y0) to (x1, y1), upright
# first, at most the repeater distance apart. Returns the last net.
proc repeater_chain {name net x0 y0 x1 y1 {distance ""} {master sg13g2_buf_8}} {
    global clock_repeater_distance
    if {$distance eq ""} { set distance $clock_repeater_distance }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count [expr {int($length / ($distance * $units))}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / ($count + 1)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? $along - $rise : $rise - $along)}]
            set y $y1
        }
        set buffer [clock_buffer ${name}_$i $master {*}[clear_of_macros $x $y] $net]
        lappend ::chain_buffers $buffer
        set net [[$buffer findITerm X] getNet]
    }
    return $net
}

# Cells from the clk_pic pin to an instance's clock input
proc clock_level {inst} {
    set level 0
    set iterm [clock_input $inst]
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return $level }
        incr level
        set iterm [$driver findITerm A]
    }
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
set units [$block getDbUnitsPerMicron]
set root_bterm [$block findBTerm clk_pic]

# clock gates to their registers
# Each gate is moved to the centroid of the registers it clocks, on the
# side of a macro that holds most of them, so that its own tree starts
# amid them.
set gates {}
set gate_sinks {}
foreach iterm [[$root_bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads [list $load {*}[[$load getInst] getLocation]] }
    }
    $inst setLocation {*}[clear_of_macros {*}[centroid $loads] $loads]
    lappend gates $inst
    dict set gate_sinks $inst $loads
}

# trunk
# Two root buffers stand beside the clk_pic pin in the south corridor. One
# drives the trunk of the stream channel and the south corridor, the other
# the long wire north through the center corridor to the trunk of the
# registers from the center strip up. Each trunk halves its registers into
# west and east, then into columns and taps of equal count, and every
# buffer sits at the centroid of the registers below it.
set core [$block getCoreArea]
set box [$root_bterm getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
set root_y [expr {[$core yMin] + 2 * [[[lindex [$block getRows] 0] getBBox] dy]}]

set strip_low [[$block getCoreArea] yMax]
foreach inst [macro_instances] {
    if {[string match u_grid* [$inst getName]]} continue
    set strip_low [expr {min($strip_low, [[$inst getBBox] yMin])}]
}
set stream {}
set lane {}
foreach iterm [[$root_bterm getNet] getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {$inst in $gates} continue
    lassign [$inst getLocation] x y
    if {$y < $strip_low} { lappend stream [list $iterm $x $y] } else { lappend lane [list $iterm $x $y] }
}

set clock_tap_nets {}
set clock_trunk_buffers {}
set roots {}
foreach {name sinks} [list stream $stream lane $lane] {
    set root [clock_buffer clock_root_$name sg13g2_buf_16 $root_x $root_y [$root_bterm getNet]]
    lappend roots $root
    set taps [expr {int(ceil([llength $sinks] / double($clock_tap_sinks)))}]
    set columns [expr {int(ceil($taps / 2.0 / $cts_max_fanout))}]
    set per_column [expr {int(ceil($taps / 2.0 / $columns))}]
    puts "clk_pic $name trunk: [llength $sinks] registers, 2 halves of $columns columns of $per_column taps"
    build_branch clock_trunk_$name $sinks [list 2 $columns $per_column] [[$root findITerm X] getNet]
}

# large gated groups
# A gate with many registers drives one buffer beside it, which feeds taps
# like the trunk's. Left to the builder, a lane's 464 registers took five
# buffer levels below the gate.
set own_taps {}
foreach gate $gates {
    set sinks [dict get $gate_sinks $gate]
    if {[llength $sinks] <= 2 * $clock_tap_sinks} continue
    set taps [expr {min($cts_max_fanout, int(ceil([llength $sinks] / double($clock_tap_sinks))))}]
    foreach sink $sinks { [lindex $sink 0] disconnect }
    build_branch clock_gated_[llength $own_taps] $sinks [list $taps] [[$gate findITerm GCLK] getNet]
    lappend own_taps $gate
}

# gate trunk
# A third root buffer beside the pin feeds the gates alone, so that hanging
# or trimming a gate never loads the ungated trunk. Gates of one kind
# within the reach share a splitter, the splitters of a region share a
# region buffer, and each region is reached from the root over repeaters.
set gate_root [clock_buffer clock_root_gate sg13g2_buf_16 $root_x $root_y [$root_bterm getNet]]
lappend roots $gate_root

set reach [expr {$clock_gate_reach * $units}]
set left [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates]
set gate_groups {}
while {[llength $left]} {
    set first [lindex $left 0]
    lassign [$first getLocation] x y
    set group {}
    foreach gate $left {
        if {[llength $group] == $cts_max_fanout} break
        if {[gate_kind $gate] ne [gate_kind $first]} continue
        lassign [$gate getLocation] gate_x gate_y
        if {abs($gate_x - $x) + abs($gate_y - $y) <= $reach} { lappend group $gate }
    }
    set left [lmap gate $left {expr {$gate in $group ? [continue] : $gate}}]
    lappend gate_groups $group
}

# A gate alone in its group needs no splitter and hangs on the region net.
set splitters {}
foreach group $gate_groups {
    if {[llength $group] == 1} {
        lappend splitters [lindex $group 0]
        continue
    }
    set points [lmap gate $group {list $gate {*}[$gate getLocation]}]
    set splitter [clock_buffer clock_gate_splitter_[llength $splitters] sg13g2_buf_4 {*}[centroid $points] ""]
    foreach gate $group {
        [$gate findITerm CLK] connect [[$splitter findITerm X] getNet]
    }
    lappend splitters $splitter
}

set reach [expr {$clock_gate_region_reach * $units}]
set left $splitters
set regions {}
while {[llength $left]} {
    lassign [[lindex $left 0] getLocation] x y
    set region {}
    foreach splitter $left {
        lassign [$splitter getLocation] splitter_x splitter_y
        if {[llength $region] < $cts_max_fanout && abs($splitter_x - $x) + abs($splitter_y - $y) <= $reach} {
            lappend region $splitter
        }
    }
    set left [lmap splitter $left {expr {$splitter in $region ? [continue] : $splitter}}]
    lappend regions $region
}
if {[llength $regions] > $cts_max_fanout} { fail "[llength $regions] gate regions for a root of fanout $cts_max_fanout" }

set gate_trunk {}
foreach region $regions {
    set index [llength $gate_trunk]
    lassign [clear_of_macros {*}[centroid [lmap splitter $region {list $splitter {*}[$splitter getLocation]}]]] x y
    set net [repeater_chain clock_gate_repeater_$index [[$gate_root findITerm X] getNet] $root_x $root_y $x $y \
        $clock_gate_repeater_distance sg13g2_buf_16]
    set buffer [clock_buffer clock_gate_region_$index sg13g2_buf_16 $x $y $net]
    foreach splitter $region {
        [clock_input $splitter] connect [[$buffer findITerm X] getNet]
    }
    lappend gate_trunk $buffer
}
foreach inst [$block getInsts] {
    if {[string match clock_gate_repeater_* [$inst getName]]} { lappend gate_trunk $inst }
}
puts [format "clk_pic gate trunk: %d gates in %d splitter groups, %d regions, %d repeaters, %d gates with taps of their own" \
    [llength $gates] [llength $splitters] [llength $regions] [expr {[llength $gate_trunk] - [llength $regions]}] [llength $own_taps]]

# leaf trees
# The tool builds the levels below each tap and below each clock gate, and
# the clk_ring tree. Listed nets only, so the trunk above stays as built.
set cts_nets [lmap net $clock_tap_nets {$net getName}]
foreach gate $gates {
    if {$gate in $own_taps} continue
    lappend cts_nets [[[$gate findITerm GCLK] getNet] getName]
}
set ring [[$block findBTerm clk_ring] getNet]
lappend cts_nets [$ring getName]
foreach iterm [$ring getITerms] {
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} { lappend cts_nets [[[$inst findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -clk_nets [join $cts_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_leaf_buffer \
    -distance_between_buffers $cts_buffer_distance -dont_use_dummy_load

# The tool starts each tap's tree with a root buffer of its own amid the
# registers, right beside the tap. The tap takes over its loads, which
# saves a level, unless that would break the fanout limit.
set merged 0
foreach net $clock_tap_nets {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set below [[$inst findITerm X] getNet]
    if {[net_loads $below] > $cts_max_fanout} continue
    [driver_of $net] setLocation {*}[$inst getLocation]
    odb::dbInst_destroy $inst
    foreach iterm [$below getITerms] { $iterm disconnect; $iterm connect $net }
    odb::dbNet_destroy $below
    incr merged
}
puts "tap root buffers merged into their taps: $merged of [llength $clock_tap_nets]"

# fanout limit
# On a tap of about 60 registers the tool's own root drove 16 leaf
# buffers. Such a net is split among copies of its driver, fed from the
# driver's input and placed amid their share of the loads, so the level
# count stays.
set copies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_loads $net] <= $cts_max_fanout} continue
    set driver [cell_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
    }
    set parts [split_sinks $loads [expr {int(ceil([llength $loads] / double($cts_max_fanout)))}]]
    if {[net_loads [[$driver findITerm A] getNet]] + [llength $parts] - 1 > $cts_max_fanout} {
        fail "[$net getName] has [llength $loads] loads and its parent no room for copies"
    }
    foreach part [lrange $parts 1 end] {
        set copy [clock_buffer [$driver getName]_copy_$copies [[$driver getMaster] getName] {*}[centroid $part] \
            [[$driver findITerm A] getNet]]
        foreach load $part {
            [lindex $load 0] disconnect
            [lindex $load 0] connect [[$copy findITerm X] getNet]
        }
        incr copies
    }
}
puts "clock buffers copied for the fanout limit: $copies"

# buffer sizes
# Bottom up, so that each net sees the input pins of the sizes below it:
# the builder's buffers first, from the leaves, then the trunk.
estimate_parasitics -placement
set built {}
set nets [lmap name $cts_nets {$block findNet $name}]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $inst in $clock_trunk_buffers} continue
        lappend built $inst
        lappend nets [[$inst findITerm X] getNet]
    }
}
set order [concat [lreverse $built] [lreverse $clock_trunk_buffers] [lmap unit $splitters {expr {[string match *lgcp* [[$unit getMaster] getName]] ? [continue] : $unit}}] [lreverse $gate_trunk] $roots]
set wires {}
foreach buffer $order {
    dict set wires $buffer [wire_load [[$buffer findITerm X] getNet]]
}
# The gate trunk's few buffers take the fast sizes: every gated group hangs
# from it, and the channels are trimmed to its latest group.
set fast [concat $gate_trunk [list $gate_root]]
set sizes {}
foreach buffer $order {
    size_buffer $buffer [dict get $wires $buffer] [expr {$buffer in $fast ? $clock_fast_loads : ""}]
    dict incr sizes [[$buffer getMaster] getName]
}

# clk_ring root at its pin
# The builder puts each root buffer amid its sinks, which leaves the port
# driving the long wire there. The root buffer moves beside its pin in the
# south corridor, so the trunk starts there.
set core [$block getCoreArea]
foreach port {clk_ring} {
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
    if {[string match u_grid* [$inst getName]] || [[$block getCoreArea] yMax] - [$box yMax] < $units / 2} continue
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
estimate_parasitics -placement
repair_clock_nets
legalize

# port budgets from the tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# trunk levels
# Each root's buffers down to its taps, level by level, once for the log
# and the tree report
set tree_lines {}
set tap_drivers [lmap net $clock_tap_nets {driver_of $net}]
foreach root $roots {
    set level 1
    set current [list $root]
    while {[llength $current]} {
        set masters {}
        set xs {}
        set ys {}
        set next {}
        foreach inst $current {
            dict incr masters [string map {sg13g2_ {}} [[$inst getMaster] getName]]
            lassign [$inst getLocation] x y
            lappend xs [expr {$x / $units}]
            lappend ys [expr {$y / $units}]
            if {$inst in $tap_drivers} continue
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} { lappend next $load }
            }
        }
        lappend tree_lines [format "%-18s level %2d: %3d buffers %-28s x %4.0f to %4.0f, y %4.0f to %4.0f" [$root getName] $level \
            [llength $current] $masters [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
        set current $next
        incr level
    }
}

# trimming
# Arrivals are read at slow on placement estimates. Both channels get delay
# buffers (pads) in front of their roots up to the latest gate group or
# channel, then every ungated tap more than half a pad early on its
# channel's mean, then every splitter group on the mean of all ungated
# registers. The
# splitter groups are measured again and moved by whole pads, at most
# three rounds. A group that is late with no pad to take out is left late:
# the gate trunk has no faster way to reach it.
find_pads
set channels [lrange $roots 0 1]
set channel_registers {}
foreach root $channels {
    dict set channel_registers $root [registers_below [[$root findITerm X] getNet]]
}
set ungated [concat {*}[dict values $channel_registers]]
set tap_registers {}
foreach net $clock_tap_nets {
    set tap [driver_of $net]
    if {![string match clock_trunk_* [$tap getName]]} continue
    dict set tap_registers $tap [registers_below $net]
}
set splitter_registers {}
foreach splitter $splitters {
    dict set splitter_registers $splitter [registers_below [[clock_output $splitter] getNet] 1]
}

set arrivals [register_arrivals]
set means {}
foreach root $channels {
    dict set means $root [mean_arrival [dict get $channel_registers $root] $arrivals]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach splitter $splitters {
    set latest [expr {max($latest, [mean_arrival [dict get $splitter_registers $splitter] $arrivals])}]
}
set pad_delay $clock_pad_delay
set padded ""
foreach root $channels {
    set count [expr {round(($latest - [dict get $means $root]) / $pad_delay)}]
    if {$count > 0} {
        add_pads $root $count
        set padded [list $root $count]
    }
}
lappend tree_lines [format "channel means before trimming: %s" [join [lmap root $channels {format "%s %.3f" [$root getName] [dict get $means $root]}] ", "]]

estimate_parasitics -placement
set arrivals [register_arrivals]
if {$padded ne ""} {
    lassign $padded root count
    set pad_delay [expr {([mean_arrival [dict get $channel_registers $root] $arrivals] - [dict get $means $root]) / $count}]
}
lappend tree_lines [format "pad delay %.3f ns at slow (%s)" $pad_delay [expr {$padded eq "" ? "setting" : "measured"}]]

set tap_pads 0
foreach root $channels {
    set target [mean_arrival [dict get $channel_registers $root] $arrivals]
    dict for {tap registers} $tap_registers {
        if {[lsearch -exact [dict get $channel_registers $root] [lindex $registers 0]] < 0} continue
        set count [expr {round(($target - [mean_arrival $registers $arrivals]) / $pad_delay)}]
        if {$count > 0} {
            add_pads $tap $count
            incr tap_pads $count
        }
    }
}

for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set ungated_mean [mean_arrival $ungated $arrivals]
    if {$round == 3} break
    set moved 0
    foreach splitter $splitters {
        set error [expr {[mean_arrival [dict get $splitter_registers $splitter] $arrivals] - $ungated_mean}]
        if {[move_by_pads $splitter $error $pad_delay]} { incr moved }
    }
    if {!$moved} break
}

# SRAM clock branch
# Every register group sits behind pads once it is trimmed, so no buffer of
# the register tree arrives early enough for the macros' lead. The macros
# get a root buffer of their own beside the pin, and each macro a chain of
# repeaters from it to its own buffer outside the halo at its pin edge.
# Each branch is then delayed by whole pads to its lead on the ungated mean.
set sram_root [clock_buffer clock_root_sram sg13g2_buf_16 $root_x $root_y [$root_bterm getNet]]
set sram_buffers {}
foreach name [lsort [dict keys $sram_pins]] {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $sram_clock_pin]
    lassign [pin_center $iterm] x y
    set box [$inst getBBox]
    set side [expr {abs($y - [$box yMax]) < abs($y - [$box yMin]) ? 1 : -1}]
    set y [expr {$y + $side * int(($halo + 3.0) * $units)}]
    set index [dict size $sram_buffers]
    set net [repeater_chain sram_clock_repeater_$index [[$sram_root findITerm X] getNet] $root_x $root_y $x $y \
        $clock_gate_repeater_distance sg13g2_buf_16]
    set buffer [clock_buffer sram_clock_buffer_$index $sram_clock_buffer $x $y $net]
    $iterm connect [[$buffer findITerm X] getNet]
    dict set sram_buffers $name $buffer
}
global_connect

set sram_lines {}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set target [expr {[mean_arrival $ungated [register_arrivals]] - $sram_clock_lead}]
    set moved 0
    set sram_lines {}
    dict for {name buffer} $sram_buffers {
        set error [expr {[pin_arrival [get_full_name [get_pins $name/$sram_clock_pin]] clk_pic slow] - $target}]
        if {[move_by_pads $buffer $error $pad_delay]} { incr moved }
        lappend sram_lines [format "%-36s %2d pads, lead %.3f ns at slow before round %d" $name [pads_before $buffer] \
            [expr {$sram_clock_lead - $error}] $round]
    }
    if {!$moved} break
}
set tree_lines [concat $tree_lines $sram_lines]

foreach root $channels {
    set taps {}
    set means {}
    dict for {tap registers} $tap_registers {
        if {[lsearch -exact [dict get $channel_registers $root] [lindex $registers 0]] < 0} continue
        lappend taps [pin_arrival [$tap getName]/X clk_pic slow]
        lappend means [mean_arrival $registers $arrivals]
    }
    lappend tree_lines "[$root getName]: [pads_before $root] pads, [llength $taps] taps, tap output [summary $taps]"
    lappend tree_lines "[$root getName]: register mean by tap [summary $means]"
}
lappend tree_lines "pads in front of ungated taps: $tap_pads"
lappend tree_lines [format "ungated register mean %.3f ns at slow" $ungated_mean]
lappend tree_lines [format "%-44s %5s %9s %5s %5s %8s" "gate group (splitter)" gates registers level pads "error ns"]
foreach splitter $splitters {
    set first $splitter
    set count 1
    if {![string match *lgcp* [[$splitter getMaster] getName]]} {
        set first ""
        set count 0
        foreach iterm [[[$splitter findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$first eq ""} { set first [$iterm getInst] }
            incr count
        }
    }
    set error [expr {[mean_arrival [dict get $splitter_registers $splitter] $arrivals] - $ungated_mean}]
    lappend tree_lines [format "%-44s %5d %9d %5d %5d %8.3f" [gate_kind $first] $count \
        [llength [dict get $splitter_registers $splitter]] [clock_level $first] [pads_before $splitter] $error]
}
puts [join $tree_lines \n]

legalize
read_constraints $sdc_func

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

# clock summary
set levels {}
set sizes {}
set worst_slew {0 none}
set nets [list [list [$root_bterm getNet] 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew [get_full_name $pin]] }
        if {[string match sg13g2_buf_* $master]} {
            dict incr sizes $master
            lappend nets [list [[$inst findITerm X] getNet] [expr {$level + 1}]]
        } elseif {[string match *lgcp* $master]} {
            lappend nets [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
        } elseif {![[$inst getMaster] isBlock]} {
            dict incr levels $level
        }
    }
}
lappend tree_lines "clk_pic registers by cells from the pin: [lsort -integer -stride 2 -index 0 $levels]"
lappend tree_lines "clk_pic buffers by size: [lsort -stride 2 -index 0 $sizes]"
lappend tree_lines [format "clk_pic worst slew in the tree %.3f ns at %s" {*}$worst_slew]
lappend tree_lines "clk_pic register insertion at slow: [summary [register_insertion [register_arrivals]]]"
set handle [open $build_dir/reports/5_cts_tree.txt w]
puts $handle [join $tree_lines \n]
close $handle
puts [join [lrange $tree_lines end-3 end] \n]
stage_report 5_cts 1
write_db $build_dir/5_cts.odb
