# Kind, clock tree level and unit of every instance of a database
proc fail {message} {
    puts "POWER-CELLS FAIL: $message"
    exit 1
}

foreach name {POWER_DB POWER_CELLS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(POWER_DB)
set table $::env(POWER_CELLS)
if {![file exists $database]} { fail "$database is missing" }
read_db $database
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# signal pins of a master by direction
proc signal_terms {master direction} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend terms $mterm }
    }
    return $terms
}

proc clock_terms {master} {
    set terms {}
    foreach mterm [signal_terms $master INPUT] {
        if {[$mterm getSigType] eq "CLOCK"} { lappend terms $mterm }
    }
    return $terms
}

proc is_buffer {master} {
    return [expr {[$master getType] eq "CORE" && ![llength [clock_terms $master]]
        && [llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1}]
}

proc is_tie {master} {
    return [expr {[$master getType] eq "CORE" && ![llength [signal_terms $master INPUT]]
        && [llength [signal_terms $master OUTPUT]] == 1}]
}

# The one driver of a net: {port NAME}, {cell INST}, {open}
proc net_driver {net} {
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [list cell [$iterm getInst]] }
    }
    if {[llength $drivers] > 1} { fail "[plain [$net getName]] has [llength $drivers] drivers" }
    if {![llength $drivers]} { return open }
    return [lindex $drivers 0]
}

# Walk from a clock net up through buffers and gates to its port. A clocked
# cell that drives a clock must be an integrated clock gate, so a flop that
# divides a clock fails here, since the design has none.
set gates {}
set ports {}
set traced {}
proc trace_back {net sink} {
    global gates ports traced
    set name [$net getName]
    if {[dict exists $traced $name]} return
    dict set traced $name 1
    set driver [net_driver $net]
    switch [lindex $driver 0] {
        port {
            dict set ports [lindex $driver 1] $net
        }
        cell {
            set inst [lindex $driver 1]
            set master [$inst getMaster]
            set clocks [clock_terms $master]
            if {[is_buffer $master]} {
                set input [[$inst findITerm [[lindex [signal_terms $master INPUT] 0] getName]] getNet]
            } elseif {[llength $clocks] == 1 && [string match *lgcp* [$master getName]]} {
                dict set gates [$inst getName] 1
                set input [[$inst findITerm [[lindex $clocks 0] getName]] getNet]
            } else {
                fail "cannot trace the clock of $sink through [plain [$inst getName]] ([$master getName])"
            }
            if {$input eq "NULL"} { fail "cannot trace the clock of $sink: the input of [plain [$inst getName]] is open" }
            trace_back $input $sink
        }
        default {
            fail "cannot trace the clock of $sink: [plain $name] has no driver"
        }
    }
}

# clock sinks to their ports
# A clock pin held by a tie cell (the SRAMs' BIST clock) is no sink. Every
# other clock pin must reach a port through buffers and gates.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clocks [clock_terms $master]
    if {![llength $clocks]} continue
    set found 0
    foreach mterm $clocks {
        set iterm [$inst findITerm [$mterm getName]]
        set net [$iterm getNet]
        set sink [plain [$inst getName]]/[$mterm getName]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {[lindex $driver 0] eq "cell" && [is_tie [[lindex $driver 1] getMaster]]} continue
        trace_back $net $sink
        incr found
    }
    if {!$found} { fail "[plain [$inst getName]] ([$master getName]) has no clock pin on a clock" }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { trace_back $net "net [plain [$net getName]]" }
}
if {![llength $ports]} { fail "no clock port found" }

