--- a/flow/scripts/top_pins.tcl
+++ b/flow/scripts/top_pins.tcl
@@ -15,6 +15,7 @@
         switch $edge {
             west { place_pin -pin_name $name -layer M4 -location [list [expr {$fixed + 0.1}] $along] -pin_size {0.2 0.024} }
             notch_west { place_pin -pin_name $name -layer M4 -location [list [expr {$fixed - 0.1}] $along] -pin_size {0.2 0.024} }
+            east { place_pin -pin_name $name -layer M4 -location [list [expr {$fixed - 0.1}] $along] -pin_size {0.2 0.024} }
             south { place_pin -pin_name $name -layer M5 -location [list $along [expr {$fixed + 0.1}]] -pin_size {0.024 0.2} }
             north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$fixed - 0.1}]] -pin_size {0.024 0.2} }
             notch_south { place_pin -pin_name $name -layer M5 -location [list $along [expr {$fixed - 0.1}]] -pin_size {0.024 0.2} }
@@ -79,10 +80,13 @@
 place_stretch $notch_west notch_west $notch_x $notch_y $north
 place_stretch $notch_south notch_south $notch_y $notch_x $east
 
-# L2 port on the north edge
+# L2 port on the east edge, from just below the notch's south-east corner downwards, two M4 tracks apart. Most
+# pins then face the notch-south strip, which carries their wires west, and the rest climb the east strip.
 set l2 [concat l2_link_up l2_req_valid l2_req_write [bits l2_req_addr 0 29] [bits l2_req_len 0 5] [bits l2_req_id 0 2] \
     [bits l2_req_data 0 255] l2_req_credit l2_fill_valid [bits l2_fill_id 0 2] [bits l2_fill_data 0 255]]
-place_stretch $l2 north $north 0 $notch_x
+set l2_top [expr {$notch_y - 1.2}]
+set l2_bottom [expr {$l2_top - 0.096 * [llength $l2]}]
+place_stretch [lreverse $l2] east $east $l2_bottom $l2_top
 
 # Clock at the foot of the spine, ring and scan beside it on the south edge
 set spine_middle [expr {$notch_x - 6.0}]
