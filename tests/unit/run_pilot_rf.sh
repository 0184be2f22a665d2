#!/bin/sh
# Unit testbench of the pilot register file, built and run with Verilator
set -e
cd "$(dirname "$0")/../.."
out=build/unit/pilot_rf
mkdir -p $out

# The kit's clock gate model relies on specify-block delays that Verilator
# ignores, so the bench runs on this behavioural equivalent.
cat > $out/sg13g2_slgcp_1.sv <<'MODEL'
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);
    logic enable_latch;
    always_latch begin
        if (!CLK) enable_latch = GATE | SCE;
    end
    assign GCLK = CLK & enable_latch;
endmodule
MODEL

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module pic_pilot_rf_tb -Irtl -Mdir $out/obj -o pic_pilot_rf_tb \
    rtl/pic_pkg.sv rtl/pic_clock_gate.sv $out/sg13g2_slgcp_1.sv rtl/pic_pilot_rf.sv \
    tests/unit/pic_pilot_rf_tb.sv > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

$out/obj/pic_pilot_rf_tb > $out/run.log 2>&1 || true
cat $out/run.log
grep -qx "BENCH PASS" $out/run.log && ! grep -q "BENCH FAIL" $out/run.log
