# scan order step on a copy of a placed database, with ideal clocks
source $::env(SCRIPTS_DIR)/load.tcl
file mkdir $::env(RESULTS_DIR)
file copy -force $::env(SCAN_ORDER_DB) $::env(RESULTS_DIR)/3_3_place_gp.odb
file copy -force $::env(SCAN_ORDER_SDC) $::env(RESULTS_DIR)/3_3_place_gp.sdc
load_design 3_3_place_gp.odb 3_3_place_gp.sdc

source [file join [file dirname [file normalize [info script]]] .. flow scan_order.tcl]

write_db $::env(RESULTS_DIR)/3_order.odb
write_def $::env(RESULTS_DIR)/3_order.def
write_verilog $::env(RESULTS_DIR)/3_order.v
puts "scan order copy: done"
