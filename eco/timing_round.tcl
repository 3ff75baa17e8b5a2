# Timing ECO round on a routed database

source flow/settings.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)
file mkdir [file dirname $out]

# Load the routed base, views and constraints at the round's period
read_db $base.odb
source flow/libraries.tcl
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set touched_earlier $::env(ECO_TOUCHED_EARLIER)
set touched_base $::env(ECO_TOUCHED_BASE)
set touched_limit_pct 3.0
puts "eco: $round on $base.odb, period $PERIOD ps, setup margin $setup_margin ps, hold margin $hold_margin ps"

# Cells without function
proc physical {master} { regexp {^(DECAP|FILLER|TAPCELL)} [$master getName] }

# Count the ends that miss at a corner
proc failing_ends {kind corner} {
    llength [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0]
}

# Time the extracted wires at both corners
proc time_corners {label spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set figures {}
    foreach corner {ss ff} {
        dict set figures $corner setup_wns [worst_slack -max -corner $corner]
        dict set figures $corner setup_tns [total_negative_slack -max -corner $corner]
        dict set figures $corner hold_wns [worst_slack -min -corner $corner]
        dict set figures $corner hold_tns [total_negative_slack -min -corner $corner]
        dict set figures $corner setup_ends [failing_ends max $corner]
        dict set figures $corner hold_ends [failing_ends min $corner]
        set shown [lmap key {setup_wns setup_tns hold_wns hold_tns} { format %.1f [dict get $figures $corner $key] }]
        puts "eco: $label $corner setup [lindex $shown 0] ps (TNS [lindex $shown 1],\
              [dict get $figures $corner setup_ends] ends), hold [lindex $shown 2] ps (TNS [lindex $shown 3],\
              [dict get $figures $corner hold_ends] ends)"
    }
    return $figures
}

# Count logic cells and the fast threshold share
proc vt_count {} {
    global fast_vt
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_$fast_vt [$master getName]]} { incr fast }
    }
    list $cells $fast
}

set before [time_corners before ${out}_before.spef]
lassign [vt_count] cells_before fast_before

# Snapshot every cell
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find the clock networks from the clock ports
# The trace passes buffers, inverters and the clock pins of the gates. What it reaches beyond them, flops and
# macros, are the sinks. Every net and cell found here is left as it is.
set clock_nets {}
set tree_cells {}
set sinks {}
set queue {}
foreach port {clk clk_reg} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            dict set tree_cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        } else {
            dict set sinks [$inst getName] $inst
        }
    }
}
dict for {name net} $clock_nets { $net setDoNotTouch 1 }
dict for {name inst} $tree_cells { $inst setDoNotTouch 1 }
dict for {name inst} $sinks { $inst setDoNotTouch 1 }
puts "eco: [dict size $clock_nets] clock nets, [dict size $tree_cells] tree cells and [dict size $sinks] sinks held"

# Stop if a clock cell was changed or moved
proc check_clock_cells {step} {
    global tree_cells sinks start
    set block [ord::get_db_block]
    set changed {}
    foreach name [concat [dict keys $tree_cells] [dict keys $sinks]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend changed "$name (removed)"; continue }
        set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$entry ne [dict get $start $name]} { lappend changed "$name ([dict get $start $name] to $entry)" }
    }
    if {[llength $changed]} {
        error "eco: [llength $changed] clock cells changed by $step, the first [lrange $changed 0 2]"
    }
}

# Take out the fill
# With the rows filled, a cell that the repair resizes pushes thousands of neighbours along its row, the clock
# buffers among them. Empty rows give it room where it stands.
proc fill_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
set fill_before [fill_count]
remove_fillers
if {[fill_count]} { error "eco: [fill_count] fill cells were left in the rows" }
puts "eco: $fill_before fill cells taken out"

# Make the round's own changes
global_route -start_incremental
round_edits
check_clock_cells "the round's changes"

# Repair hold with buffers
repair_timing -hold -hold_margin $hold_margin
check_clock_cells "hold repair"

