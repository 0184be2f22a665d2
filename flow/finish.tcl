# Finish: fill, final database, DEF, netlist and parasitics
source flow/lib.tcl
source flow/backend_config.tcl
source flow/corners.tcl

read_views 0
read_db $build_dir/8_last.odb
set ::clock_tree_built 1
read_constraints $sdc_func

# fill
# Plain fill only, because the kit's decap cells break Metal1 spacing
# (M1.b) beside routed cells.
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after fill: $message"
}
check_supplies

# hand-off files
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef
stage_report final 1
