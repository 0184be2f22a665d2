--- a/tests/xcheck/pic_xcheck_tb.v
+++ b/tests/xcheck/pic_xcheck_tb.v
@@ -1,4 +1,4 @@
-// Four-state check: no control output is unknown once reset has acted
+// Four-state check: no control output unknown and scan_out low once reset has acted
 `timescale 1ns/1ps
 module pic_xcheck_tb;
 
@@ -44,11 +44,42 @@
     integer index;
 
     // controls
-    // scan_out is left out: in functional mode it shows the last flop of its
-    // chain, which may be a data register without reset, and the tester
-    // reads it only in shift mode.
     wire [2:0] controls = {m_axis_re_tvalid, m_axis_re_tlast, ring_out};
 
+    // scan_out, held low while scan_mode is 0
+    integer scan_failed = 0;
+    integer scan_bit;
+    integer scan_unknown [0:7];
+    integer scan_high [0:7];
+    integer scan_first [0:7];
+    reg judging = 1'b0;
+    reg [7:0] unknown_seen = 8'd0;
+    reg [7:0] high_seen = 8'd0;
+    reg [7:0] unknown_now;
+    reg [7:0] high_now;
+    string failing_bits = "";
+
+    function automatic [7:0] unknown_bits(input [7:0] value);
+        integer i;
+        for (i = 0; i < 8; i = i + 1)
+            unknown_bits[i] = value[i] !== 1'b0 && value[i] !== 1'b1;
+    endfunction
+
+    function automatic [7:0] high_bits(input [7:0] value);
+        integer i;
+        for (i = 0; i < 8; i = i + 1)
+            high_bits[i] = value[i] === 1'b1;
+    endfunction
+
+    // A bit is charged to a cycle when it was unknown or high at any time
+    // since the previous sample, not only at the sample. scan_out[7] follows
+    // clk_ring, so a short pulse between clk_pic edges is still counted.
+    always @(scan_out)
+        if (judging) begin
+            unknown_seen = unknown_seen | unknown_bits(scan_out);
+            high_seen = high_seen | high_bits(scan_out);
+        end
+
     initial begin
         // A run with +no_reset never asserts the resets, which must fail.
         if (!$test$plusargs("no_reset")) begin
@@ -78,6 +109,13 @@
     initial begin
         #201;
         repeat (4) @(posedge clk_pic);
+        for (scan_bit = 0; scan_bit < 8; scan_bit = scan_bit + 1) begin
+            scan_unknown[scan_bit] = 0;
+            scan_high[scan_bit] = 0;
+            scan_first[scan_bit] = -1;
+        end
+        judging = 1'b1;
+
         for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
             @(negedge clk_pic);
             checked = checked + 1;
@@ -86,9 +124,36 @@
                 if (unknown <= 5) $display("unknown control output at cycle %0d: tvalid %b tlast %b ring_out %b",
                                            cycle, m_axis_re_tvalid, m_axis_re_tlast, ring_out);
             end
+
+            unknown_now = unknown_seen | unknown_bits(scan_out);
+            high_now = high_seen | high_bits(scan_out);
+            unknown_seen = 8'd0;
+            high_seen = 8'd0;
+            if ((unknown_now | high_now) != 8'd0) begin
+                scan_failed = scan_failed + 1;
+                if (scan_failed <= 5) $display("scan_out not low at cycle %0d: scan_out %b, unknown bits %b, high bits %b",
+                                               cycle, scan_out, unknown_now, high_now);
+                for (scan_bit = 0; scan_bit < 8; scan_bit = scan_bit + 1) begin
+                    if (unknown_now[scan_bit]) scan_unknown[scan_bit] = scan_unknown[scan_bit] + 1;
+                    if (high_now[scan_bit]) scan_high[scan_bit] = scan_high[scan_bit] + 1;
+                    if ((unknown_now[scan_bit] || high_now[scan_bit]) && scan_first[scan_bit] < 0)
+                        scan_first[scan_bit] = cycle;
+                end
+            end
+        end
+
+        // summary
+        for (scan_bit = 7; scan_bit >= 0; scan_bit = scan_bit - 1) begin
+            if (scan_first[scan_bit] >= 0) begin
+                $display("scan_out[%0d] unknown in %0d cycles, high in %0d cycles, first at cycle %0d",
+                         scan_bit, scan_unknown[scan_bit], scan_high[scan_bit], scan_first[scan_bit]);
+                failing_bits = {failing_bits, $sformatf(" %0d", scan_bit)};
+            end
         end
-        if (unknown == 0) $display("XCHECK PASS %0d cycles, no control output unknown", checked);
-        else $display("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
+        if (unknown != 0) $display("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
+        if (scan_failed != 0) $display("XCHECK FAIL scan_out not low in %0d of %0d cycles, bits%s", scan_failed, checked, failing_bits);
+        if (unknown == 0 && scan_failed == 0)
+            $display("XCHECK PASS %0d cycles, no control output unknown, every scan_out bit low", checked);
         $finish;
     end
 
--- a/tests/xcheck/run.sh
+++ b/tests/xcheck/run.sh
@@ -1,11 +1,12 @@
 #!/bin/sh
-# Four-state gate-level simulation with Icarus: no control output unknown after reset.
+# Four-state gate-level simulation with Icarus: no control output unknown and scan_out low after reset.
 # usage: run.sh [NETLIST] [extra plusargs]; default netlist build/pic/1_synth.v
+# XCHECK_OUT names the work folder, relative to the checkout root; default build/xcheck
 set -e
 cd "$(dirname "$0")/../.."
 netlist=${1:-build/pic/1_synth.v}
 [ $# -gt 0 ] && shift
-out=build/xcheck
+out=${XCHECK_OUT:-build/xcheck}
 mkdir -p $out
 test -f "$netlist" || { echo "XCHECK FAIL no netlist $netlist"; exit 1; }
 lib=$PDK_ROOT/ihp-sg13g2/libs.ref
@@ -19,5 +20,5 @@
     $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/build.log 2>&1 \
     || { grep -v "sorry: ifnone" $out/build.log | head -20; echo "XCHECK FAIL build"; exit 1; }
 vvp -n $out/xcheck.vvp "$@" > $out/run.log 2>&1 || true
-cat $out/run.log | grep -v "^VCD\|^WARNING" | tail -8
+cat $out/run.log | grep -v "^VCD\|^WARNING" | tail -24
 grep -q "^XCHECK PASS" $out/run.log
