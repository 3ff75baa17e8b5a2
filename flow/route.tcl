# Engine routing

source flow/settings.tcl
set out $::env(LAYOUT_DIR)

# Load the tree, views and constraints
read_db $out/3_cts.odb
source flow/libraries.tcl
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Route globally and repair on the routes
global_route -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement
global_route -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
set report [open $out/route_report.txt w]
puts $report "global_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "global_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Fill the rows before the wires
# Decap and filler cells placed now are routed around, so they leave no spacing faults behind.
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $out/route_drc.rpt
write_db $out/4_route.odb
write_def $out/4_route.def

# Time the extracted wires
# The same extraction stands for both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/4_route.spef
read_spef $out/4_route.spef
puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"

# Report the trees on the extracted wires
foreach clock {clk clk_reg} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report "clock $clock corner $corner sinks [llength $times] insertion_ps [format %.1f $high] spread_ps [format %.1f [expr {$high - $low}]]"
    }
}

# Count cells and the fast threshold share
set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE}} continue
    if {[regexp {^(DECAP|FILLER)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_${fast_vt} [$master getName]]} { incr fast_cells }
}
puts $report "cells $cells"
puts $report "fast_vt_share_pct [format %.1f [expr {100.0 * $fast_cells / $cells}]]"
close $report
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
puts "route: written $out/4_route.odb"
