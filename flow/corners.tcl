# Extracted parasitics by corner
# Sign-off reads the extracted capacitance scaled by 1.12 at the slow
# corner and by 0.88 at the fast corner, with the resistance unchanged. The
# ECO and the final reports read the same scaled copies, so that their
# slack and load figures match sign-off's. Both revisions of a corner read
# the same copy.
set corner_cap_scale {slow 1.12 fast 0.88}

proc read_corner_parasitics {spef} {
    set written {}
    foreach corner $::session_corners {
        set base [base_corner $corner]
        set scale [dict get $::corner_cap_scale $base]
        set copy [file rootname $spef]_$base.spef
        if {$base ni $written} {
            exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $copy
            lappend written $base
        }
        if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" $copy}]} {
            fail "$spef has no capacitance unit of 1 PF to scale"
        }
        read_spef -corner $corner $copy
    }
}
