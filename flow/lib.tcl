# Procedures shared by the OpenROAD stages
source flow/config.tcl
set_thread_count $threads
file mkdir $build_dir/reports

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# views
# Each session keeps its corner list in session_corners. A corner named
# after revision 0.1.4 reads that revision's cells and its base corner's
# SRAM views.
proc read_views {{with_lef 1} {corner_list ""}} {
    global tech_lef cell_lef sram_dir sram_cells corners cell_lib sram_libs session_corners
    if {$with_lef} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach sram $sram_cells {
            read_lef $sram_dir/lef/$sram.lef
        }
    }
    set session_corners [expr {$corner_list eq "" ? $corners : $corner_list}]
    define_corners {*}$session_corners
    foreach corner $session_corners {
        set base [base_corner $corner]
        if {$corner eq $base} {
            read_liberty -corner $corner $cell_lib($corner)
            set macros $sram_libs($corner)
        } else {
            read_liberty -corner $corner [newer_liberty [cell_dir_lib_file $base] $corner]
            set macros [lmap lib $sram_libs($base) { newer_liberty $lib $corner }]
        }
        foreach lib $macros {
            read_liberty -corner $corner $lib
        }
    }
}

proc base_corner {corner} {
    return [regsub {_0p1p4$} $corner ""]
}

# The kit's Liberty of revision 0.1.4 for a corner of the flow's list
proc cell_dir_lib_file {corner} {
    global cell_dir cell_lib newer_revision
    set file $cell_dir/lib/[file tail $cell_lib($corner)]
    set handle [open $file]
    set head [read $handle 4000]
    close $handle
    if {![regexp {revision\s*:\s*"\$Revision: ([0-9.]+) \$"} $head -> found] || $found ne $newer_revision} {
        fail "$file is not revision $newer_revision"
    }
    return $file
}

# Both revisions give their libraries the same names, so the second corner
# reads a run-time copy whose library name carries the corner.
proc newer_liberty {file corner} {
    global build_dir
    set copy $build_dir/liberty/[file rootname [file tail $file]]_$corner.lib
    file mkdir $build_dir/liberty
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1_$corner)" text]} {
        fail "no library name in $file"
    }
    set handle [open $copy.new w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.new $copy
    return $copy
}

# Parasitic estimates use the kit's own fit of layer and via resistance and
# capacitance, read from its LibreLane configuration at run time. Wires are
# estimated with the mean of the signal layers in each direction.
proc set_kit_rc {} {
    global kit_dir signal_layers
    set file [open $kit_dir/libs.tech/librelane/config.tcl]
    set text [read $file]
    close $file
    set pattern {dict set ::env\((LAYERS_RC|VIAS_R)\) "\*" (\S+) (res|cap) (\S+)}
    set rc {}
    foreach {line kind layer quantity value} [regexp -all -inline -line "^$pattern" $text] {
        set option [expr {$quantity eq "res" ? "-resistance" : "-capacitance"}]
        if {$kind eq "VIAS_R"} {
            if {$layer eq "Cont"} continue
            set_layer_rc -via $layer $option $value
        } else {
            set_layer_rc -layer $layer $option $value
            dict set rc $layer $quantity $value
        }
    }
    if {[dict size $rc] < 5} { fail "read RC values of only [dict size $rc] layers from the kit" }

    set tech [[ord::get_db] getTech]
    lassign $signal_layers bottom top
    set range [lrange [routing_layers] [lsearch [routing_layers] $bottom] [lsearch [routing_layers] $top]]
    foreach direction {HORIZONTAL VERTICAL} {
        set sum(res) 0.0
        set sum(cap) 0.0
        set count 0
        foreach layer $range {
            if {[[$tech findLayer $layer] getDirection] ne $direction} continue
            set sum(res) [expr {$sum(res) + [dict get $rc $layer res]}]
            set sum(cap) [expr {$sum(cap) + [dict get $rc $layer cap]}]
            incr count
        }
        set mean($direction,res) [expr {$sum(res) / $count}]
        set mean($direction,cap) [expr {$sum(cap) / $count}]
    }
    foreach kind {-signal -clock} {
        set_wire_rc $kind -h_resistance $mean(HORIZONTAL,res) -h_capacitance $mean(HORIZONTAL,cap) \
            -v_resistance $mean(VERTICAL,res) -v_capacitance $mean(VERTICAL,cap)
    }
}

proc routing_layers {} {
    set names {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend names [$layer getName] }
    }
    return $names
}

