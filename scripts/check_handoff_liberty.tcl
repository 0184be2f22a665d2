# Block Liberty models against flat timing of the routed block
source flow/config.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set work_dir $build_dir/handoff_liberty
set report $build_dir/reports/handoff_liberty.txt

# With DERATED set, the script compares flat timing with and without the
# SDC's derates instead, and reports how far the models, which carry none,
# lie from derated flat timing. With NEWER_REVISION set, it compares flat
# timing with the kit's cell Liberty revision 0.1.4 against the flat timing
# at 0.1.3 that the models hold. Neither comparison has a tolerance.
set other_side model
if {[info exists ::env(DERATED)]} { set other_side derated }
if {[info exists ::env(NEWER_REVISION)]} { set other_side newer }
set derated [expr {$other_side ne "model"}]
if {$derated} { set report $build_dir/reports/handoff_$other_side.txt }

# Tolerance
# Setup and hold values are single numbers taken at the ideal port slews
# that both sides use (no driving cell), so they agree to the 0.01 ps that
# Liberty's five decimals keep, and the ideal clock ports add no slew of
# their own. A clock-to-output table takes its load points from the output
# driver's own table, and the flat run interpolates that table between the
# same points, so the interpolation cancels. Only the output net's wire
# resistance, which the model lumps into the pin's capacitance, parts the
# two, by 0.5 ps at most on this layout. The tolerance leaves room for a
# longer output net.
set tolerance 0.005

# Liberty arcs that the comparison below covers
set known_arcs {min_clock_tree_path max_clock_tree_path rising_edge falling_edge
    setup_rising setup_falling hold_rising hold_falling}

proc verdict {message} {
    global report
    set handle [open $report a]
    puts $handle $message
    close $handle
    puts $message
    exit [string match "*FAIL*" $message]
}

proc read_figures {file} {
    set handle [open $file]
    set figures {}
    foreach line [split [string trim [read $handle]] \n] {
        if {[string match "FAIL *" $line]} {
            close $handle
            return -code error [string range $line 5 end]
        }
        dict set figures [lindex $line 0] [lindex $line 1]
    }
    close $handle
    return $figures
}

