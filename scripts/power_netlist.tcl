# Netlist and tables of a layout for the power estimate

set out $::env(ESTIMATE_DIR)
read_db $::env(ESTIMATE_ODB)
set block [ord::get_db_block]
puts "power estimate: read $::env(ESTIMATE_ODB), [llength [$block getInsts]] instances"

# Leave out the cells without function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $out/netlist.v
puts "power estimate: netlist in $out/netlist.v without [llength $physical] physical cell types"

# Write the clock and fanout tables
set ::env(POWER_TABLES_OUT) $out
source scripts/power_tables.tcl
