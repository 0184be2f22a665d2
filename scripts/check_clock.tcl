# Clock-path slew at every pin of the clock trees, and the SRAM clock lead
source flow/lib.tcl
source flow/backend_config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final.spef"}]
set modes [list func $sdc_func shift $sdc_shift]
set report $build_dir/reports/check_clock.txt

# Sign-off also reads clock-pin slew at the typical corner, so the check
# reports that corner beside the flow's own.
set check_corners [concat $corners typ]
set cell_lib(typ) $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_libs(typ) [lmap sram $sram_cells {string cat $sram_dir/lib/$sram _typ_1p20V_25C.lib}]

# Without CHECK_MODE the script runs itself once for each mode and corner,
# each in a fresh session as sign-off does, and gathers the results.
if {![info exists ::env(CHECK_MODE)]} {
    foreach file [list $database $spef] {
        if {$file ne "" && ![file exists $file]} { fail "$file is missing" }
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
            lappend lines [string trim [read $handle]]
            close $handle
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
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [::clock_arrival::measure $name] - pins means
    if {![dict size $means]} {
        puts $output "FAIL $name reaches no register with a propagated clock"
        continue
    }
    set times {}
    dict for {pin values} $pins { lappend times [sta::time_sta_ui [lindex [dict values $values] 0]] }
    set times [lsort -real $times]
    set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
    puts $output [format "%s registers %d, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $name [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
}

# SRAM clock lead
# The lead is held to the plan at the slow corner and reported at the others.
set mean [mean_clock_arrival clk_pic]
foreach inst [lsort [lmap inst [macro_instances] {$inst getName}]] {
    set pin [get_pins $inst/$sram_clock_pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk_pic]} {
        puts $output "FAIL $inst/$sram_clock_pin has no clk_pic arrival"
        continue
    }
    set arrival [sta::time_sta_ui [lindex [dict values [dict get $times clk_pic]] 0]]
    set lead [expr {$mean - $arrival}]
    set verdict ""
    if {$corner eq "slow" && $mode eq "func" && abs($lead - $sram_clock_lead) > $sram_lead_band} {
        set verdict "FAIL "
    }
    puts $output [format "%sSRAM %s arrival %.3f ns, lead %.3f ns" $verdict $inst $arrival $lead]
}
close $output