# Without CHECK_CORNER the script times each corner twice, flat and through
# the model, each in a session of its own, and compares the two.
if {![info exists ::env(CHECK_CORNER)]} {
    file mkdir $work_dir $build_dir/reports
    file delete $report
    set failures {}
    set rows {}
    foreach corner $corners {
        array unset figures
        foreach side [list flat $other_side] {
            set file $work_dir/$side.$corner.txt
            file delete $file
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_SIDE) $side
            catch {exec sta -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr}
            if {![file exists $file]} {
                lappend failures "$corner $side: the session gave no figures"
            } elseif {[catch {read_figures $file} result]} {
                lappend failures "$corner $side: $result"
            } else {
                set figures($side) $result
            }
        }
        if {[array size figures] < 2} continue

        if {![dict size $figures(flat)]} {
            lappend failures "$corner: the flat timing gave no figures"
            continue
        }
        set worst 0.0
        set worst_label none
        set outside 0
        foreach key [lsort [dict keys [dict merge $figures(flat) $figures($other_side)]]] {
            lassign $key port kind clock edge transition
            set label "$port $kind $transition ($clock [expr {$edge eq "^" ? "rise" : "fall"}])"
            if {![dict exists $figures($other_side) $key]} {
                lappend failures "$corner: $label is missing from the model"
                lappend rows [format "%-5s %-44s %9.4f %9s" $corner $label [dict get $figures(flat) $key] none]
                continue
            }
            if {![dict exists $figures(flat) $key]} {
                lappend failures "$corner: $label is in the model but not in the flat timing"
                lappend rows [format "%-5s %-44s %9s %9.4f" $corner $label none [dict get $figures($other_side) $key]]
                continue
            }
            set flat [dict get $figures(flat) $key]
            set model [dict get $figures($other_side) $key]
            set difference [expr {$model - $flat}]
            set mark ""
            if {!$derated && abs($difference) > $tolerance} {
                incr outside
                set mark " FAIL"
                lappend failures [format "%s: %s model %.4f ns, flat %.4f ns" $corner $label $model $flat]
            }
            if {abs($difference) >= abs($worst)} {
                set worst $difference
                set worst_label $label
            }
            lappend rows [format "%-5s %-44s %9.4f %9.4f %9.4f%s" $corner $label $flat $model $difference $mark]
        }
        foreach kind {setup hold max min} {
            set largest($corner,$kind) 0.0
        }
        foreach key [dict keys $figures(flat)] {
            if {![dict exists $figures($other_side) $key]} continue
            set kind [lindex $key 1]
            set difference [expr {[dict get $figures($other_side) $key] - [dict get $figures(flat) $key]}]
            if {abs($difference) > abs($largest($corner,$kind))} { set largest($corner,$kind) $difference }
        }
        if {$derated} {
            set summary($corner) [format "%s: %d figures, largest change %.4f ns at %s" \
                $corner [dict size $figures(flat)] $worst $worst_label]
        } else {
            set summary($corner) [format "%s: %d figures, %d outside %.4f ns, worst %.4f ns at %s" \
                $corner [dict size $figures(flat)] $outside $tolerance $worst $worst_label]
        }
    }

    set handle [open $report w]
    puts $handle [format "%-5s %-44s %9s %9s %9s" corner "pin and figure" flat $other_side diff]
    foreach row $rows {
        puts $handle $row
    }
    foreach corner $corners {
        if {![info exists summary($corner)]} continue
        puts $handle $summary($corner)
        puts $summary($corner)
    }
    if {$derated} {
        foreach corner $corners {
            if {![info exists largest($corner,setup)]} continue
            set line [format "%s: largest change (%s), setup %+.4f, hold %+.4f, clock-to-output latest %+.4f, earliest %+.4f ns" \
                $corner $other_side $largest($corner,setup) $largest($corner,hold) $largest($corner,max) $largest($corner,min)]
            puts $handle $line
            puts $line
        }
    }
    close $handle
    if {[llength $failures]} {
        foreach failure [lrange $failures 0 9] {
            puts "FAIL $failure"
        }
        verdict "HANDOFF-LIBERTY FAIL: [llength $failures] problems, first [lindex $failures 0]"
    }
    verdict [expr {$derated ? "HANDOFF-[string toupper $other_side] DONE" : "HANDOFF-LIBERTY PASS"}]
}

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set figures_file $work_dir/$side.$corner.txt

# A session that can't finish leaves its reason for the comparing run.
proc fail {message} {
    set handle [open $::figures_file w]
    puts $handle "FAIL $message"
    close $handle
    puts "FAIL $message"
    exit 1
}