# Every get_* in an SDC must match, so a constraint never drops silently.
proc read_constraints {sdc} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::loose_$command] eq ""} {
            rename ::$command ::loose_$command
            proc ::$command {args} [string map [list COMMAND $command] {
                set found [::loose_COMMAND {*}$args]
                if {![llength $found] && "-quiet" ni $args} {
                    error "COMMAND $args matches nothing"
                }
                return $found
            }]
        }
    }
    if {[catch {uplevel #0 [list source $sdc]} message]} {
        fail "$sdc: $message"
    }
}

proc check_constraints {stage} {
    global build_dir
    set file $build_dir/reports/${stage}_check_setup.txt
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $file
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        fail "check_setup found unconstrained or unclocked logic (see ${stage}_check_setup.txt)"
    }
}

# Macros lie inside the core, on the manufacturing grid, apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [macro_instances]
    if {![llength $macros]} { fail "no macro found" }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
                [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                fail "$name overlaps [$other getName]"
            }
        }
    }
}

# Detailed placement with the fixed standard cells (the SRAM read
# registers) freed for its run. A cell that still sits where it was fixed
# stays, and one that repair has resized moves only as far as its overlap
# needs.
proc legalize {} {
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
        $inst setPlacementStatus PLACED
        lappend fixed $inst
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus FIRM
    }
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc output_iterm {inst} {
    set found ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {$found ne ""} { return "" }
            set found $iterm
        }
    }
    return $found
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Every supply pin of every instance must sit on a supply net.
proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
    }
}

# standard-cell area over the rows left beside the macros and their halos
proc plan_utilization {} {
    set block [ord::get_db_block]
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [expr {$free + double([$box dx]) * [$box dy]}]
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set free [expr {$free / $units / $units}]
    set area [cell_area *]
    return [list $area $free [expr {100.0 * $area / $free}]]
}

proc cell_area {pattern} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
        if {![string match $pattern [$inst getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    return $area
}

# setup, hold, area, utilization and the register file
proc stage_report {stage {require_register_file 0}} {
    global build_dir register_file_cells operand_registers
    set file [open $build_dir/reports/$stage.txt w]

    set setup [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    lassign [plan_utilization] area free utilization
    puts $file [format "%-30s %10.3f ns" "setup WNS (slow)" $setup]
    puts $file [format "%-30s %10.3f ns" "setup TNS (slow)" $tns]
    puts $file [format "%-30s %10.3f ns" "hold WNS (fast)" $hold]
    foreach {corner check delay} {slow_0p1p4 setup max fast_0p1p4 hold min} {
        if {$corner ni $::session_corners} continue
        puts $file [format "%-30s %10.3f ns" "$check WNS ($corner)" [sta::worst_slack -$delay -corner $corner]]
    }
    puts $file [format "%-30s %10d" "standard cells" [llength [get_cells -quiet -filter "is_hierarchical==0" *]]]
    puts $file [format "%-30s %10.0f um2" "standard-cell area" $area]
    puts $file [format "%-30s %10.0f um2" "free core area" $free]
    puts $file [format "%-30s %10.1f %%" "utilization" $utilization]

    set registers {}
    foreach cell [all_registers -cells] {
        if {[string match $register_file_cells [get_full_name $cell]]} { lappend registers $cell }
    }
    set operands {}
    foreach cell [all_registers -cells] {
        if {[string match $operand_registers [get_full_name $cell]]} { lappend operands $cell }
    }
    if {[llength $registers] && [llength $operands]} {
        set paths [find_timing_paths -from $registers -to $operands -path_delay max -corner slow]
        set read [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $file [format "%-30s %10.0f um2" "register file area" [cell_area $register_file_cells]]
        puts $file [format "%-30s %10s ns" "register file read slack" [format %.3f $read]]
    } elseif {$require_register_file} {
        close $file
        fail "no register file cells ($register_file_cells) or operand registers ($operand_registers)"
    } else {
        puts $file "register file                  not in this netlist"
    }

    puts $file "\ncells by unit"
    foreach {unit count} [unit_counts] {
        puts $file [format "  %-28s %8d" $unit $count]
    }
    close $file

    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $build_dir/reports/${stage}_paths.txt
    report_checks -path_delay min -corner fast -digits 3 >> $build_dir/reports/${stage}_paths.txt
    puts [exec cat $build_dir/reports/$stage.txt]
}

# Cells counted by the first level of their instance path.
proc unit_counts {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL BLOCK}} continue
        set name [string map {\\ {}} [$inst getName]]
        set unit [expr {[regexp {^([^./]+)[./]} $name -> prefix] ? [regsub {\[\d+\]$} $prefix ""] : "(top and flow)"}]
        dict incr counts $unit
    }
    return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}
