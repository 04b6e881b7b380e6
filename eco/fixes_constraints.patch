diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -8,8 +8,9 @@
 set_case_analysis 0 [get_ports test_scan_en]
 # The reset synchronizers are in use and not bypassed.
 set_case_analysis 0 [get_ports test_mode]
-# Memory BIST is idle and the pixel engine runs.
-set_case_analysis 0 [get_ports test_mbist_en]
+# test_mbist_en is left free. It is a level request at core_clk, and the BIST
+# controller's registers take it directly, so both of its edges are timed here
+# against the test pins' budget. The mbist mode holds it at 1 for the March run.
 
 source [file join $constraints ports.sdc]
 source [file join $constraints resets.sdc]
diff -ruN a/constraints/grade_1250/func.sdc b/constraints/grade_1250/func.sdc
--- a/constraints/grade_1250/func.sdc
+++ b/constraints/grade_1250/func.sdc
@@ -8,8 +8,9 @@
 set_case_analysis 0 [get_ports test_scan_en]
 # The reset synchronizers are in use and not bypassed.
 set_case_analysis 0 [get_ports test_mode]
-# Memory BIST is idle and the pixel engine runs.
-set_case_analysis 0 [get_ports test_mbist_en]
+# test_mbist_en is left free. It is a level request at core_clk, and the BIST
+# controller's registers take it directly, so both of its edges are timed here
+# against the test pins' budget. The mbist mode holds it at 1 for the March run.
 
 source [file join $constraints ports.sdc]
 source [file join $constraints resets.sdc]
