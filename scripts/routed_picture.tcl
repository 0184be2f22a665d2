# Picture of the routed layout, for the README and the run records
source flow/lib.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set out_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$build_dir/pictures"}]
file mkdir $out_dir
read_db $database
if {![info exists ::env(QT_QPA_PLATFORM)]} { set ::env(QT_QPA_PLATFORM) offscreen }

# Fill cells and the grid's straps hide the wiring, so both are left out.
set width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 700.0}] \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $out_dir/routed.png
if {![file exists $out_dir/routed.png]} { fail "no picture written" }