# Sort the cells that the round touched
set added {}
set resized {}
set vt_swapped {}
set moved {}
set removed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start $name]} {
        if {![physical [$inst getMaster]]} { dict set added $name $inst }
        continue
    }
    set old [lindex [dict get $start $name] 0]
    if {$old eq $master} {
        if {[lrange [dict get $start $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            dict set moved $name $inst
        }
        continue
    }
    set old_cell $old
    set new_cell $master
    regexp {^(.*)_ASAP7_75t_\w+$} $old -> old_cell
    regexp {^(.*)_ASAP7_75t_\w+$} $master -> new_cell
    if {$old_cell eq $new_cell} {
        dict set vt_swapped $name $inst
    } else {
        dict set resized $name $inst
    }
}
set now {}
foreach inst [$block getInsts] { dict set now [$inst getName] 1 }
dict for {name entry} $start {
    if {![dict exists $now $name] && ![regexp {^(DECAP|FILLER|TAPCELL)} [lindex $entry 0]]} { lappend removed $name }
}
if {[llength $removed]} { error "eco: the round removed [llength $removed] cells, the first [lrange $removed 0 4]" }
puts "eco: the round changed [expr {[dict size $added] + [dict size $resized] + [dict size $vt_swapped] +
      [dict size $moved]}] cells: [dict size $added] buffers added, [dict size $resized] resized,\
      [dict size $vt_swapped] threshold swaps, [dict size $moved] moved aside"

# Legalize the touched cells alone
# Resized cells go back to their base places first. One that no longer fits there takes the fast threshold of its
# base size in its place, and the others are legalized again. A round may name resized cells in may_move, which
# keep their new size wherever the legalizer puts them.
if {![info exists may_move]} { set may_move {} }
set movers [dict merge $added $resized $moved]
dict for {name inst} [dict merge $resized $moved] {
    $inst setOrient [lindex [dict get $start $name] 3]
    $inst setLocation {*}[lrange [dict get $start $name] 1 2]
}
set db [ord::get_db]
set reverted {}
for {set pass 0} {$pass < 4} {incr pass} {
    set locked {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {[dict exists $movers [$inst getName]] || $status ni {PLACED FIRM}} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst $status
    }
    detailed_placement
    foreach {inst status} $locked { $inst setPlacementStatus $status }
    set displaced {}
    dict for {name inst} [dict merge $resized $moved] {
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange [dict get $start $name] 1 end]} {
            dict set displaced $name $inst
        }
    }
    set reverting [dict remove $displaced {*}[dict keys $moved] {*}$may_move]
    if {$pass == 3 || ![dict size $reverting]} break
    dict for {name inst} $reverting {
        set old [lindex [dict get $start $name] 0]
        set fast [regsub {_ASAP7_75t_\w+$} $old _ASAP7_75t_$fast_vt]
        $inst swapMaster [$db findMaster $fast]
        $inst setOrient [lindex [dict get $start $name] 3]
        $inst setLocation {*}[lrange [dict get $start $name] 1 2]
        dict unset resized $name
        dict unset movers $name
        if {$fast ne $old} { dict set vt_swapped $name $inst }
        lappend reverted $name
    }
}
check_placement
puts "eco: [llength $reverted] resized cells took a threshold swap in their places,\
      [dict size $displaced] base cells stand away from their base places"
set touched [expr {[dict size $added] + [dict size $resized] + [dict size $vt_swapped] + [dict size $moved]}]
set touched_total [expr {$touched_earlier + $touched}]
set share [expr {100.0 * $touched_total / $touched_base}]
puts "eco: touched $touched cells in this round, $touched_total with the earlier rounds,\
      [format %.2f $share]% of $touched_base"
check_clock_cells legalization

# Take the wires off every net whose pins changed or moved
# A threshold swap in place keeps the cell's outline and pins, so its wires stay.
set strays 0
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical [$inst getMaster]]} continue
    set fresh [dict exists $movers $name]
    if {!$fresh && [dict exists $start $name]} {
        set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[lrange $entry 1 end] eq [lrange [dict get $start $name] 1 end]} continue
        incr strays
        puts "eco: $name moved from [lrange [dict get $start $name] 1 end] to [lrange $entry 1 end],\
              [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
if {$strays} { error "eco: legalization moved $strays cells that the round did not touch" }
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: wires taken off [dict size $rerouted] nets"

# Count the nets without wires
proc unwired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

