# Hand-off set for the modem top, written from the final database
source flow/lib.tcl
source flow/backend_config.tcl
source flow/corners.tcl

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
foreach file [list final.odb final.gds final.spef] {
    if {![file exists $build_dir/$file]} { fail "$build_dir/$file is missing" }
}

read_views 0
read_db $build_dir/final.odb

# netlists
# Fill cells hold no devices, so both netlists leave them out. The netlist
# with supplies is the one for the top's LVS.
write_verilog -remove_cells $fill_cells $handoff_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/$design.pg.v

# abstract
# OpenROAD writes no antenna figures for block pins, so the abstract is
# finished by handoff_lef.py, which adds them from the port nets of the
# database and widens the obstructions to the die.
set abstract $build_dir/handoff_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
file delete $handoff_dir/$design.lef
if {[catch {exec openroad -python -no_init -no_splash flow/handoff_lef.py \
        $build_dir/final.odb $abstract $handoff_dir/$design.lef >@ stdout 2>@ stderr}]} {
    file delete $handoff_dir/$design.lef
    fail "the antenna figures of the abstract could not be added"
}

# parasitics
# Sign-off extracts once with the kit's rule set and scales the capacitance
# unit by corner, so the corner files differ from the typical one in that
# line only.
set cap_scale [dict merge {typ 1} $corner_cap_scale]
dict for {corner scale} $cap_scale {
    set copy $handoff_dir/$design.$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $build_dir/final.spef > $copy
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" $copy}]} {
        file delete $copy
        fail "final.spef has no capacitance unit of 1 PF to scale"
    }
}

# layout
file delete $handoff_dir/$design.gds
exec cp $build_dir/final.gds $handoff_dir/$design.gds

puts "wrote [lsort [glob -tails -directory $handoff_dir *]] to $handoff_dir"
