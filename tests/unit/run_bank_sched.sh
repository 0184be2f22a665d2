#!/bin/sh
# Unit testbench of the bank scheduler's read slots, built and run with Verilator
cd "$(dirname "$0")/../.."
source=${1:-rtl/pic_bank_sched.sv}
out=${2:-build/unit/bank_sched}
mkdir -p $out
test -f "$source" || { echo "scheduler source $source not found"; echo "BENCH FAIL"; exit 1; }

# Two lanes never meet a held slot under the file's rules, so only the
# three-lane run sees a request wait for one.
status=0
for lanes in 2 3; do
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
        --top-module pic_bank_sched_tb -GLANES=$lanes -Irtl -Mdir $out/lanes$lanes -o pic_bank_sched_tb \
        rtl/pic_pkg.sv "$source" tests/unit/pic_bank_sched_tb.sv > $out/build$lanes.log 2>&1 \
        || { cat $out/build$lanes.log; echo "BENCH FAIL (build, $lanes lanes)"; exit 1; }

    $out/lanes$lanes/pic_bank_sched_tb > $out/run$lanes.log 2>&1
    code=$?
    cat $out/run$lanes.log
    if [ $code -ne 0 ] || ! grep -qx "BENCH PASS" $out/run$lanes.log || grep -q "BENCH FAIL" $out/run$lanes.log; then
        echo "$lanes lanes failed"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "BENCH PASS"
else
    echo "BENCH FAIL"
fi
exit $status
