#!/bin/sh
# Unit testbench of the canceller, built and run with Verilator
set -e
cd "$(dirname "$0")/../.."

# CANCEL_SOURCE and CANCEL_BUILD let a changed copy of the canceller run on
# the same bench in a folder of its own.
source=${CANCEL_SOURCE:-rtl/pic_cancel.sv}
out=${CANCEL_BUILD:-build/unit/cancel}
mkdir -p $out

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module pic_cancel_tb -Irtl -Mdir $out/obj -o pic_cancel_tb \
    rtl/pic_pkg.sv $source tests/unit/pic_cancel_tb.sv > $out/build.log 2>&1 || { cat $out/build.log; echo "BENCH FAIL (build)"; exit 1; }

$out/obj/pic_cancel_tb > $out/run.log 2>&1 || true
cat $out/run.log
grep -qx "BENCH PASS" $out/run.log && ! grep -q "BENCH FAIL" $out/run.log
