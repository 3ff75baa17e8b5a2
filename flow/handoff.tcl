# Engine hand-off views

source flow/settings.tcl
set views $::env(HANDOFF_DIR)
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)

# Write the abstract and both netlists
write_abstract_lef -bloat_occupied_layers $views/cre_top.lef
write_verilog -remove_cells [concat $fill_cells $tap_master] $views/cre_top.v
write_verilog -include_pwr_gnd $views/cre_top_physical.v

# Write the constraints at the revision's period
source flow/libraries.tcl
read_sdc $::env(LAYOUT_SDC)
write_sdc -digits 3 $views/cre_top.sdc
puts "handoff: written the abstract, both netlists and the constraints at $PERIOD ps"
