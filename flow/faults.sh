#!/bin/sh
# Plants each named fault in a copy under build/faults and expects the flow to catch it
BUILD=${BUILD:-build/pic}
FAULTS_DIR=${FAULTS_DIR:-build/faults}
OPENROAD="openroad -no_init -exit"
failed=0

. flow/expect.sh

for fault in "$@"; do
    dir=$FAULTS_DIR/$fault
    rm -rf "$dir"
    mkdir -p "$dir/reports"
    case $fault in

    # m_axis_re_tlast loses its output delay
    unconstrained)
        cp "$BUILD/1_synth.v" "$dir/"
        sed 's/m_axis_re_tvalid m_axis_re_tlast}/m_axis_re_tvalid}/' constraints/pic.func.sdc > "$dir/pic.func.sdc"
        expect $fault "unconstrained" env BUILD_DIR=$dir SDC_FUNC=$dir/pic.func.sdc $OPENROAD flow/floorplan.tcl
        ;;

    # a port name that the netlist does not have
    unmatched)
        cp "$BUILD/1_synth.v" "$dir/"
        sed 's/get_ports sf_strobe/get_ports sf_strobe_n/' constraints/pic.func.sdc > "$dir/pic.func.sdc"
        expect $fault "matches nothing" env BUILD_DIR=$dir SDC_FUNC=$dir/pic.func.sdc $OPENROAD flow/floorplan.tcl
        ;;

    # u_grid[1] moved 100 um west, over u_grid[0]
    macro)
        cat > "$dir/plant.tcl" <<EOF
read_db $BUILD/2_floorplan.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*u_grid*1*} [\$inst getName]] && [[\$inst getMaster] isBlock]} {
        \$inst setPlacementStatus PLACED
        lassign [\$inst getLocation] x y
        \$inst setLocation [expr {\$x - 100000}] \$y
        \$inst setPlacementStatus FIRM
    }
}
write_db $dir/2_floorplan.odb
EOF
        $OPENROAD "$dir/plant.tcl" > "$dir/plant.log" 2>&1
        expect $fault "overlaps" env BUILD_DIR=$dir $OPENROAD flow/pdn.tcl
        ;;

    # the SRAM array supply left off the global connections
    supply)
        cp "$BUILD/2_floorplan.odb" "$dir/"
        grep -v 'VDDARRAY' flow/pdn.tcl > "$dir/pdn.tcl"
        expect $fault "supply pins unconnected" env BUILD_DIR=$dir $OPENROAD "$dir/pdn.tcl"
        ;;

    # u_grid[0] turned to R0 and s_axis_re_tvalid moved to the north edge
    floorplan)
        cat > "$dir/plant.tcl" <<EOF
read_db $BUILD/4_place.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[string match {*u_grid*0*} [\$inst getName]] && [[\$inst getMaster] isBlock]} {
        \$inst setPlacementStatus PLACED
        \$inst setOrient R0
        \$inst setPlacementStatus FIRM
    }
}
set pin [lindex [[\$block findBTerm s_axis_re_tvalid] getBPins] 0]
set layer [[lindex [\$pin getBoxes] 0] getTechLayer]
set die [\$block getDieArea]
set top [\$die yMax]
set x [expr {([\$die xMin] + [\$die xMax]) / 2}]
\$pin setPlacementStatus PLACED
foreach shape [\$pin getBoxes] { odb::dbBox_destroy \$shape }
odb::dbBox_create \$pin \$layer \$x [expr {\$top - 500}] [expr {\$x + 200}] \$top
write_db $dir/4_place.odb
EOF
        $OPENROAD "$dir/plant.tcl" > "$dir/plant.log" 2>&1
        expect $fault "FAIL   orientation" env BUILD_DIR=$dir CHECK_DB=$dir/4_place.odb $OPENROAD scripts/check_floorplan.tcl
        grep "^FAIL" "$dir/run.log" | sed 's/^/       /'
        ;;

    # s_axis_re_tvalid moved into u_grid[0]'s halo on its own edge
    pin_halo)
        cat > "$dir/plant.tcl" <<EOF
