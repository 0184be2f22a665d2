# Placement: global, port buffers, electrical repair, setup repair, detailed
source flow/lib.tcl

read_views 0 $repair_corners
read_db $build_dir/3_pdn.odb
set ::scan_enable_free 1
read_constraints $sdc_func
set_kit_rc
set_routing_layers -signal [join $signal_layers -]

# stream channel fences
# No signal crosses an SRAM, yet global placement sees no cost in a net
# that does, so a stream unit can be split across the center strip with its
# nets detouring through the corridor. The canceller is fenced to the middle
# of the stream channel, and the input stage, the sequence generator and the
# extraction to the stream channel west of it, because one fence over the
# whole channel and its corridors does not converge. The fences hold for
# global placement only, since repair and legalization move cells locally.
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set margin [expr {round($halo * $units)}]
set fence_low 0
set fence_high [$core yMax]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[string match u_grid* [$inst getName]]} {
        set fence_low [expr {max($fence_low, [$box yMax] + $margin)}]
    } elseif {[$core yMax] - [$box yMax] >= $units / 2} {
        set fence_high [expr {min($fence_high, [$box yMin] - $margin)}]
    }
}
set fence_height [expr {double($fence_high - $fence_low) / $units}]

proc fence_cells {group unit_names} {
    set area 0.0
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![regexp {^([a-z_]+)} [$inst getName] -> unit] || $unit ni $unit_names} continue
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

set fences {}
set region [odb::dbRegion_create $block cancel_fence]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region cancel_group]
# u_phasor_gen is fenced with the canceller. Left free it settles in the
# corridor by the fence's north-east corner, and global placement stacks the
# canceller's phasor readers on that corner, where timing-driven rebuffering
# stops on a select net with more than 8 loads at one point (RSZ-2008).
set area [fence_cells $group {u_cancel u_phasor_gen}]
set width [expr {round($area / $cancel_fence_density / $fence_height * $units)}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set cancel_left [expr {$center_x - $width / 2}]
odb::dbBox_create $region $cancel_left $fence_low [expr {$center_x + $width / 2}] $fence_high
lappend fences $group $region
puts [format "canceller fence %.1f by %.1f um for %.0f um2 of cells" [expr {double($width) / $units}] $fence_height $area]

set region [odb::dbRegion_create $block input_fence]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region input_group]
set area [fence_cells $group $input_units]
odb::dbBox_create $region [$core xMin] $fence_low $cancel_left $fence_high
lappend fences $group $region
set input_width [expr {double($cancel_left - [$core xMin]) / $units}]
set input_density [expr {$area / ($input_width * $fence_height)}]
puts [format "input fence %.1f by %.1f um for %.0f um2 of cells, density %.2f" $input_width $fence_height $area $input_density]
if {$input_density > $input_fence_density_max} {
    fail [format "input fence density %.2f is above %.2f" $input_density $input_fence_density_max]
}

