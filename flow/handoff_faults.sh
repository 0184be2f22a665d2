#!/bin/sh
# Plants a fault in a copy of the hand-off set for each check and expects the check to fail
BUILD=${BUILD:-build/pic}
THREADS=${THREADS:-4}
SIGNOFF_REPORT=${SIGNOFF_REPORT:-build/signoff/full/report.json}
HANDOFF=$BUILD/handoff
FAULTS_DIR=$BUILD/handoff_faults
KLAYOUT_PYTHON=${PYTHON_EXE:-python3}
failed=0

. flow/expect.sh

# copy NAME: a fault folder whose hand-off files link to the real set
copy() {
    dir=$FAULTS_DIR/$1
    rm -rf "$dir"
    mkdir -p "$dir/handoff" "$dir/reports"
    for file in "$HANDOFF"/*; do
        ln -s "$(realpath "$file")" "$dir/handoff/$(basename "$file")"
    done
}

for file in pic.lef pic.gds pic.func.sdc pic.slow.lib pic.fast.lib; do
    if [ ! -s "$HANDOFF/$file" ]; then
        echo "HANDOFF-FAULTS FAIL: $HANDOFF/$file is missing"
        exit 1
    fi
done

# ring_out loses its antenna figure
copy lef_antenna
dir=$FAULTS_DIR/lef_antenna
rm "$dir/handoff/pic.lef"
awk '/^ *PIN ring_out$/ {pin = 1} pin && /ANTENNADIFFAREA/ {next} /^ *END ring_out$/ {pin = 0} {print}' \
    "$HANDOFF/pic.lef" > "$dir/handoff/pic.lef"
expect lef_antenna "HANDOFF-LEF FAIL" $KLAYOUT_PYTHON scripts/check_handoff_lef.py "$dir/handoff/pic.lef" "$dir/handoff/pic.gds"

# m_axis_re_tdata[3] moved 10 um along the east edge in the LEF
copy lef_pin
dir=$FAULTS_DIR/lef_pin
rm "$dir/handoff/pic.lef"
awk '/^ *PIN m_axis_re_tdata\[3\]$/ {pin = 1}
     pin && /^ *RECT/ {$3 += 10; $5 += 10; print "        " $0; next}
     /^ *END m_axis_re_tdata\[3\]$/ {pin = 0} {print}' "$HANDOFF/pic.lef" > "$dir/handoff/pic.lef"
expect lef_pin "HANDOFF-LEF FAIL" $KLAYOUT_PYTHON scripts/check_handoff_lef.py "$dir/handoff/pic.lef" "$dir/handoff/pic.gds"

# clk_ring left out of the functional SDC
copy readback_clock
dir=$FAULTS_DIR/readback_clock
rm "$dir/handoff/pic.func.sdc"
grep -v "create_clock.*clk_ring" "$HANDOFF/pic.func.sdc" > "$dir/handoff/pic.func.sdc"
expect readback_clock "HANDOFF-READBACK FAIL" env BUILD_DIR=$dir HANDOFF_DIR=$dir/handoff SIGNOFF_REPORT=$SIGNOFF_REPORT \
    sta -no_init -threads $THREADS -exit scripts/check_handoff_readback.tcl

# the slow model handed over as the fast one
copy liberty_corner
dir=$FAULTS_DIR/liberty_corner
rm "$dir/handoff/pic.fast.lib"
sed 's/pic_slow/pic_fast/' "$HANDOFF/pic.slow.lib" > "$dir/handoff/pic.fast.lib"
expect liberty_corner "HANDOFF-LIBERTY FAIL" env BUILD_DIR=$dir HANDOFF_DIR=$dir/handoff \
    sta -no_init -threads $THREADS -exit scripts/check_handoff_liberty.tcl

# a pin table that no longer matches the layout
copy pin_table
dir=$FAULTS_DIR/pin_table
pin_x=$(awk '/^ *- south$/ {south = 1} south && /^ *- x / {print $3; exit}' doc/pins.rst)
if [ -z "$pin_x" ]; then
    echo "FAIL   pin_table: no south pin position in doc/pins.rst"
    failed=1
else
    moved_x=$(awk -v x="$pin_x" 'BEGIN {printf "%.2f", x + 10}')
    sed "0,/- x $pin_x/s//- x $moved_x/" doc/pins.rst > "$dir/pins.rst"
    expect pin_table "PIN-TABLE FAIL" env BUILD_DIR=$BUILD PIN_TABLE=$dir/pins.rst PIN_TABLE_CHECK=1 \
        openroad -no_init -exit scripts/pin_table.tcl
fi

exit $failed
