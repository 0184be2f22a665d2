# Cell outlines by unit for the layout pictures, with timing and band excerpts
source flow/lib.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
set out_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$build_dir/pictures"}]
file mkdir $out_dir
read_views 0
read_db $database
set ::scan_enable_free 1
read_constraints $sdc_func
set_kit_rc
estimate_parasitics -placement

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
        [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
}

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^([^./]+)[./]} $name -> prefix]} { return [regsub {\[\d+\]$} $prefix ""] }
    return top
}

# outlines
set file [open $out_dir/cells.txt w]
puts $file "die [microns [$block getDieArea]]"
puts $file "core [microns [$block getCoreArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $file "macro [string map {\\ {}} [$inst getName]] [microns [$inst getBBox]]"
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        puts $file "cell [unit_of [$inst getName]] [microns [$inst getBBox]]"
    }
}
close $file

set report [open $out_dir/excerpts.txt w]
puts $report "database $database"

# worst paths
proc report_text {args} {
    sta::redirect_string_begin
    {*}$args
    return [string trim [sta::redirect_string_end]]
}
puts $report "\nworst setup endpoints (slow)"
puts $report [report_text report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3 -path_group clk_pic]
puts $report "\nworst setup path (slow)"
puts $report [report_text report_checks -path_delay max -corner slow -digits 3 -path_group clk_pic]
puts $report "\nworst hold endpoints (fast)"
puts $report [report_text report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 -path_group clk_pic]

# worst slack by unit
set endpoints {}
foreach pin [all_registers -data_pins] {
    dict lappend endpoints [unit_of [get_full_name $pin]] $pin
}
puts $report "\nworst slack by unit"
puts $report [format "  %-18s %10s %10s %9s" unit "setup ns" "hold ns" endpoints]
proc worst_slack {pins delay corner} {
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return "-" }
    return [format %.3f $worst]
}
foreach unit [lsort [dict keys $endpoints]] {
    puts "slack of $unit"
    set pins [dict get $endpoints $unit]
    puts $report [format "  %-18s %10s %10s %9d" $unit [worst_slack $pins max slow] [worst_slack $pins min fast] [llength $pins]]
}

# utilization by band
# The bands are cut at the center strip, the lower pair of u_acc_bank.
set core [$block getCoreArea]
set banks {}
foreach inst [macro_instances] {
    if {[string match *u_acc_bank* [$inst getName]]} { lappend banks [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
}
lassign [lindex [lsort -integer -index 0 $banks] 0] center_low center_high
set bands [list "stream channel and south strip" [$core yMin] $center_low \
    "center strip corridor" $center_low $center_high \
    "lane channel and north strip" $center_high [$core yMax]]
foreach {band low high} $bands {
    set free($band) 0.0
    set used($band) 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {band low high} $bands {
        if {[$box yMin] >= $low && [$box yMin] < $high} {
            set free($band) [expr {$free($band) + double([$box dx]) * [$box dy] / $units / $units}]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {band low high} $bands {
        if {$y >= $low && $y < $high} {
            set used($band) [expr {$used($band) + double([$box getDX]) * [$box getDY] / $units / $units}]
        }
    }
}
puts $report "\nutilization by band"
puts $report [format "  %-32s %12s %12s %8s" band "cells um2" "rows um2" "util"]
foreach {band low high} $bands {
    puts $report [format "  %-32s %12.0f %12.0f %7.1f%%" $band $used($band) $free($band) \
        [expr {$free($band) > 0 ? 100.0 * $used($band) / $free($band) : 0.0}]]
}

# repair buffer chains
# Buffers that repair_timing inserts are named rebuffer, split or clone.
# A chain is a run of them in which each drives only the next.
set repair {}
foreach inst [$block getInsts] {
    if {[regexp {^(rebuffer|split|clone)} [$inst getName]]} { dict set repair [$inst getName] $inst }
}
proc chain_length {name} {
    global repair chain
    if {[info exists chain($name)]} { return $chain($name) }
    set chain($name) 1
    set inst [dict get $repair $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal]} { lappend loads [[$sink getInst] getName] }
        }
        if {[llength $loads] == 1 && [dict exists $repair [lindex $loads 0]]} {
            set chain($name) [expr {1 + [chain_length [lindex $loads 0]]}]
        }
    }
    return $chain($name)
}
set longest 0
dict for {name inst} $repair {
    set longest [expr {max($longest, [chain_length $name])}]
}
puts $report "\nrepair buffers [dict size $repair], longest chain $longest"
close $report
puts [exec cat $out_dir/excerpts.txt]
