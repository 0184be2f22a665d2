# Hand-off netlist, parasitics and SDC read back in plain OpenSTA
source flow/config.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set modes {func shift}
set report $build_dir/reports/handoff_readback.txt

# Slack and port budgets may move this far from the sign-off run, which
# read the database instead of the netlist.
set tolerance 0.025

# Sign-off names its corners after the kit's Liberty files.
proc signoff_corner {corner} {
    if {![regexp {_([a-z]+_[0-9p]+V_m?[0-9]+C)\.lib$} $::cell_lib($corner) -> name]} {
        fail "no corner name in $::cell_lib($corner)"
    }
    return $name
}

proc verdict {message} {
    global report
    set handle [open $report a]
    puts $handle $message
    close $handle
    puts $message
    exit [string match "*FAIL*" $message]
}

# Without CHECK_MODE the script runs itself once for each mode and corner,
# each in a fresh session as an integrator would, and gathers the results.
if {![info exists ::env(CHECK_MODE)]} {
    file mkdir $build_dir/reports
    file delete $report
    if {![info exists ::env(SIGNOFF_REPORT)] || ![file exists $::env(SIGNOFF_REPORT)]} {
        verdict "HANDOFF-READBACK FAIL: SIGNOFF_REPORT names no sign-off report.json"
    }
    set rows {}
    set failures {}
    foreach mode $modes {
        foreach corner $corners {
            set part $build_dir/reports/handoff_readback_${mode}_$corner.txt
            file delete $part
            set ::env(CHECK_MODE) $mode
            set ::env(CHECK_CORNER) $corner
            catch {exec sta -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr}
            if {![file exists $part]} {
                lappend failures "$mode $corner: the session gave no result"
                continue
            }
            set handle [open $part]
            foreach line [split [string trim [read $handle]] \n] {
                if {[string match "FAIL *" $line]} {
                    lappend failures "$mode $corner: [string range $line 5 end]"
                } else {
                    lappend rows $line
                }
            }
            close $handle
        }
    }

    set handle [open $report w]
    puts $handle [format "%-6s %-6s %9s %9s %9s %9s %9s %9s %9s %6s %6s" mode corner \
        setup sign-off diff hold sign-off diff budget check "no RC"]
    foreach row $rows {
        puts $handle $row
    }
    foreach failure $failures {
        puts $handle "FAIL $failure"
    }
    close $handle
    puts [exec cat $report]
    if {[llength $failures]} {
        verdict "HANDOFF-READBACK FAIL: [lindex $failures 0]"
    }
    if {[llength $rows] != [llength $modes] * [llength $corners]} {
        verdict "HANDOFF-READBACK FAIL: [llength $rows] results for [expr {[llength $modes] * [llength $corners]}] sessions"
    }
    verdict "HANDOFF-READBACK PASS"
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set part $build_dir/reports/handoff_readback_${mode}_$corner.txt

# A session that can't finish leaves its reason for the gathering run.
proc fail {message} {
    set handle [open $::part w]
    puts $handle "FAIL $message"
    close $handle
    puts "FAIL $message"
    exit 1
}

set netlist $handoff_dir/$design.v
set spef $handoff_dir/$design.$corner.spef
set sdc $handoff_dir/$design.$mode.sdc
set timing_dir [file dirname $::env(SIGNOFF_REPORT)]/timing/$mode/[signoff_corner $corner]
foreach file [list $netlist $spef $sdc $timing_dir/effective.sdc] {
    if {![file exists $file]} { fail "$file is missing" }
}

# hand-off views
read_liberty $cell_lib($corner)
foreach lib $sram_libs($corner) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Every get_* in the SDC must match. OpenSTA's own commands are called with
# -quiet, because their warning can't find its SDC line through a wrapper.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::loose_COMMAND -quiet {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
if {[catch {source $sdc} message]} { fail "$sdc: $message" }

# Sign-off times on-chip variation with recovery, removal and clock gating
# checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set failures {}

# unconstrained or unclocked logic
set file $build_dir/reports/handoff_readback_${mode}_${corner}_check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $file
set handle [open $file]
set setup_lines [llength [regexp -all -inline -line {^.+$} [read $handle]]]
close $handle
if {$setup_lines} { lappend failures "check_setup reports $setup_lines lines, see $file" }

# parasitics
# An output that drives nothing (the unused SRAM data bits) has no wire to
# extract and is left out.
set file $build_dir/reports/handoff_readback_${mode}_${corner}_parasitics.txt
report_parasitic_annotation -report_unannotated > $file
set handle [open $file]
set text [read $handle]
close $handle
if {![regexp {Found \d+ unannotated drivers} $text]} { fail "no annotation count in $file" }
set missing 0
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
        incr missing
    }
}
if {[regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    incr missing $partial
} else {
    fail "no partial annotation count in $file"
}
if {$missing} { lappend failures "$missing driven nets without parasitics, see $file" }

# slack against the sign-off run
set handle [open $::env(SIGNOFF_REPORT)]
set json [read $handle]
close $handle
set slack(setup) [sta::worst_slack -max]
set slack(hold) [sta::worst_slack -min]
foreach check {setup hold} {
    set key ${check}_slack_${mode}_[signoff_corner $corner]_ns
    if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $json -> signed($check)]} {
        fail "the sign-off report has no $key"
    }
    if {abs($slack($check) - $signed($check)) > $tolerance} {
        lappend failures [format "%s slack %.4f ns, sign-off %.4f ns" $check $slack($check) $signed($check)]
    }
}

# port budgets
# Each clock's reference pin in the hand-off SDC is timed here against the
# one that sign-off chose for this corner alone.
proc reference_pins {file} {
    set handle [open $file]
    set found {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set found $clock $pin 1
        }
    }
    close $handle
    return $found
}

proc clock_arrival {pin side} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { fail "no clock arrives at $pin" }
    return [sta::time_sta_ui [$path arrival]]
}

set ours [reference_pins $sdc]
set theirs [reference_pins $timing_dir/effective.sdc]
if {![dict size $ours]} { fail "$sdc has no port delay with a reference pin" }
set shift 0.0
foreach clock [lsort [dict keys $theirs]] {
    if {![dict exists $ours $clock]} {
        lappend failures "$clock has no reference pin in $sdc"
        continue
    }
    foreach pin [dict keys [dict get $ours $clock]] {
        foreach other [dict keys [dict get $theirs $clock]] {
            foreach side {min max} {
                set shift [expr {max($shift, abs([clock_arrival $pin $side] - [clock_arrival $other $side]))}]
            }
        }
    }
}
if {$shift > $tolerance} { lappend failures [format "port budgets %.4f ns off sign-off's" $shift] }

set handle [open $part w]
puts $handle [format "%-6s %-6s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %6d %6d" $mode $corner \
    $slack(setup) $signed(setup) [expr {$slack(setup) - $signed(setup)}] \
    $slack(hold) $signed(hold) [expr {$slack(hold) - $signed(hold)}] $shift $setup_lines $missing]
foreach failure $failures {
    puts $handle "FAIL $failure"
}
close $handle
