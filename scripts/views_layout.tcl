# Baguio-PC abstract and netlists

source $::env(FLOW_DIR)/common.tcl

set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
read_db $::env(VIEWS_ODB)

# Write the LEF abstract
write_abstract_lef $views/$design.lef
puts "views: wrote $views/$design.lef"

# Write the netlist with and without supply pins
# Filler cells carry no logic and are left out, as in the flow's own netlist.
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fillers $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $fillers $views/${design}_power.v
puts "views: wrote $views/$design.v and ${design}_power.v"
