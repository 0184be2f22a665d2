# Clock-path slew, insertion delay and skew of the clock trees, and the SRAM clock lead
source flow/lib.tcl
source flow/backend_config.tcl
source flow/corners.tcl
package require json

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final.spef"}]
set modes [list func $sdc_func shift $sdc_shift]
set report $build_dir/reports/check_clock.txt
set skew_paths 100

# Sign-off also reads clock-pin slew at the typical corner, so the check
# reports that corner beside the flow's own.
set check_corners [concat $corners typ]

# The slow and fast corners read the copies at sign-off's capacitance scale
# that the finish stage writes beside the extraction, and the typical
# corner reads the extraction itself.
proc corner_spef {spef corner} {
    if {$spef eq "" || ![dict exists $::corner_cap_scale $corner]} { return $spef }
    return [file rootname $spef]_$corner.spef
}

# Without CHECK_MODE the script runs itself once for each mode and corner,
# each in a fresh session as sign-off does, and gathers the results.
if {![info exists ::env(CHECK_MODE)]} {
    file delete $report
    foreach corner $check_corners {
        foreach file [list $database [corner_spef $spef $corner]] {
            if {$file ne "" && ![file exists $file]} {
                set handle [open $report w]
                puts $handle "CLOCK FAIL: $file is missing"
                close $handle
                fail "$file is missing"
            }
        }
    }
    set failed 0
    set lines {}
    foreach {mode sdc} $modes {
        foreach corner $check_corners {
            set part $build_dir/reports/check_clock_${mode}_$corner.txt
            file delete $part
            set ::env(CHECK_MODE) $mode
            set ::env(CHECK_CORNER) $corner
            if {[catch {exec openroad -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr}]} {
                set failed 1
            }
            if {![file exists $part]} {
                set failed 1
                lappend lines "$mode $corner: no result"
                continue
            }
            set handle [open $part]
            set text [string trim [read $handle]]
            close $handle
            lappend lines $text

            # A session that stopped short leaves figures out, which fails.
            set sections {{clock tree pins} {clk_pic registers} {clk_ring registers} {clk_pic skew split}}
            if {$mode eq "func" && $corner eq "slow"} { lappend sections {setup paths} }
            foreach section $sections {
                if {![regexp -line "^(FAIL )?$section" $text]} {
                    set failed 1
                    lappend lines "FAIL $mode $corner: no $section figures"
                }
            }
        }
    }
    unset ::env(CHECK_MODE) ::env(CHECK_CORNER)
    foreach line $lines {
        if {[regexp -line {^FAIL} $line]} { set failed 1 }
    }
    set handle [open $report w]
    puts $handle [join $lines \n\n]
    puts $handle [expr {$failed ? "\nCLOCK FAIL" : "\nCLOCK PASS"}]
    close $handle
    if {$failed} { fail "clock check failed, see $report" }
    exit
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc [dict get $modes $mode]

read_db $database
read_liberty $cell_lib($corner)
foreach lib $sram_libs($corner) {
    read_liberty $lib
}

# An empty CHECK_SPEF checks a database before routing on estimated wires.
set spef [corner_spef $spef $corner]
if {$spef eq ""} {
    set_kit_rc
    estimate_parasitics -placement
} else {
    read_spef $spef
}
set ::clock_tree_built 1
read_constraints $sdc

# clock-path slew limit
# The SDC's set_max_transition -clock_path is read from its text, since the
# timer keeps no query for it. A limit that is not a plain number fails.
set limit ""
set handle [open $sdc]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} "$line " -> value]} {
        fail "cannot read the limit in: $line"
    }
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
}
close $handle

# clock tree pins
# Every pin from the clock ports through buffers, gates and muxes to the
# register and macro clock pins, found by walking the nets and keeping the
# pins that the timer marks as clock pins.
set block [ord::get_db_block]
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set seen {}
set tree_pins {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        lappend tree_pins $pin
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set out_pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
            if {$out_pin ne "" && [sta::is_clock $out_pin]} {
                lappend tree_pins $out_pin
                lappend nets [$output getNet]
            }
        }
    }
}
if {[llength $tree_pins] < 100} { fail "found only [llength $tree_pins] clock tree pins" }

sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }
foreach inst [macro_instances] { dict set sinks [$inst getName]/$sram_clock_pin 1 }
set worst(tree) {0.0 none}
set worst(sink) {0.0 none}
set over {}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    set kind [expr {[dict exists $sinks $name] ? "sink" : "tree"}]
    if {$slew > [lindex $worst($kind) 0]} { set worst($kind) [list $slew $name] }
    if {$limit ne "" && $slew > $limit} { lappend over [list $name $slew] }
}

set output [open $build_dir/reports/check_clock_${mode}_$corner.txt w]
puts $output "== $mode $corner"
puts $output "parasitics [expr {$spef eq "" ? "estimated from placement" : [file tail $spef]}]"
puts $output [format "clock tree pins %d, worst slew at buffers and gates %.3f ns at %s" [llength $tree_pins] {*}$worst(tree)]
puts $output [format "register and SRAM clock pins, worst slew %.3f ns at %s" {*}$worst(sink)]
if {$limit eq ""} {
    puts $output "slew limit none in the SDC"
} else {
    puts $output [format "slew limit %.3f ns, pins over it %d" $limit [llength $over]]
    foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
        puts $output [format "FAIL slew %.3f ns at %s" [lindex $item 1] [lindex $item 0]]
    }
}

