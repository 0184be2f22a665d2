# Extracted parasitics by corner
# Sign-off reads the extracted capacitance scaled by 1.12 at the slow
# corner and by 0.88 at the fast corner, with the resistance unchanged. The
# ECO and the final reports read the same scaled copies, so that their
# slack and load figures match sign-off's.
set corner_cap_scale {slow 1.12 fast 0.88}

proc read_corner_parasitics {spef} {
    foreach corner $::corners {
        set copy [file rootname $spef]_$corner.spef
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $::corner_cap_scale $corner] PF/" $spef > $copy
        if {[catch {exec grep -m1 -c "^\\*C_UNIT [dict get $::corner_cap_scale $corner] PF" $copy}]} {
            fail "$spef has no capacitance unit of 1 PF to scale"
        }
        read_spef -corner $corner $copy
    }
}
