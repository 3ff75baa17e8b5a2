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
set block [ord::get_db_block]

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

# Count M6 use over the macro field
# M6 is the only horizontal signal layer over the field. Each global-route guide on M6 is one net through one gcell,
# so the guides' width over the field, divided by the field's width, gives the tracks in use. The tracks on offer
# are the M6 tracks across the field's height less those under the M6 straps.
set field {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![llength $field]} {
        set field [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $field x0 y0 x1 y1
        set field [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
lassign $field field_x0 field_y0 field_x1 field_y1
set m6 [[ord::get_db_tech] findLayer M6]
set guide_length 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $m6} continue
        set box [$guide getBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$middle < $field_y0 || $middle >= $field_y1} continue
        set overlap [expr {min([$box xMax], $field_x1) - max([$box xMin], $field_x0)}]
        if {$overlap > 0} { incr guide_length $overlap }
    }
}
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $m6} continue
            if {[$wire xMax] <= $field_x0 || [$wire xMin] >= $field_x1} continue
            lappend straps [list [$wire yMin] [$wire yMax]]
        }
    }
}
set tracks 0
set track_grid [$block findTrackGrid $m6]
foreach y [$track_grid getGridY] {
    if {$y < $field_y0 || $y >= $field_y1} continue
    set covered 0
    foreach strap $straps {
        lassign $strap low high
        if {$y >= $low && $y <= $high} { set covered 1; break }
    }
    if {!$covered} { incr tracks }
}
set tracks_used [expr {double($guide_length) / ($field_x1 - $field_x0)}]
puts $report [format "m6_field_tracks_used %.0f of %d %.1f%%" $tracks_used $tracks [expr {100.0 * $tracks_used / $tracks}]]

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

# Time the detailed routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/4_route.spef
read_spef $out/4_route.spef
puts $report "detailed_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "detailed_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Snapshot every cell and take out the fill
# Hold buffers need room in the rows, and a filled row would push its neighbours aside.
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Size the buffer behind each macro's gate again on the extracted wires
# The routed leaf nets of the flops are slower than the placement's estimate, which left the gated macros 20 to
# 30 ps ahead of the mean arrival. The resized buffers are legalized and routed again with the hold buffers below.
source flow/macro_clocks.tcl
balance_gated_macros route

# Repair hold on the extracted wires
# The margin of the global-route repair is used up at the SRAM write-data pins once the real wires are in, and the
# sign-off, which times each corner in a session of its own, reads about 1 ps less there than this session. A 5 ps
# margin covers that gap several times over. The repair may not break setup.
set route_hold_margin_ps 5
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin_ps

# Sort out the cells that the repair added or changed
set added {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        if {![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} { dict set added $name $inst }
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
        dict set changed $name $inst
    }
}
set movers [dict merge $added $changed]
puts "route: the hold repair added [dict size $added] buffers and changed [dict size $changed] cells"

# Legalize the touched cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $movers [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off the nets of the touched cells
set rerouted {}
dict for {name inst} $movers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route: wires taken off [dict size $rerouted] nets"

# Route the changed nets
# The faults of this route are added to the first route's report, because its own report may cover the changed
# nets alone. A fault left by both routes is then counted twice, which still fails the gate.
global_route -end_incremental
if {[dict size $movers]} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $out/route_hold_drc.rpt
    set handle [open $out/route_hold_drc.rpt]
    set faults [read $handle]
    close $handle
    set handle [open $out/route_drc.rpt a]
    puts -nonewline $handle $faults
    close $handle
}
puts $report "route_hold_buffers [dict size $added]"
puts $report "route_hold_cells_changed [dict size $changed]"

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement
write_db $out/4_route.odb
write_def $out/4_route.def

# Check the routed layout
# The gate in CI reads these lines. A placement or supply check that stops with an error is written as a failure.
set faults 0
set handle [open $out/route_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} { incr faults }
}
close $handle
puts $report "router_drc_violations $faults"
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts $report "unrouted_nets $unrouted"
with_output_to_variable floating { report_floating_nets -verbose }
puts $report "floating_nets [regexp -all -line {^\s+\S} $floating]"
puts $report "placement_faults [expr {[catch {check_placement -verbose} message] ? "failed" : 0}]"
foreach supply {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $supply} result] && $result == 1}]
    puts $report "power_grid_$supply [expr {$connected ? "connected" : "unconnected"}]"
}

# Check that the macros stay legal
# Each macro must be fixed in place, inside the core and clear of every other macro.
set core [$block getCoreArea]
set macro_boxes {}
set macro_faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { incr macro_faults }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} { incr macro_faults }
    foreach other $macro_boxes {
        lassign $other x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { incr macro_faults }
    }
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $report "macro_faults $macro_faults"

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
