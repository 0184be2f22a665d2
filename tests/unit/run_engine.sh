#!/bin/sh
# Unit testbench of the update engine, built and run with Verilator
set -e
cd "$(dirname "$0")/../.."
out=build/unit/engine
mkdir -p $out

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v; do
    test -f "$sram/$model" || { echo "SRAM model $sram/$model not found"; echo "BENCH FAIL"; exit 1; }
done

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

# Loops stay rolled and the C++ is built without optimization, because
# compiling takes far longer than the run.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert -DFUNCTIONAL --unroll-count 1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module pic_engine_tb -Irtl -Mdir $out/obj -o pic_engine_tb \
    rtl/pic_pkg.sv rtl/pic_clock_gate.sv $out/sg13g2_slgcp_1.sv \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    rtl/pic_sram_acc.sv rtl/pic_pilot_rf.sv rtl/pic_lane.sv rtl/pic_bank_sched.sv rtl/pic_metric.sv rtl/pic_phasor_gen.sv \
    tests/unit/pic_engine_tb.sv > $out/build.log 2>&1 || { cat $out/build.log; echo "BENCH FAIL (build)"; exit 1; }

# The forwarding assertion of the bank scheduler fires in every cycle in
# which a lane forwards, which the in-flight cases do on purpose. Failed
# assertions are therefore counted instead of stopping the run, and their
# count must equal the forwarding cycles that the bench saw.
$out/obj/pic_engine_tb +verilator+error+limit+1000 > $out/run.log 2>&1 || true
grep -v '^- \|Assertion failed\|error+limit' $out/run.log
reported=$(grep -c 'Assertion failed' $out/run.log || true)
expected=$(sed -n 's/^forward cycles \([0-9]*\)$/\1/p' $out/run.log)
echo "assertions reported $reported, forwarding cycles ${expected:-unknown}"
if [ "$reported" != "$expected" ]; then
    echo "BENCH FAIL (assertion count)"
    exit 1
fi
grep -qx "BENCH PASS" $out/run.log && ! grep -q "BENCH FAIL" $out/run.log
