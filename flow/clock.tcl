# Clock tree procedures shared by the tree stage and global route

# midway between early and late arrival of a rising clock, in ns
proc pin_arrival {name clock corner} {
    sta::worst_slack_cmd max
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} { fail "no $clock arrival at $name ($corner)" }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    if {$input ne ""} { [$inst findITerm A] connect $input }
    [$inst findITerm X] connect $net
    return $inst
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

proc cell_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    fail "net [$net getName] has no driver"
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
}

# Register clock pins below a net, through buffers, and through clock gates
# where asked
proc registers_below {net {through_gates 0}} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match *lgcp* $master]} {
                if {$through_gates} { lappend nets [[$inst findITerm GCLK] getNet] }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found "[$inst getName]/CLK"
            }
        }
    }
    return $found
}

# Slow-corner arrival at every register clock pin, by instance/pin name
proc register_arrivals {} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk_pic] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [sta::time_sta_ui [dict get $corners slow]]
    }
    return $found
}

# Arrivals at the register clock pins alone, leaving out the macros'
proc register_insertion {arrivals} {
    set insertion {}
    dict for {pin arrival} $arrivals {
        if {[string match */CLK $pin]} { lappend insertion $arrival }
    }
    return $insertion
}

proc mean_arrival {pins arrivals} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [dict get $arrivals $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay buffers (pads) beside a buffer or gate, in front of its clock
# input. Pad names carry a count that only grows, since pads are also
# taken out again.
proc add_pads {inst count} {
    global clock_pad_buffer clock_pads clock_pad_count
    set input [clock_input $inst]
    for {set i 0} {$i < $count} {incr i} {
        set net [$input getNet]
        $input disconnect
        set pad [clock_buffer clock_pad_$clock_pad_count $clock_pad_buffer {*}[$inst getLocation] $net]
        incr clock_pad_count
        $input connect [[$pad findITerm X] getNet]
        lappend clock_pads $pad
    }
}

# The pads of a database, once it is read
proc find_pads {} {
    global clock_pads clock_pad_count
    set clock_pads {}
    set clock_pad_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clock_pad_([0-9]+)$} [$inst getName] -> index]} continue
        lappend clock_pads $inst
        set clock_pad_count [expr {max($clock_pad_count, $index + 1)}]
    }
}

proc remove_pads {inst count} {
    global clock_pads
    set input [clock_input $inst]
    for {set i 0} {$i < $count} {incr i} {
        set pad [cell_driver [$input getNet]]
        if {$pad eq "" || $pad ni $clock_pads} return
        set net [[$pad findITerm A] getNet]
        set below [$input getNet]
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $below
        $input connect $net
        set clock_pads [lsearch -all -inline -not $clock_pads $pad]
    }
}

proc pads_before {inst} {
    global clock_pads
    set count 0
    set net [[clock_input $inst] getNet]
    while {[set pad [cell_driver $net]] in $clock_pads} {
        incr count
        set net [[$pad findITerm A] getNet]
    }
    return $count
}

# Whole pads in front of a buffer or gate for its arrival error (ns, late
# positive). A late one can only lose the pads it has. Returns the pads
# added, or those taken out as a negative count.
proc move_by_pads {inst error pad_delay} {
    set count [expr {round(-$error / $pad_delay)}]
    if {$count > 0} {
        add_pads $inst $count
    } elseif {$count < 0} {
        set count [expr {-min(-$count, [pads_before $inst])}]
        remove_pads $inst [expr {-$count}]
    }
    return $count
}

proc gate_kind {gate} { return [regsub -all {\\?\[[0-9]+\\?\]} [$gate getName] {}] }

proc summary {values} {
    if {![llength $values]} { return "none" }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [format "%.3f to %.3f (mean %.3f, spread %.3f)" [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
