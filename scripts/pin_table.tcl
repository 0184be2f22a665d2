# Pin table of the final layout, written to doc/pins.rst or checked against it
source flow/lib.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set table_file [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pins.rst"}]
set check_only [expr {[info exists ::env(PIN_TABLE_CHECK)] && $::env(PIN_TABLE_CHECK)}]

proc fail {message} {
    puts "PIN-TABLE FAIL: $message"
    exit 1
}

proc microns {value} {
    return [regsub {0$} [format %.3f [expr {$value / $::units}]] ""]
}

if {![file exists $database]} { fail "$database is missing" }
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# pins by side
# A signal pin belongs to the die edge that its shape touches. Its position
# is the centre of the shape along that edge.
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} { fail "pin $name has no shape" }
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {[llength $layers] != 1} { fail "pin $name is on [llength $layers] layers ($layers)" }
    set direction [string tolower [$bterm getIoType]]

    if {[$bterm getSigType] in {POWER GROUND}} {
        set centres [lsort -real [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0}}]]
        set widths [lsort -unique [lmap box $boxes {$box getDX}]]
        if {[llength $widths] != 1} { fail "supply pin $name has straps of widths $widths" }
        lappend supplies [list $name $direction $layers $centres [lindex $widths 0] [[lindex $boxes 0] getDY]]
        continue
    }

    if {[llength $boxes] != 1} { fail "signal pin $name has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        fail "pin $name at ([microns [$box xMin]], [microns [$box yMin]]) touches no die edge"
    }
    if {$side in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set size "[microns [$box getDY]] by [microns [$box getDX]]"
    } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set size "[microns [$box getDX]] by [microns [$box getDY]]"
    }
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set base $name
        set index ""
    }
    dict lappend signals [list $base $direction $side $layers $size] [list $index $position]
}
if {![dict size $signals]} { fail "$database has no signal pin" }

# rows
# Bits of a bus that sit on one side with the same layer and size form one
# row for each run of consecutive indices.
set side_order {west east south north}
set axis {west y east y south x north x}
set rows {}
dict for {key bits} $signals {
    lassign $key base direction side layer size
    if {[lindex $bits 0 0] eq ""} {
        set position [lindex $bits 0 1]
        lappend rows [list [lsearch $side_order $side] $position \
            [list "``$base``" $direction $side $layer "[dict get $axis $side] [microns $position]" $size ""]]
        continue
    }
    set bits [lsort -integer -index 0 $bits]
    set runs {}
    set run [list [lindex $bits 0]]
    foreach bit [lrange $bits 1 end] {
        if {[lindex $bit 0] == [lindex $run end 0] + 1} {
            lappend run $bit
        } else {
            lappend runs $run
            set run [list $bit]
        }
    }
    lappend runs $run
    foreach run $runs {
        set positions [lmap bit $run {lindex $bit 1}]
        set low [tcl::mathfunc::min {*}$positions]
        set high [tcl::mathfunc::max {*}$positions]
        set msb [lindex $run end 0]
        set lsb [lindex $run 0 0]
        if {$msb == $lsb} {
            set label "``$base\[$msb\]``"
            set place "[dict get $axis $side] [microns $low]"
            set order ""
        } else {
            set label "``$base\[$msb:$lsb\]``"
            set place "[dict get $axis $side] [microns $low] to [microns $high]"
            if {$positions eq [lsort -real $positions]} {
                set order ascending
            } elseif {$positions eq [lsort -real -decreasing $positions]} {
                set order descending
            } else {
                set order mixed
            }
        }
        lappend rows [list [lsearch $side_order $side] $low [list $label $direction $side $layer $place $size $order]]
    }
}
set rows [lsort -index 0 -integer [lsort -index 1 -real $rows]]

foreach supply $supplies {
    lassign $supply name direction layer centres width length
    set count [llength $centres]
    set place "x [microns [lindex $centres 0]] to [microns [lindex $centres end]], $count straps"
    lappend rows [list 9 0 [list "``$name``" $direction core $layer $place "[microns $width] by [microns $length]" ""]]
}

# table
set header [list Pin Direction Side Layer "Position (um)" "Size (um)" "Index order"]
set lines [list \
    ".. Generated from the final layout by scripts/pin_table.tcl (make pin-table). Do not edit." \
    "" \
    "Pins of the block" \
    "=================" \
    "" \
    "The block ``pic`` is [microns [$die dx]] by [microns [$die dy]] um. Positions are pin centres" \
    "in um from the south-west corner of the die, along the side that the pin touches, and sizes" \
    "give the width along that side before the depth into the die. The supply pins are vertical" \
    "straps over the core, given by width and length." \
    "" \
    "A bus takes one row where its bits are consecutive on one side. Its index order says whether" \
    "the bit number grows or shrinks with the position. Where the order is mixed, the LEF gives" \
    "each bit's place." \
    "" \
    ".. list-table::" \
    "   :header-rows: 1" \
    ""]
foreach row [concat [list [list 0 0 $header]] $rows] {
    set cells [lindex $row 2]
    lappend lines "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] {
        lappend lines [string trimright "     - $cell"]
    }
}
set text "[join $lines \n]\n"

if {$check_only} {
    if {![file exists $table_file]} { fail "$table_file is missing" }
    set handle [open $table_file]
    set committed [read $handle]
    close $handle
    if {$committed ne $text} {
        set old [split $committed \n]
        set new [split $text \n]
        for {set line 0} {[lindex $old $line] eq [lindex $new $line]} {incr line} {}
        fail "$table_file differs from $database at line [expr {$line + 1}]: [lindex $old $line]"
    }
    puts "PIN-TABLE PASS: $table_file matches $database ([llength $rows] rows)"
    exit
}

set handle [open $table_file w]
puts -nonewline $handle $text
close $handle
puts "PIN-TABLE wrote $table_file ([llength $rows] rows)"
