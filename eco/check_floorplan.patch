--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -150,7 +150,7 @@
 } else {
     lassign $::env(TOP_OUTLINE) - - - - - - notch_x notch_y
     set notch [list [expr {round($notch_x * $units)}] [expr {round($notch_y * $units)}]]
-    set rules {rast_* west l2_* north rop_* {notch_west notch_south} * south}
+    set rules {rast_* west l2_* east rop_* {notch_west notch_south} * south}
 }
 set misplaced {}
 set placed 0
