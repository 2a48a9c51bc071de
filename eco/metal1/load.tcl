# the spliced DEF as the filled database of the final stages
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_metal1_2_route_pins.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: load done"
