--- a/constraints/pic.func.sdc
+++ b/constraints/pic.func.sdc
@@ -65,7 +65,8 @@
 # scan ports
 # The tester drives scan_in and reads scan_out in shift mode only, where
 # pic.shift.sdc times them at 25 MHz. In functional mode the chains hold
-# still and nothing observes scan_out, so only hold is checked here.
+# still and scan_mode holds every scan_out low through its gate, so only
+# the inputs' hold is checked here.
 set pic_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
 set pic_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
 set_input_delay {*}$pic_outside 0.0 $pic_scan_in
@@ -73,7 +74,6 @@
 set_input_delay {*}$ring_outside 0.0 [get_ports {scan_in[7]}]
 set_output_delay {*}$ring_outside 0.0 [get_ports {scan_out[7]}]
 set_false_path -setup -from [get_ports {scan_in[*]}]
-set_false_path -setup -to [get_ports {scan_out[*]}]
 
 # clock domain crossings
 # clk_pic and clk_ring are asynchronous. Every crossing is a synchronized
