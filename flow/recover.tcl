# Engine power recovery on the routed database

source flow/settings.tcl
set out $::env(LAYOUT_DIR)

# Load the routed database, views and extraction
read_db $out/4_route.odb
source flow/libraries.tcl
set PERIOD $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/parasitics.tcl
read_spef $out/4_route.spef
set block [ord::get_db_block]
set db [ord::get_db]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "recover: before, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# Worst setup slack through a cell
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Find the fast cells that have a base twin
# A base cell has the same outline and pins as its fast twin, so a swap needs no new wires. Clock-tree cells and
# clock gates keep their threshold, so that insertion and skew stay as the tree left them. Cells that the repair
# marked as not to be touched stay too.
set candidates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_${fast_vt} $name] || [string match ICG* $name] || [$inst isDoNotTouch]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {$clock_cell} continue
    set twin [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$base_vt]]
    if {$twin eq "NULL"} continue
    lappend candidates [list $inst [$inst getMaster] $twin [output_slack $inst]]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "recover: [llength $candidates] fast cells with a base twin"

# Swap fast cells back to the base threshold, most slack first
# A swap stands when the cell's own paths keep the margin. Every batch is then timed whole, and a batch that takes
# the design's worst slack under the margin is undone, because a swap also loads the cell's driver.
set keep_ps $recover_setup_margin_ps
set batch {}
set swapped 0
set undone 0
proc close_batch {} {
    upvar batch batch swapped swapped undone undone keep_ps keep_ps
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $keep_ps} {
        foreach entry $batch {
            lassign $entry inst master
            $inst swapMaster $master
        }
        incr swapped -[llength $batch]
        incr undone [llength $batch]
    }
    set batch {}
}
foreach candidate $candidates {
    lassign $candidate inst master twin slack
    if {$slack < $keep_ps} break
    $inst swapMaster $twin
    if {[output_slack $inst] < $keep_ps} {
        $inst swapMaster $master
        continue
    }
    lappend batch [list $inst $master]
    incr swapped
    if {[llength $batch] >= 100} close_batch
}
close_batch
puts "recover: $swapped cells back to the base threshold, $undone undone with their batch"

# Report the timing and the threshold share
set report [open $out/recover_report.txt w]
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report "recover_swapped $swapped"
puts $report "setup_wns_before_ps [format %.1f $setup_before]"
puts $report "setup_wns_ps [format %.1f $setup_after]"
puts $report "hold_wns_before_ps [format %.1f $hold_before]"
puts $report "hold_wns_ps [format %.1f $hold_after]"
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE}} continue
    if {[regexp {^(DECAP|FILLER)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_${fast_vt} [$master getName]]} { incr fast_cells }
}
puts $report "cells $cells"
puts $report "fast_vt_share_pct [format %.1f [expr {100.0 * $fast_cells / $cells}]]"
close $report

# Save the database
# The wires are unchanged, so the routed extraction stands for the new database too.
write_db $out/5_recover.odb
write_def $out/5_recover.def
file copy -force $out/4_route.spef $out/5_recover.spef
puts "recover: written $out/5_recover.odb"
