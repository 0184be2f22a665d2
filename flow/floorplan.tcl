# Floorplan: outline, macro strips, keep-outs, pins, scan flops and ties
source flow/lib.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
set ::scan_enable_free 1
read_constraints $sdc_func
check_constraints 2_floorplan

# outline
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$right + $core_margin_x}] [expr {$top + $core_margin_y}]] \
    -core_area [list $left $bottom $right $top]

# tracks, at the kit's pitches
set file [open $kit_dir/libs.tech/librelane/sg13g2_stdcell/tracks.info]
foreach line [split [string trim [read $file]] \n] {
    lassign $line layer direction offset pitch
    dict set tracks $layer $direction [list $offset $pitch]
}
close $file
dict for {layer pitches} $tracks {
    lassign [dict get $pitches X] x_offset x_pitch
    lassign [dict get $pitches Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# macro strips
# Macros are found by master and numbered by the index in their instance
# path. Their pins keep no common pitch, so the macros are placed exactly,
# with their edges on the site and track pitches.
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
lassign $sram_cells bank_cell grid_cell
set bank_master [[ord::get_db] findMaster $bank_cell]
set grid_master [[ord::get_db] findMaster $grid_cell]
set bank_width [expr {double([$bank_master getWidth]) / $units}]
set grid_width [expr {double([$grid_master getWidth]) / $units}]
set sram_height [expr {double(max([$bank_master getHeight], [$grid_master getHeight])) / $units}]
set center_bottom [snap [expr {$bottom + $sram_height + $stream_channel}] 0.42]
set north_bottom [snap [expr {$top - $sram_height}] 0.42]
set lane_channel [expr {$north_bottom - $center_bottom - $sram_height}]
puts [format "stream channel %.2f um, lane channel %.2f um" [expr {$center_bottom - $bottom - $sram_height}] $lane_channel]

set plan {
    u_grid 0     west_0 south MX
    u_grid 1     west_1 south MX
    u_grid 2     east_1 south MX
    u_grid 3     east_0 south MX
    u_acc_bank 2 west_0 center MX
    u_acc_bank 3 east_0 center MX
    u_acc_bank 0 west_0 north R0
    u_acc_bank 1 east_0 north R0
}
set placed {}
foreach inst [macro_instances] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {(u_acc_bank|u_grid)\D*(\d+)} $name -> array index]} {
        fail "macro $name ($master) has no place in the floorplan"
    }
    set width [expr {$array eq "u_grid" ? $grid_width : $bank_width}]
    set found 0
    foreach {plan_array plan_index slot strip orientation} $plan {
        if {$plan_array ne $array || $plan_index != $index} continue
        set found 1
        lassign [split $slot _] side position
        if {$side eq "west"} {
            set x [expr {$left + $position * $width}]
        } else {
            set x [snap [expr {$right - ($position + 1) * $width}] 0.48]
        }
        set y [dict get [list south $bottom center $center_bottom north $north_bottom] $strip]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        dict set placed $array$index $inst
    }
    if {!$found} { fail "macro $name ($master) has no place in the floorplan" }
}
if {[dict size $placed] != [llength $plan] / 5} {
    fail "found [dict size $placed] of [expr {[llength $plan] / 5}] macros"
}
check_macros

# keep-outs
# Rows are cut around every macro by the halo, which keeps cells clear of
# the macro edges and leaves room for pin access on the pin side.
cut_rows -halo_width_x $halo -halo_width_y $halo

# corridors
# No corridor gets a blockage. Global placement fills a partial blockage to
# its density, but detailed placement treats it as full and pushed those
# cells up to 168 um out, into walls above 90% along the corridor edges. The
# placer's own target density keeps the center corridor near 55% instead,
# with room for the clock trunk and the traffic between the channels. The
# south pins sit between the inner grid macros, clear of their halos.
set corridor_left [expr {double([[[dict get $placed u_grid1] getBBox] xMax]) / $units + $halo}]
set corridor_right [expr {double([[[dict get $placed u_grid2] getBBox] xMin]) / $units - $halo}]

# pins
# REs enter on the west and leave on the east edge at the stream channel.
# Everything else is on the south edge inside the corridor.
set stream_low [expr {$bottom + $sram_height + $halo}]
set stream_high [expr {$center_bottom - $halo}]
set west_ports [get_ports s_axis_re_*]
set east_ports [get_ports m_axis_re_*]
set south_ports {}
foreach port [all_inputs] {
    if {$port ni $west_ports && $port ni $east_ports} { lappend south_ports $port }
}
foreach port [all_outputs] {
    if {$port ni $east_ports} { lappend south_ports $port }
}
foreach {side ports order} [list west $west_ports $pin_order_west east $east_ports $pin_order_east south $south_ports $pin_order_south] {
    set names [lsort [lmap port $ports {get_full_name $port}]]
    if {$names ne [lsort $order]} { fail "the $side pin order does not list exactly the $side ports" }
}
set_io_pin_constraint -pin_names $pin_order_west -region left:$stream_low-$stream_high -group -order
set_io_pin_constraint -pin_names $pin_order_east -region right:$stream_low-$stream_high -group -order
set_io_pin_constraint -pin_names $pin_order_south -region bottom:$corridor_left-$corridor_right -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

# scan flops
# Every flop becomes its scan twin here, before the power grid, because
# scan_replace stops on this kit once the grid exists. Each scan input takes
# the flop's own output until the chains are stitched, so the netlist stays
# legal and shift timing is already seen.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twin $master]]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    set output [expr {[dict exists $connections Q] ? "Q" : "QN"}]
    [$inst findITerm SCD] connect [dict get $connections $output]
    incr swapped
}
puts "scan flops: $swapped"

# ties
# Each tied pin gets a tie of its own here. Placement shares them once the
# pins have their places.
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

stage_report 2_floorplan
write_db $build_dir/2_floorplan.odb
