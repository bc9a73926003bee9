--- a/constraints/tcc_top.sdc
+++ b/constraints/tcc_top.sdc
@@ -86,7 +86,7 @@
 # In shift every port is given 40% of the clk period, which the scan ports also take in func.
 set shift_budget [expr {0.40 * $clk_period}]
 if {$mode eq "func"} {
-    set budgets [dict create host 560 fab 500 m_axi 625 s_axil 1250]
+    set budgets [dict create host 560 fab 650 m_axi 625 s_axil 1250]
 } else {
     set budgets [dict create host $shift_budget fab $shift_budget m_axi $shift_budget s_axil $shift_budget]
 }
@@ -96,6 +96,7 @@
 set_port_budget $outside {host_req_* host_cpl_*} [dict get $budgets host]
 
 # Fabric links
+# In the ECO revision the fabric neighbour takes 650 ps of each link, 150 ps more than in the base.
 set_port_budget $outside {fab_tx_* fab_rsp_*} [dict get $budgets fab]
 
 # AXI4 fill port
