# Engine timing view of one corner

source flow/settings.tcl
source scripts/read_cell_libraries.tcl
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)

# Read this corner's views alone
# With several corners loaded, every written view would get the slow corner's clock to output.
set tag [string toupper $corner]
read_cell_libraries $tag

# Read the constraints without the port driving cells
# The timing model would count the clock port's driving cell into every arc, so the top would read the block's
# hold about 25 ps better than it is.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(LAYOUT_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $::env(HANDOFF_SPEF)

# Write the timing view
write_timing_model -library_name $::env(HANDOFF_LIBRARY)_$corner $views/cre_top_$corner.lib
puts "handoff: written the $tag timing view of $::env(HANDOFF_DB) at $PERIOD ps"
