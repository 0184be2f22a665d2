# Picture of the clk_pic tree over the floorplan, nets coloured by level
source flow/config.tcl

set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build_dir/5_cts.odb"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/clock_tree.png"}]
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set scale 0.75
set width [expr {round([$die dx] / $units * $scale)}]
set height [expr {round([$die dy] / $units * $scale)}]
set colours {#000000 #d62728 #ff7f0e #bcbd22 #2ca02c #17becf #1f77b4 #9467bd #e377c2 #8c564b #7f7f7f}

proc point {x y} {
    global units scale height
    return [format "%.1f,%.1f" [expr {$x / $units * $scale}] [expr {$height - $y / $units * $scale}]]
}

set drawing [list "viewbox 0 0 $width $height" "fill white rectangle 0,0 $width,$height"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend drawing "fill #e0e0e0 stroke #888888 stroke-width 1 rectangle [point [$box xMin] [$box yMax]] [point [$box xMax] [$box yMin]]"
}

# Each net is drawn from its driver to every load, upright then across.
# Delay pads count as no level, since they sit beside the buffer they feed.
set pin [[$block findBTerm clk_pic] getBBox]
set nets [list [list [[$block findBTerm clk_pic] getNet] 0 [$pin xMin] [$pin yMin]]]
set marks {}
while {[llength $nets]} {
    lassign [lindex $nets 0] net level x0 y0
    set nets [lrange $nets 1 end]
    set colour [lindex $colours [expr {min($level, [llength $colours] - 1)}]]
    set stroke [expr {$level < 4 ? 2.5 : ($level < 6 ? 1.2 : 0.4)}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set output X
        } elseif {[string match *lgcp* $master]} {
            set output GCLK
        } else {
            continue
        }
        lassign [$inst getLocation] x1 y1
        lappend drawing "fill none stroke $colour stroke-width $stroke polyline [point $x0 $y0] [point $x0 $y1] [point $x1 $y1]"
        if {$output eq "GCLK"} { lappend marks "fill #006064 stroke none circle [point $x1 $y1] [point [expr {$x1 + 2.5 * $units}] $y1]" }
        set next [[$inst findITerm $output] getNet]
        set step [expr {[string match clock_pad_* [$inst getName]] ? 0 : 1}]
        if {$next ne "NULL"} { lappend nets [list $next [expr {$level + $step}] $x1 $y1] }
    }
}

# legend
foreach colour $colours {
    set index [lsearch $colours $colour]
    set x [expr {10 + 70 * $index}]
    lappend marks "fill $colour stroke none rectangle $x,8 [expr {$x + 18}],20"
    lappend marks "fill black stroke none font DejaVu-Sans font-size 13 text [expr {$x + 22}],19 '[expr {$index < [llength $colours] - 1 ? $index : "$index+"}]'"
}

set file [open $picture.mvg w]
puts $file [join [concat $drawing $marks] \n]
close $file
exec convert mvg:$picture.mvg $picture
file delete $picture.mvg
puts "clock tree picture $picture"