# global placement
lassign [plan_utilization] area free utilization
set density [expr {max($place_density, min(0.95, $utilization / 100.0 + $place_density_margin))}]
puts [format "utilization %.1f%%, target density %.2f" $utilization $density]
set options [list -density $density]
if {$timing_driven} { lappend options -timing_driven }
global_placement {*}$options
foreach {group region} $fences {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# SRAM read registers at the pin edge
# Each A_DOUT pin drives its read register, directly or through the
# register's enable mux, and the macro's clock-to-output leaves under 1 ns
# for that wire at the slow corner. Global placement pulls the registers
# toward their loads instead, with wire buffers on that path. They are
# placed at their pins, outside the halo, and fixed. Repair may still resize
# them, so every legalization frees them for its run, which moves a cell
# only where it overlaps. The input registers stay with placement, since the
# wire to the macro gives the SRAM inputs part of their hold.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set pinned {}
set report [open $build_dir/reports/4_place_sram_read.txt w]
puts $report [format "%-32s %6s %10s" macro cells "farthest (um) before"]
foreach macro [macro_instances] {
    set box [$macro getBBox]
    set farthest 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [iterm_center $iterm] pin_x pin_y
        set facing_up [expr {abs($pin_y - [$box yMax] / double($units)) < abs($pin_y - [$box yMin] / double($units))}]
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $macro} continue
            set chain [list [$load getInst]]
            if {![dict exists $registers [[$load getInst] getName]]} {
                set output [output_iterm [$load getInst]]
                if {$output eq "" || [$output getNet] eq "NULL"} continue
                set next {}
                foreach far [[$output getNet] getITerms] {
                    if {[$far isInputSignal] && [dict exists $registers [[$far getInst] getName]]} { lappend next [$far getInst] }
                }
                if {[llength $next] != 1} continue
                lappend chain {*}$next
            }
            # register next to the edge, its mux one row further out
            set row 0
            foreach inst [lreverse $chain] {
                set master [$inst getMaster]
                set height [$master getHeight]
                set x [expr {round($pin_x * $units) - [$master getWidth] / 2}]
                if {$facing_up} {
                    set y [expr {[$box yMax] + round($halo * $units) + $row * $height}]
                } else {
                    set y [expr {[$box yMin] - round($halo * $units) - ($row + 1) * $height}]
                }
                set old [$inst getBBox]
                set old_x [expr {([$old xMin] + [$old xMax]) / 2.0 / $units}]
                set old_y [expr {([$old yMin] + [$old yMax]) / 2.0 / $units}]
                set farthest [expr {max($farthest, abs($old_x - $pin_x) + abs($old_y - $pin_y))}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend pinned $inst
                incr row
                incr count
            }
        }
    }
    puts $report [format "%-32s %6d %10.1f" [$macro getName] $count $farthest]
}
close $report
if {![llength $pinned]} { fail "no SRAM read register found at an A_DOUT pin" }
foreach inst $pinned {
    $inst setPlacementStatus FIRM
}
legalize
puts "SRAM read registers and muxes fixed at the pin edges: [llength $pinned]"
puts [exec cat $build_dir/reports/4_place_sram_read.txt]

# shared ties
# The floorplan gives every tied pin a tie cell of its own (5,240 cells and
# 38,000 um2 in release 1.4). Once the pins are in place, with the SRAM read
# registers at their pin edges, the pins of one tie kind are taken in bands
# of rows, west to east, and up to eight of them within a short span share
# one tie at their center. Eight is the kit's fanout limit. A tie that
# drives a port stays alone, since scan stitching replaces it.
set shared 0
foreach master [list [lindex $tie_low 0] [lindex $tie_high 0]] {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[output_iterm $inst] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
        lassign [iterm_center [lindex $loads 0]] x y
        lappend pins [list [expr {int(floor($y / $tie_band))}] $x $y $inst $net [lindex $loads 0]]
    }
    set pins [lsort -integer -index 0 [lsort -real -index 1 $pins]]

    set groups {}
    set group {}
    foreach pin $pins {
        lassign $pin band x
        if {[llength $group]} {
            lassign [lindex $group 0] group_band group_x
            if {$band != $group_band || $x - $group_x > $tie_span || [llength $group] == $tie_fanout} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $pin
    }
    if {[llength $group]} { lappend groups $group }

    foreach group $groups {
        lassign [lindex $group 0] band x y tie net
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $group {
            lassign $pin band x y other other_net load
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {$other eq $tie} continue
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $other
            odb::dbNet_destroy $other_net
            incr shared
        }
        set count [llength $group]
        $tie setLocation [expr {round($sum_x / $count * $units)}] [expr {round($sum_y / $count * $units)}]
    }
    puts [format "%s: %d tied pins on %d ties" $master [llength $pins] [llength $groups]]
}
puts "tie cells removed by sharing: $shared"

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length

# legalization
legalize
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
legalize
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}
check_macros

# tie reach
# Sharing ran before the SRAM read registers moved to their pin edges in
# the outline trial, which left 68 registers up to 1,226 um from their tie.
# A group spans at most the band and the span, and legalization and repair
# move its tie and pins a little after it is formed (100.4 um at most on
# the first placement), so the bound is twice that extent.
set reach [expr {2 * ($tie_band + $tie_span)}]
set farthest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
    lassign [iterm_center [output_iterm $inst]] tie_x tie_y
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [iterm_center $iterm] x y
        set farthest [expr {max($farthest, abs($x - $tie_x) + abs($y - $tie_y))}]
    }
}
puts [format "farthest tied pin from its tie: %.1f um" $farthest]
if {$farthest > $reach} { fail [format "a tied pin lies %.1f um from its tie, over %.0f um" $farthest $reach] }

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
