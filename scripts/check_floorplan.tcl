# Holds the placed design to the floorplan and scan targets
source flow/lib.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
read_views 0
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set results {}
set failures 0
set macro_list [macro_instances]

proc result {name passed detail} {
    global results failures
    lappend results [format "%-6s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
}

proc microns {value} {
    return [expr {$value / $::units}]
}

# utilization
# Until the clock tree is built the placed cells are held to the share that
# grows to 56% with the allowance for the tree, hold padding and repair.
set clock_tree_built [expr {[llength [get_cells -quiet -filter "ref_name=~sg13g2_buf*" *clkbuf*]] > 0}]
if {$clock_tree_built} {
    set target $utilization_target
    set tolerance $utilization_tolerance
    set basis "final target"
} else {
    set target [expr {$utilization_target / (1.0 + $utilization_allowance)}]
    set tolerance $placed_utilization_tolerance
    set basis [format "placed, %.0f%% / %.3f for the tree, hold and repair" $utilization_target [expr {1.0 + $utilization_allowance}]]
}
lassign [plan_utilization] area free utilization
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.2f%% (%.0f of %.0f um2), target %.2f%% +- %.2f (%s)" $utilization $area $free $target $tolerance $basis]

# macros by strip
set macros {}
foreach inst $macro_list {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {(u_acc_bank|u_grid)\D*(\d+)} $name -> array index]} {
        result macros 0 "$name has no place in the plan"
        continue
    }
    dict set macros $array$index $inst
}
set planned {
    u_grid0 south MX u_grid1 south MX u_grid2 south MX u_grid3 south MX
    u_acc_bank2 center MX u_acc_bank3 center MX
    u_acc_bank0 north R0 u_acc_bank1 north R0
}
foreach {key strip orientation} $planned {
    if {![dict exists $macros $key]} {
        result orientation 0 "$key is missing"
        continue
    }
    set inst [dict get $macros $key]
    set box [$inst getBBox]
    result orientation [expr {[$inst getOrient] eq $orientation}] "$key [$inst getOrient], planned $orientation"
    switch $strip {
        south { set placed [expr {[$box yMin] == [$core yMin]}] }
        north { set placed [expr {abs([$box yMax] - [$core yMax]) < 0.5 * $units}] }
        center {
            set south [[dict get $macros u_grid0] getBBox]
            set north [[dict get $macros u_acc_bank0] getBBox]
            set placed [expr {[$box yMin] > [$south yMax] && [$box yMax] < [$north yMin]}]
        }
    }
    result strip $placed "$key in the $strip strip"
}

# keep-outs
# No row and no cell may come closer to a macro than the halo.
set reach [expr {round(($halo - 0.01) * $units)}]
set intruders {}
foreach inst $macro_list {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x2 && $x1 < [$area xMax] && [$area yMin] < $y2 && $y1 < [$area yMax]} {
            lappend intruders "row [$row getName] at [string map {\\ {}} [$inst getName]]"
        }
    }
}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set area [$cell getBBox]
    foreach inst $macro_list {
        set box [$inst getBBox]
        if {[$area xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$area xMax] &&
            [$area yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$area yMax]} {
            lappend intruders "[$cell getName] at [string map {\\ {}} [$inst getName]]"
        }
    }
}
result halos [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] within $halo um of a macro, first [lindex $intruders 0]" : "$halo um clear around [llength $macro_list] macros"}]

# pin sides
# REs in on the west and out on the east edge at the stream channel, the
# rest on the south edge between the grid macros of the corridor, all clear
# of the macros' halos. West and east pins are on the horizontal pin layer,
# south pins on the vertical one.
set die [$block getDieArea]
set clear [expr {round($halo * $units)}]
set stream_low [expr {[[[dict get $macros u_grid0] getBBox] yMax] + $clear}]
set stream_high [expr {[[[dict get $macros u_acc_bank2] getBBox] yMin] - $clear}]
set corridor_left [expr {[[[dict get $macros u_grid1] getBBox] xMax] + $clear}]
set corridor_right [expr {[[[dict get $macros u_grid2] getBBox] xMin] - $clear}]
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr ports
    set side south
    set layer $pin_layer_vertical
    if {[string match s_axis_re_* $name]} { set side west }
    if {[string match m_axis_re_* $name]} { set side east }
    if {$side ne "south"} { set layer $pin_layer_horizontal }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
        west { set good [expr {[$box xMin] == [$die xMin] && $y > $stream_low && $y < $stream_high}] }
        east { set good [expr {[$box xMax] == [$die xMax] && $y > $stream_low && $y < $stream_high}] }
        south { set good [expr {[$box yMin] == [$die yMin] && $x > $corridor_left && $x < $corridor_right}] }
    }
    if {!$good} { lappend misplaced "$name off the $side edge at ([microns $x], [microns $y])" }
    if {[[$shape getTechLayer] getName] ne $layer} {
        lappend misplaced "$name on [[$shape getTechLayer] getName], not $layer"
    }
}
set order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
        dict lappend order west [list [$box yMin] [$bterm getName]]
    } elseif {[$box xMax] == [$die xMax]} {
        dict lappend order east [list [$box yMin] [$bterm getName]]
    } else {
        dict lappend order south [list [$box xMin] [$bterm getName]]
    }
}
foreach side {west east south} {
    set placed_order [lmap pin [lsort -integer -index 0 [dict get $order $side]] {lindex $pin 1}]
    if {$placed_order ne [lrange [set pin_order_$side] 0 end]} {
        lappend misplaced "$side pins out of the planned order"
    }
}
result pins [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "$ports ports on their planned edges and layers in the planned order, clear of the halos"}]

# routing layers
# Signals stay on Metal1 to Metal5, and nothing at all is on TopMetal2.
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
result layers [expr {$max_level > 0 && $max_level <= $top_signal}] "highest signal layer level $max_level, allowed $top_signal"
set above {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_signal && [$bterm getSigType] ni {POWER GROUND}} { lappend above "[$bterm getName] on [[$box getTechLayer] getName]" }
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend above "[$bterm getName] on TopMetal2" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} { lappend above "[$net getName] via to TopMetal2" }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend above "[$net getName] strap on TopMetal2"
            }
        }
    }
}
result top_metal [expr {![llength $above]}] \
    [expr {[llength $above] ? "[llength $above] shapes too high, first [lindex $above 0]" : "no pin above [lindex $signal_layers 1] and nothing on TopMetal2"}]

# scan
set plain {}
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master]} continue
    incr flops
    if {![string match sg13g2_sdf* $master]} { lappend plain "[get_full_name $cell] ($master)" }
}
result scan [expr {$flops > 0 && ![llength $plain]}] \
    [expr {[llength $plain] ? "[llength $plain] of $flops flops without scan, first [lindex $plain 0]" : "$flops of $flops flops are scan flops, chains judged by the shift simulation"}]

set file [open $build_dir/reports/check_floorplan.txt w]
puts $file "floorplan check of $database"
puts $file [join $results \n]
close $file
puts [join $results \n]
if {$failures} { fail "$failures floorplan checks failed" }