if {$side in {flat derated newer}} {
    set netlist $handoff_dir/$design.v
    set spef $handoff_dir/$design.$corner.spef
    set sdc $handoff_dir/$design.func.sdc
    foreach file [list $netlist $spef $sdc] {
        if {![file exists $file]} { fail "$file is missing" }
    }
    if {$side eq "newer"} {
        read_liberty $cell_dir/lib/[file tail $cell_lib($corner)]
    } else {
        read_liberty $cell_lib($corner)
    }
    foreach lib $sram_libs($corner) {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design

    # write_timing_model times inputs from an ideal edge at time zero and
    # ignores derates, so the flat side leaves out the SDC's port delays and
    # derates, and its driving cells as flow/views.tcl does.
    set left_out {set_input_delay set_output_delay set_driving_cell set_timing_derate}
    if {$side eq "derated"} { set left_out {set_input_delay set_output_delay set_driving_cell} }
    foreach command $left_out {
        rename ::$command ::sdc_$command
        proc ::$command {args} {}
    }
    if {[catch {read_sdc $sdc} message]} { fail "$sdc: $message" }
    foreach command $left_out {
        rename ::$command ""
        rename ::sdc_$command ::$command
    }

    # The parasitics are read after the SDC, so that the reduced port nets
    # carry its loads.
    read_spef $spef

    # clocks and loads for the model side
    set handle [open $work_dir/model.$corner.sdc w]
    foreach clock [all_clocks] {
        set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
        puts $handle [format "create_clock -name %s -period %s -waveform {%s} \[get_ports {%s}\]" \
            [get_full_name $clock] [get_property $clock period] $waveform \
            [join [lmap source [get_property $clock sources] {get_full_name $source}]]]
    }
    puts $handle "set_propagated_clock \[all_clocks\]"
    foreach port [all_outputs] {
        set pin_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
        set wire_load [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]
        puts $handle "set_load -pin_load $pin_load \[get_ports {[get_full_name $port]}\]"
        puts $handle "set_load -wire_load $wire_load \[get_ports {[get_full_name $port]}\]"
    }
    close $handle
} else {
    set model $handoff_dir/$design.$corner.lib
    set constraints $work_dir/model.$corner.sdc
    foreach file [list $model $constraints] {
        if {![file exists $file]} { fail "$file is missing" }
    }
    set handle [open $model]
    set text [read $handle]
    close $handle
    foreach {- type} [regexp -all -inline {timing_type\s*:\s*"?(\w+)} $text] {
        if {$type ni $known_arcs} { fail "$model has a $type arc, which this check does not compare" }
    }
    read_liberty $model

    # one instance of the model, its ports wired to the top's
    set cell [sta::find_liberty_cell $design]
    if {$cell eq "NULL"} { fail "$model has no cell $design" }
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {![regexp {^([^\[]+)(\[.*\])?$} [$port bus_name] -> name range]} continue
        lappend names $name
        lappend declarations "    [sta::liberty_port_direction $port] $range $name;"
        lappend connections ".$name\($name\)"
    }
    $ports finish
    set wrapper $work_dir/wrapper.$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${design}_wrapper ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "    $design u_$design ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design}_wrapper
    if {[catch {read_sdc $constraints} message]} { fail "$constraints: $message" }
}

# figures of both sides
# Inputs start from the default arrival clock, as write_timing_model has
# them. A setup (or recovery) value is the data delay less the capture
# clock's latency plus the check, a hold value the latency less the data
# delay plus the check, each the worst over the pin's endpoints.
sta::set_use_default_arrival_clock 1
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set figures {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach transition {rise fall} {
        foreach path_delay {max min} {
            set ends [find_timing_paths -${transition}_from $port -path_delay $path_delay \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                set clock [$end target_clk]
                if {$clock eq "NULL"} continue
                set data [$end data_arrival_time]
                set latency [$end target_clk_delay]
                if {$path_delay eq "max"} {
                    set value [sta::time_sta_ui [expr {$data - $latency + [$end margin]}]]
                    set kind setup
                } else {
                    set value [sta::time_sta_ui [expr {$latency - $data + [$end margin]}]]
                    set kind hold
                }
                set key [list $name $kind [get_full_name $clock] [[$end target_clk_edge] transition] $transition]
                if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                    dict set figures $key $value
                }
            }
        }
    }
}

# Outputs keep the latest and the earliest arrival after each clock edge.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[[sta::top_instance] find_pin $name] vertices] 0]
    foreach transition {rise fall} {
        foreach path_delay {max min} {
            set paths [$vertex path_iterator $transition $path_delay]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock edge]} {
                    fail "unread path tag at $name: [$path tag]"
                }
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
                set value [sta::time_sta_ui $time]
                set key [list $name $path_delay $clock $edge $transition]
                if {![dict exists $figures $key] ||
                    ($path_delay eq "max" && $value > [dict get $figures $key]) ||
                    ($path_delay eq "min" && $value < [dict get $figures $key])} {
                    dict set figures $key $value
                }
            }
            $paths finish
        }
    }
}

set handle [open $figures_file w]
dict for {key value} $figures {
    puts $handle [list $key $value]
}
close $handle
