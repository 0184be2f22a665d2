# Scan: chains stitched by placement, then repair and legalization
source flow/lib.tcl

read_views 0
read_db $build_dir/4_place.odb
set ::scan_enable_free 1
read_constraints $sdc_func
set_kit_rc
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set scan_masters [dict values $scan_twin]

# The clock of a flop is the port its clock pin traces back to through
# buffers, inverters and clock gates, with the number of inversions.
proc clock_source {iterm} {
    set inversions 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [expr {$inversions % 2 ? "[$bterm getName] falling" : [$bterm getName]}]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            *gcp* { set iterm [$inst findITerm CLK] }
            *buf* { set iterm [$inst findITerm A] }
            *inv* { set iterm [$inst findITerm A]; incr inversions }
            default { return "" }
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# flops by clock
# A synchronizer's second stage is left out of the ordering and follows its
# first stage directly, so that no chain ends on a first stage and the first
# stage feeds nothing but its own second stage.
set first_stage_pattern *u_stage1
set second_stage {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {![string match $first_stage_pattern [$inst getName]]} continue
    set next [$block findInst [regsub {u_stage1$} [$inst getName] u_stage2]]
    if {$next eq "NULL"} { fail "synchronizer stage [$inst getName] has no second stage" }
    dict set second_stage [$inst getName] $next
}
set followers [dict values $second_stage]

set flops {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    incr flop_count
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk_pic clk_ring}} {
        fail "[$inst getName] is clocked from '$clock', not clk_pic or clk_ring"
    }
    dict lappend domain $clock $inst
    if {$inst in $followers} continue
    set weight [expr {[dict exists $second_stage [$inst getName]] ? 2 : 1}]
    dict lappend flops $clock [list $inst {*}[center $inst] $weight]
}
foreach {first next} $second_stage {
    set first_inst [$block findInst $first]
    if {[clock_source [$first_inst findITerm CLK]] ne [clock_source [$next findITerm CLK]]} {
        fail "synchronizer $first and its second stage are on different clocks"
    }
}
puts "scan flops: $flop_count, clk_pic [llength [dict get $domain clk_pic]], clk_ring [llength [dict get $domain clk_ring]]"

# Units are cut into groups of equal weight in the order given by index.
proc split_weighted {units index count} {
    set units [lsort -real -index $index $units]
    set total 0
    foreach unit $units { incr total [lindex $unit 3] }
    set groups {}
    set group {}
    set sum 0
    set cut 1
    foreach unit $units {
        if {$cut < $count && $sum + [lindex $unit 3] / 2.0 > double($total) * $cut / $count} {
            lappend groups $group
            set group {}
            incr cut
        }
        lappend group $unit
        incr sum [lindex $unit 3]
    }
    lappend groups $group
    return $groups
}

# Bands run east to west and are walked in alternate directions, going
# north or south.
proc serpentine {units band north} {
    set bands {}
    foreach unit $units {
        dict lappend bands [expr {int(floor([lindex $unit 2] / $band))}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$north} { set keys [lreverse $keys] }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

# chain order
# Chains 0 to 6 share the clk_pic flops as columns of equal length from
# west to east, and chain 7 takes the clk_ring flops. Each chain climbs the
# west half of its column and comes back down the east half, so both of
# its ends lie at the south edge, where the test ports are. Bands of eight
# rows (30 um) are close to the height that gives the shortest mean step at
# our flop density.
set scan_band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight] / $units}]
set columns [split_weighted [dict get $flops clk_pic] 1 7]
lappend columns [dict get $flops clk_ring]
set chains {}
foreach column $columns {
    lassign [split_weighted $column 1 2] west east
    set order {}
    foreach unit [concat [serpentine $west $scan_band 1] [serpentine $east $scan_band 0]] {
        set inst [lindex $unit 0]
        lappend order $inst
        if {[dict exists $second_stage [$inst getName]]} {
            lappend order [dict get $second_stage [$inst getName]]
        }
    }
    lappend chains $order
}

# stitching
# Each scan input still takes its own flop's output from the floorplan
# stage. The scan_out ports were driven by tie cells through port buffers.
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set stitch_length 0.0

# scan_mode after its port buffer
set mode_loads [[[$block findBTerm scan_mode] getNet] getITerms]
if {[llength $mode_loads] != 1} { fail "scan_mode does not enter through one port buffer" }
set mode_port_buffer [[lindex $mode_loads 0] getInst]
if {![string match *buf* [[$mode_port_buffer getMaster] getName]]} {
    fail "scan_mode does not enter through a port buffer"
}
set mode_net [[$mode_port_buffer findITerm X] getNet]

