# Picture of the ECO's region
source flow/lib.tcl

read_db $build_dir/final.odb
if {![info exists ::env(QT_QPA_PLATFORM)]} { set ::env(QT_QPA_PLATFORM) offscreen }
file mkdir $build_dir/pictures
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# region round the new cells
set boxes {}
foreach inst [$block getInsts] {
    if {[string match eco_scan_* [$inst getName]]} { lappend boxes [$inst getBBox] }
}
if {![llength $boxes]} { fail "no ECO cells in $build_dir/final.odb" }
set margin [expr {10 * $units}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / double($units)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / double($units)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / double($units)}]

# Only the ECO's nets keep their wires in the picture, so that the new
# cells and their routes stand out from the rest of the region.
set kept {}
foreach inst [$block getInsts] {
    if {![string match eco_scan_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set kept [$iterm getNet] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $kept $net] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
save_image -area [list $x0 0 $x1 $y1] -resolution 0.05 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $build_dir/pictures/eco_region.png
if {![file exists $build_dir/pictures/eco_region.png]} { fail "no picture written" }