# insertion delay and skew at the registers
set register_range {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [::clock_arrival::measure $name] - pins means
    if {![dict size $means]} {
        puts $output "FAIL $name reaches no register with a propagated clock"
        continue
    }
    set arrivals {}
    dict for {pin values} $pins {
        lappend arrivals [list [sta::time_sta_ui [lindex [dict values $values] 0]] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set count [llength $arrivals]
    lassign [lindex $arrivals 0] least least_pin
    lassign [lindex $arrivals end] largest largest_pin
    set low [lindex $arrivals [expr {int(ceil(0.01 * $count)) - 1}] 0]
    set high [lindex $arrivals [expr {int(ceil(0.99 * $count)) - 1}] 0]
    set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
    dict set register_range $name [list $least $largest]
    puts $output [format "%s registers %d, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $name $count $least $largest $mean [expr {$largest - $least}]]
    puts $output [format "%s 1st to 99th percentile %.3f to %.3f ns, spread %.3f ns" \
        $name $low $high [expr {$high - $low}]]
    puts $output [format "%s least at %s, largest at %s" $name $least_pin $largest_pin]
}

# SRAM clock lead
# The lead is held to the plan at the slow corner and reported at the others.
set mean [mean_clock_arrival clk_pic]
# The band is the specification's, 0.35 to 0.65 ns at slow. It does not
# follow the tree's tap target, which may sit anywhere inside it.
set sram_lead_least 0.35
set sram_lead_most 0.65
set earliest ""
foreach inst [lsort [lmap inst [macro_instances] {$inst getName}]] {
    set pin [get_pins $inst/$sram_clock_pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk_pic]} {
        puts $output "FAIL $inst/$sram_clock_pin has no clk_pic arrival"
        continue
    }
    set arrival [sta::time_sta_ui [lindex [dict values [dict get $times clk_pic]] 0]]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
    set lead [expr {$mean - $arrival}]
    set verdict ""
    if {$corner eq "slow" && $mode eq "func" && ($lead < $sram_lead_least || $lead > $sram_lead_most)} {
        set verdict "FAIL "
    }
    puts $output [format "%sSRAM %s arrival %.3f ns, lead %.3f ns" $verdict $inst $arrival $lead]
}

# skew split
# Sign-off's clock skew is taken over the register clock pins alone, so it
# equals the register skew above. The split shows what the SRAM branch
# would add to a skew taken over the SRAM clock pins as well.
if {$earliest eq "" || ![dict exists $register_range clk_pic]} {
    puts $output "FAIL clk_pic skew split has no SRAM or register arrivals"
} else {
    lassign [dict get $register_range clk_pic] least largest
    set below [expr {max(0.0, $least - $earliest)}]
    puts $output [format "clk_pic skew split: register spread %.3f ns, SRAM lead below the least register %.3f ns, with SRAM clock pins %.3f ns" \
        [expr {$largest - $least}] $below [expr {$largest - $least + $below}]]
}

# clock skew on the worst setup paths
# Skew is capture latency less launch latency, as timed with the late and
# early derates, so a negative skew costs setup. The CRPR credit is listed
# apart. Paths from ports, and the crossings timed without clock latency,
# are left out.
if {$mode eq "func" && $corner eq "slow"} {
    set chosen {}
    foreach end [find_timing_paths -path_delay max -group_path_count [expr {10 * $skew_paths}] -sort_by_slack] {
        if {![$end is_check] || [$end is_path_delay] || [$end check_role] ne "setup"} continue
        if {[[get_property $end startpoint] is_top_level_port]} continue
        lappend chosen $end
        if {[llength $chosen] == $skew_paths} break
    }

    # The timer's own path report gives both clock paths and the credit.
    sta::set_report_path_format json
    sta::redirect_string_begin
    if {[llength $chosen]} { sta::report_path_ends $chosen }
    set text [sta::redirect_string_end]
    sta::set_report_path_format full
    if {[catch {dict get [json::json2dict $text] checks} checks]} { set checks {} }

    set rows {}
    foreach check $checks {
        if {[catch {
            set launch_path [dict get $check source_clock_path]
            set capture_path [dict get $check target_clock_path]
            set launch [expr {1e9 * ([dict get [lindex $launch_path end] arrival] - [dict get [lindex $launch_path 0] arrival])}]
            set capture [expr {1e9 * ([dict get [lindex $capture_path end] arrival] - [dict get [lindex $capture_path 0] arrival])}]
            lappend rows [list [expr {$capture - $launch}] [expr {1e9 * [dict get $check crpr]}] [expr {1e9 * [dict get $check slack]}]]
        }]} break
    }
    if {[llength $chosen] < $skew_paths || [llength $rows] != [llength $chosen]} {
        puts $output "FAIL setup paths: [llength $chosen] found and [llength $rows] read, $skew_paths wanted"
    } else {
        set skews [lmap row $rows {lindex $row 0}]
        set credits [lmap row $rows {lindex $row 1}]
        set credited [lmap row $rows {expr {[lindex $row 0] + [lindex $row 1]}}]
        set slacks [lsort -real [lmap row $rows {lindex $row 2}]]
        puts $output [format "setup paths %d worst between clocked cells, slack %.3f to %.3f ns" \
            [llength $rows] [lindex $slacks 0] [lindex $slacks end]]
        foreach {label values} [list "capture less launch latency" $skews "CRPR credit" $credits \
            "skew with the CRPR credit" $credited] {
            puts $output [format "  %s least %.3f, mean %.3f, largest %.3f ns" $label \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        }
        set costly 0
        set costly_credited 0
        foreach skew $skews with_credit $credited {
            if {$skew < 0} { incr costly }
            if {$with_credit < 0} { incr costly_credited }
        }
        puts $output "  skew costs setup (launch later than capture) on $costly paths, $costly_credited with the credit"
    }
}
close $output
