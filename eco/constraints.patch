diff -ruN a/constraints/chem_capture.sdc b/constraints/chem_capture.sdc
--- a/constraints/chem_capture.sdc
+++ b/constraints/chem_capture.sdc
@@ -18,7 +18,10 @@
 set_case_analysis 1 [get_ports {rst_core_n rst_cnv_n rst_ring_n}]
 
 # The scan chains carry data only in shift. Outside it the tester holds
-# scan_in low and does not strobe scan_out, so both are held as constants.
+# scan_in low, a constant that reaches the first flip-flop of each chain. It
+# does not strobe scan_out, and the case analysis on those outputs reaches no
+# logic: it only marks them as not timed in this mode, where they would
+# otherwise need an output delay.
 set_case_analysis 0 [get_ports scan_in*]
 set_case_analysis 0 [get_ports scan_out*]
 
diff -ruN a/constraints/chem_common.sdc b/constraints/chem_common.sdc
--- a/constraints/chem_common.sdc
+++ b/constraints/chem_common.sdc
@@ -108,12 +108,14 @@
 set_max_delay 2034.5 -ignore_clock_latency -from [get_cells u_egress_fifo.storage*] -to [get_pins u_egress_fifo.rd_data*/D]
 set_false_path -hold -from [get_cells u_egress_fifo.storage*] -to [get_pins u_egress_fifo.rd_data*/D]
 
-# Drop and tag error counts are Gray coded in the converter domain and
-# synchronized in the core registers, one bit changing at a time.
+# Drop, tag error and underflow counts are Gray coded in the converter domain
+# and synchronized in the core registers, one bit changing at a time.
 set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cnv_ingress.drop_gray*] -to [get_pins u_core_regs.u_drop_sync.first_stage*/D]
 set_false_path -hold -from [get_cells u_cnv_ingress.drop_gray*] -to [get_pins u_core_regs.u_drop_sync.first_stage*/D]
 set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cnv_ingress.tag_error_gray*] -to [get_pins u_core_regs.u_tag_error_sync.first_stage*/D]
 set_false_path -hold -from [get_cells u_cnv_ingress.tag_error_gray*] -to [get_pins u_core_regs.u_tag_error_sync.first_stage*/D]
+set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cnv_transmit.underflow_gray*] -to [get_pins u_core_regs.u_underflow_sync.first_stage*/D]
+set_false_path -hold -from [get_cells u_cnv_transmit.underflow_gray*] -to [get_pins u_core_regs.u_underflow_sync.first_stage*/D]
 
 # FIFO link reset handshake. The request, raised on the core side, and the
 # acknowledge, raised on the converter side, each stay high until the other
diff -ruN a/constraints/chem_func.sdc b/constraints/chem_func.sdc
--- a/constraints/chem_func.sdc
+++ b/constraints/chem_func.sdc
@@ -13,7 +13,10 @@
 set_case_analysis 0 [get_ports scan_en]
 
 # The scan chains carry data only in shift. Outside it the tester holds
-# scan_in low and does not strobe scan_out, so both are held as constants.
+# scan_in low, a constant that reaches the first flip-flop of each chain. It
+# does not strobe scan_out, and the case analysis on those outputs reaches no
+# logic: it only marks them as not timed in this mode, where they would
+# otherwise need an output delay.
 set_case_analysis 0 [get_ports scan_in*]
 set_case_analysis 0 [get_ports scan_out*]
 
