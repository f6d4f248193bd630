--- a/constraints/cgra_top.sdc
+++ b/constraints/cgra_top.sdc
@@ -73,29 +73,46 @@
 # synchronized request or acknowledge has arrived, two or more destination edges
 # after it was launched. Bounding every crossing to one destination period keeps
 # the held words settled a full period before they are used. Hold has no meaning
-# across unrelated clocks. The same bounds hold in shift: the two trees are built
-# apart (reg_clk's registers sit some 500 ps ahead of clk's), and no scan chain
-# passes from one clock to the other.
-set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
-set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
-set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
-set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
+# across unrelated clocks.
+if {$mode eq "func"} {
+    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
+    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
+    set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
+    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
 
-# Register reads through the group registers. register_read, cf_read and spine_read
-# in u_control load every clk cycle, and only read_data takes them, in READ_WAIT. The
-# held address is launched on reg_clk together with the request level. Let the
-# request synchronizer's first stage take the level at clk edge e (at the earliest
-# just after the launch). The second stage has it at e+1, access_valid rises, the
-# control enters READ_WAIT at e+2, and read_data takes at e+3 what the group registers
-# loaded at e+2. The address therefore has two clk periods from its launch to that
-# load, less the clock skew between the first stage and the group registers (at most
-# 160 ps at SS in the second pass's tree) and the first stage's setup window, and it
-# holds until the acknowledge has come back. The bound is one and a half periods;
-# the other held-word crossings keep the one-period bound above. Run top_grt_2 missed
-# the one-period bound by 7.8 ps here, and hold repair on the same D pins held back.
-set read_groups [get_cells {u_control.register_read* u_control.cf_read* u_control.spine_read*}]
-set_max_delay -ignore_clock_latency [expr {1.5 * $clk_period}] \
-    -from [get_cells u_regport.access_addr*] -to $read_groups
+    # Register reads through the group registers. register_read, cf_read and spine_read
+    # in u_control load every clk cycle, and only read_data takes them, in READ_WAIT. The
+    # held address is launched on reg_clk together with the request level. Let the
+    # request synchronizer's first stage take the level at clk edge e (at the earliest
+    # just after the launch). The second stage has it at e+1, access_valid rises, the
+    # control enters READ_WAIT at e+2, and read_data takes at e+3 what the group registers
+    # loaded at e+2. The address therefore has two clk periods from its launch to that
+    # load, less the clock skew between the first stage and the group registers (at most
+    # 160 ps at SS in the second pass's tree) and the first stage's setup window, and it
+    # holds until the acknowledge has come back. The bound is one and a half periods;
+    # the other held-word crossings keep the one-period bound above. Run top_grt_2 missed
+    # the one-period bound by 7.8 ps here, and hold repair on the same D pins held back.
+    set read_groups [get_cells {u_control.register_read* u_control.cf_read* u_control.spine_read*}]
+    set_max_delay -ignore_clock_latency [expr {1.5 * $clk_period}] \
+        -from [get_cells u_regport.access_addr*] -to $read_groups
+} else {
+    # In shift the tester drives both clocks in phase at 10 ns, so every path between
+    # them is timed as within one clock, for setup and hold. Each chain passes from its
+    # last clk flop to the register port's flops on reg_clk, whose tree reaches them
+    # 200 ps or more ahead of clk's at the top's flops, so that hop holds by about that
+    # much. The chain then leaves through a lockup latch on reg_clk, and that hop to
+    # scan_out is timed too. Hold from reg_clk is not checked at the D pins of clk's
+    # flops and the enables of its clock gates: scan_en, held at 1 here, drives every
+    # scan flop's SE and every clock gate's SE, so each flop takes SI and each gate is
+    # open, and neither pin is read in this mode. Those are the only reg_clk to clk
+    # paths besides the chains' exits; without this exception they miss hold by up to
+    # 208 ps at FF (u_regport.request to the first stage of its synchronizer).
+    set clk_flops [all_registers -clock clk -cells]
+    set clock_gates [get_cells -filter "ref_name =~ ICG*"]
+    set_false_path -hold -from [get_clocks reg_clk] \
+        -to [concat [get_pins -of_objects $clk_flops -filter "name == D"] \
+                    [get_pins -of_objects $clock_gates -filter "name == ENA"]]
+}
 
 # Port budgets against the mean clock arrival
 source /opt/signoff/sdc.tcl
