# Power at the typical corner on placement estimates, and the clock buffers by cell
source flow/lib.tcl

set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$build_dir/5_cts.odb"}]
set report [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "$build_dir/reports/power_estimate.txt"}]
set activity_file [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
if {![file exists $database]} { fail "$database is missing" }
if {$activity_file ne "" && ![file exists $activity_file]} { fail "$activity_file is missing" }

read_liberty $cell_lib(typ)
foreach lib $sram_libs(typ) {
    read_liberty $lib
}
read_db $database
set_kit_rc
estimate_parasitics -placement

# The database must hold a built tree, since the flops' internal power
# follows the slew at their clock pins.
set ::clock_tree_built 1
read_constraints $sdc_func

# workload activity
# The sign-off activity file sets ::so::activity(NAME) to a toggle rate per
# second and a duty, NAME being a port or an instance pin with a dot before
# the pin. Only those lines are read, in an interpreter of their own, and
# applied here to the pins and ports of this database. Clock tree cells
# that the file does not name keep the activity of their clock.
set matched 0
set entries 0
if {$activity_file ne ""} {
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    set handle [open $activity_file]
    while {[gets $handle line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} {
            $reader eval $line
            incr entries
        }
    }
    close $handle
    array set activity [$reader eval {array get ::so::activity}]
    interp delete $reader
    if {!$entries} { fail "$activity_file sets no activity" }

    foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
            [get_ports *] sta::set_power_input_port_activity] {
        foreach object $objects {
            set name [string map {\\ {} / .} [get_full_name $object]]
            if {[info exists activity($name)]} {
                $setter $object {*}$activity($name)
                incr matched
            }
        }
    }
    if {!$matched} { fail "no pin or port of $database is named in $activity_file" }
}

# clock tree cells
# Found by walking the nets from each clock's source through every cell
# whose output the timer marks as a clock pin.
set block [ord::get_db_block]
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set seen {}
set cells {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
            if {$pin eq "" || ![sta::is_clock $pin]} continue
            dict set cells [$inst getName] [[$inst getMaster] getName]
            lappend nets [$output getNet]
        }
    }
}
set counts {}
dict for {name master} $cells {
    dict incr counts $master
}

set power $report.power
report_power > $power
set handle [open $power]
set text [read $handle]
close $handle
file delete $power

set output [open $report w]
puts $output "database $database"
if {$activity_file eq ""} {
    puts $output "activity: clocks only"
} else {
    puts $output "activity $activity_file: $matched of $entries pins and ports matched"
}
puts $output [string trim $text]
puts $output "\nclock tree cells by cell"
foreach {master count} [lsort -stride 2 -index 0 $counts] {
    puts $output [format "  %-24s %6d" $master $count]
}
puts $output [format "  %-24s %6d" total [dict size $cells]]
close $output
puts [exec cat $report]