read_db $BUILD/4_place.odb
set block [ord::get_db_block]
set grid ""
foreach inst [\$block getInsts] {
    if {[string match {*u_grid*0*} [\$inst getName]] && [[\$inst getMaster] isBlock]} { set grid \$inst }
}
set y [expr {[[\$grid getBBox] yMax] + 5 * [\$block getDbUnitsPerMicron]}]
set pin [lindex [[\$block findBTerm s_axis_re_tvalid] getBPins] 0]
set box [\$pin getBBox]
set layer [[lindex [\$pin getBoxes] 0] getTechLayer]
\$pin setPlacementStatus PLACED
foreach shape [\$pin getBoxes] { odb::dbBox_destroy \$shape }
odb::dbBox_create \$pin \$layer [\$box xMin] [expr {\$y - 100}] [\$box xMax] [expr {\$y + 100}]
write_db $dir/4_place.odb
EOF
        $OPENROAD "$dir/plant.tcl" > "$dir/plant.log" 2>&1
        expect $fault "FAIL   pins" env BUILD_DIR=$dir CHECK_DB=$dir/4_place.odb $OPENROAD scripts/check_floorplan.tcl
        grep "^FAIL" "$dir/run.log" | sed 's/^/       /'
        ;;

    # clk_pic and clk_ring swapped on the south edge
    pin_order)
        cat > "$dir/plant.tcl" <<EOF
read_db $BUILD/4_place.odb
set block [ord::get_db_block]
set boxes {}
foreach name {clk_pic clk_ring} {
    set pin [lindex [[\$block findBTerm \$name] getBPins] 0]
    set box [lindex [\$pin getBoxes] 0]
    lappend boxes [list \$pin [\$box getTechLayer] [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]]
}
foreach from \$boxes to [lreverse \$boxes] {
    set pin [lindex \$from 0]
    \$pin setPlacementStatus PLACED
    foreach shape [\$pin getBoxes] { odb::dbBox_destroy \$shape }
    odb::dbBox_create \$pin {*}[lrange \$to 1 end]
}
write_db $dir/4_place.odb
EOF
        $OPENROAD "$dir/plant.tcl" > "$dir/plant.log" 2>&1
        expect $fault "FAIL   pins" env BUILD_DIR=$dir CHECK_DB=$dir/4_place.odb $OPENROAD scripts/check_floorplan.tcl
        grep "^FAIL" "$dir/run.log" | sed 's/^/       /'
        ;;

    # a third of the rows taken away, as in a core too small for the cells
    utilization)
        cat > "$dir/plant.tcl" <<EOF
read_db $BUILD/4_place.odb
set index 0
foreach row [[ord::get_db_block] getRows] {
    if {[incr index] % 3 == 0} { odb::dbRow_destroy \$row }
}
write_db $dir/4_place.odb
EOF
        $OPENROAD "$dir/plant.tcl" > "$dir/plant.log" 2>&1
        expect $fault "FAIL   utilization" env BUILD_DIR=$dir CHECK_DB=$dir/4_place.odb $OPENROAD scripts/check_floorplan.tcl
        ;;

    # a clock-path slew limit of 10 ps, which every pin of the trees breaks
    clock_slew)
        cp constraints/pic.func.sdc "$dir/pic.func.sdc"
        echo "set_max_transition 0.010 -clock_path [all_clocks]" >> "$dir/pic.func.sdc"
        expect $fault "clock check failed" env BUILD_DIR=$dir SDC_FUNC=$dir/pic.func.sdc \
            CHECK_DB=$BUILD/final.odb CHECK_SPEF=$BUILD/final.spef $OPENROAD scripts/check_clock.tcl
        grep -m1 "FAIL slew" "$dir/reports/check_clock.txt" | sed 's/^/       /'
        ;;

    # u_grid[0] clocked from a register leaf, so that it leads by nothing
    sram_lead)
        cat > "$dir/plant.tcl" <<EOF