# Route the changed nets
# The incremental session also takes the wires off nets whose pins changed in place, so the nets to route are
# counted after it.
global_route -end_incremental
set unwired [unwired_nets]
puts "eco: $unwired nets to route"
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc ${out}_drc.rpt
set drc [open ${out}_drc.rpt]
set faults [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "eco: router left $faults faults"

# Fill the rows again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement
set fill_after [fill_count]

# Check wires and supplies
set unrouted [unwired_nets]
set supplies {}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} result] || $result != 1} { lappend supplies $supply }
}
puts "eco: $unrouted nets without wires, supplies not connected: [expr {[llength $supplies] ? $supplies : "none"}]"

# Time the result
set after [time_corners after $out.spef]
lassign [vt_count] cells_after fast_after

# Measure utilization without fill
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DECAP|FILLER)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]

# Write the database, DEF and netlist
write_db $out.odb
write_def $out.def
write_verilog $out.v

# Write the round's report
set fast_share [expr {100.0 * $fast_after / $cells_after}]
set report [open ${out}_report.txt w]
puts $report "round $round"
puts $report "period_ps $PERIOD"
puts $report "setup_margin_ps $setup_margin"
puts $report "hold_margin_ps $hold_margin"
puts $report "cells_before $cells_before"
puts $report "cells_after $cells_after"
puts $report "buffers_added [dict size $added]"
puts $report "cells_resized [dict size $resized]"
puts $report "cells_vt_swapped [dict size $vt_swapped]"
puts $report "cells_moved [dict size $moved]"
puts $report "cells_removed 0"
puts $report "cells_displaced [dict size $displaced]"
puts $report "cells_resize_reverted [llength $reverted]"
puts $report "cells_touched $touched"
puts $report "cells_touched_earlier $touched_earlier"
puts $report "cells_touched_total $touched_total"
puts $report "touched_base_instances $touched_base"
puts $report "touched_share_pct [format %.2f $share]"
puts $report "touched_limit_pct $touched_limit_pct"
puts $report "utilization_pct [format %.1f $utilization]"
puts $report "fill_cells_before $fill_before"
puts $report "fill_cells_after $fill_after"
puts $report "nets_rerouted $unwired"
puts $report "clock_nets_held [dict size $clock_nets]"
puts $report "clock_cells_held [expr {[dict size $tree_cells] + [dict size $sinks]}]"
puts $report "clock_cells_changed 0"
puts $report "route_faults $faults"
puts $report "unrouted_nets $unrouted"
puts $report "unconnected_supplies [llength $supplies]"
puts $report "fast_vt_share_pct_before [format %.2f [expr {100.0 * $fast_before / $cells_before}]]"
puts $report "fast_vt_share_pct_after [format %.2f $fast_share]"
foreach {label figures} [list before $before after $after] {
    foreach corner {ss ff} {
        foreach key {setup_wns setup_tns hold_wns hold_tns} {
            puts $report "${label}_${corner}_${key}_ps [format %.1f [dict get $figures $corner $key]]"
        }
        foreach key {setup_ends hold_ends} {
            puts $report "${label}_${corner}_failing_${key} [dict get $figures $corner $key]"
        }
    }
}
foreach {kind cells} [list added $added resized $resized vt_swapped $vt_swapped moved $moved displaced $displaced] {
    dict for {name inst} $cells {
        set old [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "-"}]
        puts $report "cell $kind $name $old [[$inst getMaster] getName]"
    }
}
close $report
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -corner ff -format full_clock_expanded

# Hold the round to its limits
set misses {}
if {$share > $touched_limit_pct} { lappend misses "touched [format %.2f $share]% of $touched_base instances" }
if {$fast_share > 100.0 * $max_fast_vt_share} { lappend misses "SLVT share [format %.1f $fast_share]%" }
if {$faults} { lappend misses "$faults routing faults" }
if {$unrouted} { lappend misses "$unrouted nets without wires" }
if {[llength $supplies]} { lappend misses "$supplies not connected" }
foreach corner {ss ff} {
    if {[dict get $after $corner setup_wns] < 0} { lappend misses "setup at $corner" }
    if {[dict get $after $corner hold_wns] < 0} { lappend misses "hold at $corner" }
}
if {[llength $misses]} { error "eco: $round misses: [join $misses {, }]" }
puts "eco: written $out.odb"
