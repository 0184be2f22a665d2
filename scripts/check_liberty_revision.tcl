# Final layout timed with the kit's cell Liberty revision 0.1.4
#
# Sign-off reads revision 0.1.3 of the standard-cell Liberty. The kit's own
# libs.ref holds 0.1.4, which an integrator timing the block flat is likely
# to load, so we hold the block to zero slack there too. Each mode and
# corner runs in a fresh session on sign-off's corner-scaled parasitics,
# with the same SDC, derates and uncertainty as sign-off.
source flow/config.tcl

set modes {func shift}
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "0.1.4"}]
set parasitics_dir [expr {[info exists ::env(PARASITICS_DIR)] ? $::env(PARASITICS_DIR) : "build/signoff/full/parasitics"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set tag [string map {. p} $revision]
set report $build_dir/reports/liberty_$tag.txt

proc fail {message} {
    puts "LIBERTY FAIL: $message"
    exit 1
}

proc verdict {message} {
    global report
    set handle [open $report a]
    puts $handle $message
    close $handle
    puts $message
    exit [string match "*FAIL*" $message]
}

# Sign-off names its corners and parasitics after the Liberty files.
proc corner_name {corner} {
    if {![regexp {_([a-z]+_[0-9p]+V_m?[0-9]+C)\.lib$} $::cell_lib($corner) -> name]} {
        fail "no corner name in $::cell_lib($corner)"
    }
    return $name
}

proc cell_liberty {corner} {
    global revision cell_dir cell_lib
    switch -- $revision {
        0.1.4 { set file $cell_dir/lib/[file tail $cell_lib($corner)] }
        0.1.3 { set file $cell_lib($corner) }
        default { fail "no cell Liberty of revision $revision" }
    }
    set handle [open $file]
    set head [read $handle 4000]
    close $handle
    if {![regexp {revision\s*:\s*"\$Revision: ([0-9.]+) \$"} $head -> found] || $found ne $revision} {
        fail "$file is not revision $revision"
    }
    return $file
}

# Without CHECK_MODE the script runs itself once for each mode and corner
# and gathers the results.
if {![info exists ::env(CHECK_MODE)]} {
    file mkdir $build_dir/reports
    file delete $report
    set rows {}
    set failures {}
    set negative {}
    foreach mode $modes {
        foreach corner $corners {
            set part $build_dir/reports/liberty_${tag}_${mode}_$corner.txt
            file delete $part
            set ::env(CHECK_MODE) $mode
            set ::env(CHECK_CORNER) $corner
            catch {exec openroad -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr}
            if {![file exists $part]} {
                lappend failures "$mode $corner: the session gave no result"
                continue
            }
            set handle [open $part]
            set lines [split [string trim [read $handle]] \n]
            close $handle
            if {[llength $lines] != 2} {
                lappend failures "$mode $corner: [llength $lines] result lines, not 2"
                continue
            }
            foreach line $lines {
                if {[llength $line] != 7} {
                    lappend failures "$mode $corner: unparsed line $line"
                    continue
                }
                lassign $line check slack count total endpoint
                if {![string is double -strict $slack]} {
                    lappend failures "$mode $corner: $check slack is $slack"
                    continue
                }
                lappend rows $line
                if {$slack < 0} { lappend negative "$mode $corner $check [format %+.4f $slack] at $endpoint" }
            }
        }
    }

    set handle [open $report w]
    puts $handle "Cell Liberty revision $revision, [file normalize $database], parasitics from $parasitics_dir"
    puts $handle [format "%-6s %-6s %-6s %9s %8s %9s  %s" mode corner check slack failing total "worst endpoint"]
    foreach row $rows {
        lassign $row check slack count total endpoint mode corner
        puts $handle [format "%-6s %-6s %-6s %9.4f %8d %9.4f  %s" $mode $corner $check $slack $count $total $endpoint]
    }
    foreach failure $failures {
        puts $handle "FAIL $failure"
    }
    close $handle
    puts [exec cat $report]
    if {[llength $failures]} {
        verdict "LIBERTY-$revision FAIL: [lindex $failures 0]"
    }
    if {[llength $rows] != 2 * [llength $modes] * [llength $corners]} {
        verdict "LIBERTY-$revision FAIL: [llength $rows] results for [expr {2 * [llength $modes] * [llength $corners]}]"
    }
    if {[llength $negative]} {
        verdict "LIBERTY-$revision FAIL: [join $negative {; }]"
    }
    verdict "LIBERTY-$revision PASS"
}

# one mode and corner
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set part $build_dir/reports/liberty_${tag}_${mode}_$corner.txt
set spef $parasitics_dir/[corner_name $corner].spef
set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
foreach file [list $database $spef $sdc] {
    if {![file exists $file]} { fail "$file is missing" }
}

read_liberty [cell_liberty $corner]
foreach lib $sram_libs($corner) {
    read_liberty $lib
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
source $sdc

# Worst slack, failing endpoints and their total for each check
set lines {}
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $ends {
        set total [expr {$total + [get_property $path slack]}]
    }
    # one path per group, the worst of them
    set worst [find_timing_paths -path_delay $delay -group_path_count 1]
    if {![llength $worst]} { fail "no $check path in $mode at $corner" }
    set path [lindex $worst 0]
    foreach other $worst {
        if {[get_property $other slack] < [get_property $path slack]} { set path $other }
    }
    # A later search frees these paths, so their figures are read first.
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {abs($slack - [sta::worst_slack -$delay]) > 1e-4} {
        fail "worst $check path reads $slack ns, the timer's worst slack [sta::worst_slack -$delay] ns"
    }
    lappend lines [list $check [format %.4f $slack] [llength $ends] [format %.4f $total] $endpoint $mode $corner]

    if {[info exists ::env(CHECK_ENDPOINTS)]} {
        set dump [open $build_dir/reports/liberty_${tag}_${mode}_${corner}_$check.tsv w]
        foreach path [find_timing_paths -path_delay $delay -group_path_count $::env(CHECK_ENDPOINTS) -endpoint_path_count 1 -sort_by_slack] {
            puts $dump [join [list [format %.4f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
        }
        close $dump
    }
}

set handle [open $part w]
puts $handle [join $lines \n]
close $handle