read_db $BUILD/final.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[string match {u_re_out.m_axis_re_tdata*} [\$inst getName]] && [\$inst findITerm CLK] ne "NULL"} {
        set leaf [[\$inst findITerm CLK] getNet]
    }
}
foreach inst [\$block getInsts] {
    if {[string match {*u_grid*0*} [\$inst getName]] && [[\$inst getMaster] isBlock]} {
        set iterm [\$inst findITerm A_CLK]
        \$iterm disconnect
        \$iterm connect \$leaf
    }
}
write_db $dir/final.odb
EOF
        $OPENROAD "$dir/plant.tcl" > "$dir/plant.log" 2>&1
        expect $fault "clock check failed" env BUILD_DIR=$dir CHECK_DB=$dir/final.odb CHECK_SPEF= \
            $OPENROAD scripts/check_clock.tcl
        grep -m1 "FAIL SRAM" "$dir/reports/check_clock.txt" | sed 's/^/       /'
        ;;

    # m_axis_re_tvalid's register without its reset and holding its own output
    xcheck)
        sed '/u_re_out.m_axis_re_tvalid.*_DFF/,/);/{s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/;s/\.D([^)]*)/.D(m_axis_re_tvalid)/}' \
            "$BUILD/final.v" > "$dir/final.v"
        if cmp -s "$BUILD/final.v" "$dir/final.v"; then
            echo "FAIL   $fault: the register was not found in final.v"
            failed=1
        else
            expect $fault "XCHECK FAIL" env XCHECK_OUT=$dir/xcheck sh tests/xcheck/run.sh "$dir/final.v"
        fi
        ;;

    # One scan_mode gate bypassed in the stitched netlist. It is the gate of
    # the first chain that ends on a register with its reset pin tied off,
    # which nothing holds low after reset.
    xcheck_scan_out)
        cat > "$dir/plant.py" <<'EOF'
import re
import sys
netlist, chains, out = sys.argv[1:]
text = open(netlist).read()
cells = {}
for master, name, body in re.findall(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
    cells[name.strip().lstrip("\\")] = (master, dict(re.findall(r"\.(\w+)\((.*?)\)", body, re.S)))
tied_high = {pins["L_HI"].strip() for master, pins in cells.values() if master == "sg13g2_tiehi"}
chosen = None
for line in open(chains):
    if line.startswith("#") or not line.split():
        continue
    chain, last = line.split()[0], line.split()[4]
    if last not in cells:
        sys.exit(f"no cell {last} in {netlist}")
    if cells[last][1].get("RESET_B", "").strip() in tied_high | {"1'b1"}:
        chosen = chain
        break
if chosen is None:
    sys.exit("no chain ends on a register without reset")
gate = f"scan_out_gate_{chosen}"
planted, count = re.subn(rf"(^ sg13g2_and2_\d+ {gate} \(.*?)\.B\([^)]*\)", r"\1.B(1'b1)", text, flags=re.M | re.S)
if count != 1:
    sys.exit(f"no gate {gate} in {netlist}")
open(f"{out}/4_scan.v", "w").write(planted)
open(f"{out}/chain", "w").write(chosen + "\n")
print(f"{gate} bypassed, chain {chosen} ends on {last}")
EOF
        if ${PYTHON_EXE:-python3} "$dir/plant.py" "$BUILD/4_scan.v" "$BUILD/4_scan_chains.txt" "$dir" > "$dir/plant.log" 2>&1; then
            chain=$(cat "$dir/chain")
            expect $fault "^XCHECK FAIL scan_out not low in .* bits $chain\$" \
                env XCHECK_OUT=$dir/xcheck sh tests/xcheck/run.sh "$dir/4_scan.v"
            if grep "^XCHECK FAIL" "$dir/run.log" | grep -qv "^XCHECK FAIL scan_out"; then
                echo "FAIL   $fault: the check failed on more than scan_out"
                failed=1
            fi
            sed 's/^/       /' "$dir/plant.log"
        else
            echo "FAIL   $fault: $(tail -1 "$dir/plant.log")"
            failed=1
        fi
        ;;

    # one TopMetal2 box added to the GDS
    top_metal2)
        cat > "$dir/plant.py" <<EOF
import klayout.db as db
layout = db.Layout()
layout.read("$BUILD/final.gds")
top = layout.top_cells()[0]
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 20000, 20000))
layout.write("$dir/final.gds")
EOF
        ${PYTHON_EXE:-python3} "$dir/plant.py" > "$dir/plant.log" 2>&1
        expect $fault "TM2 FAIL" ${PYTHON_EXE:-python3} scripts/check_gds_tm2.py "$dir/final.gds"
        ;;

    # a register file pattern that matches no cell
    register_file)
        cat > "$dir/plant.tcl" <<EOF
source flow/lib.tcl
read_views 0
read_db $BUILD/final.odb
set ::clock_tree_built 1
read_constraints \$sdc_func
set register_file_cells *u_no_such_file*
stage_report register_file 1
EOF
        expect $fault "no register file cells" env BUILD_DIR=$dir $OPENROAD "$dir/plant.tcl"
        ;;

    *)
        echo "unknown fault $fault"
        failed=1
        ;;
    esac
done
exit $failed