# tree levels from the ports
# Port nets are level 0. A buffer or gate is one level below its input net
# and gives its output net its own level. Flops and SRAMs take the level of
# the net at their clock pin.
set level {}
set clock {}
set gate {}
set parent {}
set net_level {}
set queue {}
dict for {port net} $ports {
    dict set net_level [$net getName] [list 0 $port - $port]
    lappend queue $net
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [dict get $net_level [$net getName]] depth port upstream driver
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        set mterm [$iterm getMTerm]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        if {[is_buffer $master] || [dict exists $gates $name]} {
            if {[dict exists $gates $name] && [$mterm getSigType] ne "CLOCK"} {
                fail "[plain [$net getName]] reaches the enable [plain $name]/[$mterm getName] of a clock gate"
            }
            if {[dict exists $level $name]} { fail "[plain $name] is reached twice in the clock tree" }
            dict set level $name [expr {$depth + 1}]
            dict set clock $name $port
            dict set gate $name $upstream
            dict set parent $name $driver
            set below [expr {[dict exists $gates $name] ? $name : $upstream}]
            set output [$inst findITerm [[lindex [signal_terms $master OUTPUT] 0] getName]]
            if {[$output getNet] ne "NULL"} {
                dict set net_level [[$output getNet] getName] [list [expr {$depth + 1}] $port $below $name]
                lappend queue [$output getNet]
            }
        } elseif {[$mterm getSigType] eq "CLOCK"} {
            dict set level $name $depth
            dict set clock $name $port
            dict set gate $name $upstream
            dict set parent $name $driver
        } else {
            fail "clock net [plain [$net getName]] drives [plain $name]/[$mterm getName] ([$master getName]), which is no clock pin, buffer or gate"
        }
    }
}
foreach name [dict keys $traced] {
    if {![dict exists $net_level $name]} { fail "clock net [plain $name] is not reached from a clock port" }
}

# units
# A unit is the first level of a register's or macro's instance path. Flow
# cells named after a net (clkbuf_3_0_0_u_metric...) are at the top.
set units {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {([llength [clock_terms [$inst getMaster]]] || [$inst isBlock]) && [regexp {^([^.]+)\.} $name -> unit]} {
        dict set units $unit 1
    }
}

# kinds
set kinds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        set kind fill
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set kind antenna
    } elseif {$type eq "BLOCK"} {
        set kind sram
    } elseif {$type ne "CORE"} {
        fail "cannot classify [plain $name] ($cell, $type)"
    } elseif {[dict exists $gates $name]} {
        set kind clock_gate
    } elseif {[llength [clock_terms $master]]} {
        set kind flop
    } elseif {[dict exists $level $name]} {
        set kind clock_buffer
    } elseif {[is_tie $master]} {
        set kind tie
    } elseif {[is_buffer $master]} {
        # Synthesis names its gates g<N> under their unit's path, and the
        # flow's own cells carry the prefix of the step that made them.
        if {[regexp {(^|\.)g[0-9]+$} [plain $name]]} {
            set kind logic
        } elseif {[string match hold* $name] || [string match *dly* $cell]} {
            set kind hold_buffer
        } else {
            set kind repair_buffer
        }
    } elseif {[llength [signal_terms $master OUTPUT]] && [llength [signal_terms $master INPUT]] > 1} {
        set kind logic
    } else {
        fail "cannot classify [plain $name] ($cell)"
    }
    if {$kind in {clock_gate flop clock_buffer sram} && ![dict exists $level $name]} {
        fail "[plain $name] ($kind) has no clock tree level"
    }
    set plain_name [plain $name]
    set unit [expr {[regexp {^([^.]+)\.} $plain_name -> first] && [dict exists $units $first] ? $first : "top"}]
    set row [list $plain_name $cell $kind]
    if {[dict exists $level $name]} {
        lappend row [dict get $level $name] $unit [dict get $clock $name] [plain [dict get $gate $name]] [plain [dict get $parent $name]]
    } else {
        lappend row - $unit - - -
    }
    lappend kinds $row
}

set handle [open $table w]
puts $handle [join {instance cell kind level unit clock gate parent} \t]
foreach row [lsort -index 0 $kinds] {
    puts $handle [join $row \t]
}
close $handle

set counts {}
foreach row $kinds { dict incr counts [lindex $row 2] }
puts "[llength $kinds] instances from $database to $table"
dict for {kind count} $counts { puts [format "  %-14s %6d" $kind $count] }
