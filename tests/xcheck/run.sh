#!/bin/sh
# Four-state gate-level simulation with Icarus: no control output unknown and scan_out low after reset.
# usage: run.sh [NETLIST] [extra plusargs]; default netlist build/pic/1_synth.v
# XCHECK_OUT names the work folder, relative to the checkout root; default build/xcheck
set -e
cd "$(dirname "$0")/../.."
netlist=${1:-build/pic/1_synth.v}
[ $# -gt 0 ] && shift
out=${XCHECK_OUT:-build/xcheck}
mkdir -p $out
test -f "$netlist" || { echo "XCHECK FAIL no netlist $netlist"; exit 1; }
lib=$PDK_ROOT/ihp-sg13g2/libs.ref

# Timing checks and specify blocks are off: this is a zero-delay logic check.
iverilog -g2012 -gno-specify -DFUNCTIONAL -o $out/xcheck.vvp \
    tests/xcheck/pic_xcheck_tb.v "$netlist" \
    $lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v $lib/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/build.log 2>&1 \
    || { grep -v "sorry: ifnone" $out/build.log | head -20; echo "XCHECK FAIL build"; exit 1; }
vvp -n $out/xcheck.vvp "$@" > $out/run.log 2>&1 || true
cat $out/run.log | grep -v "^VCD\|^WARNING" | tail -24
grep -q "^XCHECK PASS" $out/run.log
