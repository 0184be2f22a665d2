# Hand-off views: LEF abstract, or the Liberty model of one corner
source flow/lib.tcl
source flow/backend_config.tcl
source flow/corners.tcl

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]
if {$view ne "abstract" && $view ni $corners} { fail "VIEW is $view, not abstract or one of $corners" }
file mkdir $build_dir/views
read_db $build_dir/final.odb

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
    exit
}

# Each corner is written in a session of its own, because with several
# corners loaded the model takes the slow clock-to-output at the fast corner.
read_liberty $cell_lib($view)
foreach lib $sram_libs($view) {
    read_liberty $lib
}
set copy $build_dir/views/final_$view.spef
exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $corner_cap_scale $view] PF/" $build_dir/final.spef > $copy
read_spef $copy

# The model leaves out the SDC's driving cells, since a driver on the clock
# port would be counted into every arc and hide hold at the top.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $sdc_func
rename set_driving_cell ""
rename set_driving_cell_of_sdc set_driving_cell

# The SDC's port budgets time the design with its 10 fF port loads in
# place, and the timer keeps the port nets reduced with them. Reading the
# parasitics again drops that, which moved clock-to-output by up to 67 ps.
read_spef $copy

write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/views/${design}_$view.lib