# Output gates
# Each chain's last flop reaches its port buffer through an AND with
# scan_mode, so that every scan_out is low in functional mode whatever the
# chain holds. The gate takes scan_mode rather than scan_en because
# scan_mode is static for a whole test session, so the captured bit is at
# the port before the first shift edge. The eight gates share one buffer of
# scan_mode, since its port buffer's net already has loads and the fanout
# limit is 8. Each gate starts on its port buffer and is legalized below.
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set mode_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_mode_buffer]
set gate_mode_net [odb::dbNet_create $block scan_out_mode]
[$mode_buffer findITerm A] connect $mode_net
[$mode_buffer findITerm X] connect $gate_mode_net
set gate_sum_x 0
set gate_sum_y 0
foreach order $chains index {0 1 2 3 4 5 6 7} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous_place ""
    foreach inst $order {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $previous
        set previous [output_net $inst]
        set place [center $inst]
        if {$previous_place ne ""} {
            set stitch_length [expr {$stitch_length + abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
        }
        set previous_place $place
    }

    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set buffer [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$buffer eq "" || ![string match *buf* [[$buffer getMaster] getName]]} {
        fail "scan_out\[$index\] is not driven by a port buffer"
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $gate_mode_net
    [$gate findITerm X] connect $gated
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gate_sum_x $x
    incr gate_sum_y $y

    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $gated
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $tie_masters} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {!$loads} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $tie_net
    }
}
$mode_buffer setLocation [expr {$gate_sum_x / 8}] [expr {$gate_sum_y / 8}]
$mode_buffer setPlacementStatus PLACED
puts [format "stitching wire, center to center: %.0f um" $stitch_length]

# repair and legalization
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
legalize
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}
check_macros
check_supplies
check_constraints 4_scan

# chain trace
# Each chain is read back from its scan_out port through its scan_mode gate
# and the scan inputs to its scan_in port, across any buffer that repair
# put on the way.
proc scan_driver {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::scan_masters} { return [list flop $inst] }
        if {[string match sg13g2_and2_* $master]} { return [list gate $inst] }
        if {![string match *buf* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}

set file [open $build_dir/4_scan_chains.txt w]
puts $file "# chain clock length scan_in last_flop"
set order_file [open $build_dir/reports/4_scan_order.txt w]
set traced 0
foreach order $chains index {0 1 2 3 4 5 6 7} {
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set source [scan_driver $port_net]
    if {[lindex $source 0] ne "gate"} { fail "scan_out\[$index\] has no scan_mode gate" }
    set gate [lindex $source 1]
    if {[scan_driver [[$gate findITerm B] getNet]] ne [list port scan_mode]} {
        fail "the gate [$gate getName] of scan_out\[$index\] does not take scan_mode"
    }
    set source [scan_driver [[$gate findITerm A] getNet]]
    set trace {}
    while {[lindex $source 0] eq "flop"} {
        lappend trace [lindex $source 1]
        set source [scan_driver [[[lindex $source 1] findITerm SCD] getNet]]
    }
    if {$source ne [list port "scan_in\[$index\]"]} {
        fail "chain $index does not lead back to scan_in\[$index\]"
    }
    set last [lindex $trace 0]
    set trace [lreverse $trace]
    if {$trace ne $order} { fail "chain $index as traced differs from its order" }
    if {[string match $first_stage_pattern [$last getName]]} {
        fail "chain $index ends on synchronizer stage [$last getName]"
    }
    set clocks [lsort -unique [lmap inst $trace {clock_source [$inst findITerm CLK]}]]
    if {[llength $clocks] != 1} { fail "chain $index mixes clocks $clocks" }
    set last_name [string map {\\ {}} [$last getName]]
    puts $file "$index $clocks [llength $trace] scan_in\[$index\] $last_name"
    set position 0
    foreach inst $trace {
        puts $order_file "$index [incr position] [string map {\\ {}} [$inst getName]]"
    }
    incr traced [llength $trace]
    puts [format "chain %d on %-8s %5d flops, ends on %s, gated by %s" $index $clocks [llength $trace] $last_name [$gate getName]]
}
close $file
close $order_file
if {$traced != $flop_count} { fail "chains hold $traced of $flop_count scan flops" }

estimate_parasitics -placement
stage_report 4_scan 1
write_db $build_dir/4_scan.odb
write_verilog $build_dir/4_scan.v
