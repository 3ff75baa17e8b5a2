# Engine placement

source flow/settings.tcl
set out $::env(LAYOUT_DIR)

# Load the floorplan, views and constraints
read_db $out/1_floorplan.odb
source flow/libraries.tcl
set PERIOD $::env(PERIOD)
read_sdc $::env(LAYOUT_SDC)
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the unit regions
source $out/regions.tcl
puts "place: [dict size $regions] unit regions"

# Name of an instance without escapes
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# Region of an instance by its name
proc region_of {name} {
    global regions
    dict for {region entry} $regions {
        foreach unit [lindex $entry 0] {
            if {[string first $unit $name] == 0 && [string index $name [string length $unit]] in {. \[}} { return $region }
        }
    }
    return ""
}

# Give each register its unit's region by name
# Synthesis keeps the unit in register names only, so the logic between registers takes the region that most of
# its neighbours on nets of up to 16 pins have, over a few passes.
set unit_of {}
set open {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set region [region_of [plain_name $inst]]
    if {$region ne ""} {
        dict set unit_of [$inst getId] $region
    } else {
        lappend open $inst
    }
}
for {set pass 0} {$pass < 8 && [llength $open]} {incr pass} {
    set still {}
    set found {}
    foreach inst $open {
        array unset votes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} continue
            foreach other [$net getITerms] {
                set id [[$other getInst] getId]
                if {[dict exists $unit_of $id]} { incr votes([dict get $unit_of $id]) }
            }
        }
        set best ""
        set most 0
        foreach {region count} [array get votes] {
            if {$count > $most} { set best $region; set most $count }
        }
        if {$best eq ""} { lappend still $inst } else { lappend found [$inst getId] $best }
    }
    foreach {id region} $found { dict set unit_of $id $region }
    puts "place: pass $pass gave [expr {[llength $found] / 2}] cells a region, [llength $still] left"
    set open $still
}

# Start each unit's cells in its region
# This is soft guidance. The placer starts from these places and may move cells out of the region where wire length
# or density asks for it.
expr {srand(1)}
set seeded 0
foreach inst [$block getInsts] {
    if {![dict exists $unit_of [$inst getId]]} continue
    lassign [lrange [dict get $regions [dict get $unit_of [$inst getId]]] 1 4] x0 y0 x1 y1
    set x [expr {int(($x0 + rand() * ($x1 - $x0)) * $dbu)}]
    set y [expr {int(($y0 + rand() * ($y1 - $y0)) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr seeded
}
puts "place: $seeded cells started in their unit regions"

# Place globally
global_placement -timing_driven -skip_initial_place -density $place_density

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer the ports and place the new cells
# Every port gets a buffer between it and the logic. This waits for the chains, since the scan ports drive and
# take nothing before them.
buffer_ports
global_placement -timing_driven -incremental -density $place_density

# Repair and legalize
# The case analysis on scan_en is lifted for the design repair, so that the fanout limit gives it a buffer tree of
# its own, and is set again for the timing repair.
set_max_fanout $scan_enable_max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Keep the scan enable tree
# The setup repairs of later stages see scan_en as a constant and take the tree's buffers out again, which left
# nets of up to 67 loads, so the tree's buffers and nets are marked untouchable here.
set pending [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr kept
        lappend pending [[$inst findITerm Y] getNet]
    }
}
puts "place: $kept scan enable buffers kept"
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
set report [open $out/place_report.txt w]
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui $worst]]"
puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui $total]]"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

# Report utilization and the fast threshold share
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE"} continue
    incr cells
    if {[string match *_ASAP7_75t_${fast_vt} [$master getName]]} { incr fast_cells }
}
puts $report "utilization_pct [format %.1f [expr {100 * $used / $core_area}]]"
puts $report "cells $cells"
puts $report "fast_vt_cells $fast_cells"
puts $report "fast_vt_share_pct [format %.1f [expr {100.0 * $fast_cells / $cells}]]"
report_design_area

# Report the cell density in each unit region
foreach {region entry} $regions {
    lassign [lrange $entry 1 4] x0 y0 x1 y1
    set inside 0.0
    set own 0.0
    set own_inside 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set here [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
        set mine [expr {[dict exists $unit_of [$inst getId]] && [dict get $unit_of [$inst getId]] eq $region}]
        if {$here} { set inside [expr {$inside + $area}] }
        if {$mine} { set own [expr {$own + $area}] }
        if {$here && $mine} { set own_inside [expr {$own_inside + $area}] }
    }
    set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts $report "region $region density_pct [format %.1f [expr {100 * $inside / $region_area}]] planned_pct [format %.1f [expr {100 * $own / $region_area}]] own_inside_pct [format %.1f [expr {$own > 0 ? 100 * $own_inside / $own : 0}]]"
}

# Estimate routing overflow
global_route -allow_congestion -verbose -congestion_report_file $out/place_congestion.rpt
close $report
puts "place: report in $out/place_report.txt"

# Save the placement
write_db $out/2_place.odb
write_def $out/2_place.def
puts "place: written $out/2_place.odb"
